// Shift and capture of auklet_rlm from a random start, for the memory gate check
`timescale 1ns/1ps

module memory_gate_tb;

    // The RTL has no scan chains, so in shift every flop takes its functional
    // next state on tck_scan. Started from a random state, with random inputs,
    // the memory enables take values of their own in both test modes.
    localparam int LOADS = 300;
    localparam int SHIFT_CYCLES = 2;

    logic clk_dsp = 1'b0;
    logic clk_smp = 1'b0;
    logic clk_ring = 1'b0;
    logic tck_scan = 1'b0;

    always #0.4 clk_dsp = ~clk_dsp;
    always #0.5086265 clk_smp = ~clk_smp;
    always #2.5 clk_ring = ~clk_ring;

    initial begin
        #3.1;
        forever #5.0 tck_scan = ~tck_scan;
    end

    logic rst_dsp_n = 1'b1;
    logic rst_smp_n = 1'b1;
    logic rst_ring_n = 1'b1;
    logic fe_valid = 1'b0;
    logic [2:0] fe_stream = 3'd0;
    logic [31:0] fe_data = 32'd0;
    logic eph_valid = 1'b0;
    logic eph_first = 1'b0;
    logic [63:0] eph_data = 64'd0;
    logic rpt_ready = 1'b1;
    logic ring_in_valid = 1'b0;
    logic [7:0] ring_in_data = 8'd0;
    logic test_mode = 1'b1;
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

    auklet_rlm dut (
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

    // random data inputs, changed on the falling edges of tck_scan
    always @(negedge tck_scan) begin
        fe_valid <= $urandom_range(1);
        fe_stream <= $urandom_range(7);
        fe_data <= $urandom;
        eph_valid <= $urandom_range(1);
        eph_first <= ($urandom_range(7) == 0);
        eph_data <= {$urandom, $urandom};
        rpt_ready <= $urandom_range(1);
        ring_in_valid <= $urandom_range(1);
        ring_in_data <= $urandom_range(255);
        scan_in <= $urandom_range(255);
    end

    // Loads of a few shift cycles, each followed by a capture of one or two
    // pulses. scan_en changes just after a rising edge of tck_scan, as a
    // tester drives it, and stays low for two falling edges so that the
    // controllers finish their pulses.
    int captures = 0;

    task automatic capture();
        scan_en = 1'b0;
        test_pulses = $urandom_range(1);
        repeat (2) @(negedge tck_scan);
        @(posedge tck_scan);
        captures = captures + 1;
    endtask

    // The first capture or, with +shift_first, the first shift cycle takes
    // the enables of the random start itself, as if a load had put them there.
    initial begin
        if ($test$plusargs("shift_first")) begin
            scan_en = 1'b1;
            repeat (SHIFT_CYCLES) @(posedge tck_scan);
            #1.0;
        end
        capture();
        for (int load = 0; load < LOADS; load++) begin
            #1.0;
            scan_en = 1'b1;
            repeat (SHIFT_CYCLES) @(posedge tck_scan);
            #1.0;
            capture();
        end
        $display("%0d loads of %0d shift cycles, %0d captures", LOADS, SHIFT_CYCLES, captures);
        $display("BENCH PASS");
        $finish;
    end

endmodule
