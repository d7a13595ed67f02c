// Testbench of the trial top auklet_trial_top
`timescale 1ns/1ps

module auklet_trial_top_tb;

    import auklet_rlm_tb_pkg::*;

    // Cycles from a pin to the pin that answers it. The block's three clk_smp cycles from a beat to its
    // window strobe and its one clk_ring cycle from a ring byte to its forwarding each gain one register
    // each way at the top.
    localparam int STROBE_DELAY = 5;
    localparam int RING_DELAY = 3;
    localparam int RELEASE_EDGE = 4;
    localparam int RESET_SETTLE = 6;
    localparam real RESET_NS = 100.0;
    localparam int MAX_SCRIPT = 4096;
    localparam int MAX_RING = 1024;
    localparam int MAX_EAST = 8192;
    localparam int MAX_SAMPLES = 1 << 18;
    localparam int MAX_REPORTS = 4096;
    localparam int MAX_WINDOWS = 1024;

    // run options
    string test_name = "";
    string case_list = "";
    int seed = 1;
    real dsp_period = 0.7143;
    real smp_period = 1.017253;
    real ring_period = 5.0;
    real tck_period = 10.0;
    real timeout_us = 0.0;
    bit options_ready = 1'b0;

    initial begin
        real given;
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if (!$value$plusargs("cases=%s", case_list))
            case_list = "";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if ($value$plusargs("timeout_us=%f", given))
            timeout_us = given;
        if ($value$plusargs("period_ns=%f", given))
            dsp_period = given;
        options_ready = 1'b1;
    end

    // ------------------------------------------------------------------
    // clocks at their real periods, with unrelated phases

    logic clk_dsp = 1'b0;
    logic clk_smp = 1'b0;
    logic clk_ring = 1'b0;
    logic tck_scan = 1'b0;
    bit tck_run = 1'b0;
    real dsp_rise_ns = 0.0;
    real smp_rise_ns = 0.0;
    real ring_rise_ns = 0.0;
    real tck_rise_ns = 0.0;

    initial begin : dsp_clock
        real edge_at;
        wait (options_ready);
        edge_at = 0.213;
        forever begin
            edge_at = edge_at + dsp_period / 2.0;
            #(edge_at - $realtime);
            clk_dsp = ~clk_dsp;
            if (clk_dsp)
                dsp_rise_ns = $realtime;
        end
    end

    initial begin : smp_clock
        real edge_at;
        wait (options_ready);
        edge_at = 0.377 + 0.011 * (seed % 37);
        forever begin
            edge_at = edge_at + smp_period / 2.0;
            #(edge_at - $realtime);
            clk_smp = ~clk_smp;
            if (clk_smp)
                smp_rise_ns = $realtime;
        end
    end

    initial begin : ring_clock
        real edge_at;
        wait (options_ready);
        edge_at = 1.31 + 0.07 * (seed % 29);
        forever begin
            edge_at = edge_at + ring_period / 2.0;
            #(edge_at - $realtime);
            clk_ring = ~clk_ring;
            if (clk_ring)
                ring_rise_ns = $realtime;
        end
    end

    // tck_scan stays low until a test runs it
    initial begin : tck_clock
        real edge_at;
        wait (options_ready);
        edge_at = 2.9;
        forever begin
            edge_at = edge_at + tck_period / 2.0;
            #(edge_at - $realtime);
            tck_scan = tck_run ? ~tck_scan : 1'b0;
            if (tck_scan)
                tck_rise_ns = $realtime;
        end
    end

    // ------------------------------------------------------------------
    // design under test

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

    // the ring ports run on tck_scan in both test modes
    wire ring_port_clock = test_mode ? tck_scan : clk_ring;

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

    // ------------------------------------------------------------------
    // errors and the end of a run

    int errors = 0;
    int checks = 0;
    int reports_taken = 0;
    int reports_total = 0;
    int strobes_seen = 0;
    int ring_frames_checked = 0;
    int east_beats_taken = 0;
    int scan_bits_checked = 0;

    function automatic void fail(string message);
        errors = errors + 1;
        if (errors <= 40)
            $display("[%0.3f ns] ERROR %s", $realtime, message);
        if (errors == 40)
            $display("[%0.3f ns] further errors are counted but not printed", $realtime);
    endfunction

    function automatic void note(string message);
        $display("[%0.3f ns] %s", $realtime, message);
    endfunction

    task automatic finish_run();
        $display("%0d reports taken, %0d window strobes, %0d ring frames, %0d east beats, %0d scan bits",
                 reports_total, strobes_seen, ring_frames_checked, east_beats_taken, scan_bits_checked);
        if (errors == 0) begin
            $display("%0d checks passed", checks);
            $display("BENCH PASS");
        end else begin
            $display("%0d errors, %0d checks", errors, checks);
            $display("BENCH FAIL");
        end
        $finish;
    endtask

    // A run that has failed many times is stopped early, so that a broken design costs little time.
    always @(posedge clk_ring)
        if (errors > 200) begin
            note("too many errors, run stopped");
            finish_run();
        end

    initial begin : watchdog
        wait (options_ready);
        if (timeout_us <= 0.0)
            case (test_name)
                "tap", "workload": timeout_us = 600.0;
                "east": timeout_us = 500.0;
                "capture": timeout_us = 300.0;
                default: timeout_us = 200.0;
            endcase
        #(timeout_us * 1000.0);
        fail($sformatf("watchdog: %s did not finish within %0.0f us", test_name, timeout_us));
        finish_run();
    end

    // ------------------------------------------------------------------
    // reset state of each domain, as seen at the pins

    int dsp_low = 0;
    int dsp_high = 0;
    int smp_low = 0;
    int ring_low = 0;
    bit dsp_reset_acted = 1'b0;
    bit smp_reset_acted = 1'b0;
    bit ring_reset_acted = 1'b0;

    always @(posedge clk_dsp) begin
        if (rst_dsp_n !== 1'b1) begin
            dsp_low = dsp_low + 1;
            dsp_high = 0;
        end else begin
            dsp_low = 0;
            dsp_high = dsp_high + 1;
        end
        if (dsp_low >= RESET_SETTLE)
            dsp_reset_acted = 1'b1;
    end

    // From the sixth edge after the pin falls to the third after it rises the domain is surely in reset.
    // At a falling edge the outputs are the ones that the next rising edge transfers, so they are judged
    // by that edge.
    function automatic bit dsp_in_reset();
        if (rst_dsp_n !== 1'b1)
            return dsp_low + 1 >= RESET_SETTLE;
        return dsp_high + 1 < RELEASE_EDGE;
    endfunction

    // A pin that rises in the same picosecond as its clock would leave the first edge out of reset in doubt,
    // so each reset is released a quarter period after a rising edge.
    task automatic release_after_edge(int domain);
        case (domain)
            0: begin
                @(posedge clk_dsp);
                #(dsp_period / 4.0);
                rst_dsp_n = 1'b1;
            end
            1: begin
                @(posedge clk_smp);
                #(smp_period / 4.0);
                rst_smp_n = 1'b1;
            end
            default: begin
                @(posedge clk_ring);
                #(ring_period / 4.0);
                rst_ring_n = 1'b1;
            end
        endcase
    endtask

    task automatic bring_up();
        #(RESET_NS + 30.0);
        release_after_edge(2);
        release_after_edge(0);
        release_after_edge(1);
        repeat (20) @(posedge clk_ring);
    endtask

    // ------------------------------------------------------------------
    // output edges

    // Every output of the top comes from a register, so it may change only while its clock is high at the
    // pin. In shift the trees run on tck_scan, so the fast clocks' outputs are not judged there.
    wire shifting = test_mode === 1'b1 && scan_en === 1'b1;

    always @(eph_ready or rpt_valid or rpt_data)
        if (dsp_reset_acted && !shifting && clk_dsp !== 1'b1)
            fail($sformatf("clk_dsp output changed while clk_dsp is low: eph_ready %b rpt_valid %b test_mode %b",
                           eph_ready, rpt_valid, test_mode));

    always @(win_strobe)
        if (smp_reset_acted && !shifting && clk_smp !== 1'b1)
            fail($sformatf("win_strobe changed to %b while clk_smp is low, test_mode %b", win_strobe, test_mode));

    always @(ring_out_valid or ring_out_data)
        if (ring_reset_acted && ring_port_clock !== 1'b1)
            fail($sformatf("ring output changed to %b/%h while its clock is low, test_mode %b", ring_out_valid,
                           ring_out_data, test_mode));

    // scan_out may also follow test_mode at once, as the block's own gates do
    real mode_change_ns = -1.0;

    always @(scan_out)
        if (tck_rise_ns > 0.0 && tck_scan !== 1'b1 && $realtime != mode_change_ns)
            fail($sformatf("scan_out changed to %h while tck_scan is low", scan_out));

    // ------------------------------------------------------------------
    // report port

    typedef enum int { READY_HIGH, READY_LOW, READY_RANDOM } ready_mode_t;

    ready_mode_t ready_mode = READY_HIGH;
    int ready_stall = 0;
    int ready_once = 0;
    logic [63:0] expected_reports [$];
    bit report_held = 1'b0;
    logic [63:0] held_data = 64'd0;
    bit check_ready_in_reset = 1'b0;
    int ready_in_reset_cycles = 0;

    function automatic void take_report(logic [63:0] word);
        reports_taken = reports_taken + 1;
        reports_total = reports_total + 1;
        checks = checks + 1;
        if (expected_reports.size() == 0)
            fail($sformatf("report %h taken, none expected", word));
        else if (word !== expected_reports[0])
            fail($sformatf("report %h taken, expected %h", word, expected_reports.pop_front()));
        else
            void'(expected_reports.pop_front());
    endfunction

    // rpt_ready is set at the falling edge for the next rising one, and the outputs sampled there are the
    // ones that the rising edge takes.
    always @(negedge clk_dsp) begin
        if (ready_once > 0) begin
            ready_once = ready_once - 1;
            rpt_ready = 1'b1;
        end else case (ready_mode)
            READY_HIGH: rpt_ready = 1'b1;
            READY_LOW: rpt_ready = 1'b0;
            default: begin
                if (ready_stall > 0) begin
                    ready_stall = ready_stall - 1;
                    rpt_ready = 1'b0;
                end else if ($urandom_range(0, 99) == 0) begin
                    ready_stall = $urandom_range(8, 40);
                    rpt_ready = 1'b0;
                end else
                    rpt_ready = $urandom_range(0, 99) < 50;
            end
        endcase

        if (check_ready_in_reset && dsp_in_reset()) begin
            checks = checks + 1;
            if (eph_ready !== 1'b0) begin
                ready_in_reset_cycles = ready_in_reset_cycles + 1;
                if (ready_in_reset_cycles == 1)
                    fail($sformatf("eph_ready is %b while clk_dsp is in reset (rst_dsp_n %b for %0d edges)", eph_ready,
                                   rst_dsp_n, rst_dsp_n ? dsp_high : dsp_low));
            end
        end

        if (test_mode !== 1'b0 || !dsp_reset_acted || (rst_dsp_n !== 1'b1 && !dsp_in_reset()))
            report_held = 1'b0;
        else if (dsp_in_reset()) begin
            if (rpt_valid !== 1'b0)
                fail($sformatf("rpt_valid high while clk_dsp is in reset (rst_dsp_n %b)", rst_dsp_n));
            report_held = 1'b0;
        end else begin
            // an offered report stays until it is taken
            if (report_held) begin
                checks = checks + 1;
                if (rpt_valid !== 1'b1 || rpt_data !== held_data)
                    fail($sformatf("report %h withdrawn or changed to %b/%h before it was taken", held_data,
                                   rpt_valid, rpt_data));
            end
            if (rpt_valid === 1'b1 && rpt_ready)
                take_report(rpt_data);
            report_held = rpt_valid === 1'b1 && !rpt_ready;
            held_data = rpt_data;
        end
    end

    // in test mode each change at the pins comes from one clk_dsp pulse
    bit pulse_watch = 1'b0;
    logic [64:0] pulse_last = 65'd0;
    logic [64:0] pulse_states [$];

    always @(negedge clk_dsp)
        if (pulse_watch && {rpt_valid, rpt_data} !== pulse_last) begin
            pulse_last = {rpt_valid, rpt_data};
            pulse_states.push_back(pulse_last);
        end

    task automatic wait_reports(int count, real limit_us);
        real start;
        start = $realtime;
        while (reports_taken < count && $realtime - start < limit_us * 1000.0)
            @(posedge clk_dsp);
        if (reports_taken < count)
            fail($sformatf("%0d reports after %0.1f us, expected %0d", reports_taken, limit_us, count));
    endtask

    task automatic wait_expected(real limit_us);
        real start;
        start = $realtime;
        while (expected_reports.size() > 0 && $realtime - start < limit_us * 1000.0)
            @(posedge clk_dsp);
        if (expected_reports.size() > 0) begin
            fail($sformatf("%0d expected reports missing after %0.1f us, next %h", expected_reports.size(),
                           limit_us, expected_reports[0]));
            expected_reports.delete();
        end
    endtask

    task automatic check_offered(logic [63:0] word, string where);
        checks = checks + 1;
        if (rpt_valid !== 1'b1 || rpt_data !== word)
            fail($sformatf("%s: rpt_valid %b rpt_data %h, expected report %h on offer", where, rpt_valid, rpt_data,
                           word));
    endtask

    // ------------------------------------------------------------------
    // east port

    typedef enum int { GAPS_NONE, GAPS_RANDOM, GAPS_BURSTS } gaps_t;

    logic [64:0] east_queue [$];
    gaps_t east_gaps = GAPS_NONE;

    // Beats follow each other with no gap, after random gaps of one to three cycles, or in bursts of 3 to 9
    // beats with one idle cycle between them. Each stays on offer until eph_ready takes it. eph_ready sampled
    // at the falling edge is the one that the next rising edge sees.
    task automatic east_send();
        logic [64:0] beat;
        int burst;
        int length;
        burst = 0;
        length = 3;
        while (east_queue.size() > 0) begin
            beat = east_queue.pop_front();
            burst = burst + 1;
            if (east_gaps == GAPS_RANDOM && $urandom_range(0, 3) == 0)
                repeat ($urandom_range(1, 3)) begin
                    @(negedge clk_dsp);
                    eph_valid = 1'b0;
                    eph_first = 1'b0;
                end
            if (east_gaps == GAPS_BURSTS && burst > length) begin
                @(negedge clk_dsp);
                eph_valid = 1'b0;
                eph_first = 1'b0;
                burst = 1;
                length = length == 9 ? 3 : length + 1;
            end
            forever begin
                @(negedge clk_dsp);
                eph_valid = 1'b1;
                eph_first = beat[64];
                eph_data = beat[63:0];
                if (eph_ready === 1'b1)
                    break;
            end
            east_beats_taken = east_beats_taken + 1;
        end
        @(negedge clk_dsp);
        eph_valid = 1'b0;
        eph_first = 1'b0;
    endtask

    // ------------------------------------------------------------------
    // tap and window strobes

    longint count_next [0:1];
    longint window_samples [0:1][$];
    logic [7:0] opening_history [0:1];
    longint opening_sample [0:1][0:7];
    int windows_opened = 0;
    int smp_func_edges = 0;

    always @(test_mode)
        smp_func_edges = 0;

    // Beats at the top's pin, counted by group from the first antenna 0 beat after rst_smp_n. The block
    // sees each beat one cycle later, and its strobe reaches the pin one cycle after it leaves the block.
    always @(posedge clk_smp) begin
        logic [1:0] opened;
        int group;
        opened = 2'b00;
        if (rst_smp_n !== 1'b1) begin
            smp_low = smp_low + 1;
            count_next[0] = 0;
            count_next[1] = 0;
        end else
            smp_low = 0;
        if (smp_low >= RESET_SETTLE)
            smp_reset_acted = 1'b1;
        smp_func_edges = smp_func_edges + 1;

        if (test_mode === 1'b0 && rst_smp_n === 1'b1 && fe_valid === 1'b1 && fe_stream[1:0] == 2'd0) begin
            group = int'(fe_stream[2]);
            if (window_samples[group].size() > 0 && window_samples[group][0] == count_next[group]) begin
                opened[group] = 1'b1;
                windows_opened = windows_opened + 1;
                void'(window_samples[group].pop_front());
            end
            count_next[group] = count_next[group] + 1;
        end

        for (int g = 0; g < 2; g++) begin
            opening_history[g] = {opening_history[g][6:0], opened[g]};
            for (int i = 7; i > 0; i--)
                opening_sample[g][i] = opening_sample[g][i - 1];
            opening_sample[g][0] = count_next[g] - 1;
        end
    end

    // Each window strobe comes exactly five clk_smp cycles after its opening beat was at the top's pin: the
    // strobe seen after rising edge k answers the beat taken at edge k - 4.
    always @(negedge clk_smp)
        if (smp_reset_acted && test_mode === 1'b0 && smp_func_edges > 8)
            for (int g = 0; g < 2; g++) begin
                if (opening_history[g][STROBE_DELAY - 1])
                    checks = checks + 1;
                if (win_strobe[g] === 1'b1 && opening_history[g][STROBE_DELAY - 1])
                    strobes_seen = strobes_seen + 1;
                assert (win_strobe[g] === opening_history[g][STROBE_DELAY - 1])
                else if (opening_history[g][STROBE_DELAY - 1])
                    fail($sformatf("no win_strobe[%0d] %0d cycles after the opening beat of sample %0d", g,
                                   STROBE_DELAY, opening_sample[g][STROBE_DELAY - 1]));
                else
                    fail($sformatf("win_strobe[%0d] is %b with no opening beat %0d cycles before", g, win_strobe[g],
                                   STROBE_DELAY));
            end

    task automatic tap_beat(int stream, logic [31:0] data);
        @(negedge clk_smp);
        fe_valid = 1'b1;
        fe_stream = stream[2:0];
        fe_data = data;
    endtask

    task automatic tap_idle(int cycles);
        for (int i = 0; i < cycles; i++) begin
            @(negedge clk_smp);
            fe_valid = 1'b0;
            fe_data = 32'd0;
        end
    endtask

    // ------------------------------------------------------------------
    // register ring

    logic [15:0] mirror [0:255];
    logic [8:0] ring_sent [0:RING_DELAY - 1];
    int ring_live = 0;
    int ring_position = 0;
    logic [7:0] frame_in [0:3];
    logic [7:0] frame_out [0:3];
    int ring_reads_done = 0;
    logic [15:0] ring_read_value = 16'd0;

    always @(test_mode)
        ring_live = 0;

    // a writable register returns the bits written, and unused bits read 0
    function automatic logic [15:0] ring_expected(logic [7:0] address);
        if (reg_writable(address))
            return mirror[address] & reg_mask(address);
        return reg_reset(address);
    endfunction

    // status registers are returned to the test, which judges them
    function automatic bit ring_status(logic [7:0] address);
        return address >= REG_STATUS && address <= REG_OUT_OF_SYNC;
    endfunction

    function automatic void ring_check_frame(int length);
        logic [1:0] operation;
        bit to_us;
        logic [15:0] value;
        operation = frame_in[0][7:6];
        to_us = frame_in[0][5:0] == NODE;
        checks = checks + 1;
        ring_frames_checked = ring_frames_checked + 1;

        // a complete read to this node comes back as a response with the register
        if (length == 4 && to_us && operation == 2'd1) begin
            value = {frame_out[2], frame_out[3]};
            if (frame_out[0] !== {2'd2, NODE} || frame_out[1] !== frame_in[1])
                fail($sformatf("ring read of %h: header forwarded as %h %h", frame_in[1], frame_out[0],
                               frame_out[1]));
            if (!ring_status(frame_in[1]) && value !== ring_expected(frame_in[1]))
                fail($sformatf("ring read of register %h gave %h, expected %h", frame_in[1], value,
                               ring_expected(frame_in[1])));
            ring_read_value = value;
            ring_reads_done = ring_reads_done + 1;
            return;
        end

        // anything else is forwarded unchanged, but a read cut short may already carry its response code
        // and the high data byte
        for (int i = 0; i < length; i++) begin
            if (to_us && operation == 2'd1 && (i == 0 && frame_out[0] === {2'd2, NODE} || i == 2))
                continue;
            if (frame_out[i] !== frame_in[i])
                fail($sformatf("ring byte %0d of a %0d-byte frame %h forwarded as %h, sent as %h", i, length,
                               frame_in[0], frame_out[i], frame_in[i]));
        end
        if (length == 4 && to_us && operation == 2'd0 && reg_writable(frame_in[1]))
            mirror[frame_in[1]] = {frame_in[2], frame_in[3]};
    endfunction

    always @(posedge ring_port_clock) begin
        for (int i = RING_DELAY - 1; i > 0; i--)
            ring_sent[i] = ring_sent[i - 1];
        ring_sent[0] = {ring_in_valid, ring_in_data};
        if (rst_ring_n !== 1'b1) begin
            ring_live = 0;
            ring_low = ring_low + 1;
            if (ring_low == 1)
                for (int address = 0; address < 256; address++)
                    mirror[address] = reg_reset(address[7:0]);
        end else begin
            ring_live = ring_live + 1;
            ring_low = 0;
        end
        if (ring_low >= RESET_SETTLE)
            ring_reset_acted = 1'b1;
    end

    // Every byte taken at the top's pin comes back three cycles later: one register into the block, the
    // block's own register and one register out of it. The output after rising edge k answers the byte
    // taken at edge k - 2.
    always @(negedge ring_port_clock) begin
        logic [8:0] sent;
        sent = ring_sent[RING_DELAY - 1];
        if (ring_live >= 8) begin
            if (ring_out_valid !== sent[8])
                fail($sformatf("ring_out_valid is %b %0d cycles after ring_in_valid %b", ring_out_valid, RING_DELAY,
                               sent[8]));
            if (sent[8]) begin
                frame_in[ring_position] = sent[7:0];
                frame_out[ring_position] = ring_out_data;
                ring_position = ring_position + 1;
                if (ring_position == 4) begin
                    ring_check_frame(4);
                    ring_position = 0;
                end
            end else if (ring_position != 0) begin
                ring_check_frame(ring_position);
                ring_position = 0;
            end
        end else
            ring_position = 0;
    end

    task automatic ring_send(logic [7:0] first, logic [7:0] second, logic [7:0] third, logic [7:0] fourth,
                             int length, bit gap);
        logic [7:0] bytes [0:3];
        bytes[0] = first;
        bytes[1] = second;
        bytes[2] = third;
        bytes[3] = fourth;
        for (int i = 0; i < length; i++) begin
            @(negedge ring_port_clock);
            ring_in_valid = 1'b1;
            ring_in_data = bytes[i];
        end
        if (gap) begin
            @(negedge ring_port_clock);
            ring_in_valid = 1'b0;
            ring_in_data = 8'h00;
        end
    endtask

    task automatic ring_write(logic [7:0] address, logic [15:0] value);
        ring_send({2'd0, NODE}, address, value[15:8], value[7:0], 4, 1'b1);
        repeat (RING_DELAY) @(posedge ring_port_clock);
    endtask

    task automatic ring_read(logic [7:0] address, output logic [15:0] value);
        int reads_before;
        reads_before = ring_reads_done;
        ring_send({2'd1, NODE}, address, 8'h00, 8'h00, 4, 1'b1);
        repeat (RING_DELAY + 1) @(posedge ring_port_clock);
        @(negedge ring_port_clock);
        if (ring_reads_done == reads_before)
            fail($sformatf("no read response for register %h", address));
        value = ring_read_value;
    endtask

    // until the datapath is idle with no window open and no buffer in use, twice in a row
    task automatic wait_idle(real limit_us);
        logic [15:0] status;
        int quiet;
        real start;
        quiet = 0;
        start = $realtime;
        while (quiet < 2) begin
            if ($realtime - start > limit_us * 1000.0) begin
                fail($sformatf("STATUS %h: the datapath is still busy after %0.0f us", status, limit_us));
                return;
            end
            #(500.0);
            ring_read(REG_STATUS, status);
            quiet = status[5:1] == 5'd0 ? quiet + 1 : 0;
        end
    endtask

    task automatic read_count(output logic [31:0] count);
        logic [15:0] low;
        logic [15:0] high;
        ring_read(REG_COUNT0_LO, low);
        ring_read(REG_COUNT0_HI, high);
        count = {high, low};
    endtask

    // ------------------------------------------------------------------
    // scan pipeline

    // scan_out after a rising edge of tck_scan shows scan_in of the edge before, through one register at
    // the top, the block's chains (a wire in its RTL, gated by test_mode) and one register back.
    logic [7:0] scan_taken = 8'd0;
    logic [7:0] scan_taken_before = 8'd0;
    bit scan_test_mode = 1'b0;
    logic [7:0] scan_seen_high = 8'd0;
    logic [7:0] scan_seen_low = 8'd0;
    int scan_edges = 0;
    bit scan_random = 1'b0;

    always @(test_mode)
        scan_edges = 0;

    always @(posedge tck_scan) begin
        scan_taken_before = scan_taken;
        scan_taken = scan_in;
        scan_test_mode = test_mode === 1'b1;
        scan_edges = scan_edges + 1;
    end

    always @(negedge tck_scan) begin
        logic [7:0] expected;
        if (scan_edges >= 2) begin
            expected = scan_test_mode ? scan_taken_before : 8'd0;
            checks = checks + 1;
            scan_bits_checked = scan_bits_checked + 8;
            if (scan_out !== expected)
                fail($sformatf("scan_out is %h, expected %h (scan_in %h two edges back, test_mode %b)", scan_out,
                               expected, scan_taken_before, scan_test_mode));
            if (scan_test_mode) begin
                scan_seen_high = scan_seen_high | scan_out;
                scan_seen_low = scan_seen_low | ~scan_out;
            end
        end
        if (scan_random)
            scan_in = 8'($urandom);
    end

    // ------------------------------------------------------------------
    // test modes

    function automatic bit clock_low(real last_rise, real period);
        real since;
        since = $realtime - last_rise;
        return since > period / 2.0 + 0.05 && since < period - 0.05;
    endfunction

    function automatic bit all_clocks_low();
        return clock_low(dsp_rise_ns, dsp_period) && clock_low(smp_rise_ns, smp_period)
            && clock_low(ring_rise_ns, ring_period) && (!tck_run && tck_scan === 1'b0 || clock_low(tck_rise_ns,
            tck_period));
    endfunction

    // The mode multiplexers switch glitch-free only while both of their clocks are low, so test_mode
    // changes only where every clock is low and no edge is due.
    task automatic wait_clocks_low();
        #(0.05);
        while (!all_clocks_low())
            #(0.01);
    endtask

    task automatic drive_test_mode(bit value);
        mode_change_ns = $realtime;
        test_mode = value;
    endtask

    task automatic set_test_mode(bit value);
        wait_clocks_low();
        drive_test_mode(value);
    endtask

    task automatic tck_start();
        tck_run = 1'b1;
        @(posedge tck_scan);
    endtask

    // stops tck_scan low after its next pulse
    task automatic tck_stop();
        @(negedge tck_scan);
        tck_run = 1'b0;
    endtask

    // one pulse of tck_scan in func with scan_en low puts both controllers on the capture side
    task automatic tck_single_pulse();
        tck_run = 1'b1;
        @(posedge tck_scan);
        tck_stop();
    endtask

    // One capture with no shift cycle: scan_en is high over one falling edge of tck_scan and low at every
    // rising one, so no tck_scan pulse reaches the fast trees.
    task automatic capture();
        @(posedge tck_scan);
        #(1.0);
        scan_en = 1'b1;
        @(negedge tck_scan);
        #(1.0);
        scan_en = 1'b0;
        repeat (2) @(negedge tck_scan);
    endtask

    // Stream 0 (antenna 0 of group 0) is on the tap around every rising edge of clk_smp and stream 1 around
    // every falling edge, so that a register taking its pulse on the wrong edge takes a beat that the
    // sample count does not count.
    bit tap_alternate = 1'b0;

    always @(posedge clk_smp)
        if (tap_alternate) begin
            #(smp_period / 4.0);
            if (tap_alternate)
                fe_stream = 3'd1;
        end

    always @(negedge clk_smp)
        if (tap_alternate) begin
            #(smp_period / 4.0);
            if (tap_alternate)
                fe_stream = 3'd0;
        end

    // ------------------------------------------------------------------
    // scenarios of the reference model

    typedef enum int { END_TAKE, END_DRAIN, END_HOLD, END_RESET } ending_t;

    logic [63:0] case_script [0:MAX_SCRIPT];
    logic [23:0] case_ring [0:MAX_RING];
    logic [64:0] case_east [0:MAX_EAST];
    logic [31:0] case_samples [0:MAX_SAMPLES];
    logic [63:0] case_reports [0:MAX_REPORTS];
    logic [67:0] case_windows [0:MAX_WINDOWS];
    ready_mode_t case_ready = READY_HIGH;

    function automatic bit file_exists(string path);
        int handle;
        handle = $fopen(path, "r");
        if (handle == 0)
            return 1'b0;
        $fclose(handle);
        return 1'b1;
    endfunction

    function automatic bit case_load(string name);
        string folder;
        folder = {"tests/cases/", name, "/"};
        foreach (case_script[i])
            case_script[i] = '0;
        foreach (case_reports[i])
            case_reports[i] = '0;
        foreach (case_windows[i])
            case_windows[i] = '0;
        if (!file_exists({folder, "script.hex"}) || !file_exists({folder, "reports.hex"})
            || !file_exists({folder, "windows.hex"}) || !file_exists({folder, "ring.hex"})
            || !file_exists({folder, "east.hex"}) || !file_exists({folder, "samples.hex"})) begin
            fail($sformatf("case %s is missing a file in %s", name, folder));
            return 1'b0;
        end
        $readmemh({folder, "script.hex"}, case_script);
        $readmemh({folder, "ring.hex"}, case_ring);
        $readmemh({folder, "east.hex"}, case_east);
        $readmemh({folder, "samples.hex"}, case_samples);
        $readmemh({folder, "reports.hex"}, case_reports);
        $readmemh({folder, "windows.hex"}, case_windows);
        if (case_script[0] == 0 || case_script[0] > MAX_SCRIPT) begin
            fail($sformatf("case %s has no script", name));
            return 1'b0;
        end
        return 1'b1;
    endfunction

    // While the datapath reads the memories for the first cell of the last occasion, the replicas of the
    // cells that it processes later are overwritten with zeros, and then every beat of the scenario is sent
    // again. Writes wait behind the datapath's reads, so eph_ready falls and the east slice fills. The
    // reports stay as they are only if every beat of the second load arrives once and in order.
    task automatic east_again(int count);
        gaps_t gaps;
        int cell_number;
        gaps = east_gaps;
        east_gaps = GAPS_BURSTS;
        for (int i = 1; i < expected_reports.size(); i++) begin
            cell_number = int'(expected_reports[i][62:60]);
            east_queue.push_back({1'b1, 4'(1 + cell_number / 4), 35'd0, 9'd64, 8'd0, 8'(64 * (cell_number % 4))});
            repeat (64)
                east_queue.push_back(65'd0);
        end
        for (int i = 1; i <= count; i++)
            east_queue.push_back(case_east[i]);
        east_send();
        east_gaps = gaps;
    endtask

    task automatic play_case(string name, ending_t ending);
        int command_count;
        int ring_next;
        int east_next;
        int sample_next;
        int report_count;
        int window_count;
        int strobes_before;
        logic [63:0] command;
        int argument;
        bit tap_running;

        if (!case_load(name))
            return;
        command_count = int'(case_script[0]);
        report_count = int'(case_reports[0]);
        window_count = int'(case_windows[0]);
        note($sformatf("case %s: %0d commands, %0d reports, %0d windows", name, command_count, report_count,
                       window_count));

        // every scenario starts from reset with the ports idle
        fe_valid = 1'b0;
        eph_valid = 1'b0;
        ring_in_valid = 1'b0;
        ready_mode = case_ready;
        rst_dsp_n = 1'b0;
        rst_smp_n = 1'b0;
        rst_ring_n = 1'b0;
        #(RESET_NS + 20.0);
        expected_reports.delete();
        for (int i = 1; i <= report_count; i++)
            expected_reports.push_back(case_reports[i]);
        for (int g = 0; g < 2; g++)
            window_samples[g].delete();
        for (int i = 1; i <= window_count; i++)
            window_samples[case_windows[i][64]].push_back(longint'(case_windows[i][31:0]));
        windows_opened = 0;
        strobes_before = strobes_seen;
        reports_taken = 0;
        release_after_edge(2);
        release_after_edge(0);
        release_after_edge(1);
        #(300.0);

        ring_next = 1;
        east_next = 1;
        sample_next = 1;
        tap_running = 1'b0;
        for (int step = 1; step <= command_count; step++) begin
            command = case_script[step];
            argument = int'(command[31:0]);
            if (tap_running && command[63:56] != 8'h01 && command[63:56] != 8'h02) begin
                tap_idle(1);
                tap_running = 1'b0;
            end
            case (command[63:56])
                8'h00: begin
                    case (ending)
                        END_TAKE: wait_expected(real'(argument) * dsp_period / 1000.0 + 20.0);
                        END_DRAIN: begin
                            ready_mode = READY_LOW;
                            east_again(east_next - 1);
                            wait_idle(real'(argument) * dsp_period / 1000.0 + 20.0);
                            if (expected_reports.size() > 0)
                                check_offered(expected_reports[0], {name, " held at its end"});
                            ready_mode = READY_RANDOM;
                            wait_expected(20.0);
                        end
                        default: begin
                            ready_mode = READY_LOW;
                            wait_idle(real'(argument) * dsp_period / 1000.0 + 20.0);
                            if (expected_reports.size() > 0)
                                check_offered(expected_reports[0], {name, " held at its end"});
                        end
                    endcase
                    step = command_count;
                end
                8'h01: begin
                    tap_running = 1'b1;
                    for (int n = 0; n < argument; n++)
                        for (int stream = 0; stream < 8; stream++)
                            if (command[32 + stream]) begin
                                tap_beat(stream, case_samples[sample_next]);
                                sample_next = sample_next + 1;
                            end else if (command[40 + stream])
                                tap_beat(stream, 32'd0);
                end
                8'h02: begin
                    tap_running = 1'b1;
                    tap_idle(argument);
                end
                8'h03: wait_reports(argument, 150.0);
                8'h04:
                    for (int i = 0; i < argument; i++) begin
                        ring_write(case_ring[ring_next][23:16], case_ring[ring_next][15:0]);
                        ring_next = ring_next + 1;
                    end
                8'h05: begin
                    for (int i = 0; i < argument; i++) begin
                        east_queue.push_back(case_east[east_next]);
                        east_next = east_next + 1;
                    end
                    east_send();
                end
                8'h06: ready_mode = command[0] ? case_ready : READY_LOW;
                default: fail($sformatf("case %s: unknown command %h", name, command));
            endcase
        end
        if (tap_running)
            tap_idle(1);

        if (ending == END_RESET)
            reset_with_reports();
        if (ending == END_TAKE || ending == END_DRAIN) begin
            // no further report may come
            repeat (2000) @(posedge clk_dsp);
            checks = checks + 1;
            if (reports_taken != report_count)
                fail($sformatf("case %s: %0d of %0d reports taken", name, reports_taken, report_count));
        end
        checks = checks + 1;
        if (windows_opened != window_count || strobes_seen - strobes_before != window_count)
            fail($sformatf("case %s: %0d windows listed, %0d opening beats sent, %0d strobes", name, window_count,
                           windows_opened, strobes_seen - strobes_before));
        note($sformatf("case %s done: %0d reports taken, %0d strobes", name, reports_taken,
                       strobes_seen - strobes_before));
    endtask

    // A report on offer stays through rst_smp_n and rst_ring_n. Then rst_dsp_n comes with reports in both
    // entries of the report slice and clears them: none is offered in reset, and none comes afterwards.
    task automatic reset_with_reports();
        logic [63:0] second;
        if (expected_reports.size() < 3) begin
            fail($sformatf("the reset with reports held needs three reports, %0d are left",
                           expected_reports.size()));
            return;
        end
        second = expected_reports[1];

        // one report taken, the next two then in the slice
        @(posedge clk_dsp);
        ready_once = 1;
        repeat (20) @(posedge clk_dsp);
        check_offered(second, "after one report taken");

        rst_smp_n = 1'b0;
        #(RESET_NS);
        release_after_edge(1);
        repeat (50) @(posedge clk_smp);
        rst_ring_n = 1'b0;
        #(RESET_NS);
        release_after_edge(2);
        repeat (10) @(posedge clk_ring);
        check_offered(second, "after rst_smp_n and rst_ring_n");

        expected_reports.delete();
        ready_mode = READY_RANDOM;
        rst_dsp_n = 1'b0;
        #(RESET_NS);
        release_after_edge(0);

        // The port takes transfers from the fourth edge after rst_dsp_n rises. The block's own eph_ready may
        // take its first beat one edge later, which the slice's two entries cover, so a stream of beats
        // from that edge on is taken in every cycle while the datapath is idle.
        do
            @(negedge clk_dsp);
        while (dsp_high != RELEASE_EDGE - 1);
        for (int i = 1; i <= 16; i++) begin
            if (i > 1)
                @(negedge clk_dsp);
            eph_valid = 1'b1;
            eph_first = case_east[i][64];
            eph_data = case_east[i][63:0];
            checks = checks + 1;
            if (eph_ready !== 1'b1)
                fail($sformatf("eph_ready low for edge %0d after rst_dsp_n rose, beat %0d of a stream offered",
                               dsp_high + 1, i));
            east_beats_taken = east_beats_taken + 1;
        end
        @(negedge clk_dsp);
        eph_valid = 1'b0;
        eph_first = 1'b0;
        #(3000.0);
        checks = checks + 1;
        if (rpt_valid !== 1'b0)
            fail($sformatf("rpt_valid is %b 3 us after rst_dsp_n", rpt_valid));
        ready_mode = READY_HIGH;
    endtask

    // scenario names joined by + in +cases
    task automatic play_list(ending_t ending);
        string remaining;
        int separator;
        remaining = case_list;
        if (remaining.len() == 0)
            fail($sformatf("+test=%s needs +cases=NAME+NAME...", test_name));
        while (remaining.len() > 0) begin
            separator = remaining.len();
            for (int i = 0; i < remaining.len(); i++)
                if (remaining[i] == "+") begin
                    separator = i;
                    break;
                end
            play_case(remaining.substr(0, separator - 1), ending);
            if (separator >= remaining.len() - 1)
                remaining = "";
            else
                remaining = remaining.substr(separator + 1, remaining.len() - 1);
        end
    endtask

    // ------------------------------------------------------------------
    // runs

    task automatic test_ring();
        logic [15:0] value;
        logic [7:0] listed [0:17];
        logic [7:0] address;
        logic [7:0] node;
        listed = '{8'h00, 8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h07, 8'h08, 8'h09, 8'h0A, 8'h0B, 8'h0C,
                   8'h10, 8'h11, 8'h12, 8'h13, 8'h14};
        bring_up();

        // tck_scan runs in func too, and must not reach the ring registers
        scan_random = 1'b1;
        tck_run = 1'b1;

        // reset values, and unlisted addresses reading 0
        foreach (listed[i])
            ring_read(listed[i], value);
        ring_read(REG_ID, value);
        checks = checks + 1;
        if (value !== 16'hA7C1)
            fail($sformatf("ID reads %h", value));
        ring_read(8'h0D, value);
        ring_read(8'h15, value);
        ring_read(8'hFF, value);

        // every writable register written and read back, twice
        repeat (2)
            for (int a = 1; a <= 12; a++) begin
                ring_write(a[7:0], 16'($urandom));
                ring_read(a[7:0], value);
            end

        // writes to read-only and unlisted registers are ignored
        ring_write(REG_ID, 16'h1234);
        ring_write(REG_STATUS, 16'hFFFF);
        ring_write(8'h0E, 16'h5A5A);
        ring_read(REG_ID, value);
        ring_read(8'h0E, value);

        // frames for other nodes, responses and empty operations pass unchanged
        for (int i = 0; i < 24; i++) begin
            node = 8'($urandom);
            if (i % 4 == 0)
                node = {2'd2, NODE};
            else if (i % 4 == 1)
                node = {2'd3, NODE};
            else if (node[5:0] == NODE)
                node[0] = ~node[0];
            ring_send(node, 8'($urandom), 8'($urandom), 8'($urandom), 4, 1'b1);
        end

        // partial frames have no effect
        ring_send({2'd0, NODE}, REG_CELL_GROUP, 8'h00, 8'h3C, 3, 1'b1);
        ring_send({2'd0, NODE}, REG_LOOP_THRESH, 8'hC3, 8'h00, 2, 1'b1);
        ring_send({2'd1, NODE}, REG_REF_CELL, 8'h00, 8'h00, 3, 1'b1);
        ring_send({2'd1, NODE}, REG_ID, 8'h00, 8'h00, 1, 1'b1);
        ring_read(REG_CELL_GROUP, value);
        ring_read(REG_LOOP_THRESH, value);

        // back-to-back frames, and random traffic with and without gaps
        ring_send({2'd0, NODE}, REG_Q_OUT, 8'h12, 8'h34, 4, 1'b0);
        ring_send({2'd1, NODE}, REG_Q_IN, 8'h00, 8'h00, 4, 1'b0);
        ring_send({2'd0, NODE}, REG_Q_IN, 8'h56, 8'h78, 4, 1'b0);
        ring_send({2'd1, NODE}, REG_Q_OUT, 8'h00, 8'h00, 4, 1'b1);
        for (int i = 0; i < 40; i++) begin
            address = 8'($urandom_range(0, 21));
            node = $urandom_range(0, 3) == 0 ? 8'($urandom) : {1'b0, 1'($urandom), NODE};
            ring_send(node, address, 8'($urandom), 8'($urandom), 4, $urandom_range(0, 1) == 1);
        end
        ring_send(8'hFF, 8'h00, 8'h00, 8'h00, 1, 1'b1);
        repeat (RING_DELAY + 2) @(posedge clk_ring);

        // rst_ring_n returns every register to its reset value
        rst_ring_n = 1'b0;
        #(RESET_NS);
        release_after_edge(2);
        repeat (10) @(posedge clk_ring);
        for (int a = 1; a <= 12; a++)
            ring_read(a[7:0], value);
        tck_stop();
        scan_random = 1'b0;
    endtask

    // A shift by the test sequence of the integration notes: scan_out follows scan_in through the pipeline
    // while test_mode is high, then the session ends with every reset and func works again.
    task automatic test_scan();
        logic [15:0] value;
        bring_up();
        scan_random = 1'b1;

        // func with tck_scan running: scan_out stays 0
        tck_start();
        repeat (8) @(posedge tck_scan);
        tck_stop();

        // test setup, then shift
        test_pulses = 1'b0;
        tck_single_pulse();
        #(20.0);
        set_test_mode(1'b1);
        #(20.0);
        scan_en = 1'b1;
        #(20.0);
        tck_start();
        repeat (64) @(posedge tck_scan);
        tck_stop();
        checks = checks + 1;
        if (scan_seen_high !== 8'hFF || scan_seen_low !== 8'hFF)
            fail($sformatf("scan_out bits seen high %b and low %b in the shift", scan_seen_high, scan_seen_low));

        // leave test: tck_scan stopped, then scan_en low and every reset, then test_mode low
        #(tck_period);
        scan_en = 1'b0;
        rst_dsp_n = 1'b0;
        rst_smp_n = 1'b0;
        rst_ring_n = 1'b0;
        #(20.0);
        set_test_mode(1'b0);
        #(RESET_NS + 20.0);
        release_after_edge(2);
        release_after_edge(0);
        release_after_edge(1);
        repeat (20) @(posedge clk_ring);

        // func again: the ring answers, no report is offered, and scan_out returns to 0 once tck_scan runs
        ring_read(REG_ID, value);
        checks = checks + 1;
        if (value !== 16'hA7C1)
            fail($sformatf("ID reads %h after the test session", value));
        ring_write(REG_REF_CELL, 16'h0052);
        ring_read(REG_REF_CELL, value);
        checks = checks + 1;
        if (rpt_valid !== 1'b0)
            fail("a report is offered after the test session and its resets");
        tck_start();
        repeat (8) @(posedge tck_scan);
        tck_stop();
        scan_random = 1'b0;
    endtask

    // The top's neighbours take the pulses that the block takes. Three reports are held at the end of a
    // scenario, one in each entry of the report slice and one in the block, and each clk_dsp pulse with
    // rpt_ready high moves them on by one. On the west edge each clk_smp pulse of the front end takes the beat
    // at the pin, and the block counts the front end's beat at its next pulse, so the tap changes from one
    // capture to the next and COUNT0 shows whether both took the same pulses.
    int smp_pulses = 0;
    bit front_beat = 1'b0;
    longint beats_counted = 0;

    function automatic void smp_pulse(bit pin_beat);
        beats_counted = beats_counted + front_beat;
        front_beat = pin_beat;
        smp_pulses = smp_pulses + 1;
    endfunction

    // Antenna 0 of group 0 on the tap, alternating with antenna 1 around the falling edges, or no beat.
    task automatic tap_for_capture(bit beat);
        tap_alternate = beat;
        fe_valid = beat;
        fe_stream = 3'd0;
        fe_data = 32'd0;
    endtask

    task automatic ready_for_capture(bit ready);
        ready_mode = ready ? READY_HIGH : READY_LOW;
        rpt_ready = ready;
    endtask

    // Entry: one tck_scan pulse in func with scan_en low, then test_mode rises and each controller gives its
    // pulses at once.
    task automatic enter_capture(bit two, bit ready, bit beat);
        test_pulses = two;
        tck_single_pulse();
        #(20.0);
        pulse_states.delete();
        pulse_last = {rpt_valid, rpt_data};
        pulse_watch = 1'b1;
        front_beat = 1'b0;
        wait_clocks_low();
        drive_test_mode(1'b1);
        ready_for_capture(ready);
        fe_valid = beat;
        fe_stream = 3'd0;
        fe_data = 32'd0;
        repeat (two ? 2 : 1) smp_pulse(beat);
        #(30.0);
        tap_alternate = beat;
        tck_start();
    endtask

    task automatic capture_with(bit ready, bit beat);
        ready_for_capture(ready);
        tap_for_capture(beat);
        pulse_states.delete();
        capture();
        repeat (test_pulses ? 2 : 1) smp_pulse(beat);
    endtask

    // The first functional edge takes the front end's last beat into the block.
    task automatic leave_capture();
        tck_stop();
        wait_clocks_low();
        drive_test_mode(1'b0);
        tap_alternate = 1'b0;
        fe_valid = 1'b0;
        fe_stream = 3'd0;
        ready_for_capture(1'b0);
        pulse_watch = 1'b0;
        beats_counted = beats_counted + front_beat;
        front_beat = 1'b0;
        #(30.0);
    endtask

    task automatic check_pulses(logic [64:0] wanted [$], string where);
        checks = checks + 1;
        if (pulse_states.size() != wanted.size()) begin
            fail($sformatf("%s: %0d changes at the report pins, expected %0d", where, pulse_states.size(),
                           wanted.size()));
            foreach (pulse_states[i])
                note($sformatf("  seen %b/%h", pulse_states[i][64], pulse_states[i][63:0]));
            return;
        end
        foreach (wanted[i])
            if (pulse_states[i] !== wanted[i])
                fail($sformatf("%s: change %0d at the report pins is %b/%h, expected %b/%h", where, i,
                               pulse_states[i][64], pulse_states[i][63:0], wanted[i][64], wanted[i][63:0]));
        pulse_states.delete();
    endtask

    // COUNT0 holds the number of the last sample, one less than the beats counted
    task automatic check_sample_count(longint beats);
        logic [31:0] count;
        #(1000.0);
        read_count(count);
        checks = checks + 1;
        if (count !== 32'(beats - 1))
            fail($sformatf("COUNT0 reads %0d, expected sample %0d after %0d clk_smp capture pulses", count, beats - 1,
                           smp_pulses));
    endtask

    task automatic test_capture();
        logic [63:0] held [0:2];
        logic [64:0] wanted [$];
        logic [15:0] value;

        case_ready = READY_HIGH;
        play_case("cell_offsets", END_HOLD);
        if (expected_reports.size() != 3) begin
            fail($sformatf("capture needs three reports held, %0d are", expected_reports.size()));
            return;
        end
        for (int i = 0; i < 3; i++)
            held[i] = expected_reports[i];
        expected_reports.delete();
        beats_counted = count_next[0];
        scan_random = 1'b1;

        // Two pulses a capture. The entry's pulses find rpt_ready low, the next capture's pulses take two
        // reports, and the captures after it leave the third on offer.
        enter_capture(1'b1, 1'b0, 1'b1);
        wanted.delete();
        check_pulses(wanted, "two-pulse entry with rpt_ready low");
        capture_with(1'b1, 1'b0);
        wanted = '{{1'b1, held[1]}, {1'b1, held[2]}};
        check_pulses(wanted, "two-pulse capture with rpt_ready high");
        capture_with(1'b0, 1'b1);
        capture_with(1'b0, 1'b1);
        wanted.delete();
        check_pulses(wanted, "two-pulse captures with rpt_ready low");
        check_offered(held[2], "after the captures with rpt_ready low");

        // the ring registers run on tck_scan in capture
        repeat (10) @(posedge tck_scan);
        ring_read(REG_ID, value);
        checks = checks + 1;
        if (value !== 16'hA7C1)
            fail($sformatf("ID reads %h in capture", value));
        ring_write(REG_LOOP_THRESH, 16'hBEEF);
        ring_read(REG_LOOP_THRESH, value);
        leave_capture();
        check_sample_count(beats_counted);

        // One pulse a capture: the first capture with rpt_ready high takes the last report, and the next
        // ones find none. The tap's beat changes from capture to capture and the last capture has one, so
        // that a front end that missed a pulse, took one that the block did not, or followed the pin
        // between pulses gives another count.
        enter_capture(1'b0, 1'b0, 1'b1);
        wanted.delete();
        check_pulses(wanted, "one-pulse entry with rpt_ready low");
        capture_with(1'b1, 1'b0);
        wanted = '{{1'b0, held[2]}};
        check_pulses(wanted, "one-pulse capture with rpt_ready high");
        capture_with(1'b1, 1'b0);
        capture_with(1'b1, 1'b1);
        capture_with(1'b1, 1'b0);
        capture_with(1'b1, 1'b1);
        wanted.delete();
        check_pulses(wanted, "one-pulse captures with nothing left to report");
        leave_capture();
        check_sample_count(beats_counted);
        scan_random = 1'b0;

        // func again, with nothing on offer
        ready_mode = READY_RANDOM;
        repeat (500) @(posedge clk_dsp);
        checks = checks + 1;
        if (rpt_valid !== 1'b0)
            fail("a report is offered after the capture session");
    endtask

    // Rules of the block's ports that the top must keep as well. Not among sign-off's runs: the top's
    // east slice keeps eph_ready high in reset, and scan_out keeps the last shifted bits in func.
    task automatic test_port_rules();
        bring_up();

        // eph_ready must be low while clk_dsp is in reset, so a header offered then is not taken
        check_ready_in_reset = 1'b1;
        @(negedge clk_dsp);
        rst_dsp_n = 1'b0;
        eph_valid = 1'b1;
        eph_first = 1'b1;
        eph_data = {4'd0, 35'd0, 9'd2, 8'd0, 8'd32};
        #(RESET_NS + 20.0);
        release_after_edge(0);
        @(negedge clk_dsp);
        eph_valid = 1'b0;
        eph_first = 1'b0;
        repeat (10) @(posedge clk_dsp);
        check_ready_in_reset = 1'b0;
        if (ready_in_reset_cycles > 0)
            note($sformatf("eph_ready was high in %0d cycles of clk_dsp's reset", ready_in_reset_cycles));

        // scan_out must be 0 in func, also after a session that stops tck_scan after its last shift
        test_pulses = 1'b0;
        tck_single_pulse();
        #(20.0);
        set_test_mode(1'b1);
        #(20.0);
        scan_en = 1'b1;
        scan_in = 8'hFF;
        #(20.0);
        tck_start();
        repeat (4) @(posedge tck_scan);
        tck_stop();
        #(tck_period);
        scan_en = 1'b0;
        rst_dsp_n = 1'b0;
        rst_smp_n = 1'b0;
        rst_ring_n = 1'b0;
        #(20.0);
        set_test_mode(1'b0);
        #(RESET_NS + 20.0);
        release_after_edge(2);
        release_after_edge(0);
        release_after_edge(1);
        #(200.0);
        checks = checks + 1;
        if (scan_out !== 8'h00)
            fail($sformatf("scan_out is %h in func after the test session", scan_out));
    endtask

    // ------------------------------------------------------------------
    // run selection

    initial begin : main
        for (int address = 0; address < 256; address++)
            mirror[address] = reg_reset(address[7:0]);
        for (int g = 0; g < 2; g++) begin
            count_next[g] = 0;
            opening_history[g] = 8'd0;
            window_samples[g].delete();
        end
        for (int i = 0; i < RING_DELAY; i++)
            ring_sent[i] = 9'd0;

        wait (options_ready);
        $display("auklet_trial_top_tb: test %s, seed %0d, clk_dsp %0.6f ns", test_name, seed, dsp_period);
        void'($urandom(seed));

        if (test_name == "workload") begin
            case_ready = READY_HIGH;
            play_case("workload", END_TAKE);
        end else if (test_name == "tap") begin
            case_ready = READY_HIGH;
            play_list(END_TAKE);
        end else if (test_name == "east") begin
            case_ready = READY_RANDOM;
            east_gaps = GAPS_RANDOM;
            play_list(END_DRAIN);
            play_case("cell_offsets", END_RESET);
        end else if (test_name == "ring")
            test_ring();
        else if (test_name == "scan")
            test_scan();
        else if (test_name == "capture")
            test_capture();
        else if (test_name == "port_rules")
            test_port_rules();
        else
            fail($sformatf("unknown test %s", test_name));

        repeat (100) @(posedge clk_dsp);
        checks = checks + 1;
        if (expected_reports.size() != 0)
            fail($sformatf("%0d expected reports never arrived", expected_reports.size()));
        finish_run();
    end

endmodule
