// Unit testbench of the placer with both capture channels and the window reader
`timescale 1ps/10fs

module placer_tb;

    localparam int KIND_NEED = 0;
    localparam int KIND_FULL = 1;
    localparam int KIND_MISSED = 2;
    localparam int READ_LATENCY = 5;
    localparam longint ONE = 64'd1 << 32;

    // Clocks and cycle counts
    logic smp_clk = 1'b0;
    logic dsp_clk = 1'b0;
    longint smp_cycle = 0;
    longint dsp_cycle = 0;

    always #508.63 smp_clk = ~smp_clk;
    always #444.44 dsp_clk = ~dsp_clk;

    always @(posedge smp_clk) smp_cycle <= smp_cycle + 1;
    always @(posedge dsp_clk) dsp_cycle <= dsp_cycle + 1;

    // A fault name on the command line spoils one input of one check
    string fault = "";
    int errors = 0;

    task automatic check(input bit ok, input string name, input string what);
        if (!ok) begin
            errors++;
            $display("FAIL %s: %s (smp cycle %0d)", name, what, smp_cycle);
        end
    endtask

    // Resets
    logic smp_rst_n = 1'b0;
    logic smp_dsp_rst_n = 1'b0;
    logic dsp_rst_n = 1'b0;
    logic dsp_smp_rst_n = 1'b0;
    wire  sequencer_rst_n = dsp_rst_n & dsp_smp_rst_n;

    // Front end
    logic        drive_valid = 1'b0;
    logic [2:0]  drive_stream = 3'd0;
    logic [31:0] drive_data = 32'd0;
    logic        late_valid = 1'b0;
    logic [2:0]  late_stream = 3'd0;
    logic [31:0] late_data = 32'd0;
    wire         fe_valid;
    wire  [2:0]  fe_stream;
    wire  [31:0] fe_data;

    always @(posedge smp_clk) begin
        late_valid  <= drive_valid;
        late_stream <= drive_stream;
        late_data   <= drive_data;
    end

    assign fe_valid = (fault == "strobe") ? late_valid : drive_valid;
    assign fe_stream = (fault == "strobe") ? late_stream : drive_stream;
    assign fe_data = (fault == "strobe") ? late_data : drive_data;

    // Configuration
    logic [31:0] cfg_ref = 32'd0;
    logic [23:0] cfg_period = 24'd0;
    logic        cfg_ref_written = 1'b0;
    logic [3:0]  cfg_ref_epoch = 4'd0;
    logic        cfg_smp_update = 1'b0;

    // Device under test
    wire [1:0]   win_strobe;
    wire [34:0]  status_smp;
    wire [1:0]   status_smp_busy;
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

    // Capture channels and reader
    logic        req_valid = 1'b0;
    logic [2:0]  req_stream = 3'd0;
    logic [8:0]  req_index = 9'd0;
    logic [11:0] req_tag = 12'd0;
    wire         smp_valid;
    wire [15:0]  smp_i;
    wire [15:0]  smp_q;
    wire [11:0]  smp_tag;
    wire [1:0]   rd_valid;
    wire [5:0]   rd_macro;
    wire [13:0]  rd_addr;
    wire [127:0] rd_data;

    capture_channel u_capture_west (
        .smp_clk   (smp_clk),
        .smp_rst_n (smp_rst_n),
        .dsp_clk   (dsp_clk),
        .dsp_rst_n (dsp_rst_n),
        .wvalid    (cap_wvalid[0]),
        .wmacro    (cap_wmacro),
        .waddr     (cap_waddr),
        .whalf     (cap_whalf),
        .wdata     (cap_wdata),
        .rd_valid  (rd_valid[0]),
        .rd_macro  (rd_macro[2:0]),
        .rd_addr   (rd_addr[6:0]),
        .rd_data   (rd_data[63:0])
    );

    capture_channel u_capture_east (
        .smp_clk   (smp_clk),
        .smp_rst_n (smp_rst_n),
        .dsp_clk   (dsp_clk),
        .dsp_rst_n (dsp_rst_n),
        .wvalid    (cap_wvalid[1]),
        .wmacro    (cap_wmacro),
        .waddr     (cap_waddr),
        .whalf     (cap_whalf),
        .wdata     (cap_wdata),
        .rd_valid  (rd_valid[1]),
        .rd_macro  (rd_macro[5:3]),
        .rd_addr   (rd_addr[13:7]),
        .rd_data   (rd_data[127:64])
    );

    window_reader #(
        .TAG_WIDTH (12)
    ) u_window_reader (
        .dsp_clk    (dsp_clk),
        .dsp_rst_n  (dsp_rst_n),
        .req_valid  (req_valid),
        .req_stream (req_stream),
        .req_index  (req_index),
        .req_tag    (req_tag),
        .smp_valid  (smp_valid),
        .smp_i      (smp_i),
        .smp_q      (smp_q),
        .smp_tag    (smp_tag),
        .rd_valid   (rd_valid),
        .rd_macro   (rd_macro),
        .rd_addr    (rd_addr),
        .rd_data    (rd_data)
    );

    // Sequencer side of the handshakes
    logic [1:0]       pred_send = 2'b00;
    logic [1:0][92:0] pred_word;
    wire  [1:0]       pred_idle;
    logic [1:0]       rel_send = 2'b00;
    logic [1:0][7:0]  rel_word;
    wire  [1:0]       rel_idle;
    wire  [1:0]       message_valid;
    wire  [1:0][45:0] message_data;
    bit   [1:0]       message_take = 2'b11;

    for (genvar g = 0; g < 2; g++) begin : sequencer_side
        handshake_rx #(
            .WIDTH (46)
        ) u_message_rx (
            .clk        (dsp_clk),
            .rst_n      (sequencer_rst_n),
            .data_rst_n (sequencer_rst_n),
            .req_async  (evt_req[g]),
            .data_async (evt_data[46*g +: 46]),
            .take       (message_take[g]),
            .valid      (message_valid[g]),
            .data       (message_data[g]),
            .ack        (evt_ack[g])
        );

        handshake_tx #(
            .WIDTH (93)
        ) u_prediction_tx (
            .clk       (dsp_clk),
            .rst_n     (sequencer_rst_n),
            .send      (pred_send[g]),
            .send_data (pred_word[g]),
            .idle      (pred_idle[g]),
            .req       (pred_req[g]),
            .data      (pred_data[93*g +: 93]),
            .ack_async (pred_ack[g])
        );

        handshake_tx #(
            .WIDTH (8)
        ) u_release_tx (
            .clk       (dsp_clk),
            .rst_n     (sequencer_rst_n),
            .send      (rel_send[g]),
            .send_data (rel_word[g]),
            .idle      (rel_idle[g]),
            .req       (rel_req[g]),
            .data      (rel_data[8*g +: 8]),
            .ack_async (rel_ack[g])
        );
    end

    // Received messages, bit 46 is the group
    bit [46:0] messages[$];

    always @(posedge dsp_clk) begin
        for (int g = 0; g < 2; g++) begin
            if (message_valid[g] && message_take[g])
                messages.push_back({g[0], message_data[g]});
        end
    end

    bit [11:0] last_restarts;

    task automatic expect_message(input int g, input int kind, input int occasion, input string name,
                                  output bit [23:0] offset);
        int found;
        int waited;
        bit [46:0] m;
        found = -1;
        waited = 0;
        offset = 24'd0;
        while (found < 0 && waited < 400) begin
            foreach (messages[i]) begin
                if (found < 0 && messages[i][46] == g[0])
                    found = i;
            end
            if (found < 0) begin
                @(posedge dsp_clk);
                waited++;
            end
        end
        if (found < 0) begin
            check(0, name, $sformatf("group %0d sent no message, expected kind %0d occasion %0d", g, kind, occasion & 255));
        end else begin
            m = messages[found];
            messages.delete(found);
            offset = m[23:0];
            last_restarts = m[45:34];
            check(m[45:34] == 12'd0 || m[33:32] == KIND_MISSED, name,
                  $sformatf("group %0d sent kind %0d with new time bases %0d", g, m[33:32], m[45:34]));
            check(m[33:32] == kind[1:0] && m[31:24] == occasion[7:0], name,
                  $sformatf("group %0d sent kind %0d occasion %0d, expected kind %0d occasion %0d",
                            g, m[33:32], m[31:24], kind, occasion & 255));
        end
    endtask

    task automatic expect_need(input int g, input int occasion, input string name);
        bit [23:0] offset;
        expect_message(g, KIND_NEED, occasion, name, offset);
    endtask

    task automatic expect_silence(input int g, input string name);
        repeat (40) @(posedge dsp_clk);
        foreach (messages[i]) begin
            if (messages[i][46] == g[0])
                check(0, name, $sformatf("group %0d sent kind %0d occasion %0d unexpectedly", g, messages[i][33:32], messages[i][31:24]));
        end
        for (int i = messages.size() - 1; i >= 0; i--) begin
            if (messages[i][46] == g[0])
                messages.delete(i);
        end
    endtask

    task automatic send_prediction(input int g, input int occasion, input longint delay, input longint rate);
        wait (pred_idle[g] === 1'b1);
        @(negedge dsp_clk);
        pred_word[g] = {occasion[7:0], delay[52:0], rate[31:0]};
        pred_send[g] = 1'b1;
        @(negedge dsp_clk);
        pred_send[g] = 1'b0;
        repeat (2) @(negedge dsp_clk);
        wait (pred_idle[g] === 1'b1);
        repeat (4) @(negedge smp_clk);
    endtask

    task automatic send_release(input int g, input int occasion);
        wait (rel_idle[g] === 1'b1);
        @(negedge dsp_clk);
        rel_word[g] = occasion[7:0];
        rel_send[g] = 1'b1;
        @(negedge dsp_clk);
        rel_send[g] = 1'b0;
        repeat (2) @(negedge dsp_clk);
        wait (rel_idle[g] === 1'b1);
        repeat (4) @(negedge smp_clk);
    endtask

    // Reference model of window placement, stepped by the beat driver
    bit          model_timebase = 1'b0;
    bit          model_epoch_known = 1'b0;
    int          model_epoch = 0;
    int unsigned model_period = 0;
    bit          model_in_reset = 1'b0;

    int unsigned model_next[2];
    int unsigned model_sample[2];
    bit          model_started[2];
    int unsigned model_boundary[2];
    int          model_occasion_next[2];
    bit          model_held[2];
    int          model_held_occasion[2];
    longint      model_held_delay[2];
    longint      model_held_rate[2];
    bit          model_busy[2];
    bit          model_armed[2];
    longint      model_load_cycle[2];
    longint      model_delay[2];
    longint      model_rate[2];
    int          model_occasion[2];
    int unsigned model_window_boundary[2];
    bit          model_filling[2];
    int          model_fill[2][4];
    int unsigned model_open_sample[2];
    int          model_offset[2];
    bit          model_open_equal[2];
    bit          model_full[2];
    bit          model_missed[2];
    bit          model_skip[2];
    longint      expected_strobe[2][$];

    function automatic bit [31:0] sample_word(input int g, input int a, input int unsigned c);
        return {g[0], a[1:0], c[28:0]};
    endfunction

    function automatic void model_clear_group(input int g);
        model_held[g] = 1'b0;
        model_busy[g] = 1'b0;
        model_armed[g] = 1'b0;
        model_filling[g] = 1'b0;
        model_full[g] = 1'b0;
        model_missed[g] = 1'b0;
        model_skip[g] = 1'b0;
        expected_strobe[g].delete();
    endfunction

    function automatic void model_reset_all();
        model_timebase = 1'b0;
        model_epoch_known = 1'b0;
        for (int g = 0; g < 2; g++) begin
            model_next[g] = 0;
            model_sample[g] = 0;
            model_started[g] = 1'b0;
            model_boundary[g] = 0;
            model_occasion_next[g] = 0;
            model_clear_group(g);
        end
    endfunction

    function automatic bit model_all_full(input int g);
        return model_fill[g][0] == 512 && model_fill[g][1] == 512 && model_fill[g][2] == 512 && model_fill[g][3] == 512;
    endfunction

    function automatic void model_antenna_zero(input int g, input int unsigned c, input longint t);
        longint d;
        longint whole;
        longint relative;
        longint offset;
        int occasion;
        int unsigned reached_boundary;
        bit waiting;
        if (model_timebase && int'(c - model_boundary[g]) >= 0) begin
            occasion = model_occasion_next[g];
            reached_boundary = model_boundary[g];
            model_occasion_next[g] = (occasion + 1) & 255;
            model_boundary[g] = reached_boundary + model_period;
            waiting = !model_filling[g] && !model_armed[g];
            // a window unfinished or not yet open takes this boundary's occasion with it
            if (model_filling[g] && !model_all_full(g)) begin
                model_filling[g] = 1'b0;
                model_missed[g] = 1'b1;
                model_skip[g] = 1'b1;
            end
            if (model_armed[g]) begin
                model_armed[g] = 1'b0;
                model_missed[g] = 1'b1;
                model_skip[g] = 1'b1;
            end
            // a waiting group asks for every occasion, so a boundary it cannot load is missed
            if (waiting) begin
                if (model_held[g] && model_held_occasion[g] == occasion && !model_busy[g]) begin
                    model_armed[g] = 1'b1;
                    model_load_cycle[g] = t;
                    model_delay[g] = model_held_delay[g];
                    model_rate[g] = model_held_rate[g];
                    model_occasion[g] = occasion;
                    model_window_boundary[g] = reached_boundary;
                end else begin
                    model_missed[g] = 1'b1;
                end
            end
            model_held[g] = 1'b0;
        end
        if (model_armed[g]) begin
            d = (model_delay[g] + model_rate[g] * (t - model_load_cycle[g])) & ((64'd1 << 53) - 1);
            whole = d >>> 32;
            relative = longint'(c - model_window_boundary[g]);
            if (relative + 64 >= whole) begin
                model_armed[g] = 1'b0;
                model_filling[g] = 1'b1;
                model_fill[g][0] = 0;
                model_fill[g][1] = 0;
                model_fill[g][2] = 0;
                model_fill[g][3] = 0;
                model_open_sample[g] = c;
                model_open_equal[g] = (relative + 64 == whole);
                offset = (d >>> 16) - ((relative + 64) <<< 16);
                if (offset < -(64'sd1 <<< 23))
                    offset = -(64'sd1 <<< 23);
                model_offset[g] = int'(offset);
                expected_strobe[g].push_back(t + 3);
            end
        end
    endfunction

    // Beat driver
    task automatic drive_beat(input int g, input int a);
        int unsigned c;
        bit [31:0] word;
        @(negedge smp_clk);
        if (a == 0) begin
            c = model_next[g];
            if (!model_in_reset) begin
                model_next[g] = c + 1;
                model_sample[g] = c;
                model_started[g] = 1'b1;
                model_antenna_zero(g, c, smp_cycle);
            end
        end else begin
            c = model_sample[g];
        end
        if (!model_in_reset && model_started[g] && model_filling[g] && model_fill[g][a] < 512) begin
            model_fill[g][a]++;
            if (model_all_full(g)) begin
                model_filling[g] = 1'b0;
                model_busy[g] = 1'b1;
                model_full[g] = 1'b1;
            end
        end
        word = sample_word(g, a, c);
        if (fault == "data" && g == 1 && a == 2 && model_filling[g] && c == model_open_sample[g] + 100)
            word[0] = ~word[0];
        drive_valid = 1'b1;
        drive_stream = {g[0], a[1:0]};
        drive_data = word;
        if (fault == "full" && g == 1 && a == 3 && model_filling[g] && c >= model_open_sample[g] + 200)
            drive_valid = 1'b0;
    endtask

    task automatic drive_idle();
        @(negedge smp_clk);
        drive_valid = 1'b0;
    endtask

    // groups: 1 group 0, 2 group 1, 3 both interleaved beat by beat
    task automatic drive_samples(input int count, input int groups, input int gaps);
        for (int s = 0; s < count; s++) begin
            for (int a = 0; a < 4; a++) begin
                for (int g = 0; g < 2; g++) begin
                    if (groups[g]) begin
                        drive_beat(g, a);
                        if (gaps != 0 && ((s + a + g) % gaps) == 0)
                            drive_idle();
                    end
                end
            end
        end
        drive_idle();
    endtask

    // Configuration as the ring node sends it
    task automatic configure(input int unsigned reference, input int unsigned period, input bit written, input int epoch);
        @(negedge smp_clk);
        cfg_ref = reference;
        cfg_period = period[23:0];
        cfg_ref_written = written;
        cfg_ref_epoch = epoch[3:0];
        cfg_smp_update = 1'b1;
        if (fault == "boundary" && epoch == 1)
            cfg_ref = reference + 1;
        if (fault == "need" && epoch == 1)
            cfg_ref_written = 1'b0;
        @(negedge smp_clk);
        cfg_smp_update = 1'b0;
        if (fault == "epoch" && epoch == 0) begin
            repeat (4) @(negedge smp_clk);
            cfg_ref_epoch = 4'd5;
            cfg_smp_update = 1'b1;
            @(negedge smp_clk);
            cfg_smp_update = 1'b0;
        end
        model_period = period;
        if (!written) begin
            model_timebase = 1'b0;
        end else if (model_epoch_known && epoch != model_epoch) begin
            model_timebase = 1'b1;
            for (int g = 0; g < 2; g++) begin
                model_boundary[g] = reference;
                model_occasion_next[g] = 0;
                // boundaries already behind the last sample are skipped without a message
                while (int'(model_next[g] - model_boundary[g]) > 0) begin
                    model_boundary[g] = model_boundary[g] + period;
                    model_occasion_next[g] = (model_occasion_next[g] + 1) & 255;
                end
                model_held[g] = 1'b0;
                if (model_armed[g]) begin
                    model_armed[g] = 1'b0;
                    model_missed[g] = 1'b1;
                end
            end
        end
        model_epoch_known = 1'b1;
        model_epoch = epoch;
        repeat (4) @(negedge smp_clk);
    endtask

    task automatic hold_prediction(input int g, input int occasion, input longint delay, input longint rate);
        longint sent_delay;
        longint sent_rate;
        sent_delay = delay;
        sent_rate = rate;
        if (fault == "delay" && g == 0 && occasion == 0)
            sent_delay = delay + ONE;
        if (fault == "rate" && g == 0 && delay > 65536 * ONE)
            sent_rate = rate + 64'd4000000;
        if (fault == "drift" && g == 0 && rate < 0)
            sent_rate = rate / 2;
        send_prediction(g, occasion, sent_delay, sent_rate);
        model_held[g] = 1'b1;
        model_held_occasion[g] = occasion;
        model_held_delay[g] = delay;
        model_held_rate[g] = rate;
    endtask

    task automatic release_buffers(input int g, input int occasion);
        send_release(g, (fault == "release" && g == 0) ? occasion + 1 : occasion);
        model_busy[g] = 1'b0;
        model_full[g] = 1'b0;
    endtask

    // Resets, longer than 100 ns, with the model following them
    task automatic reset_dsp_domain();
        @(posedge smp_clk);
        #1;
        smp_dsp_rst_n = 1'b0;
        model_clear_group(0);
        model_clear_group(1);
        @(posedge dsp_clk);
        #1;
        dsp_rst_n = 1'b0;
        #120000;
        @(posedge dsp_clk);
        #1;
        dsp_rst_n = 1'b1;
        messages.delete();
        @(posedge smp_clk);
        #1;
        smp_dsp_rst_n = 1'b1;
    endtask

    task automatic reset_smp_domain();
        @(posedge smp_clk);
        #1;
        smp_rst_n = 1'b0;
        model_in_reset = 1'b1;
        model_reset_all();
        @(posedge dsp_clk);
        #1;
        dsp_smp_rst_n = 1'b0;
        #120000;
        @(posedge dsp_clk);
        #1;
        dsp_smp_rst_n = 1'b1;
        messages.delete();
        @(posedge smp_clk);
        #1;
        smp_rst_n = 1'b1;
        model_in_reset = 1'b0;
    endtask

    // Window strobe monitor: exactly the expected cycles, nothing else
    always @(negedge smp_clk) begin
        for (int g = 0; g < 2; g++) begin
            if (expected_strobe[g].size() > 0 && expected_strobe[g][0] < smp_cycle) begin
                check(0, "strobe", $sformatf("group %0d: no strobe in cycle %0d", g, expected_strobe[g][0]));
                void'(expected_strobe[g].pop_front());
            end
            if (win_strobe[g] !== 1'b0) begin
                if (expected_strobe[g].size() > 0 && expected_strobe[g][0] == smp_cycle)
                    void'(expected_strobe[g].pop_front());
                else
                    check(0, "strobe", $sformatf("group %0d: strobe %b in cycle %0d not expected", g, win_strobe[g], smp_cycle));
            end
        end
    end

    // Read-back through the window reader, at exactly its latency
    longint      expected_cycle[$];
    bit [11:0]   expected_tag[$];
    bit [31:0]   expected_word[$];
    string       read_name = "contents";

    always @(negedge dsp_clk) begin
        if (expected_cycle.size() > 0 && expected_cycle[0] < dsp_cycle) begin
            check(0, "latency", $sformatf("no sample for tag %h in dsp cycle %0d", expected_tag[0], expected_cycle[0]));
            void'(expected_cycle.pop_front());
            void'(expected_tag.pop_front());
            void'(expected_word.pop_front());
        end
        if (smp_valid !== 1'b0) begin
            if (expected_cycle.size() > 0 && expected_cycle[0] == dsp_cycle) begin
                check(smp_tag == expected_tag[0], "latency", $sformatf("tag %h, expected %h", smp_tag, expected_tag[0]));
                check({smp_i, smp_q} == expected_word[0], read_name,
                      $sformatf("stream %0d index %0d read %h, expected %h", smp_tag[11:9], smp_tag[8:0], {smp_i, smp_q}, expected_word[0]));
                void'(expected_cycle.pop_front());
                void'(expected_tag.pop_front());
                void'(expected_word.pop_front());
            end else begin
                check(0, "latency", $sformatf("sample %b in dsp cycle %0d not expected", smp_valid, dsp_cycle));
            end
        end
    end

    task automatic read_window(input int g);
        for (int a = 0; a < 4; a++) begin
            for (int j = 0; j < 512; j++) begin
                @(negedge dsp_clk);
                req_valid = 1'b1;
                req_stream = {g[0], a[1:0]};
                req_index = j[8:0];
                req_tag = {g[0], a[1:0], j[8:0]};
                expected_cycle.push_back(dsp_cycle + READ_LATENCY);
                expected_tag.push_back({g[0], a[1:0], j[8:0]});
                expected_word.push_back(sample_word(g, a, model_open_sample[g] + j));
            end
        end
        @(negedge dsp_clk);
        req_valid = 1'b0;
        repeat (READ_LATENCY + 2) @(negedge dsp_clk);
    endtask

    // Checks on the model and the status outputs
    task automatic check_count(input string name);
        if (fault == "count" && name == "count") begin
            @(negedge smp_clk);
            drive_valid = 1'b1;
            drive_stream = 3'd0;
            @(negedge smp_clk);
            drive_valid = 1'b0;
        end
        @(negedge smp_clk);
        @(negedge smp_clk);
        check(status_smp[31:0] == model_sample[0], name, $sformatf("count %0d, expected %0d", status_smp[31:0], model_sample[0]));
    endtask

    task automatic expect_full(input int g, input string offset_name);
        bit [23:0] offset;
        check(model_full[g], "model", $sformatf("group %0d: the stimulus did not fill the window", g));
        expect_message(g, KIND_FULL, model_occasion[g], "full", offset);
        check(offset == model_offset[g][23:0], offset_name,
              $sformatf("group %0d offset %h, expected %h", g, offset, model_offset[g][23:0]));
    endtask

    // bit 23 of a MISSED's offset marks the next occasion as skipped, bits 7:0 count its run
    task automatic expect_missed(input int g, input int occasion, input string name);
        bit [23:0] offset;
        bit        skip;
        check(model_missed[g], "model", $sformatf("group %0d: the stimulus missed no occasion", g));
        skip = model_skip[g] ^ (fault == "skip");
        model_missed[g] = 1'b0;
        model_skip[g] = 1'b0;
        expect_message(g, KIND_MISSED, occasion, name, offset);
        check(offset == {skip, 15'd0, 8'd1}, "skip", $sformatf("group %0d MISSED offset %h, expected %h", g, offset, {skip, 15'd0, 8'd1}));
        $display("group %0d missed occasion %0d, next occasion %s", g, occasion & 255, skip ? "skipped" : "asked for");
    endtask

    // New time bases, one for each entry of passes, that pass that many
    // boundaries each while the sequencer holds group 0's sender; then the
    // MISSEDs, decoded in order, must give every missed occasion once.
    task automatic restart_phase(input int passes [$], input int first_epoch);
        int missed_list [$];
        int sent_list [$];
        message_take[0] = 1'b0;
        foreach (passes[base]) begin
            configure(model_next[0] + 20, 1024, 1'b1, first_epoch + base);
            for (int k = 0; k < passes[base]; k++) begin
                missed_list.push_back(k);
                drive_samples(model_boundary[0] + 2 - model_next[0], 1, 0);
            end
        end
        model_missed[0] = 1'b0;
        model_skip[0] = 1'b0;
        repeat (20) @(posedge dsp_clk);
        message_take[0] = 1'b1;
        repeat (400) @(posedge dsp_clk);
        for (int i = 0; i < messages.size(); i++) begin
            bit [46:0] m;
            m = messages[i];
            if (m[46] == 1'b0 && m[33:32] == KIND_MISSED) begin
                check(m[7:0] != 8'd0 && (m[45:34] == 12'd0 ? m[22:8] == 15'd0
                                         : m[15:8] != 8'd0 && (m[45:34] == 12'd1) == (m[22:16] == 7'd0)), "restart",
                      $sformatf("group 0 MISSED of occasion %0d with offset %h and %0d new time bases", m[31:24], m[23:0], m[45:34]));
                for (int k = 0; k < m[7:0]; k++)
                    sent_list.push_back((m[31:24] + k) & 255);
                for (int base = 1; base <= m[45:34]; base++)
                    for (int k = 0; k < ((base == m[45:34]) ? m[15:8] : m[22:16]); k++)
                        sent_list.push_back(k);
                $display("group 0 MISSED from occasion %0d, count %0d, %0d new time bases of %0d, the last of %0d",
                         m[31:24], m[7:0], m[45:34], m[22:16], m[15:8]);
            end
        end
        // group 1 has no beats, so it only asks for occasion 0 of each
        for (int i = messages.size() - 1; i >= 0; i--) begin
            if (messages[i][46] == 1'b1)
                check(messages[i][33:32] == KIND_NEED && messages[i][31:24] == 8'd0, "restart",
                      $sformatf("group 1 sent kind %0d occasion %0d", messages[i][33:32], messages[i][31:24]));
            messages.delete(i);
        end
        check(sent_list == missed_list, "restart", $sformatf("the MISSEDs gave occasions %p, expected %p", sent_list, missed_list));
    endtask

    // The group's sender is held while count boundaries pass with no
    // prediction, from the group's beats alone; then its MISSEDs, decoded in
    // order, must give every missed occasion once, each with a count of 1 to
    // 255 and no new time base.
    task automatic run_phase(input int g, input int count);
        int missed_list [$];
        int sent_list [$];
        int messages_seen;
        for (int k = 0; k < count; k++)
            missed_list.push_back((model_occasion_next[g] + k) & 255);
        message_take[g] = 1'b0;
        drive_samples(model_boundary[g] + (count - 1) * model_period + 10 - model_next[g], 1 << g, 0);
        model_missed[g] = 1'b0;
        model_skip[g] = 1'b0;
        repeat (20) @(posedge dsp_clk);
        message_take[g] = 1'b1;
        repeat (400) @(posedge dsp_clk);
        messages_seen = 0;
        for (int i = 0; i < messages.size(); i++) begin
            bit [46:0] m;
            m = messages[i];
            if (m[46] == g[0] && m[33:32] == KIND_MISSED) begin
                check(m[7:0] != 8'd0 && m[23:8] == 16'd0 && m[45:34] == 12'd0, "run",
                      $sformatf("group %0d MISSED of occasion %0d with offset %h and %0d new time bases", g, m[31:24],
                                m[23:0], m[45:34]));
                for (int k = 0; k < m[7:0]; k++)
                    sent_list.push_back((m[31:24] + k) & 255);
                messages_seen++;
            end
        end
        for (int i = messages.size() - 1; i >= 0; i--)
            if (messages[i][46] == g[0])
                messages.delete(i);
        $display("group %0d: %0d missed occasions in %0d MISSEDs", g, sent_list.size(), messages_seen);
        check(sent_list == missed_list, "run", $sformatf("group %0d: the MISSEDs gave %0d occasions from %0d, expected %0d from %0d",
                                                         g, sent_list.size(), sent_list.size() ? sent_list[0] : -1,
                                                         missed_list.size(), missed_list[0]));
    endtask

    // Resets in mid-window, while the beats go on: 1 clk_dsp, 2 clk_smp
    int reset_request = 0;

    initial begin
        forever begin
            wait (reset_request != 0);
            if (reset_request == 1) begin
                wait (status_smp[33:32] == 2'b11);
                repeat (600) @(posedge smp_clk);
                if (fault != "dsp_reset")
                    reset_dsp_domain();
            end else begin
                wait (status_smp[32] == 1'b1);
                repeat (400) @(posedge smp_clk);
                if (fault != "smp_reset")
                    reset_smp_domain();
            end
            reset_request = 0;
        end
    end

    int unsigned last_sample;
    int          run_next;
    int          run_end;

    initial begin
        void'($value$plusargs("fault=%s", fault));
        model_reset_all();

        // Reset and the time base
        $display("phase: Reset and the time base (smp cycle %0d)", smp_cycle);
        repeat (4) @(posedge smp_clk);
        #1;
        smp_rst_n = 1'b1;
        smp_dsp_rst_n = 1'b1;
        @(posedge dsp_clk);
        #1;
        dsp_rst_n = 1'b1;
        dsp_smp_rst_n = 1'b1;
        repeat (4) @(negedge smp_clk);
        check(status_smp == 35'd0 && status_smp_busy == 2'b00, "count", $sformatf("status %h after reset", status_smp));

        // The ring's resend after reset only shows the write count
        $display("phase: The ring's resend after reset only shows the write count (smp cycle %0d)", smp_cycle);
        configure(20, 1024, 1'b1, 0);
        check(status_smp[34] == 1'b0, "epoch", "a resent configuration validated the time base");
        expect_silence(0, "need");
        configure(20, 1024, 1'b1, 1);
        check(status_smp[34] == 1'b1, "epoch", "a new REF_HI write did not validate the time base");
        expect_need(0, 0, "need");
        expect_need(1, 0, "need");

        // Occasion 0: D = 130.75 with no drift; D = 40.5 opens at the boundary beat
        $display("phase: Occasion 0: D = 130.75 with no drift; D = 40.5 opens at the boundary beat (smp cycle %0d)", smp_cycle);
        hold_prediction(0, 0, 130 * ONE + (3 * ONE) / 4, 0);
        hold_prediction(1, 0, 40 * ONE + ONE / 2, 12345);
        drive_samples(700, 3, 0);
        check_count("count");
        expect_full(0, "offset");
        expect_full(1, "offset");
        check(status_smp_busy == 2'b11, "release", "buffers not in use after FULL");
        read_window(0);
        read_window(1);
        release_buffers(0, 0);
        release_buffers(1, 0);
        check(status_smp_busy == 2'b00, "release", $sformatf("buffers in use %b after the releases", status_smp_busy));

        // Occasion 1: a fast falling delay steps over n + 64 = floor(D); a
        // fast rising one never opens and is missed at the next boundary
        $display("phase: Occasion 1: a fast falling delay steps over n + 64 = floor(D); a fast rising one never opens and is missed at the next boundary (smp cycle %0d)", smp_cycle);
        hold_prediction(0, 1, 600 * ONE, -(ONE * 45) / 100);
        hold_prediction(1, 1, 200 * ONE, (ONE * 45) / 100);
        drive_samples(1044 + 120 - model_next[0], 3, 7);
        check(!model_open_equal[0] && model_filling[0], "model", "the drift did not step over the equality");
        drive_samples(540, 3, 0);
        expect_full(0, "drift");
        read_window(0);

        // Occasion 2: group 0 still holds its buffers, so its prediction is
        // missed; group 1 misses occasion 1 at this boundary and asks for 3
        $display("phase: Occasion 2: group 0 still holds its buffers, so its prediction is missed; group 1 misses occasion 1 at this boundary and asks for 3 (smp cycle %0d)", smp_cycle);
        hold_prediction(0, 2, 100 * ONE, 0);
        if (fault == "missed")
            release_buffers(0, 1);
        drive_samples(2068 + 20 - model_next[0], 3, 0);
        expect_missed(0, 2, "missed");
        expect_missed(1, 1, "missed");
        expect_need(1, 3, "need");
        if (fault != "missed")
            release_buffers(0, 1);
        check(status_smp_busy == 2'b00, "release", $sformatf("buffers in use %b after the releases", status_smp_busy));

        // Occasion 3 passes with no prediction and is missed; a late one is refused and 4 asked for
        $display("phase: Occasion 3 passes with no prediction and is missed; a late one is refused and 4 asked for (smp cycle %0d)", smp_cycle);
        drive_samples(3092 + 10 - model_next[0], 3, 0);
        expect_missed(0, 3, "missed");
        expect_missed(1, 3, "missed");
        if (fault == "late")
            send_prediction(0, 4, 90 * ONE, 0);
        else
            send_prediction(0, 3, 90 * ONE, 0);
        expect_need(0, 4, "late");
        hold_prediction(0, 4, 90 * ONE, 0);
        hold_prediction(1, 4, 300 * ONE + ONE / 2, 0);
        drive_samples(4116 + 800 - model_next[0], 3, 0);
        expect_full(0, "offset");
        expect_full(1, "offset");
        read_window(0);
        read_window(1);
        release_buffers(0, 4);
        release_buffers(1, 4);

        // clk_dsp reset in mid-window: windows and prediction dropped, the
        // buffers free, and the next occasion asked for after the reset
        $display("phase: clk_dsp reset in mid-window: windows and prediction dropped, the buffers free, and the next occasion asked for after the reset (smp cycle %0d)", smp_cycle);
        configure(model_next[0] + 10, 1024, 1'b1, 2);
        expect_need(0, 0, "need");
        expect_need(1, 0, "need");
        hold_prediction(0, 0, 80 * ONE, 0);
        hold_prediction(1, 0, 90 * ONE, 0);
        reset_request = 1;
        drive_samples(400, 3, 0);
        wait (reset_request == 0);
        check(status_smp[33:32] == 2'b00 && status_smp_busy == 2'b00, "dsp_reset",
              $sformatf("windows %b and buffers %b after the clk_dsp reset", status_smp[33:32], status_smp_busy));
        expect_need(0, 1, "dsp_reset");
        expect_need(1, 1, "dsp_reset");
        hold_prediction(0, 1, 70 * ONE, 0);
        hold_prediction(1, 1, 75 * ONE, 0);
        drive_samples(model_boundary[0] + 600 - model_next[0], 3, 0);
        expect_full(0, "dsp_reset");
        expect_full(1, "dsp_reset");
        read_window(0);
        read_window(1);
        release_buffers(0, 1);
        release_buffers(1, 1);

        // clk_smp reset in mid-window: everything restarts and beats in the
        // first cycle after the reset are counted
        $display("phase: clk_smp reset in mid-window: everything restarts and beats in the first cycle after the reset are counted (smp cycle %0d)", smp_cycle);
        hold_prediction(0, 2, 100 * ONE, 0);
        reset_request = 2;
        drive_samples(model_boundary[0] + 300 - model_next[0], 3, 0);
        wait (reset_request == 0);
        drive_samples(3, 1, 0);
        check_count("smp_reset");
        check(status_smp[34] == 1'b0 && status_smp_busy == 2'b00, "smp_reset", "time base or buffers survived the clk_smp reset");
        expect_silence(0, "smp_reset");
        expect_silence(1, "smp_reset");
        configure(model_next[0] + 10, 1024, 1'b1, 2);
        check(status_smp[34] == 1'b0, "epoch", "a resent configuration validated the time base after reset");
        expect_silence(0, "epoch");
        configure(model_next[0] + 10, 1024, 1'b1, 3);
        expect_need(0, 0, "smp_reset");
        expect_need(1, 0, "smp_reset");
        hold_prediction(0, 0, 20 * ONE, 0);
        hold_prediction(1, 0, 30 * ONE + ONE / 8, 0);
        drive_samples(600, 3, 3);
        expect_full(0, "smp_reset");
        expect_full(1, "smp_reset");
        read_window(0);
        read_window(1);

        // A delay above 65,536 samples, with a slow drift, on group 0 alone
        $display("phase: A delay above 65,536 samples, with a slow drift, on group 0 alone (smp cycle %0d)", smp_cycle);
        release_buffers(0, 0);
        release_buffers(1, 0);
        configure(model_next[0] + 10, 80000, 1'b1, 4);
        expect_need(0, 0, "need");
        expect_need(1, 0, "need");
        hold_prediction(0, 0, 66000 * ONE + ONE / 3, 45000);
        drive_samples(66000 + 530, 1, 0);
        expect_full(0, "offset");
        read_window(0);
        check_count("count");

        // Antenna 0 beats in every cycle and nothing else: each boundary is
        // found at the first beat at or past it, with D loaded there
        $display("phase: Antenna 0 beats in every cycle find each boundary at its own beat (smp cycle %0d)", smp_cycle);
        release_buffers(0, 0);
        configure(model_next[0] + 40, 1024, 1'b1, 5);
        expect_need(0, 0, "need");
        expect_need(1, 0, "need");
        hold_prediction(0, 0, 100 * ONE + ONE / 4, 3000000);
        for (int s = 0; s < 300; s++)
            drive_beat(0, 0);
        drive_samples(600, 1, 0);
        expect_full(0, "consecutive");
        release_buffers(0, 0);

        // The window opens on the beat before the next boundary, which then
        // cuts it: one MISSED, and the occasion after that boundary asked for
        $display("phase: A window opened on the beat before the next boundary is missed once (smp cycle %0d)", smp_cycle);
        hold_prediction(0, 1, 1087 * ONE + ONE / 2, 0);
        last_sample = model_boundary[0] + 1024 + 4;
        while (model_next[0] != last_sample)
            drive_beat(0, 0);
        drive_idle();
        check(expected_strobe[0].size() == 0, "strobe", "no strobe for the window opened before the boundary");
        expect_missed(0, 1, "cut");
        expect_need(0, 3, "cut");

        // A new time base whose first boundaries group 0 has passed: they are
        // skipped without messages and its first boundary ahead is occasion 5;
        // group 1, far behind, starts at occasion 0
        $display("phase: Boundaries passed before the time base starts are skipped (smp cycle %0d)", smp_cycle);
        configure(model_next[0] - 5000, 1024, 1'b1, 6);
        check(model_occasion_next[0] == 5 && model_occasion_next[1] == 0, "model", "the model skipped a different count");
        expect_need(0, 5, "skip");
        expect_need(1, 0, "skip");
        hold_prediction(0, 5, 30 * ONE, 0);
        drive_samples(model_boundary[0] + 600 - model_next[0], 1, 0);
        expect_full(0, "skip");
        read_window(0);
        release_buffers(0, 5);

        // The sequencer holds group 0's sender while six boundaries pass
        // without a prediction. The first two MISSEDs wait in the handshake,
        // and the later ones join the run that waits in the slot, so the
        // messages cover every occasion once.
        $display("phase: Missed occasions join the waiting run while the sequencer holds the sender (smp cycle %0d)", smp_cycle);
        run_next = model_occasion_next[0];
        run_end = run_next + 6;
        message_take[0] = 1'b0;
        drive_samples(model_boundary[0] + 5 * 1024 + 10 - model_next[0], 1, 0);
        check(model_occasion_next[0] == run_end, "model", "the model passed a different number of boundaries");
        model_missed[0] = 1'b0;
        model_skip[0] = 1'b0;
        repeat (20) @(posedge dsp_clk);
        message_take[0] = 1'b1;
        while (run_next < run_end && errors == 0) begin
            bit [23:0] offset;
            expect_message(0, KIND_MISSED, run_next, "join", offset);
            check(offset[23:8] == 16'd0 && offset[7:0] != 8'd0 && last_restarts == 12'd0, "join",
                  $sformatf("group 0 MISSED of occasion %0d with offset %h", run_next, offset));
            $display("group 0 missed occasions %0d to %0d in one message", run_next, run_next + offset[7:0] - 1);
            run_next = run_next + offset[7:0];
        end
        check(run_next == run_end, "join", $sformatf("the messages covered occasions up to %0d, expected %0d", run_next - 1, run_end - 1));

        // New time bases while the sequencer holds group 0's sender: five
        // that pass only their occasion 0, the last also 1 and 2; then five
        // that pass occasions 0 and 1, the last also 2. Group 0's NEED of the
        // first and its first MISSED wait in the handshake, and the later
        // ones join the message in the slot. Decoded in order, the MISSEDs
        // must give every missed occasion once.
        $display("phase: New time bases while the sequencer holds the sender each keep their missed occasions (smp cycle %0d)", smp_cycle);
        restart_phase('{1, 1, 1, 1, 1, 3}, 8);
        restart_phase('{2, 2, 2, 2, 3}, 2);

        // 257 boundaries pass while the sequencer holds group 0's sender: two
        // MISSEDs wait in the handshake and the run in the slot reaches the
        // 255 occasions that a message counts. Then group 1 alone, on a new
        // time base from its own count (group 0 skips to the first boundary
        // ahead of its count and asks for it), with six boundaries, so that
        // its slot's run grows too.
        $display("phase: A run of 255 missed occasions in the slot, and group 1's run, while the sequencer holds the sender (smp cycle %0d)", smp_cycle);
        run_phase(0, 257);
        configure(model_next[1] + 20, 1024, 1'b1, 7);
        expect_need(0, model_occasion_next[0], "run");
        run_phase(1, 6);

        expect_silence(0, "silence");
        expect_silence(1, "silence");
        check(expected_strobe[0].size() == 0 && expected_strobe[1].size() == 0, "strobe", "strobes still expected at the end");
        if (errors != 0)
            $fatal(1, "placer_tb: %0d checks failed (fault=%s)", errors, fault);
        $display("PASS placer_tb fault=%s", fault);
        $finish;
    end

    // Watchdog
    initial begin
        #2000000000;
        $fatal(1, "placer_tb: timeout");
    end

endmodule
