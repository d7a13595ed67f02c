// New time bases written while both groups have work waiting, at the ports of
// auklet_rlm. The tap runs at full rate on both groups, and group 1's seven
// cells keep the datapath busy for about 113 us per occasion, so group 0's
// window-full message and both groups' missed occasions wait behind it. Then
// software writes +bases= new time bases (default 4), the documented way,
// each with REF +lead= samples (default 300) ahead of the larger sample
// count. They start +spacing= ns apart (default 3,400), the first +start= ns
// (default 1,000) after group 0's buffers are full; +bases=0 writes them
// until group 1's last cell starts. Each time base's occasion 0 passes before
// the next write. With +fastest, new time bases follow each other as fast as
// the ring carries the documented writes, each as soon as the one before has
// passed its boundary 0, until group 1's last cell starts; +minimal then
// writes only REF_LO and REF_HI, with the cells disabled before the first and
// enabled after the last. With +behind= (in
// periods) each REF lies that far behind the count, so the boundaries already
// passed are skipped and each time base starts at that occasion. Every boundary must
// give its reference cell one report, in order, however the occasions are
// numbered. At 12 lanes the occasion takes about 57 us.
`timescale 1ns/1ps

module time_base_tb;

    localparam logic [5:0] NODE = 6'h2A;
    localparam int PERIOD = 1092;
    int lead = 300;
    int spacing = 3400;
    int start = 1000;
    bit fastest = 1'b0;
    bit minimal = 1'b0;
    int behind = 0;

    // clocks
    logic clk_dsp = 1'b0;
    logic clk_smp = 1'b0;
    logic clk_ring = 1'b0;

    always #0.35715 clk_dsp = ~clk_dsp;
    always #0.5086265 clk_smp = ~clk_smp;
    always #2.5 clk_ring = ~clk_ring;

    // ports
    logic        rst_dsp_n = 1'b0;
    logic        rst_smp_n = 1'b0;
    logic        rst_ring_n = 1'b0;
    logic        fe_valid = 1'b0;
    logic [2:0]  fe_stream = 3'd7;
    logic [31:0] fe_data = 32'd0;
    wire  [1:0]  win_strobe;
    logic        eph_valid = 1'b0;
    logic        eph_first = 1'b0;
    logic [63:0] eph_data = 64'd0;
    wire         eph_ready;
    wire         rpt_valid;
    wire  [63:0] rpt_data;
    logic        rpt_ready = 1'b1;
    logic        ring_in_valid = 1'b0;
    logic [7:0]  ring_in_data = 8'd0;
    wire         ring_out_valid;
    wire  [7:0]  ring_out_data;
    wire  [7:0]  scan_out;

    auklet_rlm dut (
        .clk_smp        (clk_smp),
        .rst_smp_n      (rst_smp_n),
        .fe_valid       (fe_valid),
        .fe_stream      (fe_stream),
        .fe_data        (fe_data),
        .win_strobe     (win_strobe),
        .clk_dsp        (clk_dsp),
        .rst_dsp_n      (rst_dsp_n),
        .eph_valid      (eph_valid),
        .eph_first      (eph_first),
        .eph_data       (eph_data),
        .eph_ready      (eph_ready),
        .rpt_valid      (rpt_valid),
        .rpt_data       (rpt_data),
        .rpt_ready      (rpt_ready),
        .clk_ring       (clk_ring),
        .rst_ring_n     (rst_ring_n),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .tck_scan       (1'b0),
        .test_mode      (1'b0),
        .scan_en        (1'b0),
        .test_pulses    (1'b0),
        .scan_in        (8'd0),
        .scan_out       (scan_out)
    );

    int errors = 0;

    task automatic fail(string message);
        errors++;
        $error("%s", message);
    endtask

    // ring writes
    task automatic ring_write(logic [7:0] address, logic [15:0] value);
        logic [7:0] frame [0:3];
        frame[0] = {2'd0, NODE};
        frame[1] = address;
        frame[2] = value[15:8];
        frame[3] = value[7:0];
        for (int i = 0; i < 4; i++) begin
            @(negedge clk_ring);
            ring_in_valid = 1'b1;
            ring_in_data = frame[i];
        end
        @(negedge clk_ring);
        ring_in_valid = 1'b0;
        ring_in_data = 8'd0;
    endtask

    // east port
    task automatic east_beat(bit first, logic [63:0] data);
        bit taken;
        @(negedge clk_dsp);
        eph_valid = 1'b1;
        eph_first = first;
        eph_data = data;
        do begin
            taken = eph_ready;
            @(negedge clk_dsp);
        end while (!taken);
        eph_valid = 1'b0;
    endtask

    // Cell c is 80 + 7c samples late, plus 0.3 of a sample, in every occasion
    task automatic load_memories();
        east_beat(1'b1, {4'd0, 36'd0, 24'd0});
        for (int address = 0; address < 256; address++) begin
            int cell_number;
            cell_number = address / 32;
            if (address % 2 == 0)
                east_beat(1'b0, {32'd0, 32'((80 + 7 * cell_number) * 2048 + 614)});
            else
                east_beat(1'b0, 64'd0);
        end
        for (int target = 1; target <= 2; target++) begin
            east_beat(1'b1, {4'(target), 36'd0, 24'd0});
            for (int address = 0; address < 256; address++)
                east_beat(1'b0, {$urandom, $urandom});
        end
    endtask

    // Tap: antennas 0 to 3 of group 0, then of group 1, one beat a cycle,
    // with a model of each group's boundaries and occasion numbers
    bit          tap_on = 1'b0;
    int unsigned sample_count [2];
    int unsigned boundary [2];
    int          occasion_next [2];
    bit          timebase [2];
    int          expected [2][$];

    always @(negedge clk_smp) begin
        if (tap_on) begin
            fe_valid = 1'b1;
            fe_stream = (fe_stream + 3'd1) & 3'd7;
            fe_data = {$urandom} & 32'h00FF_00FF;
        end else begin
            fe_valid = 1'b0;
        end
    end

    always @(posedge clk_smp) begin
        if (fe_valid && fe_stream[1:0] == 2'd0) begin
            int g;
            g = fe_stream[2];
            if (timebase[g] && int'(sample_count[g] - boundary[g]) >= 0) begin
                expected[g].push_back(occasion_next[g]);
                occasion_next[g] = (occasion_next[g] + 1) & 255;
                boundary[g] = boundary[g] + PERIOD;
            end
            sample_count[g]++;
        end
    end

    // A new time base lead samples ahead of both groups' counts. The model
    // switches at the REF_HI write, which the block takes about 100 ns
    // later, so no boundary may lie that close.
    task automatic new_time_base(bit disable_cells, bit enable_cells = 1'b1, bit write_period = 1'b1);
        int unsigned reference;
        if (disable_cells)
            ring_write(8'h01, 16'h0000);
        reference = ((sample_count[0] > sample_count[1]) ? sample_count[0] : sample_count[1]) + lead - behind * PERIOD;
        ring_write(8'h06, reference[15:0]);
        if (write_period) begin
            ring_write(8'h08, 16'(PERIOD));
            ring_write(8'h09, 16'h0000);
        end
        for (int g = 0; g < 2; g++) begin
            if (timebase[g] && int'(boundary[g] - sample_count[g]) < 60)
                fail($sformatf("group %0d: a boundary lies within 60 samples of the REF_HI write", g));
        end
        ring_write(8'h07, reference[31:16]);
        for (int g = 0; g < 2; g++) begin
            boundary[g] = reference;
            occasion_next[g] = 0;
            timebase[g] = 1'b1;
            while (int'(sample_count[g] - boundary[g]) >= 0) begin
                boundary[g] = boundary[g] + PERIOD;
                occasion_next[g] = (occasion_next[g] + 1) & 255;
            end
        end
        if (enable_cells)
            enable_all();
    endtask

    task automatic enable_all();
        ring_write(8'h02, 16'h00EF);
        ring_write(8'h03, 16'h0004);
        ring_write(8'h01, 16'h00FF);
    endtask

    // reports of the reference cells: cell 4 in group 0, cell 0 in group 1
    int reported [2][$];
    int missed_reports [2];

    always @(posedge clk_dsp) begin
        if (rpt_valid && rpt_ready && rpt_data[62:60] == (rpt_data[63] ? 3'd0 : 3'd4)) begin
            reported[rpt_data[63]].push_back(rpt_data[59:52]);
            if (rpt_data[51])
                missed_reports[rpt_data[63]]++;
        end
    end

    function automatic string numbers(int list [$], int first, int last);
        string text;
        text = "";
        for (int i = first; i < last && i < list.size(); i++)
            text = {text, $sformatf(" %0d", list[i])};
        return text;
    endfunction

    int bases = 4;

    initial begin
        void'($value$plusargs("bases=%d", bases));
        void'($value$plusargs("lead=%d", lead));
        void'($value$plusargs("spacing=%d", spacing));
        void'($value$plusargs("start=%d", start));
        void'($value$plusargs("behind=%d", behind));
        minimal = $test$plusargs("minimal");
        fastest = $test$plusargs("fastest") || minimal;
        for (int g = 0; g < 2; g++) begin
            sample_count[g] = 0;
            timebase[g] = 1'b0;
        end

        // resets, configuration and memories
        #200;
        rst_dsp_n = 1'b1;
        rst_smp_n = 1'b1;
        rst_ring_n = 1'b1;
        #200;
        load_memories();
        new_time_base(1'b0);

        // steady running, then the time bases while group 1's occasion runs
        tap_on = 1'b1;
        #60000;
        wait (dut.u_sequencer.state == 0 || dut.u_sequencer.group != 1'b1);
        wait (dut.u_sequencer.state != 0 && dut.u_sequencer.group == 1'b1);
        $display("group 1's occasion started at %0.1f us", $realtime / 1000.0);

        // Group 0's full windows wait too, so neither group has a window
        // that a new time base could end.
        wait (dut.u_placer.u_group0.busy);
        $display("group 0's buffers full at %0.1f us", $realtime / 1000.0);
        #(start);
        // With +bases=0 or +fastest the writes go on until group 1's last
        // cell starts, so that no missed occasion is taken while they have
        // disabled the cells.
        if (minimal)
            ring_write(8'h01, 16'h0000);
        begin
            int written;
            written = 0;
            while ((fastest || bases == 0) ? (dut.u_sequencer.state != 0 && dut.u_sequencer.group == 1'b1
                                              && dut.u_sequencer.current_cell != 3'd7)
                                           : written < bases) begin
                int passed [2];
                realtime begun;
                begun = $realtime;
                passed = '{expected[0].size(), expected[1].size()};
                if (!fastest)
                    $display("time base %0d written from %0.1f us, counts %0d and %0d", written + 1, begun / 1000.0,
                             sample_count[0], sample_count[1]);
                new_time_base(!minimal, !minimal, !minimal);
                written++;
                if (fastest)
                    wait (expected[0].size() > passed[0] && expected[1].size() > passed[1]);
                else
                    #(begun + spacing - $realtime);
                if (dut.u_sequencer.state == 0 || dut.u_sequencer.group != 1'b1 || !dut.u_placer.u_group0.busy)
                    fail($sformatf("group 1's occasion or group 0's wait had ended after time base %0d", written));
            end
            bases = written;
        end
        if (minimal)
            enable_all();
        $display("%0d time bases written by %0.1f us, counts %0d and %0d", bases, $realtime / 1000.0,
                 sample_count[0], sample_count[1]);

        // run on until the last time base has been reported for a while,
        // then stop the tap and let the datapath finish
        #250000;
        tap_on = 1'b0;
        #150000;
        wait (dut.u_sequencer.state == 0);
        #2000;

        // An occasion still filling when the tap stopped is never reported,
        // so the last two boundaries of each group may be missing.
        for (int g = 0; g < 2; g++) begin
            int length;
            length = (reported[g].size() < expected[g].size()) ? reported[g].size() : expected[g].size();
            $display("group %0d: %0d boundaries, %0d reports of the reference cell, %0d of them missed", g,
                     expected[g].size(), reported[g].size(), missed_reports[g]);
            for (int i = 0; i < length; i++) begin
                if (reported[g][i] != expected[g][i]) begin
                    fail($sformatf("group %0d: report %0d is of occasion %0d, expected %0d; reported%s ..., expected%s ...",
                                   g, i, reported[g][i], expected[g][i], numbers(reported[g], i > 4 ? i - 4 : 0, i + 6),
                                   numbers(expected[g], i > 4 ? i - 4 : 0, i + 6)));
                    break;
                end
            end
            if (reported[g].size() > expected[g].size() || reported[g].size() + 2 < expected[g].size())
                fail($sformatf("group %0d: %0d reports for %0d boundaries", g, reported[g].size(), expected[g].size()));
        end
        if (errors == 0)
            $display("PASS time_base_tb bases=%0d", bases);
        else
            $error("FAIL time_base_tb bases=%0d: %0d errors", bases, errors);
        $finish;
    end

    initial begin
        #2000000;
        $error("FAIL time_base_tb: time limit");
        $finish;
    end

endmodule
