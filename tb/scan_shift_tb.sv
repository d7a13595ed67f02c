// Shift of a pseudo-random pattern through every scan chain of the stitched netlist
`timescale 1ns/1ps

module scan_shift_tb;

    localparam int CHAINS = 8;
    localparam real TCK_PERIOD = 10.0;
    localparam real START_NS = 20.0;
    localparam int COMPARED = 256;
    localparam int MAX_REPORTED = 5;

    // The first bits may meet a controller that has not yet turned to
    // tck_scan, which it does on the first falling edge, and at a top a scan
    // pipeline starts unknown, so we skip them.
    localparam int SKIPPED = 4;

    // expected latency in tck_scan cycles and polarity, from the chain trace
    int latency [CHAINS];
    bit invert [CHAINS];
    int cycles = 0;
    bit options_ready = 1'b0;

    initial begin
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("latency%0d=%%d", chain), latency[chain]))
                $fatal(1, "no +latency%0d given", chain);
            if (!$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain]))
                $fatal(1, "no +invert%0d given", chain);
            if (latency[chain] + SKIPPED + COMPARED > cycles)
                cycles = latency[chain] + SKIPPED + COMPARED;
        end
        options_ready = 1'b1;
    end

    // functional clocks keep running, so the controllers must hold them off the trees
    logic clk_dsp = 1'b0;
    logic clk_smp = 1'b0;
    logic clk_ring = 1'b0;
    logic tck_scan = 1'b0;

    always #0.444444 clk_dsp = ~clk_dsp;
    always #0.508627 clk_smp = ~clk_smp;
    always #2.5 clk_ring = ~clk_ring;

    initial begin
        #(START_NS);
        forever begin
            tck_scan = 1'b1;
            #(TCK_PERIOD / 2.0);
            tck_scan = 1'b0;
            #(TCK_PERIOD / 2.0);
        end
    end

    // shift mode, resets released, functional inputs idle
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
    logic scan_en = 1'b1;
    logic test_pulses = 1'b0;
    logic [7:0] scan_in = 8'd0;

    wire [1:0] win_strobe;
    wire eph_ready;
    wire rpt_valid;
    wire [63:0] rpt_data;
    wire ring_out_valid;
    wire [7:0] ring_out_data;
    wire [7:0] scan_out;

    // the block alone, or the trial top around it (+define+TRIAL_TOP)
`ifdef TRIAL_TOP
    auklet_trial_top dut (
`else
    auklet_rlm dut (
`endif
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

    // scan enables
    // Every chained flop must take SI at each tck_scan edge of the shift. The
    // shift constraints rely on it where they drop the hold check of a D pin.
    int enable_edges = 0;
    int enable_misses = 0;

    function automatic void enable_miss(string name);
        enable_misses++;
        if (enable_misses <= MAX_REPORTED)
            $display("SE of %s is not 1 at the tck_scan edge at %0.1f ns", name, $realtime);
    endfunction

    `include "scan_enables.svh"

    // pattern sources, one 16-bit LFSR per chain
    logic [15:0] lfsr [CHAINS];
    bit sent [CHAINS][$];
    int compared [CHAINS];
    int wrong [CHAINS];

    function automatic bit next_bit(int chain);
        bit feedback;
        feedback = lfsr[chain][15] ^ lfsr[chain][13] ^ lfsr[chain][12] ^ lfsr[chain][10];
        lfsr[chain] = {lfsr[chain][14:0], feedback};
        return feedback;
    endfunction

    // Bit k goes in three quarters into cycle k and is sampled a quarter into
    // cycle k + latency, clear of both clock edges.
    initial begin
        wait (options_ready);
        for (int chain = 0; chain < CHAINS; chain++) begin
            lfsr[chain] = 16'hACE1 + 16'd977 * chain;
            compared[chain] = 0;
            wrong[chain] = 0;
        end
        #(START_NS);

        for (int cycle = 0; cycle < cycles; cycle++) begin
            #(TCK_PERIOD / 4.0);
            for (int chain = 0; chain < CHAINS; chain++) begin
                int index;
                bit expected;
                index = cycle - latency[chain];
                if (index >= SKIPPED && index < SKIPPED + COMPARED) begin
                    expected = sent[chain][index] ^ invert[chain];
                    compared[chain]++;
                    if (scan_out[chain] !== expected) begin
                        wrong[chain]++;
                        if (wrong[chain] <= MAX_REPORTED)
                            $display("chain %0d: bit %0d is %b at %0.1f ns, expected %b",
                                     chain, index, scan_out[chain], $realtime, expected);
                    end
                end
            end

            #(TCK_PERIOD / 2.0);
            for (int chain = 0; chain < CHAINS; chain++) begin
                bit value;
                value = next_bit(chain);
                sent[chain].push_back(value);
                scan_in[chain] = value;
            end
            #(TCK_PERIOD / 4.0);
        end

        // verdict
        begin
            int failed;
            failed = 0;
            for (int chain = 0; chain < CHAINS; chain++) begin
                $display("chain %0d: latency %0d cycles, %s, %0d bits compared, %0d wrong",
                         chain, latency[chain], invert[chain] ? "inverting" : "not inverting",
                         compared[chain], wrong[chain]);
                if (wrong[chain] != 0 || compared[chain] != COMPARED)
                    failed++;
            end
            $display("scan enables: %0d SE pins over %0d tck_scan edges, %0d misses",
                     ENABLE_PINS, enable_edges, enable_misses);
            if (failed != 0) begin
                $error("BENCH FAIL: %0d of %0d chains", failed, CHAINS);
            end else if (enable_misses != 0 || enable_edges < cycles) begin
                $error("BENCH FAIL: scan enables");
            end else begin
                $display("BENCH PASS");
            end
        end
        $finish;
    end

endmodule
