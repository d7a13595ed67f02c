// Clock-controller acceptance on the routed netlist with the layout's delays
`timescale 1ps / 1fs

module clock_accept_tb;

    localparam real DSP_PERIOD  = 714.3;
    localparam real SMP_PERIOD  = 1017.253;
    localparam real RING_PERIOD = 5000.0;
    localparam real TCK_PERIOD  = 10000.0;
    localparam integer CAPTURES = 24;
    localparam real RESET_LENGTH = 100000.0;

    // The ports are driven from time zero and the clocks start later, as on
    // a tester, because scan_en takes over 1 ns through its buffer tree and
    // would otherwise reach the scan flops at their first edges.
    localparam real CLOCK_START = 10000.0;

    // scan_en changes this long after a rising edge of tck_scan at the pin.
    // By 350 ps, the specification's insertion limit, the edge has reached
    // every register in every mode, and 2.5 ns is the test ports' budget.
    localparam real SCAN_EN_EARLIEST = 350.0;
    localparam real SCAN_EN_LATEST = 2500.0;

    // The pulse window stays open this long after the select turns back,
    // which is longer than any insertion and shorter than the half period of
    // tck_scan before the next shift pulse.
    localparam real WINDOW_TAIL = 1000.0;

    reg        clk_dsp     = 1'b0;
    reg        clk_smp     = 1'b0;
    reg        clk_ring    = 1'b0;
    reg        tck_scan    = 1'b0;
    reg        test_mode   = 1'b0;
    reg        scan_en     = 1'b0;
    reg        test_pulses = 1'b0;
    reg        resets_n    = 1'b0;

    wire       eph_ready;
    wire       rpt_valid;
    wire [63:0] rpt_data;
    wire       ring_out_valid;
    wire [7:0] ring_out_data;
    wire [7:0] scan_out;
    wire [1:0] win_strobe;

    auklet_rlm dut (
        .clk_dsp        (clk_dsp),
        .clk_smp        (clk_smp),
        .clk_ring       (clk_ring),
        .tck_scan       (tck_scan),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .test_pulses    (test_pulses),
        .rst_dsp_n      (resets_n),
        .rst_smp_n      (resets_n),
        .rst_ring_n     (resets_n),
        .fe_valid       (1'b0),
        .fe_stream      (3'd0),
        .fe_data        (32'd0),
        .win_strobe     (win_strobe),
        .eph_valid      (1'b0),
        .eph_first      (1'b0),
        .eph_data       (64'd0),
        .eph_ready      (eph_ready),
        .rpt_valid      (rpt_valid),
        .rpt_data       (rpt_data),
        .rpt_ready      (1'b0),
        .ring_in_valid  (1'b0),
        .ring_in_data   (8'd0),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .scan_in        (8'd0),
        .scan_out       (scan_out)
    );

    // probes
    // Each tree is watched where it leaves u_clock_control (the mode mux
    // output) and at the clock pin of its latest register that no clock gate
    // holds. A name missing from the netlist stops the build of the run.
    wire [3:0] probe;
    assign probe[0] = dut.\u_clock_control.u_dsp_controller.u_mode_mux.u_cell .Y;
    assign probe[1] = dut.\u_capture_east.macro_word[53]$_DFFE_PP_ .CLK;
    assign probe[2] = dut.\u_clock_control.u_smp_controller.u_mode_mux.u_cell .Y;
    assign probe[3] = dut.\u_placer.tap_data[5]$_DFF_P_ .CLK;

    // Insertion of each tree in func at this corner, from the clock-tree
    // report, which every register pin of the tree must fall within.
    `include "insertion.svh"

    // free-running clocks, started at unrelated phases
    initial begin
        #(CLOCK_START + 137.1);
        forever #(DSP_PERIOD / 2.0) clk_dsp = ~clk_dsp;
    end

    initial begin
        #(CLOCK_START + 411.9);
        forever #(SMP_PERIOD / 2.0) clk_smp = ~clk_smp;
    end

    initial begin
        #(CLOCK_START + 1293.7);
        forever #(RING_PERIOD / 2.0) clk_ring = ~clk_ring;
    end

    // settings
    string  corner = "unknown";
    real    min_share = 0.45;
    integer capture_periods = -1;

    initial begin
        void'($value$plusargs("corner=%s", corner));
        void'($value$plusargs("min_share=%f", min_share));
        void'($value$plusargs("capture_periods=%d", capture_periods));
    end

    // bookkeeping, by probe
    integer errors = 0;
    reg     checking = 1'b0;
    reg     select = 1'b0;
    real    select_drop = -1.0e12;
    real    last_rise [0:3];
    real    last_fall [0:3];
    reg     rise_seen [0:3];
    reg     fall_seen [0:3];
    reg     rise_captured [0:3];
    integer capture_count [0:3];
    integer shift_count [0:3];
    real    capture_first [0:3];
    real    capture_last [0:3];

    // Narrowest phase as a share of its period: index probe * 4 + 2 * capture + high.
    real    narrowest [0:15];
    integer measured [0:15];

    // Narrowest low phase at the switch into capture and back to shift: index probe * 2 + out.
    real    switch_low [0:7];

    real    source_rise [0:1];
    real    insertion [0:3];
    integer expected_shift = 0;

    function automatic real fast_period(input integer index);
        return (index < 2) ? DSP_PERIOD : SMP_PERIOD;
    endfunction

    function automatic string probe_name(input integer index);
        case (index)
            0: return "dsp root";
            1: return "dsp register";
            2: return "smp root";
            default: return "smp register";
        endcase
    endfunction

    task automatic clear_phases;
        for (int i = 0; i < 16; i++) begin
            narrowest[i] = 1.0e9;
            measured[i] = 0;
        end
        for (int i = 0; i < 8; i++)
            switch_low[i] = 1.0e9;
    endtask

    task automatic error(input string what);
        errors++;
        $display("ERROR %0.1f ps: %s", $realtime, what);
    endtask

    // Each phase of the run is logged as it starts, so that the simulator's
    // timing-check violations can be counted by phase.
    task automatic phase(input string name);
        $display("phase %0.1f ps: %s", $realtime, name);
    endtask

    // One phase of a probe against the period of the clock it belongs to. A
    // low phase belongs to the pulse that ends it.
    task automatic measure(input integer index, input reg capture, input reg high, input real width);
        real    period;
        real    share;
        integer slot;
        period = capture ? fast_period(index) : TCK_PERIOD;
        share = width / period;
        slot = index * 4 + 2 * capture + high;
        measured[slot]++;
        if (share < narrowest[slot])
            narrowest[slot] = share;
        if (share < min_share)
            error($sformatf("%s: %s %s phase of %0.1f ps is %0.1f%% of %0.3f ps", probe_name(index),
                capture ? "capture" : "shift", high ? "high" : "low", width, 100.0 * share, period));
    endtask

    task automatic probe_rose(input integer index);
        reg     capture;
        integer slot;
        real    width;
        capture = select || ($realtime - select_drop < WINDOW_TAIL);
        if (checking && test_mode) begin
            if (fall_seen[index]) begin
                measure(index, capture, 1'b0, $realtime - last_fall[index]);
                if (capture != rise_captured[index] && rise_seen[index]) begin
                    slot = index * 2 + !capture;
                    width = ($realtime - last_fall[index]) / (capture ? fast_period(index) : TCK_PERIOD);
                    if (width < switch_low[slot])
                        switch_low[slot] = width;
                end
            end
            if (capture) begin
                if (scan_en)
                    error($sformatf("%s: capture pulse after scan_en rose", probe_name(index)));
                if (capture_count[index] == 0)
                    capture_first[index] = $realtime;
                capture_last[index] = $realtime;
                capture_count[index]++;
            end else begin
                shift_count[index]++;
            end
        end
        if (!test_mode)
            insertion[index] = $realtime - source_rise[index / 2];
        last_rise[index] = $realtime;
        rise_seen[index] = 1'b1;
        rise_captured[index] = capture;
    endtask

    task automatic probe_fell(input integer index);
        if (checking && test_mode && rise_seen[index])
            measure(index, rise_captured[index], 1'b1, $realtime - last_rise[index]);
        last_fall[index] = $realtime;
        fall_seen[index] = 1'b1;
    endtask

    always @(posedge clk_dsp) source_rise[0] = $realtime;
    always @(posedge clk_smp) source_rise[1] = $realtime;

    for (genvar i = 0; i < 4; i++) begin : g_probe
        always @(posedge probe[i]) probe_rose(i);
        always @(negedge probe[i]) probe_fell(i);
        always @(probe[i]) begin
            if (checking && $isunknown(probe[i]))
                error($sformatf("%s is unknown", probe_name(i)));
        end
    end

    // Reference of the controllers' select, which follows scan_en at the
    // falling edge of tck_scan. A tck_scan pulse reaches the trees when the
    // select is low and scan_en is high at its rising edge (the shift gate).
    always @(negedge tck_scan) begin
        if (select && scan_en)
            select_drop = $realtime;
        select = test_mode && !scan_en;
    end

    always @(posedge tck_scan) begin
        if (test_mode && scan_en && !select)
            expected_shift++;
    end

    // A capture lasts as long as the bench counts its pulses.
    always @(posedge select) phase("capture");

    always @(negedge select) begin
        #(WINDOW_TAIL);
        phase("shift");
    end

    // One period of tck_scan, in which scan_en takes its next value offset ps
    // after the rising edge.
    task automatic tck_period(input reg next_scan_en, input real offset);
        tck_scan = 1'b1;
        if (offset < TCK_PERIOD / 2.0) begin
            #(offset);
            scan_en = next_scan_en;
            #(TCK_PERIOD / 2.0 - offset);
            tck_scan = 1'b0;
            #(TCK_PERIOD / 2.0);
        end else begin
            #(TCK_PERIOD / 2.0);
            tck_scan = 1'b0;
            #(offset - TCK_PERIOD / 2.0);
            scan_en = next_scan_en;
            #(TCK_PERIOD - offset);
        end
    endtask

    task automatic start_counts;
        expected_shift = 0;
        for (int i = 0; i < 4; i++) begin
            capture_count[i] = 0;
            shift_count[i] = 0;
        end
    endtask

    // Shift, capture with scan_en low for the given periods of tck_scan,
    // shift again. With no period scan_en falls and rises in one low phase.
    task automatic capture(input integer periods, input real fall_offset, input real rise_offset);
        integer pulses;
        pulses = test_pulses + 1;
        start_counts();
        repeat (3)
            tck_period(1'b1, 0.0);
        if (periods == 0) begin
            tck_scan = 1'b1;
            #(TCK_PERIOD / 2.0);
            tck_scan = 1'b0;
            #(fall_offset - TCK_PERIOD / 2.0);
            scan_en = 1'b0;
            #(rise_offset - fall_offset);
            scan_en = 1'b1;
            #(TCK_PERIOD - rise_offset);
        end else begin
            tck_period(1'b0, fall_offset);
            repeat (periods - 1)
                tck_period(1'b0, 0.0);
            tck_period(1'b1, rise_offset);
        end
        repeat (3)
            tck_period(1'b1, 0.0);

        for (int i = 0; i < 4; i++) begin
            if (capture_count[i] != pulses)
                error($sformatf("%s: %0d capture pulses, expected %0d (scan_en fell %0.1f ps after tck_scan rose, %0d periods low)",
                    probe_name(i), capture_count[i], pulses, fall_offset, periods));
            else if (pulses == 2 && (capture_last[i] - capture_first[i] - fast_period(i) > 2.0
                                     || capture_last[i] - capture_first[i] - fast_period(i) < -2.0))
                error($sformatf("%s: capture pulses %0.1f ps apart, not at full rate", probe_name(i),
                    capture_last[i] - capture_first[i]));
            if (shift_count[i] != expected_shift)
                error($sformatf("%s: %0d shift pulses, expected %0d", probe_name(i), shift_count[i], expected_shift));
        end
    endtask

    // One test session: test_pulses is static, so it is set in func.
    task automatic session(input reg two_pulses);
        integer periods;
        real    fall_offset;
        real    rise_offset;
        test_pulses = two_pulses;
        #(3000.0);

        // Enter shift. The controllers' selects have no reset, so one pulse of
        // tck_scan in func, with scan_en low, puts both on the capture side.
        // When test_mode rises they release their pulses with scan_en settled
        // and then hold the trees low. scan_en rises one period later, and
        // the selects turn to shift at the first falling edge of tck_scan.
        tck_period(1'b0, 0.0);
        test_mode = 1'b1;
        phase("switch to test");
        #(TCK_PERIOD);
        scan_en = 1'b1;
        #(TCK_PERIOD);
        repeat (2)
            tck_period(1'b1, 0.0);
        for (int i = 0; i < 4; i++) begin
            rise_seen[i] = 1'b0;
            fall_seen[i] = 1'b0;
        end
        clear_phases();
        checking = 1'b1;
        phase("shift");

        // A pause of tck_scan before each capture moves its phase against
        // both fast clocks. scan_en stays low for two or three periods,
        // because the pulses start some fast cycles after the first falling
        // edge that sees it low, and after one period they can still be on
        // their way. With no period (+capture_periods=0) it falls and rises
        // in one low phase, outside the budget.
        for (int k = 0; k < CAPTURES; k++) begin
            #(50.0 + ((k * 3137) % 10173) / 10.0);
            periods = (capture_periods >= 0) ? capture_periods : 2 + (k / 2) % 2;
            if (periods > 0) begin
                fall_offset = SCAN_EN_EARLIEST + (k * 1733) % int'(SCAN_EN_LATEST - SCAN_EN_EARLIEST);
                rise_offset = SCAN_EN_EARLIEST + (k * 907) % int'(SCAN_EN_LATEST - SCAN_EN_EARLIEST);
            end else begin
                fall_offset = 5400.0 + (k * 1733) % 3000;
                rise_offset = fall_offset + (k * 907) % (9600 - int'(fall_offset));
            end
            capture(periods, fall_offset, rise_offset);
        end
        checking = 1'b0;

        for (int i = 0; i < 4; i++) begin
            for (int slot = i * 4; slot < i * 4 + 4; slot++) begin
                if (measured[slot] == 0)
                    error($sformatf("%s: no %s %s phase seen", probe_name(i), slot % 4 >= 2 ? "capture" : "shift",
                        slot % 2 ? "high" : "low"));
            end
            $display("phases %s %s pulses %0d: capture high %0.2f%% low %0.2f%%, shift high %0.2f%% low %0.2f%%, switch low in %0.1f%% out %0.1f%% (%0d, %0d, %0d, %0d phases)",
                corner, probe_name(i), two_pulses + 1, 100.0 * narrowest[i * 4 + 3], 100.0 * narrowest[i * 4 + 2],
                100.0 * narrowest[i * 4 + 1], 100.0 * narrowest[i * 4], 100.0 * switch_low[i * 2], 100.0 * switch_low[i * 2 + 1],
                measured[i * 4 + 3], measured[i * 4 + 2], measured[i * 4 + 1], measured[i * 4]);
        end

        // Leave test with tck_scan stopped low. scan_en falls and the resets
        // are asserted in the period after the last shift pulse, and test_mode
        // falls one period later. The mode muxes can cut a fast pulse there,
        // so the resets stay low for their length with the fast clocks
        // running and clear the state that the session left.
        #(SCAN_EN_EARLIEST);
        scan_en = 1'b0;
        resets_n = 1'b0;
        #(TCK_PERIOD);
        test_mode = 1'b0;
        phase("return to func");
        #(RESET_LENGTH);
        resets_n = 1'b1;
        phase("reset release");
        #(5000.0);
    endtask

    // The register pins must see the layout's insertion, or the delays were
    // not annotated. The report's arrivals carry the 5% late derate, so its
    // lower end is widened by 15% for the earliest registers.
    task automatic check_insertion;
        real low;
        real high;
        for (int i = 0; i < 4; i++) begin
            low = (i < 2) ? `DSP_INSERTION_MIN : `SMP_INSERTION_MIN;
            high = (i < 2) ? `DSP_INSERTION_MAX : `SMP_INSERTION_MAX;
            $display("insertion %s %s: %0.2f ps (tree %0.1f to %0.1f ps)", corner, probe_name(i), insertion[i], low, high);
            if (i % 2 == 1 && (insertion[i] < 0.85 * low || insertion[i] > high))
                error($sformatf("%s: insertion %0.2f ps outside the tree's %0.1f to %0.1f ps; delays not annotated",
                    probe_name(i), insertion[i], 0.85 * low, high));
            if (i % 2 == 0 && (insertion[i] <= 0.0 || insertion[i] >= insertion[i + 1]))
                error($sformatf("%s: insertion %0.2f ps, not between the pin and the register", probe_name(i), insertion[i]));
        end
    endtask

    initial begin
        for (int i = 0; i < 4; i++) begin
            insertion[i] = 0.0;
            rise_seen[i] = 1'b0;
            fall_seen[i] = 1'b0;
        end

        // func start with tck_scan stopped, resets held for their length once the clocks run
        phase("unknown start");
        #(CLOCK_START + RESET_LENGTH);
        resets_n = 1'b1;
        phase("reset release");
        #(20000.0);
        check_insertion();

        session(1'b0);
        session(1'b1);

        $display("corner %s, %0d captures, errors %0d", corner, 2 * CAPTURES, errors);
        if (errors != 0)
            $fatal(1, "BENCH FAIL");
        $display("BENCH PASS");
        $finish(0);
    end

endmodule
