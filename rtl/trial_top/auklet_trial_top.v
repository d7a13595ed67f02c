// Trial top of the radio link monitor: the block as a hardened macro with the
// registers of its neighbours. The front end sits at the west edge, the modem
// bus slices at the east edge, the ring registers at the north edge and the
// scan pipeline at the south edge. The top has the block's ports.
module auklet_trial_top (
    // front-end tap and window strobes
    input  wire        clk_smp,
    input  wire        rst_smp_n,
    input  wire        fe_valid,
    input  wire [2:0]  fe_stream,
    input  wire [31:0] fe_data,
    output wire [1:0]  win_strobe,

    // ephemeris and replica loads, reports
    input  wire        clk_dsp,
    input  wire        rst_dsp_n,
    input  wire        eph_valid,
    input  wire        eph_first,
    input  wire [63:0] eph_data,
    output wire        eph_ready,
    output wire        rpt_valid,
    output wire [63:0] rpt_data,
    input  wire        rpt_ready,

    // register ring
    input  wire        clk_ring,
    input  wire        rst_ring_n,
    input  wire        ring_in_valid,
    input  wire [7:0]  ring_in_data,
    output wire        ring_out_valid,
    output wire [7:0]  ring_out_data,

    // test
    input  wire        tck_scan,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire        test_pulses,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    // west edge
    wire        tap_valid;
    wire [2:0]  tap_stream;
    wire [31:0] tap_data;
    wire [1:0]  block_strobe;

    trial_front_end u_front_end (
        .clk_smp     (clk_smp),
        .tck_scan    (tck_scan),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .test_pulses (test_pulses),
        .pin_valid   (fe_valid),
        .pin_stream  (fe_stream),
        .pin_data    (fe_data),
        .pin_strobe  (win_strobe),
        .fe_valid    (tap_valid),
        .fe_stream   (tap_stream),
        .fe_data     (tap_data),
        .win_strobe  (block_strobe)
    );

    // east edge
    wire        load_valid;
    wire        load_first;
    wire [63:0] load_data;
    wire        load_ready;
    wire        report_valid;
    wire [63:0] report_data;
    wire        report_ready;

    trial_host u_host (
        .clk_dsp       (clk_dsp),
        .rst_dsp_n     (rst_dsp_n),
        .tck_scan      (tck_scan),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .test_pulses   (test_pulses),
        .pin_eph_valid (eph_valid),
        .pin_eph_first (eph_first),
        .pin_eph_data  (eph_data),
        .pin_eph_ready (eph_ready),
        .pin_rpt_valid (rpt_valid),
        .pin_rpt_data  (rpt_data),
        .pin_rpt_ready (rpt_ready),
        .eph_valid     (load_valid),
        .eph_first     (load_first),
        .eph_data      (load_data),
        .eph_ready     (load_ready),
        .rpt_valid     (report_valid),
        .rpt_data      (report_data),
        .rpt_ready     (report_ready)
    );

    // north edge
    wire       ring_into_valid;
    wire [7:0] ring_into_data;
    wire       ring_from_valid;
    wire [7:0] ring_from_data;

    trial_ring u_ring (
        .clk_ring       (clk_ring),
        .tck_scan       (tck_scan),
        .test_mode      (test_mode),
        .pin_in_valid   (ring_in_valid),
        .pin_in_data    (ring_in_data),
        .pin_out_valid  (ring_out_valid),
        .pin_out_data   (ring_out_data),
        .ring_in_valid  (ring_into_valid),
        .ring_in_data   (ring_into_data),
        .ring_out_valid (ring_from_valid),
        .ring_out_data  (ring_from_data)
    );

    // south edge
    wire [7:0] chain_in;
    wire [7:0] chain_out;

    scan_pipeline u_scan (
        .tck_scan     (tck_scan),
        .test_mode    (test_mode),
        .pin_scan_in  (scan_in),
        .pin_scan_out (scan_out),
        .scan_in      (chain_in),
        .scan_out     (chain_out)
    );

    // the block
    auklet_rlm u_rlm (
        .clk_smp        (clk_smp),
        .rst_smp_n      (rst_smp_n),
        .fe_valid       (tap_valid),
        .fe_stream      (tap_stream),
        .fe_data        (tap_data),
        .win_strobe     (block_strobe),
        .clk_dsp        (clk_dsp),
        .rst_dsp_n      (rst_dsp_n),
        .eph_valid      (load_valid),
        .eph_first      (load_first),
        .eph_data       (load_data),
        .eph_ready      (load_ready),
        .rpt_valid      (report_valid),
        .rpt_data       (report_data),
        .rpt_ready      (report_ready),
        .clk_ring       (clk_ring),
        .rst_ring_n     (rst_ring_n),
        .ring_in_valid  (ring_into_valid),
        .ring_in_data   (ring_into_data),
        .ring_out_valid (ring_from_valid),
        .ring_out_data  (ring_from_data),
        .tck_scan       (tck_scan),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .test_pulses    (test_pulses),
        .scan_in        (chain_in),
        .scan_out       (chain_out)
    );

endmodule
