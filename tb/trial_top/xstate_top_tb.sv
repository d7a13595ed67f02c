// Four-state reset check of the trial top's netlist with the block's, in functional mode with tck_scan stopped
`timescale 1ns/1ps

module xstate_top_tb;

    // Each domain leaves reset on the fourth edge of its clock after the pin
    // rises, the same three stages pass the low level in at power-up, and the
    // neighbours add one register to each output. We start checking a domain
    // four edges after that.
    localparam int SETTLE_EDGES = 9;
    localparam real RESET_NS = 100.0;
    localparam real RUN_NS = 5000.0;
    localparam int MAX_REPORTED = 5;

    real dsp_period = 0.7143;
    real smp_period = 1.017253;
    real ring_period = 5.0;

    // clocks at their real periods, with unrelated phases
    logic clk_dsp = 1'b0;
    logic clk_smp = 1'b0;
    logic clk_ring = 1'b0;

    initial begin : dsp_clock
        real edge_at;
        edge_at = 0.131;
        forever begin
            edge_at = edge_at + dsp_period / 2.0;
            #(edge_at - $realtime);
            clk_dsp = ~clk_dsp;
        end
    end

    initial begin : smp_clock
        real edge_at;
        edge_at = 0.347;
        forever begin
            edge_at = edge_at + smp_period / 2.0;
            #(edge_at - $realtime);
            clk_smp = ~clk_smp;
        end
    end

    initial begin : ring_clock
        real edge_at;
        edge_at = 1.29;
        forever begin
            edge_at = edge_at + ring_period / 2.0;
            #(edge_at - $realtime);
            clk_ring = ~clk_ring;
        end
    end

    // idle inputs. tck_scan takes its value at declaration, so no flop on it
    // ever sees an edge, the scan pipeline's included.
    logic tck_scan = 1'b0;
    logic rst_dsp_n = 1'b0;
    logic rst_smp_n = 1'b0;
    logic rst_ring_n = 1'b0;
    logic fe_valid = 1'b0;
    logic [2:0] fe_stream = 3'd0;
    logic [31:0] fe_data = 32'd0;
    logic eph_valid = 1'b0;
    logic eph_first = 1'b0;
    logic [63:0] eph_data = 64'd0;
    logic rpt_ready = 1'b1;
    logic ring_in_valid = 1'b0;
    logic [7:0] ring_in_data = 8'd0;
    logic test_mode = 1'b0;
    logic scan_en = 1'b0;
    logic test_pulses = 1'b0;
    logic [7:0] scan_in = 8'd0;

    wire [1:0] win_strobe;
    wire eph_ready;
    wire rpt_valid;
    wire [63:0] rpt_data;
    wire ring_out_valid;
    wire [7:0] ring_out_data;
    wire [7:0] scan_out;

    auklet_trial_top dut (
        .clk_smp(clk_smp),
        .rst_smp_n(rst_smp_n),
        .fe_valid(fe_valid),
        .fe_stream(fe_stream),
        .fe_data(fe_data),
        .win_strobe(win_strobe),
        .clk_dsp(clk_dsp),
        .rst_dsp_n(rst_dsp_n),
        .eph_valid(eph_valid),
        .eph_first(eph_first),
        .eph_data(eph_data),
        .eph_ready(eph_ready),
        .rpt_valid(rpt_valid),
        .rpt_data(rpt_data),
        .rpt_ready(rpt_ready),
        .clk_ring(clk_ring),
        .rst_ring_n(rst_ring_n),
        .ring_in_valid(ring_in_valid),
        .ring_in_data(ring_in_data),
        .ring_out_valid(ring_out_valid),
        .ring_out_data(ring_out_data),
        .tck_scan(tck_scan),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .test_pulses(test_pulses),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // Clock roots of the block and of the neighbours. An X select on a root
    // mux still gives 0-X-0 edges, which clock the registers as if the clock
    // were good, so we check the roots themselves. The top's netlist keeps the
    // block as an instance and flattens its own modules into cell names.
    wire dsp_root = dut.u_rlm.\u_clock_control.u_dsp_controller.u_mode_mux.u_cell .Y;
    wire smp_root = dut.u_rlm.\u_clock_control.u_smp_controller.u_mode_mux.u_cell .Y;
    wire ring_root = dut.u_rlm.\u_clock_control.u_ring_mux.u_cell .Y;
    wire front_end_root = dut.\u_front_end.u_controller.u_mode_mux.u_cell .Y;
    wire host_root = dut.\u_host.u_controller.u_mode_mux.u_cell .Y;
    wire ring_neighbour_root = dut.\u_ring.u_mux.u_cell .Y;

    // reset release
    initial begin
        #(RESET_NS);
        rst_dsp_n = 1'b1;
        rst_smp_n = 1'b1;
        rst_ring_n = 1'b1;
    end

    // failures, counted per output
    int failures = 0;
    int samples = 0;

    function automatic void check(string name, bit unknown, string shown, inout int count);
        samples = samples + 1;
        if (unknown) begin
            failures = failures + 1;
            count = count + 1;
            if (count <= MAX_REPORTED)
                $error("%s is %s at %0.3f ns", name, shown, $realtime);
        end
    endfunction

    // Outputs are sampled at both edges of their own clock, so a value that
    // is X for a whole cycle is seen twice. scan_out follows test_mode and is
    // sampled with clk_dsp, the fastest clock.
    int strobe_bad = 0;
    int eph_ready_bad = 0;
    int rpt_valid_bad = 0;
    int ring_valid_bad = 0;
    int scan_out_bad = 0;
    int dsp_edges = 0;
    int smp_edges = 0;
    int ring_edges = 0;

    always @(clk_smp) begin
        smp_edges = smp_edges + 1;
        if (smp_edges > 2 * SETTLE_EDGES)
            check("win_strobe", $isunknown(win_strobe), $sformatf("%b", win_strobe), strobe_bad);
    end

    always @(clk_dsp) begin
        dsp_edges = dsp_edges + 1;
        if (dsp_edges > 2 * SETTLE_EDGES) begin
            check("eph_ready", $isunknown(eph_ready), $sformatf("%b", eph_ready), eph_ready_bad);
            check("rpt_valid", $isunknown(rpt_valid), $sformatf("%b", rpt_valid), rpt_valid_bad);
            check("scan_out", $isunknown(scan_out), $sformatf("%b", scan_out), scan_out_bad);
        end
    end

    always @(clk_ring) begin
        ring_edges = ring_edges + 1;
        if (ring_edges > 2 * SETTLE_EDGES)
            check("ring_out_valid", $isunknown(ring_out_valid), $sformatf("%b", ring_out_valid), ring_valid_bad);
    end

    int root_bad = 0;

    always @(dsp_root)
        check("the block's clk_dsp root", $isunknown(dsp_root), $sformatf("%b", dsp_root), root_bad);

    always @(smp_root)
        check("the block's clk_smp root", $isunknown(smp_root), $sformatf("%b", smp_root), root_bad);

    always @(ring_root)
        check("the block's clk_ring root", $isunknown(ring_root), $sformatf("%b", ring_root), root_bad);

    always @(front_end_root)
        check("the front end's clock root", $isunknown(front_end_root), $sformatf("%b", front_end_root), root_bad);

    always @(host_root)
        check("the host's clock root", $isunknown(host_root), $sformatf("%b", host_root), root_bad);

    always @(ring_neighbour_root)
        check("the ring registers' clock root", $isunknown(ring_neighbour_root), $sformatf("%b", ring_neighbour_root),
              root_bad);

    // verdict
    initial begin
        #(RESET_NS + RUN_NS);
        $display("%0d samples of the control outputs and clock roots in %0.0f ns, outputs checked from edge %0d of each clock",
                 samples, $realtime, SETTLE_EDGES);
        $display("at the end: win_strobe %b, eph_ready %b, rpt_valid %b, ring_out_valid %b, scan_out %b",
                 win_strobe, eph_ready, rpt_valid, ring_out_valid, scan_out);
        if (failures == 0 && samples > 0) begin
            $display("BENCH PASS");
        end else begin
            $display("unknown samples: win_strobe %0d, eph_ready %0d, rpt_valid %0d, ring_out_valid %0d, scan_out %0d, clock roots %0d",
                     strobe_bad, eph_ready_bad, rpt_valid_bad, ring_valid_bad, scan_out_bad, root_bad);
            $error("BENCH FAIL");
        end
        $finish;
    end

endmodule
