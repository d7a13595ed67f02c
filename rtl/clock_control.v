// Clock roots, ring test clock and reset synchronizers of every domain
module clock_control (
    input  wire clk_dsp,
    input  wire clk_smp,
    input  wire clk_ring,
    input  wire tck_scan,
    input  wire test_mode,
    input  wire scan_en,
    input  wire test_pulses,
    input  wire rst_dsp_n,
    input  wire rst_smp_n,
    input  wire rst_ring_n,
    output wire dsp_clk,
    output wire smp_clk,
    output wire ring_clk,
    output wire dsp_rst_n,
    output wire dsp_smp_rst_n,
    output wire dsp_ring_rst_n,
    output wire smp_rst_n,
    output wire smp_dsp_rst_n,
    output wire smp_ring_rst_n,
    output wire ring_rst_n,
    output wire ring_dsp_rst_n,
    output wire ring_smp_rst_n
);

    // clock roots
    clock_controller u_dsp_controller (
        .clk_fast    (clk_dsp),
        .tck_scan    (tck_scan),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .test_pulses (test_pulses),
        .clk_out     (dsp_clk)
    );

    clock_controller u_smp_controller (
        .clk_fast    (clk_smp),
        .tck_scan    (tck_scan),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .test_pulses (test_pulses),
        .clk_out     (smp_clk)
    );

    clock_mux u_ring_mux (
        .clk0    (clk_ring),
        .clk1    (tck_scan),
        .select  (test_mode),
        .clk_out (ring_clk)
    );

    // clk_dsp domain
    reset_sync u_dsp_reset (
        .clk       (dsp_clk),
        .rst_in_n  (rst_dsp_n),
        .rst_out_n (dsp_rst_n)
    );

    reset_sync u_dsp_smp_reset (
        .clk       (dsp_clk),
        .rst_in_n  (rst_smp_n),
        .rst_out_n (dsp_smp_rst_n)
    );

    reset_sync u_dsp_ring_reset (
        .clk       (dsp_clk),
        .rst_in_n  (rst_ring_n),
        .rst_out_n (dsp_ring_rst_n)
    );

    // clk_smp domain
    reset_sync u_smp_reset (
        .clk       (smp_clk),
        .rst_in_n  (rst_smp_n),
        .rst_out_n (smp_rst_n)
    );

    reset_sync u_smp_dsp_reset (
        .clk       (smp_clk),
        .rst_in_n  (rst_dsp_n),
        .rst_out_n (smp_dsp_rst_n)
    );

    reset_sync u_smp_ring_reset (
        .clk       (smp_clk),
        .rst_in_n  (rst_ring_n),
        .rst_out_n (smp_ring_rst_n)
    );

    // clk_ring domain
    reset_sync u_ring_reset (
        .clk       (ring_clk),
        .rst_in_n  (rst_ring_n),
        .rst_out_n (ring_rst_n)
    );

    reset_sync u_ring_dsp_reset (
        .clk       (ring_clk),
        .rst_in_n  (rst_dsp_n),
        .rst_out_n (ring_dsp_rst_n)
    );

    reset_sync u_ring_smp_reset (
        .clk       (ring_clk),
        .rst_in_n  (rst_smp_n),
        .rst_out_n (ring_smp_rst_n)
    );

endmodule
