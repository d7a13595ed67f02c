// Self-checking testbench of clock_control: func start with tck_scan stopped,
// scan shift, and at-speed capture at many phases of tck_scan against both fast clocks
`timescale 1ps / 1fs

module clock_control_tb;

    localparam real DSP_PERIOD  = 714.3;
    localparam real SMP_PERIOD  = 1017.253;
    localparam real RING_PERIOD = 5000.0;
    localparam real TCK_PERIOD  = 10000.0;
    localparam real MIN_SHARE   = 0.45;

    reg clk_dsp     = 1'b0;
    reg clk_smp     = 1'b0;
    reg clk_ring    = 1'b0;
    reg tck_scan    = 1'b0;
    reg test_mode   = 1'b0;
    reg scan_en     = 1'b0;
    reg test_pulses = 1'b0;
    reg rst_dsp_n   = 1'b0;
    reg rst_smp_n   = 1'b0;
    reg rst_ring_n  = 1'b0;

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

    clock_control dut (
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

    // free-running clocks; the smp clock starts at an odd phase
    always #(DSP_PERIOD / 2.0) clk_dsp = ~clk_dsp;

    initial begin
        #(137.0);
        forever #(SMP_PERIOD / 2.0) clk_smp = ~clk_smp;
    end

    always #(RING_PERIOD / 2.0) clk_ring = ~clk_ring;

    // tree bookkeeping, index 0 for dsp_clk and 1 for smp_clk
    integer errors = 0;
    reg     checking = 1'b0;
    real    fast_period [0:1];
    real    last_fast_rise [0:1];
    real    last_tck_rise = -1.0e9;
    real    tree_rise [0:1];
    real    tree_fall [0:1];
    reg     tree_from_tck [0:1];
    real    capture_rise [0:1];
    integer capture_count [0:1];
    integer shift_count [0:1];
    integer func_count [0:1];
    integer expected_shift = 0;
    integer ring_count = 0;
    integer tck_count = 0;

    initial begin
        fast_period[0] = DSP_PERIOD;
        fast_period[1] = SMP_PERIOD;
        last_fast_rise[0] = -1.0e9;
        last_fast_rise[1] = -1.0e9;
        tree_rise[0] = 0.0;
        tree_rise[1] = 0.0;
        tree_fall[0] = 0.0;
        tree_fall[1] = 0.0;
        tree_from_tck[0] = 1'b0;
        tree_from_tck[1] = 1'b0;
        capture_rise[0] = 0.0;
        capture_rise[1] = 0.0;
        capture_count[0] = 0;
        capture_count[1] = 0;
        shift_count[0] = 0;
        shift_count[1] = 0;
        func_count[0] = 0;
        func_count[1] = 0;
    end

    task automatic fail(input [8*64-1:0] what, input integer tree);
        begin
            errors = errors + 1;
            $display("ERROR %0.1f ps tree %0d: %0s", $realtime, tree, what);
        end
    endtask

    always @(posedge clk_dsp) last_fast_rise[0] = $realtime;
    always @(posedge clk_smp) last_fast_rise[1] = $realtime;

    always @(posedge tck_scan) begin
        last_tck_rise = $realtime;
        if (checking && test_mode && scan_en)
            expected_shift = expected_shift + 1;
        if (checking && test_mode)
            tck_count = tck_count + 1;
    end

    always @(posedge ring_clk) begin
        if (checking && test_mode)
            ring_count = ring_count + 1;
    end

    // A rising edge is traced to its source 1 ps later, after every clock
    // process of the same time step has run.
    task automatic tree_rose(input integer tree);
        real now;
        real low_time;
        reg  from_fast;
        reg  from_tck;
        reg  scan_state;
        begin
            now = $realtime;
            scan_state = scan_en;
            #1;
            from_fast = (last_fast_rise[tree] == now);
            from_tck  = (last_tck_rise == now);
            low_time  = now - tree_fall[tree];
            tree_rise[tree] = now;
            tree_from_tck[tree] = from_tck && !from_fast;
            if (checking) begin
                if (from_fast == from_tck)
                    fail("rising edge with no single source", tree);
                if (low_time < MIN_SHARE * fast_period[tree])
                    fail("low phase shorter than 45% of the period", tree);
                if (!test_mode) begin
                    if (!from_fast)
                        fail("func mode edge not from the fast clock", tree);
                    func_count[tree] = func_count[tree] + 1;
                end else if (from_tck) begin
                    if (!scan_state)
                        fail("tck_scan edge while scan_en is low", tree);
                    shift_count[tree] = shift_count[tree] + 1;
                end else if (from_fast) begin
                    if (scan_state)
                        fail("fast pulse while scan_en is high", tree);
                    if (capture_count[tree] > 0)
                        if (now - capture_rise[tree] > fast_period[tree] + 0.5 || now - capture_rise[tree] < fast_period[tree] - 0.5)
                            fail("capture pulses not at full rate", tree);
                    capture_rise[tree] = now;
                    capture_count[tree] = capture_count[tree] + 1;
                end
            end
        end
    endtask

    task automatic tree_fell(input integer tree);
        real high_time;
        begin
            high_time = $realtime - tree_rise[tree];
            tree_fall[tree] = $realtime;
            if (checking) begin
                if (tree_from_tck[tree] && high_time < MIN_SHARE * TCK_PERIOD)
                    fail("tck_scan pulse shorter than 45% of its period", tree);
                if (!tree_from_tck[tree] && high_time < MIN_SHARE * fast_period[tree])
                    fail("fast pulse shorter than 45% of its period", tree);
            end
        end
    endtask

    always @(posedge dsp_clk) tree_rose(0);
    always @(posedge smp_clk) tree_rose(1);
    always @(negedge dsp_clk) tree_fell(0);
    always @(negedge smp_clk) tree_fell(1);

    // the trees must never be unknown once checking starts
    always @(clk_dsp or clk_smp) begin
        if (checking && (^{dsp_clk, smp_clk} === 1'bx))
            fail("unknown clock on a tree", 0);
    end

    // One tck_scan period; scan_en takes its next value a little after the
    // rising edge, inside the input budget of the test port.
    task tck_cycle(input next_scan_en, input real delay);
        begin
            tck_scan = 1'b1;
            #(delay);
            scan_en = next_scan_en;
            #(TCK_PERIOD / 2.0 - delay);
            tck_scan = 1'b0;
            #(TCK_PERIOD / 2.0);
        end
    endtask

    task check_shift(input integer cycles);
        begin
            if (shift_count[0] != expected_shift || shift_count[1] != expected_shift) begin
                errors = errors + 1;
                $display("ERROR %0.1f ps: shift pulses dsp %0d smp %0d, expected %0d", $realtime, shift_count[0], shift_count[1], expected_shift);
            end
            shift_count[0] = 0;
            shift_count[1] = 0;
            expected_shift = 0;
        end
    endtask

    // shift, capture with scan_en low for window cycles, shift again
    task capture(input pulses, input real delay, input integer window);
        integer k;
        begin
            test_pulses = pulses;
            capture_count[0] = 0;
            capture_count[1] = 0;
            for (k = 0; k < 3; k = k + 1)
                tck_cycle(1'b1, delay);
            tck_cycle(1'b0, delay);
            for (k = 1; k < window; k = k + 1)
                tck_cycle(1'b0, delay);
            tck_cycle(1'b1, delay);
            for (k = 0; k < 3; k = k + 1)
                tck_cycle(1'b1, delay);
            if (capture_count[0] != pulses + 1 || capture_count[1] != pulses + 1) begin
                errors = errors + 1;
                $display("ERROR %0.1f ps: capture pulses dsp %0d smp %0d, expected %0d (delay %0.1f ps, window %0d)", $realtime, capture_count[0], capture_count[1], pulses + 1, delay, window);
            end
            check_shift(0);
        end
    endtask

    real    phases [0:6];
    real    delays [0:2];
    integer phase;
    integer pulses;
    integer slot;
    integer window;
    integer captures = 0;

    initial begin
        phases[0] = 0.0;
        phases[1] = 111.1;
        phases[2] = 263.7;
        phases[3] = 402.5;
        phases[4] = 555.0;
        phases[5] = 731.3;
        phases[6] = 944.4;
        delays[0] = 50.0;
        delays[1] = 1300.0;
        delays[2] = 2450.0;

        // func start: tck_scan stopped, resets held for 100 ns
        #(100000.0);
        checking = 1'b1;
        rst_dsp_n = 1'b1;
        rst_smp_n = 1'b1;
        rst_ring_n = 1'b1;
        #(50000.0);
        if (func_count[0] < 50000.0 / DSP_PERIOD - 2 || func_count[1] < 50000.0 / SMP_PERIOD - 2)
            fail("fast trees do not toggle with tck_scan stopped", 0);
        if ({dsp_rst_n, dsp_smp_rst_n, dsp_ring_rst_n, smp_rst_n, smp_dsp_rst_n, smp_ring_rst_n, ring_rst_n, ring_dsp_rst_n, ring_smp_rst_n} !== 9'h1ff)
            fail("resets not released with tck_scan stopped", 0);

        // enter test mode in shift; the select settles at the first falling edge of tck_scan
        checking = 1'b0;
        test_mode = 1'b1;
        scan_en = 1'b1;
        #(3000.0);
        tck_cycle(1'b1, delays[1]);
        tck_cycle(1'b1, delays[1]);
        checking = 1'b1;
        shift_count[0] = 0;
        shift_count[1] = 0;
        expected_shift = 0;
        tck_count = 0;
        ring_count = 0;

        // captures at every phase, scan_en timing, window length and pulse count
        for (phase = 0; phase < 7; phase = phase + 1) begin
            for (slot = 0; slot < 3; slot = slot + 1) begin
                for (window = 1; window <= 3; window = window + 1) begin
                    for (pulses = 0; pulses < 2; pulses = pulses + 1) begin
                        #(phases[phase] + 97.3 * slot + 31.9 * window);
                        capture(pulses[0], delays[slot], window);
                        captures = captures + 1;
                    end
                end
            end
        end

        if (ring_count != tck_count)
            fail("ring clock does not follow tck_scan in test mode", 0);

        // back to func with tck_scan stopped
        checking = 1'b0;
        test_mode = 1'b0;
        scan_en = 1'b0;
        #(5000.0);
        func_count[0] = 0;
        func_count[1] = 0;
        checking = 1'b1;
        #(20000.0);
        if (func_count[0] < 20000.0 / DSP_PERIOD - 2 || func_count[1] < 20000.0 / SMP_PERIOD - 2)
            fail("fast trees do not return in func mode", 0);

        $display("captures %0d, errors %0d", captures, errors);
        if (errors != 0)
            $fatal(1, "BENCH FAIL");
        $display("BENCH PASS");
        $finish(0);
    end

endmodule
