// Modem bus register slices on clk_dsp: one into the ephemeris port and one
// out of the report port. The clock comes through a clock controller of the
// block's design, and the reset through a synchronizer of the block's design.
module trial_host (
    input  wire        clk_dsp,
    input  wire        rst_dsp_n,
    input  wire        tck_scan,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire        test_pulses,
    input  wire        pin_eph_valid,
    input  wire        pin_eph_first,
    input  wire [63:0] pin_eph_data,
    output wire        pin_eph_ready,
    output wire        pin_rpt_valid,
    output wire [63:0] pin_rpt_data,
    input  wire        pin_rpt_ready,
    output wire        eph_valid,
    output wire        eph_first,
    output wire [63:0] eph_data,
    input  wire        eph_ready,
    input  wire        rpt_valid,
    input  wire [63:0] rpt_data,
    output wire        rpt_ready
);

    wire clk;
    wire rst_n;

    clock_controller u_controller (
        .clk_fast    (clk_dsp),
        .tck_scan    (tck_scan),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .test_pulses (test_pulses),
        .clk_out     (clk)
    );

    reset_sync u_reset (
        .clk       (clk),
        .rst_in_n  (rst_dsp_n),
        .rst_out_n (rst_n)
    );

    // ephemeris and replica loads
    register_slice #(
        .WIDTH (65)
    ) u_eph_slice (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (pin_eph_valid),
        .in_data   ({pin_eph_first, pin_eph_data}),
        .in_ready  (pin_eph_ready),
        .out_valid (eph_valid),
        .out_data  ({eph_first, eph_data}),
        .out_ready (eph_ready)
    );

    // reports
    register_slice #(
        .WIDTH (64)
    ) u_rpt_slice (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (rpt_valid),
        .in_data   (rpt_data),
        .in_ready  (rpt_ready),
        .out_valid (pin_rpt_valid),
        .out_data  (pin_rpt_data),
        .out_ready (pin_rpt_ready)
    );

endmodule
