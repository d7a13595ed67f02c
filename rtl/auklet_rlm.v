// Radio link monitor: window placer, derotator, correlator, SINR unit and
// sequencer for a terrestrial and a satellite cell group. Data flows west to
// east: the tap fills capture buffers in clk_smp, the datapath reads them in
// clk_dsp and reports on the east port, and the register ring configures both.

// The lane count is the block's one sizing parameter. The twelve-lane
// derivative sets AUKLET_LAG_LANES at its own level, so that its top keeps
// this module's name and ports and needs no parameter override.
`ifndef AUKLET_LAG_LANES
`define AUKLET_LAG_LANES 6
`endif

module auklet_rlm #(
    parameter LAG_LANES = `AUKLET_LAG_LANES
) (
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

    localparam READ_TAG_WIDTH = 12;

    // clocks and resets
    wire dsp_clk;
    wire smp_clk;
    wire ring_clk;
    wire dsp_rst_n;
    wire dsp_smp_rst_n;
    wire dsp_ring_rst_n;
    wire smp_rst_n;
    wire smp_dsp_rst_n;
    wire smp_ring_rst_n;
    wire ring_rst_n;
    wire ring_dsp_rst_n;
    wire ring_smp_rst_n;

    clock_control u_clock_control (
        .clk_dsp        (clk_dsp),
        .clk_smp        (clk_smp),
        .clk_ring       (clk_ring),
        .tck_scan       (tck_scan),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .test_pulses    (test_pulses),
        .rst_dsp_n      (rst_dsp_n),
        .rst_smp_n      (rst_smp_n),
        .rst_ring_n     (rst_ring_n),
        .dsp_clk        (dsp_clk),
        .smp_clk        (smp_clk),
        .ring_clk       (ring_clk),
        .dsp_rst_n      (dsp_rst_n),
        .dsp_smp_rst_n  (dsp_smp_rst_n),
        .dsp_ring_rst_n (dsp_ring_rst_n),
        .smp_rst_n      (smp_rst_n),
        .smp_dsp_rst_n  (smp_dsp_rst_n),
        .smp_ring_rst_n (smp_ring_rst_n),
        .ring_rst_n     (ring_rst_n),
        .ring_dsp_rst_n (ring_dsp_rst_n),
        .ring_smp_rst_n (ring_smp_rst_n)
    );

    // configuration and status
    wire [7:0]  cfg_cell_en;
    wire [7:0]  cfg_cell_group;
    wire [2:0]  cfg_ref_cell0;
    wire [2:0]  cfg_ref_cell1;
    wire [3:0]  cfg_kp;
    wire [5:0]  cfg_ki;
    wire        cfg_loop_en;
    wire [15:0] cfg_thresh;
    wire [15:0] cfg_q_out;
    wire [15:0] cfg_q_in;
    wire [3:0]  cfg_n_out;
    wire [3:0]  cfg_n_in;
    wire [31:0] cfg_ref;
    wire [23:0] cfg_period;
    wire        cfg_ref_written;
    wire [3:0]  cfg_ref_epoch;
    wire        cfg_smp_update;
    wire [34:0] status_smp;
    wire [1:0]  status_smp_busy;
    wire [34:0] status_dsp;

    ring_node u_ring_node (
        .ring_clk        (ring_clk),
        .dsp_clk         (dsp_clk),
        .smp_clk         (smp_clk),
        .ring_rst_n      (ring_rst_n),
        .ring_dsp_rst_n  (ring_dsp_rst_n),
        .ring_smp_rst_n  (ring_smp_rst_n),
        .dsp_rst_n       (dsp_rst_n),
        .dsp_ring_rst_n  (dsp_ring_rst_n),
        .smp_rst_n       (smp_rst_n),
        .smp_ring_rst_n  (smp_ring_rst_n),
        .ring_in_valid   (ring_in_valid),
        .ring_in_data    (ring_in_data),
        .ring_out_valid  (ring_out_valid),
        .ring_out_data   (ring_out_data),
        .cfg_cell_en     (cfg_cell_en),
        .cfg_cell_group  (cfg_cell_group),
        .cfg_ref_cell0   (cfg_ref_cell0),
        .cfg_ref_cell1   (cfg_ref_cell1),
        .cfg_kp          (cfg_kp),
        .cfg_ki          (cfg_ki),
        .cfg_loop_en     (cfg_loop_en),
        .cfg_thresh      (cfg_thresh),
        .cfg_q_out       (cfg_q_out),
        .cfg_q_in        (cfg_q_in),
        .cfg_n_out       (cfg_n_out),
        .cfg_n_in        (cfg_n_in),
        .cfg_ref         (cfg_ref),
        .cfg_period      (cfg_period),
        .cfg_ref_written (cfg_ref_written),
        .cfg_ref_epoch   (cfg_ref_epoch),
        .cfg_smp_update  (cfg_smp_update),
        .status_smp      (status_smp),
        .status_smp_busy (status_smp_busy),
        .status_dsp      (status_dsp)
    );

    // placer and write bus
    wire [1:0]   cap_wvalid;
    wire [2:0]   cap_wmacro;
    wire [6:0]   cap_waddr;
    wire         cap_whalf;
    wire [31:0]  cap_wdata;
    wire [1:0]   evt_req;
    wire [91:0]  evt_data;
    wire [1:0]   evt_ack;
    wire [1:0]   pred_req;
    wire [185:0] pred_data;
    wire [1:0]   pred_ack;
    wire [1:0]   rel_req;
    wire [15:0]  rel_data;
    wire [1:0]   rel_ack;

    placer u_placer (
        .smp_clk         (smp_clk),
        .smp_rst_n       (smp_rst_n),
        .smp_dsp_rst_n   (smp_dsp_rst_n),
        .fe_valid        (fe_valid),
        .fe_stream       (fe_stream),
        .fe_data         (fe_data),
        .win_strobe      (win_strobe),
        .cfg_ref         (cfg_ref),
        .cfg_period      (cfg_period),
        .cfg_ref_written (cfg_ref_written),
        .cfg_ref_epoch   (cfg_ref_epoch),
        .cfg_smp_update  (cfg_smp_update),
        .status_smp      (status_smp),
        .status_smp_busy (status_smp_busy),
        .cap_wvalid      (cap_wvalid),
        .cap_wmacro      (cap_wmacro),
        .cap_waddr       (cap_waddr),
        .cap_whalf       (cap_whalf),
        .cap_wdata       (cap_wdata),
        .evt_req         (evt_req),
        .evt_data        (evt_data),
        .evt_ack         (evt_ack),
        .pred_req        (pred_req),
        .pred_data       (pred_data),
        .pred_ack        (pred_ack),
        .rel_req         (rel_req),
        .rel_data        (rel_data),
        .rel_ack         (rel_ack)
    );

    // capture field
    wire [1:0]  chan_rd_valid;
    wire [5:0]  chan_rd_macro;
    wire [13:0] chan_rd_addr;
    wire [127:0] chan_rd_data;

    capture_channel u_capture_west (
        .smp_clk   (smp_clk),
        .dsp_clk   (dsp_clk),
        .smp_rst_n (smp_rst_n),
        .dsp_rst_n (dsp_rst_n),
        .wvalid    (cap_wvalid[0]),
        .wmacro    (cap_wmacro),
        .waddr     (cap_waddr),
        .whalf     (cap_whalf),
        .wdata     (cap_wdata),
        .rd_valid  (chan_rd_valid[0]),
        .rd_macro  (chan_rd_macro[2:0]),
        .rd_addr   (chan_rd_addr[6:0]),
        .rd_data   (chan_rd_data[63:0])
    );

    capture_channel u_capture_east (
        .smp_clk   (smp_clk),
        .dsp_clk   (dsp_clk),
        .smp_rst_n (smp_rst_n),
        .dsp_rst_n (dsp_rst_n),
        .wvalid    (cap_wvalid[1]),
        .wmacro    (cap_wmacro),
        .waddr     (cap_waddr),
        .whalf     (cap_whalf),
        .wdata     (cap_wdata),
        .rd_valid  (chan_rd_valid[1]),
        .rd_macro  (chan_rd_macro[5:3]),
        .rd_addr   (chan_rd_addr[13:7]),
        .rd_data   (chan_rd_data[127:64])
    );

    // window reads
    wire                      req_valid;
    wire [2:0]                req_stream;
    wire [8:0]                req_index;
    wire [READ_TAG_WIDTH-1:0] req_tag;
    wire                      smp_valid;
    wire [15:0]               smp_i;
    wire [15:0]               smp_q;
    wire [READ_TAG_WIDTH-1:0] smp_tag;

    window_reader #(
        .TAG_WIDTH (READ_TAG_WIDTH)
    ) u_window_reader (
        .dsp_clk       (dsp_clk),
        .dsp_rst_n     (dsp_rst_n),
        .req_valid     (req_valid),
        .req_stream    (req_stream),
        .req_index     (req_index),
        .req_tag       (req_tag),
        .rd_valid      (chan_rd_valid),
        .rd_macro      (chan_rd_macro),
        .rd_addr       (chan_rd_addr),
        .rd_data       (chan_rd_data),
        .smp_valid     (smp_valid),
        .smp_i         (smp_i),
        .smp_q         (smp_q),
        .smp_tag       (smp_tag)
    );

    // correlator
    wire                    cmd_valid;
    wire                    cmd_ready;
    wire [2:0]              cmd_stream;
    wire [7:0]              cmd_shift;
    wire [2:0]              cmd_cell;
    wire [1:0]              cmd_antenna;
    wire [31:0]             cmd_doppler;
    wire [31:0]             cmd_doppler_rate;
    wire                    rep_wvalid;
    wire                    rep_wsel;
    wire [7:0]              rep_waddr;
    wire [63:0]             rep_wdata;
    wire                    rep_wready;
    wire                    pass_valid;
    wire [4:0]              pass_index;
    wire [1:0]              pass_antenna;
    wire [34*LAG_LANES-1:0] pass_acc_i;
    wire [34*LAG_LANES-1:0] pass_acc_q;
    wire                    datapath_abort;
    wire                    correlator_busy;

    correlator #(
        .LAG_LANES (LAG_LANES),
        .TAG_WIDTH (READ_TAG_WIDTH)
    ) u_correlator (
        .dsp_clk          (dsp_clk),
        .dsp_rst_n        (dsp_rst_n),
        .abort            (datapath_abort),
        .scan_en          (scan_en),
        .cmd_valid        (cmd_valid),
        .cmd_ready        (cmd_ready),
        .cmd_stream       (cmd_stream),
        .cmd_shift        (cmd_shift),
        .cmd_cell         (cmd_cell),
        .cmd_antenna      (cmd_antenna),
        .cmd_doppler      (cmd_doppler),
        .cmd_doppler_rate (cmd_doppler_rate),
        .req_valid        (req_valid),
        .req_stream       (req_stream),
        .req_index        (req_index),
        .req_tag          (req_tag),
        .smp_valid        (smp_valid),
        .smp_i            (smp_i),
        .smp_q            (smp_q),
        .smp_tag          (smp_tag),
        .rep_wvalid       (rep_wvalid),
        .rep_wsel         (rep_wsel),
        .rep_waddr        (rep_waddr),
        .rep_wdata        (rep_wdata),
        .rep_wready       (rep_wready),
        .pass_valid       (pass_valid),
        .pass_index       (pass_index),
        .pass_antenna     (pass_antenna),
        .pass_acc_i       (pass_acc_i),
        .pass_acc_q       (pass_acc_q),
        .busy             (correlator_busy)
    );

    // SINR unit
    wire        res_valid;
    wire [6:0]  res_peak;
    wire [16:0] res_fraction;
    wire [15:0] res_sinr;
    wire        res_edge;

    sinr_unit #(
        .LAG_LANES (LAG_LANES)
    ) u_sinr_unit (
        .dsp_clk      (dsp_clk),
        .dsp_rst_n    (dsp_rst_n),
        .abort        (datapath_abort),
        .pass_valid   (pass_valid),
        .pass_index   (pass_index),
        .pass_antenna (pass_antenna),
        .pass_acc_i   (pass_acc_i),
        .pass_acc_q   (pass_acc_q),
        .res_valid    (res_valid),
        .res_peak     (res_peak),
        .res_fraction (res_fraction),
        .res_sinr     (res_sinr),
        .res_edge     (res_edge)
    );

    // sequencer
    sequencer #(
        .LAG_LANES (LAG_LANES)
    ) u_sequencer (
        .dsp_clk          (dsp_clk),
        .dsp_rst_n        (dsp_rst_n),
        .dsp_smp_rst_n    (dsp_smp_rst_n),
        .eph_valid        (eph_valid),
        .eph_first        (eph_first),
        .eph_data         (eph_data),
        .eph_ready        (eph_ready),
        .rpt_valid        (rpt_valid),
        .rpt_data         (rpt_data),
        .rpt_ready        (rpt_ready),
        .cfg_cell_en      (cfg_cell_en),
        .cfg_cell_group   (cfg_cell_group),
        .cfg_ref_cell0    (cfg_ref_cell0),
        .cfg_ref_cell1    (cfg_ref_cell1),
        .cfg_kp           (cfg_kp),
        .cfg_ki           (cfg_ki),
        .cfg_loop_en      (cfg_loop_en),
        .cfg_thresh       (cfg_thresh),
        .cfg_q_out        (cfg_q_out),
        .cfg_q_in         (cfg_q_in),
        .cfg_n_out        (cfg_n_out),
        .cfg_n_in         (cfg_n_in),
        .status_dsp       (status_dsp),
        .evt_req          (evt_req),
        .evt_data         (evt_data),
        .evt_ack          (evt_ack),
        .pred_req         (pred_req),
        .pred_data        (pred_data),
        .pred_ack         (pred_ack),
        .rel_req          (rel_req),
        .rel_data         (rel_data),
        .rel_ack          (rel_ack),
        .cmd_valid        (cmd_valid),
        .cmd_ready        (cmd_ready),
        .cmd_stream       (cmd_stream),
        .cmd_shift        (cmd_shift),
        .cmd_cell         (cmd_cell),
        .cmd_antenna      (cmd_antenna),
        .cmd_doppler      (cmd_doppler),
        .cmd_doppler_rate (cmd_doppler_rate),
        .rep_wvalid       (rep_wvalid),
        .rep_wsel         (rep_wsel),
        .rep_waddr        (rep_waddr),
        .rep_wdata        (rep_wdata),
        .rep_wready       (rep_wready),
        .abort            (datapath_abort),
        .res_valid        (res_valid),
        .res_peak         (res_peak),
        .res_fraction     (res_fraction),
        .res_sinr         (res_sinr),
        .res_edge         (res_edge)
    );

    // scan outputs
    // The chains are stitched after placement between scan_in and these
    // gates, which hold scan_out low in functional mode.
    genvar chain;
    generate
        for (chain = 0; chain < 8; chain = chain + 1) begin : u_scan_out
            AND2x2_ASAP7_75t_R u_gate (
                .A (scan_in[chain]),
                .B (test_mode),
                .Y (scan_out[chain])
            );
        end
    endgenerate

endmodule
