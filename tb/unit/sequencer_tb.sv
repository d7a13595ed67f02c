// Unit testbench of the sequencer with stand-ins for the placer, the
// correlator and the SINR unit, checked against a model of the east port,
// the scheduling rules, the report fields, the loop filter, predictions and
// the link state.
// +wrong=NAME spoils one expectation, so that each check can be seen to fail:
// memory, replica, drop, command, report, missed, order, prediction, release,
// stall, collision, counter, abort, first, held, silent, limit, class, twice,
// latency, hold, word.
`timescale 1ns / 1ps

module sequencer_tb;

    reg clk = 1'b0;
    reg smp_clk = 1'b0;

    always #0.4445 clk = !clk;
    always #0.5086 smp_clk = !smp_clk;

    // resets as the clock controller gives them, both sides of the crossings
    reg dsp_rst_n = 1'b0;
    reg dsp_smp_rst_n = 1'b0;
    reg smp_rst_n = 1'b0;
    reg smp_dsp_rst_n = 1'b0;
    wire placer_link_rst_n = smp_rst_n && smp_dsp_rst_n;

    reg         eph_valid = 1'b0;
    reg         eph_first = 1'b0;
    reg  [63:0] eph_data = 64'd0;
    wire        eph_ready;
    wire        rpt_valid;
    wire [63:0] rpt_data;
    reg         rpt_ready = 1'b1;

    reg [7:0]  cfg_cell_en = 8'h00;
    reg [7:0]  cfg_cell_group = 8'hF0;
    reg [2:0]  cfg_ref_cell0 = 3'd1;
    reg [2:0]  cfg_ref_cell1 = 3'd5;
    reg [3:0]  cfg_kp = 4'd2;
    reg [5:0]  cfg_ki = 6'd9;
    reg        cfg_loop_en = 1'b1;
    reg [15:0] cfg_thresh = 16'h0100;
    reg [15:0] cfg_q_out = 16'h0100;
    reg [15:0] cfg_q_in = 16'h0200;
    reg [3:0]  cfg_n_out = 4'd2;
    reg [3:0]  cfg_n_in = 4'd3;
    wire [34:0] status_dsp;

    wire [1:0]   evt_req;
    wire [91:0]  evt_data;
    wire [1:0]   evt_ack;
    wire [1:0]   pred_req;
    wire [185:0] pred_data;
    wire [1:0]   pred_ack;
    wire [1:0]   rel_req;
    wire [15:0]  rel_data;
    wire [1:0]   rel_ack;

    wire        cmd_valid;
    reg         cmd_ready = 1'b0;
    wire [2:0]  cmd_stream;
    wire [7:0]  cmd_shift;
    wire [2:0]  cmd_cell;
    wire [1:0]  cmd_antenna;
    wire [31:0] cmd_doppler;
    wire [31:0] cmd_doppler_rate;
    wire        rep_wvalid;
    wire        rep_wsel;
    wire [7:0]  rep_waddr;
    wire [63:0] rep_wdata;
    reg         rep_wready = 1'b1;
    wire        abort;

    reg        res_valid = 1'b0;
    reg [6:0]  res_peak = 7'd0;
    reg [16:0] res_fraction = 17'd0;
    reg [15:0] res_sinr = 16'd0;
    reg        res_edge = 1'b0;

    sequencer dut (
        .dsp_clk          (clk),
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
        .abort            (abort),
        .res_valid        (res_valid),
        .res_peak         (res_peak),
        .res_fraction     (res_fraction),
        .res_sinr         (res_sinr),
        .res_edge         (res_edge)
    );

    int errors = 0;
    string wrong = "";
    longint cycle = 0;

    always @(posedge clk) cycle <= cycle + 1;

    task automatic fail(string message);
        $error("%s", message);
        errors++;
    endtask

    // ------------------------------------------------------------------
    // placer stand-in on clk_smp, built from the project's handshake halves

    reg  [1:0]  evt_send = 2'd0;
    reg  [45:0] evt_word [0:1];
    wire [1:0]  evt_idle;
    wire [1:0]  pred_got;
    wire [92:0] pred_word [0:1];
    wire [1:0]  rel_got;
    wire [7:0]  rel_word [0:1];

    genvar channel;
    generate
        for (channel = 0; channel < 2; channel++) begin : g_placer
            handshake_tx #(
                .WIDTH (46)
            ) u_event (
                .clk       (smp_clk),
                .rst_n     (placer_link_rst_n),
                .send      (evt_send[channel]),
                .send_data (evt_word[channel]),
                .idle      (evt_idle[channel]),
                .req       (evt_req[channel]),
                .data      (evt_data[46*channel +: 46]),
                .ack_async (evt_ack[channel])
            );

            handshake_rx #(
                .WIDTH (93)
            ) u_prediction (
                .clk        (smp_clk),
                .rst_n      (placer_link_rst_n),
                .data_rst_n (placer_link_rst_n),
                .req_async  (pred_req[channel]),
                .data_async (pred_data[93*channel +: 93]),
                .take       (1'b1),
                .valid      (pred_got[channel]),
                .data       (pred_word[channel]),
                .ack        (pred_ack[channel])
            );

            handshake_rx #(
                .WIDTH (8)
            ) u_release (
                .clk        (smp_clk),
                .rst_n      (placer_link_rst_n),
                .data_rst_n (placer_link_rst_n),
                .req_async  (rel_req[channel]),
                .data_async (rel_data[8*channel +: 8]),
                .take       (1'b1),
                .valid      (rel_got[channel]),
                .data       (rel_word[channel]),
                .ack        (rel_ack[channel])
            );
        end
    endgenerate

    localparam KIND_NEED   = 2'd0;
    localparam KIND_FULL   = 2'd1;
    localparam KIND_MISSED = 2'd2;

    // restarts: the new time bases that follow a MISSED's run
    task automatic send_event(int group, logic [1:0] kind, logic [7:0] occasion, logic [23:0] offset,
                              logic [11:0] restarts = 12'd0);
        @(posedge smp_clk);
        while (!evt_idle[group])
            @(posedge smp_clk);
        evt_word[group] = {restarts, kind, occasion, offset};
        evt_send[group] <= 1'b1;
        @(posedge smp_clk);
        evt_send[group] <= 1'b0;
    endtask

    // ------------------------------------------------------------------
    // model of the memories and the loop filter

    logic [31:0] table_words [0:47];
    logic [63:0] ephemeris_model [0:255];
    logic [63:0] replica_model [0:1][0:255];
    logic [63:0] replica_seen [0:1][0:255];
    logic [7:0]  valid_model = 8'd0;
    logic [52:0] delay_correction [0:1];
    logic [31:0] rate_correction [0:1];

    // east port model, fed by every beat that the port takes
    bit          frame_open = 0;
    logic [1:0]  frame_target;
    logic [7:0]  frame_address;
    int          frame_left;
    int          beats_taken = 0;

    always @(posedge clk) begin
        if (!dsp_rst_n) begin
            frame_open = 0;
        end else if (eph_valid && eph_ready) begin
            beats_taken++;
            if (eph_first) begin
                frame_open    = 1;
                frame_target  = (eph_data[63:60] < 3) ? eph_data[61:60] : 2'd3;
                frame_address = eph_data[7:0];
                frame_left    = (eph_data[23:16] == 0) ? 256 : eph_data[23:16];
            end else if (frame_open || wrong == "drop") begin
                if (frame_target == 0 || (!frame_open && wrong == "drop")) begin
                    ephemeris_model[frame_address] = eph_data;
                    if (!frame_address[0])
                        valid_model[frame_address[7:5]] = 1'b1;
                end else if (frame_target != 3) begin
                    replica_model[frame_target - 1][frame_address] = eph_data;
                end
                frame_address++;
                frame_left--;
                if (frame_left == 0)
                    frame_open = 0;
            end
        end
    end

    always @(posedge clk) begin
        if (rep_wvalid && rep_wready)
            replica_seen[rep_wsel][rep_waddr] = rep_wdata;
    end

    task automatic send_beat(bit first, logic [63:0] data);
        eph_valid <= 1'b1;
        eph_first <= first;
        eph_data  <= data;
        @(posedge clk);
        while (!eph_ready)
            @(posedge clk);
        eph_valid <= 1'b0;
        if ($urandom % 4 == 0)
            @(posedge clk);
    endtask

    function automatic logic [63:0] header(int target, int address, int count);
        return {target[3:0], 35'd0, count[8:0], 8'd0, address[7:0]};
    endfunction

    // full ephemeris image of all 16 occasions from the cell table
    function automatic logic [63:0] table_word(int address);
        int cell_number;
        int occasion;
        logic [31:0] delay;
        cell_number = address / 32;
        occasion = (address % 32) / 2;
        delay = table_words[6*cell_number + 1] + occasion * table_words[6*cell_number + 2];
        if (address % 2 == 0)
            return {table_words[6*cell_number + 3], delay};
        else
            return {table_words[6*cell_number + 5], table_words[6*cell_number + 4]};
    endfunction

    task automatic load_ephemeris(int address, int count, logic [63:0] flip = 64'd0);
        send_beat(1, header(0, address, count % 256));
        for (int n = 0; n < count; n++)
            send_beat(0, table_word((address + n) % 256) ^ flip);
    endtask

    task automatic check_memories(string where);
        int bad;
        bad = 0;
        if (wrong == "memory" && where == "loads")
            ephemeris_model[7] = ~ephemeris_model[7];
        if (wrong == "replica" && where == "loads")
            replica_model[1][3] = ~replica_model[1][3];
        for (int address = 0; address < 256; address++) begin
            if (dut.u_ephemeris.u_macro.mem[address] !== ephemeris_model[address]) begin
                if (bad < 4)
                    fail($sformatf("%s: ephemeris word %0d is %h, expected %h", where, address,
                                   dut.u_ephemeris.u_macro.mem[address], ephemeris_model[address]));
                bad++;
            end
            for (int memory = 0; memory < 2; memory++)
                if (replica_seen[memory][address] !== replica_model[memory][address]) begin
                    if (bad < 4)
                        fail($sformatf("%s: replica %0d word %0d is %h, expected %h", where, memory, address,
                                       replica_seen[memory][address], replica_model[memory][address]));
                    bad++;
                end
        end
        if (dut.cell_valid !== valid_model)
            fail($sformatf("%s: ephemeris valid %b, expected %b", where, dut.cell_valid, valid_model));
        $display("memories checked after %s", where);
    endtask

    // ------------------------------------------------------------------
    // expected commands and occasions

    typedef struct {
        logic [2:0]  stream;
        logic [7:0]  shift;
        logic [2:0]  cell_index;
        logic [1:0]  antenna;
        logic [31:0] doppler;
        logic [31:0] doppler_rate;
        logic [31:0] bias;
        bit          out_of_range;
        int          group;
        logic [7:0]  occasion;
        logic [2:0]  reference;
        bit          loop_enable;
        logic [15:0] thresh;
    } command_t;

    typedef struct {
        int          group;
        logic [7:0]  occasion;
        bit          missed;
        bit          skipped;
        logic [7:0]  cells;
        logic [2:0]  reference;
        logic [15:0] q_out;
        logic [15:0] q_in;
        logic [3:0]  n_out;
        logic [3:0]  n_in;
    } occasion_t;

    command_t  expected_commands [$];
    occasion_t occasions [$];
    logic [63:0] measured [logic [15:0]];
    logic [7:0]  wanted [0:1];
    logic [7:0]  wanted_earlier [0:1][$];
    bit [1:0]    wanted_valid = 2'b00;

    // loop filter step of the reference cell, applied when its release comes back
    bit          step_ready [0:1];
    logic [31:0] step_error [0:1];
    logic [7:0]  step_occasion [0:1];

    function automatic logic [7:0] group_cells(int group);
        return cfg_cell_en & (group ? cfg_cell_group : ~cfg_cell_group);
    endfunction

    // the configuration that the sequencer takes when it starts the occasion
    function automatic occasion_t new_occasion(int group, logic [7:0] occasion, bit missed, bit skipped);
        occasion_t o;
        o.group     = group;
        o.occasion  = occasion;
        o.missed    = missed;
        o.skipped   = skipped;
        o.cells     = group_cells(group);
        o.reference = group ? cfg_ref_cell1 : cfg_ref_cell0;
        o.q_out     = cfg_q_out;
        o.q_in      = cfg_q_in;
        o.n_out     = cfg_n_out;
        o.n_in      = cfg_n_in;
        return o;
    endfunction

    // ------------------------------------------------------------------
    // link state model, fed with the reports in port order

    bit   link_lost [0:1];
    int   link_out_run [0:1];
    int   link_in_run [0:1];
    int   link_count [0:1];
    int   link_evaluations = 0;
    int   link_twice = 0;

    function automatic void link_reset();
        for (int group = 0; group < 2; group++) begin
            link_lost[group] = 0;
            link_out_run[group] = 0;
            link_in_run[group] = 0;
            link_count[group] = 0;
        end
    endfunction

    function automatic void link_evaluate(occasion_t o, logic [63:0] report);
        bit out_class;
        bit in_class;
        int times;
        out_class = report[51] || (report[47:32] < o.q_out);
        if (wrong == "class")
            in_class = !out_class && (report[47:32] > o.q_in);
        else
            in_class = !out_class && (report[47:32] >= o.q_in);
        times = (o.missed && o.skipped && wrong != "twice") ? 2 : 1;
        link_evaluations++;
        if (times == 2)
            link_twice++;
        repeat (times) begin
            if (out_class) begin
                link_out_run[o.group] = (link_out_run[o.group] == 15) ? 15 : link_out_run[o.group] + 1;
                link_in_run[o.group] = 0;
                if (!link_lost[o.group] && link_out_run[o.group] >= ((o.n_out == 0) ? 1 : o.n_out)) begin
                    link_lost[o.group] = 1;
                    if (link_count[o.group] < 255 || wrong == "hold")
                        link_count[o.group] = (link_count[o.group] + 1) % 256;
                end
            end else if (in_class) begin
                link_in_run[o.group] = (link_in_run[o.group] == 15) ? 15 : link_in_run[o.group] + 1;
                link_out_run[o.group] = 0;
                if (link_lost[o.group] && link_in_run[o.group] >= ((o.n_in == 0) ? 1 : o.n_in))
                    link_lost[o.group] = 0;
            end else begin
                link_out_run[o.group] = 0;
                link_in_run[o.group] = 0;
            end
        end
    endfunction

    function automatic logic [17:0] link_status();
        return {link_count[1][7:0], link_count[0][7:0], link_lost[1], link_lost[0]};
    endfunction

    // status bits 34:17 and both groups' runs against the model
    task automatic check_link(string where);
        if (status_dsp[34:17] !== link_status()
            || dut.u_link_state.g_group[0].out_run !== link_out_run[0][3:0]
            || dut.u_link_state.g_group[0].in_run !== link_in_run[0][3:0]
            || dut.u_link_state.g_group[1].out_run !== link_out_run[1][3:0]
            || dut.u_link_state.g_group[1].in_run !== link_in_run[1][3:0])
            fail($sformatf("%s: link state %h runs %0d %0d and %0d %0d, expected %h runs %0d %0d and %0d %0d", where,
                           status_dsp[34:17], dut.u_link_state.g_group[0].out_run, dut.u_link_state.g_group[0].in_run,
                           dut.u_link_state.g_group[1].out_run, dut.u_link_state.g_group[1].in_run, link_status(),
                           link_out_run[0], link_in_run[0], link_out_run[1], link_in_run[1]));
    endtask

    task automatic expect_lost(int group, bit lost, string where);
        check_link(where);
        if (link_lost[group] != lost)
            fail($sformatf("%s: group %0d in the model is %s", where, group, lost ? "in sync" : "out of sync"));
    endtask

    task automatic expect_full(int group, logic [7:0] occasion, logic [23:0] offset);
        logic [7:0]  cells;
        logic [2:0]  reference;
        logic [31:0] reference_delay;
        logic signed [32:0] delta;
        longint      whole;
        longint      bias_full;
        int          shift;
        occasion_t   o;
        command_t    c;
        cells = group_cells(group);
        reference = group ? cfg_ref_cell1 : cfg_ref_cell0;
        reference_delay = ephemeris_model[{reference, occasion[3:0], 1'b0}][31:0];
        for (int cell_number = 0; cell_number < 8; cell_number++) begin
            if (!cells[cell_number])
                continue;
            // delta has 33 bits, and the bias is kept modulo 2^32
            delta = $signed({1'b0, ephemeris_model[{cell_number[2:0], occasion[3:0], 1'b0}][31:0]}) - $signed({1'b0, reference_delay});
            whole = delta >>> 11;
            shift = (whole < 0) ? 0 : (whole > 129) ? 129 : whole;
            bias_full = longint'($signed(offset)) + longint'(delta) * 32 - longint'(shift) * 65536;
            for (int antenna = 0; antenna < 4; antenna++) begin
                c.stream       = {group[0], antenna[1:0]};
                c.shift        = shift;
                c.cell_index   = cell_number;
                c.antenna      = antenna;
                c.doppler      = ephemeris_model[{cell_number[2:0], occasion[3:0], 1'b1}][31:0];
                c.doppler_rate = ephemeris_model[{cell_number[2:0], occasion[3:0], 1'b1}][63:32];
                c.bias         = bias_full[31:0];
                c.out_of_range = (bias_full < -(64 * 65536)) || (bias_full >= 64 * 65536);
                c.group        = group;
                c.occasion     = occasion;
                c.reference    = reference;
                c.loop_enable  = cfg_loop_en;
                c.thresh       = cfg_thresh;
                if (wrong == "command" && expected_commands.size() == 0 && occasions.size() == 0)
                    c.shift = c.shift + 1;
                expected_commands.push_back(c);
            end
        end
        o = new_occasion(group, occasion, 0, 0);
        occasions.push_back(o);
        wanted_earlier[group].push_back(wanted[group]);
        wanted[group] = occasion + 1;
        wanted_valid[group] = 1'b1;
    endtask

    // both groups full in the same clk_smp cycle
    task automatic full_together(logic [7:0] occasion, logic [23:0] offset0, logic [23:0] offset1);
        expect_full(0, occasion, offset0);
        expect_full(1, occasion, offset1);
        @(posedge smp_clk);
        while (evt_idle != 2'b11)
            @(posedge smp_clk);
        evt_word[0] = {12'd0, KIND_FULL, occasion, offset0};
        evt_word[1] = {12'd0, KIND_FULL, occasion, offset1};
        evt_send <= 2'b11;
        @(posedge smp_clk);
        evt_send <= 2'b00;
    endtask

    task automatic full(int group, logic [7:0] occasion, logic [23:0] offset);
        expect_full(group, occasion, offset);
        send_event(group, KIND_FULL, occasion, offset);
    endtask

    // skipped: the placer also passed the next boundary, bit 23 of the offset
    task automatic missed(int group, logic [7:0] occasion, bit skipped = 0);
        occasions.push_back(new_occasion(group, occasion, 1, skipped));
        wanted_earlier[group].push_back(wanted[group]);
        wanted[group] = occasion + 1;
        wanted_valid[group] = 1'b1;
        send_event(group, KIND_MISSED, occasion, {skipped, 15'd0, 8'd1});
    endtask

    // the reference cell is disabled or not valid, so no report follows
    task automatic missed_unreported(int group, logic [7:0] occasion);
        if (wrong == "silent")
            occasions.push_back(new_occasion(group, occasion, 1, 0));
        wanted_earlier[group].push_back(wanted[group]);
        wanted[group] = occasion + 1;
        wanted_valid[group] = 1'b1;
        send_event(group, KIND_MISSED, occasion, 24'd1);
    endtask

    task automatic need(int group, logic [7:0] occasion);
        wanted_earlier[group].push_back(wanted[group]);
        wanted[group] = occasion;
        wanted_valid[group] = 1'b1;
        send_event(group, KIND_NEED, occasion, 24'd0);
    endtask

    // ------------------------------------------------------------------
    // correlator and SINR unit stand-in: two commands in work, each antenna
    // takes run_cycles, and a cell's result follows its fourth antenna

    int run_cycles = 60;
    command_t running [$];
    int       running_left = 0;
    command_t results [$];
    int       result_wait [$];
    int       commands_taken = 0;
    int       idle_cycles = 0;
    int       starved_cycles = 0;
    int       aborts = 0;

    bit random_ready = 0;
    int forced_peak = -1;
    int forced_sinr = -1;

    always @(negedge clk) begin
        if (random_ready)
            rpt_ready <= ($urandom % 3 != 0);
        cmd_ready <= (running.size() < 2);
        rep_wready <= ($urandom % 4 != 0);
    end

    always @(posedge clk) begin
        command_t c;
        command_t e;
        res_valid <= 1'b0;
        if (abort || !dsp_rst_n) begin
            if (abort)
                aborts++;
            running.delete();
            results.delete();
            result_wait.delete();
        end else begin
            if (cmd_valid && cmd_ready) begin
                commands_taken++;
                if (expected_commands.size() == 0) begin
                    fail($sformatf("unexpected command cell %0d antenna %0d", cmd_cell, cmd_antenna));
                end else begin
                    e = expected_commands.pop_front();
                    if (cmd_stream !== e.stream || cmd_shift !== e.shift || cmd_cell !== e.cell_index
                        || cmd_antenna !== e.antenna || cmd_doppler !== e.doppler
                        || cmd_doppler_rate !== e.doppler_rate)
                        fail($sformatf("command stream %0d shift %0d cell %0d antenna %0d doppler %h rate %h, expected %0d %0d %0d %0d %h %h",
                                       cmd_stream, cmd_shift, cmd_cell, cmd_antenna, cmd_doppler, cmd_doppler_rate,
                                       e.stream, e.shift, e.cell_index, e.antenna, e.doppler, e.doppler_rate));
                    if (running.size() == 0)
                        running_left = run_cycles;
                    running.push_back(e);
                end
            end
            if (running.size() != 0) begin
                running_left--;
                if (running_left == 0) begin
                    c = running.pop_front();
                    if (c.antenna == 3) begin
                        results.push_back(c);
                        result_wait.push_back(20);
                    end
                    running_left = run_cycles;
                end
            end else if (dut.state != 0) begin
                idle_cycles++;
                if (expected_commands.size() != 0 && rpt_ready)
                    starved_cycles++;
            end
            foreach (result_wait[n])
                if (result_wait[n] > 0)
                    result_wait[n]--;
            if (results.size() != 0 && result_wait[0] == 0) begin
                c = results.pop_front();
                void'(result_wait.pop_front());
                drive_result(c);
            end
        end
    end

    task automatic drive_result(command_t c);
        logic [6:0]  peak;
        logic [16:0] fraction;
        logic [15:0] sinr;
        logic        edge_flag;
        logic [31:0] error;
        peak = $urandom % 128;
        edge_flag = (peak == 0 || peak == 127);
        fraction = edge_flag ? 17'd0 : ($urandom % 65537) - 32768;
        sinr = ($urandom % 2) ? 16'h0180 + $urandom % 512 : $urandom % 16'h0100;
        if (forced_peak >= 0) begin
            peak = forced_peak;
            edge_flag = 1'b1;
            fraction = 17'd0;
            sinr = 16'h0200;
        end
        if (forced_sinr >= 0 && c.cell_index == c.reference)
            sinr = forced_sinr;
        res_valid    <= 1'b1;
        res_peak     <= peak;
        res_fraction <= fraction;
        res_sinr     <= sinr;
        res_edge     <= edge_flag;
        error = {9'd0, peak, 16'd0} + {{15{fraction[16]}}, fraction} - 32'h0040_0000
              - c.bias;
        if (wrong == "report" && measured.num() == 0)
            sinr = sinr ^ 16'h8000;
        measured[{c.group[0], c.cell_index, c.occasion, 4'd0}] =
            {c.group[0], c.cell_index, c.occasion, 1'b0, edge_flag, c.out_of_range, 1'b1, sinr, error};
        if (c.cell_index == c.reference) begin
            step_ready[c.group] = c.loop_enable && !c.out_of_range && (sinr >= c.thresh);
            step_error[c.group] = error;
            step_occasion[c.group] = c.occasion;
        end
    endtask

    // ------------------------------------------------------------------
    // report checker: occasions in order, cells in rising order

    int reports_seen = 0;
    int reports_since_reset = 0;
    longint link_taken_cycle = 0;
    int     link_taken_group = 0;

    // With groups_free set, a report answers the oldest occasion of its own
    // group, as the order of missed reports between the groups is free. A
    // report of a later occasion of the group means that the ones it passes
    // were lost, so each of those fails once and is dropped.
    bit    groups_free = 0;
    string groups_case = "";

    task automatic group_entry(logic [63:0] report, output int entry);
        int first;
        int match;
        first = -1;
        match = -1;
        foreach (occasions[n])
            if (occasions[n].group == report[63]) begin
                if (first < 0)
                    first = n;
                if (match < 0 && occasions[n].occasion == report[59:52] && occasions[n].missed == report[51])
                    match = n;
            end
        entry = first;
        if (match <= first)
            return;
        for (int n = first; n < match; n++)
            if (occasions[n].group == report[63])
                fail($sformatf("%s: group %0d occasion %0d%s lost, no report for cells %b before the report of occasion %0d",
                               groups_case, occasions[n].group, occasions[n].occasion,
                               occasions[n].missed ? " (missed)" : "", occasions[n].cells, report[59:52]));
        for (int n = match - 1; n >= first; n--)
            if (occasions[n].group == report[63]) begin
                occasions.delete(n);
                match--;
            end
        entry = match;
    endtask

    // missed reports taken at the port, cells by group and occasion
    logic [7:0] missed_cells [0:511] = '{default: 8'd0};

    always @(posedge clk) begin
        occasion_t   o;
        int          entry;
        int          cell_number;
        logic [63:0] expected;
        if (!dsp_rst_n)
            reports_since_reset = 0;
        if (rpt_valid && rpt_ready) begin
            reports_seen++;
            reports_since_reset++;
            if (rpt_data[51])
                missed_cells[{rpt_data[63], rpt_data[59:52]}][rpt_data[62:60]] = 1'b1;
            entry = 0;
            if (groups_free && occasions.size() != 0)
                group_entry(rpt_data, entry);
            if (occasions.size() == 0 || entry < 0) begin
                fail($sformatf("unexpected report %h", rpt_data));
            end else begin
                o = occasions[entry];
                cell_number = 0;
                while (!o.cells[cell_number])
                    cell_number++;
                if (o.missed) begin
                    expected = {o.group[0], cell_number[2:0], o.occasion, 1'b1, 51'd0};
                    if (wrong == "missed")
                        expected[59:52] = expected[59:52] + 1;
                end else if (measured.exists({o.group[0], cell_number[2:0], o.occasion, 4'd0})) begin
                    expected = measured[{o.group[0], cell_number[2:0], o.occasion, 4'd0}];
                end else begin
                    expected = 64'hx;
                end
                if (rpt_data !== expected)
                    fail($sformatf("report %h, expected %h", rpt_data, expected));
                if (cell_number == o.reference) begin
                    link_evaluate(o, rpt_data);
                    link_taken_cycle = cycle;
                    link_taken_group = o.group;
                end
                o.cells[cell_number] = 1'b0;
                if (o.cells == 0)
                    occasions.delete(entry);
                else
                    occasions[entry] = o;
            end
        end
    end

    // ------------------------------------------------------------------
    // report queue: no take from its ring reads slot 3

    // The ring has three slots behind a 2-bit slot number, so slot 3 holds no
    // report. The equivalence job takes the x of that read as a don't-care,
    // which holds only while no take reaches it. The head takes the ring's
    // word in reset too, so the check does not wait for reset.
    int ring_takes = 0;
    int slot_reads [0:3] = '{0, 0, 0, 0};

    always @(posedge clk) begin
        if (rpt_ready === 1'b1 && dut.u_reports.ring_used === 1'b1) begin
            ring_takes++;
            if (!$isunknown(dut.u_reports.read_slot))
                slot_reads[dut.u_reports.read_slot]++;
            assert (dut.u_reports.read_slot === 2'd0 || dut.u_reports.read_slot === 2'd1
                    || dut.u_reports.read_slot === 2'd2)
            else
                fail($sformatf("report queue: a take reads ring slot %0d with count %0d and write slot %0d",
                               dut.u_reports.read_slot, dut.u_reports.count, dut.u_reports.write_slot));
        end
    end

    // ------------------------------------------------------------------
    // prediction and release checker on clk_smp

    int predictions [0:1];
    int releases [0:1];
    logic [7:0] released [0:1];

    logic [52:0] predicted_delay [0:1];
    logic [92:0] predicted_word [0:1];

    always @(posedge smp_clk) begin
        logic [2:0]  reference;
        logic [63:0] word;
        logic [54:0] delay_sum;
        logic [52:0] delay;
        logic [31:0] rate;
        for (int group = 0; group < 2; group++) begin
            if (rel_got[group]) begin
                releases[group]++;
                released[group] = rel_word[group];
                if (step_ready[group] && step_occasion[group] == rel_word[group]) begin
                    delay_correction[group] += {{5{step_error[group][31]}}, 48'($signed({step_error[group], 16'd0}) >>> cfg_kp)};
                    rate_correction[group]  += 32'($signed({step_error[group], 16'd0}) >>> cfg_ki);
                end
                step_ready[group] = 0;
            end
            if (pred_got[group]) begin
                predictions[group]++;
                reference = group ? cfg_ref_cell1 : cfg_ref_cell0;
                word = ephemeris_model[{reference, pred_word[group][88:85], 1'b0}];
                // D = delay * 2^21 + Cd, Cd signed, limited to 0 and 2^53 - 1
                delay_sum = {2'b00, word[31:0], 21'd0} + {{2{delay_correction[group][52]}}, delay_correction[group]};
                if (delay_sum[54])
                    delay = 53'd0;
                else if (delay_sum[53])
                    delay = {53{1'b1}};
                else
                    delay = delay_sum[52:0];
                if (wrong == "limit" && (delay_sum[54] || delay_sum[53]))
                    delay = delay_sum[52:0];
                rate = word[63:32] + rate_correction[group];
                predicted_delay[group] = pred_word[group][84:32];
                predicted_word[group] = pred_word[group];
                if (wrong == "prediction" && group == 0 && predictions[0] == 1)
                    delay = delay + 1;
                // A prediction read before later missed messages came in may still
                // be on its way, for an occasion wanted earlier; the placer drops
                // it. Predictions are read in order, so the occasions wanted
                // before this one can no longer come.
                if (!wanted_valid[group] || (pred_word[group][92:85] !== wanted[group]
                                             && !(pred_word[group][92:85] inside {wanted_earlier[group]})))
                    fail($sformatf("group %0d prediction for occasion %0d, wanted %0d", group,
                                   pred_word[group][92:85], wanted[group]));
                while (wanted_earlier[group].size() != 0 && wanted_earlier[group][0] !== pred_word[group][92:85])
                    void'(wanted_earlier[group].pop_front());
                if (pred_word[group][84:32] !== delay || pred_word[group][31:0] !== rate)
                    fail($sformatf("group %0d prediction delay %h rate %h, expected %h %h", group,
                                   pred_word[group][84:32], pred_word[group][31:0], delay, rate));
            end
        end
    end

    // ------------------------------------------------------------------
    // port write waiting for a datapath read of the ephemeris memory

    int collisions = 0;
    int same_word = 0;
    int ready_low = 0;

    always @(posedge clk) begin
        if (dut.read_grant && dut.ephemeris_wvalid)
            collisions++;
        if (dut.read_grant && dut.ephemeris_wvalid && dut.ephemeris_waddr == dut.u_ephemeris.addr)
            same_word++;
        if (dsp_rst_n && !eph_ready && eph_valid)
            ready_low++;
    end

    // One data beat of a frame to the word that group 0 reads next, offered
    // so that the port presents it in the cycle of the read's grant: word 1
    // while WORD0_DATA ends, word 0 while PICK ends.
    task automatic write_at_read(int cell_number, int word, logic [7:0] occasion, logic [63:0] data);
        send_beat(1, header(0, {cell_number[2:0], occasion[3:0], word[0]}, 1));
        do
            @(negedge clk);
        while (!(word == 1 && dut.state == dut.WORD0_DATA && dut.current_cell == cell_number)
               && !(word == 0 && dut.state == dut.PICK && dut.cells != 8'd0 && dut.cells_first == cell_number));
        eph_valid <= 1'b1;
        eph_first <= 1'b0;
        eph_data  <= data;
        @(negedge clk);
        eph_valid <= 1'b0;
    endtask

    // ------------------------------------------------------------------
    // Each read of the ephemeris memory must take the word of its own
    // address. The first command of each cell and each cell's report are
    // kept, and with the SINR unit's peak at lag 64 the report's error is
    // minus the cell's bias.

    bit          read_watch = 0;
    bit   [7:0]  read_commanded = 8'd0;
    bit   [7:0]  read_reported = 8'd0;
    logic [7:0]  read_shift [0:7];
    logic [63:0] read_doppler [0:7];
    logic [31:0] read_bias [0:7];
    bit          read_range [0:7];

    always @(posedge clk) begin
        if (read_watch && cmd_valid && cmd_ready && cmd_antenna == 2'd0) begin
            read_commanded[cmd_cell] = 1'b1;
            read_shift[cmd_cell]     = cmd_shift;
            read_doppler[cmd_cell]   = {cmd_doppler_rate, cmd_doppler};
        end
        if (read_watch && rpt_valid && rpt_ready && !rpt_data[51]) begin
            read_reported[rpt_data[62:60]] = 1'b1;
            read_bias[rpt_data[62:60]]     = -rpt_data[31:0];
            read_range[rpt_data[62:60]]    = rpt_data[49];
        end
    end

    // Words of one occasion whose fields all differ. Each cell's delay is
    // whole + part / 2048 samples from 16,384 (group 0) or 24,576 (group 1).
    int          distinct_whole [0:7] = '{-70, 0, 41, 100, 12, 0, 129, 3};
    int          distinct_part [0:7] = '{1536, 291, 1280, 1792, 1024, 677, 512, 1408};
    logic [31:0] distinct_rate [0:7] = '{32'h1A2B_3C4D, 32'h2F1E_0D9C, 32'h3C5A_7E91, 32'h47D2_1F08,
                                         32'h5B36_C2E7, 32'h6E81_94A5, 32'h7294_0B6F, 32'h8D07_E3C2};
    logic [31:0] distinct_doppler [0:7] = '{32'h0013_57A9, 32'hFFE2_4B16, 32'h0031_9C4E, 32'hFFC7_2D83,
                                            32'h0058_E1F0, 32'hFF9A_3627, 32'h0076_8B5D, 32'hFF0B_C4E2};
    logic [31:0] distinct_doppler_rate [0:7] = '{32'h0000_0A31, 32'hFFFF_F4C7, 32'h0000_1E58, 32'hFFFF_E29D,
                                                 32'h0000_3C16, 32'hFFFF_C7EB, 32'h0000_52A4, 32'hFFFF_A97F};

    // the first address that holds the word, or -1
    function automatic int address_of(logic [63:0] word);
        for (int address = 0; address < 256; address++)
            if (ephemeris_model[address] === word)
                return address;
        return -1;
    endfunction

    // shift, bias and range of a cell from the delays at two addresses
    function automatic logic [40:0] cell_offset(int word0_address, int reference_address, logic [23:0] offset);
        logic signed [32:0] delta;
        longint whole;
        longint bias_full;
        int shift;
        delta = $signed({1'b0, ephemeris_model[word0_address][31:0]})
              - $signed({1'b0, ephemeris_model[reference_address][31:0]});
        whole = delta >>> 11;
        shift = (whole < 0) ? 0 : (whole > 129) ? 129 : whole;
        bias_full = longint'($signed(offset)) + longint'(delta) * 32 - longint'(shift) * 65536;
        return {(bias_full < -(64 * 65536)) || (bias_full >= 64 * 65536), shift[7:0], bias_full[31:0]};
    endfunction

    // A pair of addresses that gives the seen shift, bias and range: a wrong
    // reference alone, a wrong word 0 alone, then both wrong.
    function automatic string offset_source(int word0_address, int reference_address, logic [23:0] offset,
                                            logic [40:0] seen);
        for (int address = 0; address < 256; address++)
            if (cell_offset(word0_address, address, offset) === seen)
                return $sformatf(", as with the reference taken from address %0d", address);
        for (int address = 0; address < 256; address++)
            if (cell_offset(address, reference_address, offset) === seen)
                return $sformatf(", as with word 0 taken from address %0d", address);
        for (int address = 0; address < 256; address++)
            for (int reference = 0; reference < 256; reference++)
                if (cell_offset(address, reference, offset) === seen)
                    return $sformatf(", as with word 0 taken from address %0d and the reference from %0d", address, reference);
        return ", as from no two loaded words";
    endfunction

    // the prediction that word 0 at an address would give
    function automatic logic [92:0] prediction_from(int group, logic [7:0] occasion, int address);
        logic [63:0] word;
        logic [54:0] delay_sum;
        word = ephemeris_model[address];
        delay_sum = {2'b00, word[31:0], 21'd0} + {{2{delay_correction[group][52]}}, delay_correction[group]};
        return {occasion, delay_sum[54] ? 53'd0 : delay_sum[53] ? {53{1'b1}} : delay_sum[52:0],
                word[63:32] + rate_correction[group]};
    endfunction

    // both groups' cells of one occasion against the words of their own addresses
    task automatic check_reads(logic [7:0] occasion, logic [23:0] offset0, logic [23:0] offset1);
        int          reference_address;
        int          word0_address;
        int          word1_address;
        logic [40:0] expected;
        logic [40:0] seen;
        logic [23:0] offset;
        for (int cell_number = 0; cell_number < 8; cell_number++) begin
            reference_address = {cell_number < 4 ? cfg_ref_cell0 : cfg_ref_cell1, occasion[3:0], 1'b0};
            word0_address = {cell_number[2:0], occasion[3:0], 1'b0};
            word1_address = {cell_number[2:0], occasion[3:0], 1'b1};
            if (wrong == "word" && cell_number == 0)
                word1_address = word0_address;
            offset = (cell_number < 4) ? offset0 : offset1;
            if (!read_commanded[cell_number] || !read_reported[cell_number]) begin
                fail($sformatf("occasion %0d cell %0d: %0d commands and %0d reports seen", occasion, cell_number,
                               read_commanded[cell_number], read_reported[cell_number]));
                continue;
            end
            if (read_doppler[cell_number] !== ephemeris_model[word1_address])
                fail($sformatf("occasion %0d cell %0d: Doppler %h and rate %h are the word at address %0d, expected word 1 at address %0d",
                               occasion, cell_number, read_doppler[cell_number][31:0], read_doppler[cell_number][63:32],
                               address_of(read_doppler[cell_number]), word1_address));
            expected = cell_offset(word0_address, reference_address, offset);
            seen = {read_range[cell_number], read_shift[cell_number], read_bias[cell_number]};
            if (seen !== expected)
                fail($sformatf("occasion %0d cell %0d: shift %0d bias %h range %0d, expected %0d %h %0d from word 0 at address %0d less the reference at %0d%s",
                               occasion, cell_number, seen[39:32], seen[31:0], seen[40], expected[39:32], expected[31:0],
                               expected[40], word0_address, reference_address,
                               offset_source(word0_address, reference_address, offset, seen)));
        end
    endtask

    // a group's last prediction against word 0 of its reference cell's own address
    task automatic check_prediction_read(int group, logic [7:0] occasion);
        int          address;
        int          found;
        logic [54:0] delay_sum;
        address = {group ? cfg_ref_cell1 : cfg_ref_cell0, occasion[3:0], 1'b0};
        found = -1;
        for (int other = 0; other < 256 && found < 0; other++)
            if (prediction_from(group, occasion, other) === predicted_word[group])
                found = other;
        delay_sum = {2'b00, ephemeris_model[address][31:0], 21'd0} + {{2{delay_correction[group][52]}}, delay_correction[group]};
        if (delay_sum[54:53] != 2'b00)
            fail($sformatf("group %0d: the delay of occasion %0d is limited, so it does not show the word", group, occasion));
        if (predicted_word[group] !== prediction_from(group, occasion, address))
            fail($sformatf("group %0d prediction for occasion %0d: delay %h rate %h, as from word 0 at address %0d, expected address %0d",
                           group, predicted_word[group][92:85], predicted_word[group][84:32], predicted_word[group][31:0],
                           found, address));
    endtask

    // ------------------------------------------------------------------
    // helpers

    task automatic wait_until_idle(int limit);
        int waited;
        waited = 0;
        while ((occasions.size() != 0 || expected_commands.size() != 0 || dut.state != 0) && waited < limit) begin
            @(posedge clk);
            waited++;
        end
        if (waited >= limit)
            fail($sformatf("timeout: %0d occasions and %0d commands left", occasions.size(),
                           expected_commands.size()));
        repeat (40) @(posedge clk);
        check_link("idle");
    endtask

    task automatic wait_prediction(int group, int count, int limit);
        int waited;
        waited = 0;
        while (predictions[group] < count && waited < limit) begin
            @(posedge clk);
            waited++;
        end
        if (predictions[group] < count)
            fail($sformatf("group %0d: no prediction for occasion %0d", group, wanted[group]));
    endtask

    // One occasion whose reference cell reports the given SINR, with the
    // cycles from the report's take at the port until the status shows it
    int link_latency_max = 0;

    task automatic link_occasion(int group, logic [7:0] occasion, logic [15:0] sinr, bit lost, string name);
        int seen;
        int waited;
        forced_sinr = sinr;
        seen = reports_seen;
        full(group, occasion, 24'h00_0000);
        while (reports_seen == seen)
            @(posedge clk);
        waited = 0;
        while (status_dsp[34:17] !== link_status() && waited < 20) begin
            @(posedge clk);
            waited++;
        end
        if (waited > link_latency_max)
            link_latency_max = waited;
        if (waited > ((wrong == "latency") ? 0 : 2))
            fail($sformatf("%s: status shows the evaluation %0d cycles after the report was taken", name, waited));
        wait_until_idle(20000);
        forced_sinr = -1;
        expect_lost(group, lost, name);
    endtask

    task automatic smp_reset();
        // clk_smp reset alone, seen in both domains for 120 ns
        smp_rst_n <= 1'b0;
        @(posedge clk);
        dsp_smp_rst_n <= 1'b0;
        repeat (135) @(posedge clk);
        dsp_smp_rst_n <= 1'b1;
        smp_rst_n <= 1'b1;
    endtask

    task automatic dsp_reset();
        dsp_rst_n <= 1'b0;
        @(posedge smp_clk);
        smp_dsp_rst_n <= 1'b0;
        repeat (135) @(posedge clk);
        dsp_rst_n <= 1'b1;
        @(posedge smp_clk);
        smp_dsp_rst_n <= 1'b1;
    endtask

    // ------------------------------------------------------------------
    // messages that wait while the datapath is busy or reports are held

    // the sequencer has acknowledged the group's last message
    task automatic wait_arrival(int group);
        @(posedge smp_clk);
        while (!evt_idle[group])
            @(posedge smp_clk);
    endtask

    // A prediction for this occasion. One for an occasion wanted before may
    // still come first, so the count alone does not tell.
    task automatic wait_prediction_of(int group, logic [7:0] occasion, int limit);
        int count;
        int waited;
        count = predictions[group];
        waited = 0;
        while ((predictions[group] == count || predicted_word[group][92:85] !== occasion) && waited < limit) begin
            @(posedge clk);
            waited++;
        end
        if (predictions[group] == count || predicted_word[group][92:85] !== occasion)
            fail($sformatf("group %0d: no prediction for occasion %0d", group, occasion));
    endtask

    // Every occasion still expected was lost. Each one fails, and the lists
    // are cleared so that later tests start clean.
    task automatic expect_all_reported(string name);
        foreach (occasions[n])
            fail($sformatf("%s: group %0d occasion %0d%s lost, no report for cells %b", name, occasions[n].group,
                           occasions[n].occasion, occasions[n].missed ? " (missed)" : "", occasions[n].cells));
        occasions.delete();
        if (expected_commands.size() != 0)
            fail($sformatf("%s: %0d commands never given", name, expected_commands.size()));
        expected_commands.delete();
    endtask

    // A MISSED whose reports follow the configuration that holds when the
    // sequencer takes it, which the caller gives, since the message may wait
    // in the sequencer across a change of CELL_EN.
    task automatic missed_as_taken(occasion_t taken, logic [7:0] occasion);
        occasion_t o;
        o = taken;
        o.occasion = occasion;
        if (o.cells != 0)
            occasions.push_back(o);
        wanted_earlier[o.group].push_back(wanted[o.group]);
        wanted[o.group] = occasion + 1;
        wanted_valid[o.group] = 1'b1;
        send_event(o.group, KIND_MISSED, occasion, 24'd1);
    endtask

    // A MISSED of count occasions from occasion on, followed by restarts new
    // time bases: all but the last missed occasions 0 to each - 1, and the
    // last missed occasions 0 to tail - 1.
    task automatic missed_train_as_taken(occasion_t taken, logic [7:0] occasion, int count, int restarts, int tail,
                                         int each = 1);
        occasion_t o;
        o = taken;
        for (int k = 0; k < count; k++) begin
            o.occasion = occasion + k[7:0];
            if (o.cells != 0)
                occasions.push_back(o);
        end
        for (int base = 1; base <= restarts; base++)
            for (int k = 0; k < ((base == restarts) ? tail : each); k++) begin
                o.occasion = k[7:0];
                if (o.cells != 0)
                    occasions.push_back(o);
            end
        wanted_earlier[o.group].push_back(wanted[o.group]);
        wanted[o.group] = (restarts == 0) ? occasion + count[7:0] : tail[7:0];
        wanted_valid[o.group] = 1'b1;
        send_event(o.group, KIND_MISSED, occasion, {1'b0, each[6:0], tail[7:0], count[7:0]}, restarts[11:0]);
    endtask

    // Occasions first to first + count - 1 of group 0, its reference cell
    // alone, with rpt_ready low from the first. Each must be measured and its
    // report written while the report queue has room for it. The stand-in
    // sends a MISSED where the prediction has not come within 2,000 cycles, as
    // the placer would at the next boundary.
    task automatic measured_while_held(logic [7:0] first, int count, string name);
        int    earlier;
        int    waited;
        string unpredicted;
        cfg_cell_en = 8'b0000_0010;
        need(0, first);
        wait_prediction_of(0, first, 400);
        rpt_ready <= 1'b0;
        unpredicted = "";
        earlier = predictions[0];
        full(0, first, 24'h00_0000);

        for (int k = first + 1; k < first + count; k++) begin
            waited = 0;
            while (predictions[0] == earlier && waited < 2000) begin
                @(posedge clk);
                waited++;
            end
            if (predictions[0] == earlier) begin
                unpredicted = {unpredicted, $sformatf(" %0d", k)};
                missed(0, k[7:0]);
            end else begin
                earlier = predictions[0];
                full(0, k[7:0], 24'h00_0000);
            end
        end

        waited = 0;
        while (dut.report_count != count && waited < 4000) begin
            @(posedge clk);
            waited++;
        end
        if (unpredicted != "")
            fail($sformatf("%s: no prediction for occasions%s while the report queue had room for their reports, so they were missed",
                           name, unpredicted));
        if (dut.report_count != count)
            fail($sformatf("%s: report queue holds %0d reports of occasions %0d to %0d with rpt_ready low, expected %0d",
                           name, dut.report_count, first, first + count - 1, count));
        rpt_ready <= 1'b1;
        wait_until_idle(4000);
        expect_all_reported(name);
        cfg_cell_en = 8'b0000_1111;
    endtask

    // A MISSED of group 1 arrives while occasion 50 or 52 runs, and CELL_EN
    // changes before the sequencer takes the message. Its reports follow the
    // configuration at the take, both for the cells and for the reference.
    task automatic missed_taken_configuration();
        cfg_cell_en = 8'b0110_0000;
        need(1, 8'd50);
        wait_prediction_of(1, 8'd50, 400);

        // reference cell disabled after the arrival
        full(1, 8'd50, 24'h00_0000);
        missed_cells[{1'b1, 8'd51}] = 8'd0;
        missed_unreported(1, 8'd51);
        wait_arrival(1);
        if (dut.state == 0)
            fail("group 1 occasion 51: the MISSED was taken before CELL_EN changed, so the test shows nothing");
        cfg_cell_en = 8'b0100_0000;
        wait_until_idle(8000);
        if (missed_cells[{1'b1, 8'd51}] != 8'd0)
            fail($sformatf("group 1 occasion 51: missed reports for cells %b, although reference cell 5 was disabled when the sequencer took the message",
                           missed_cells[{1'b1, 8'd51}]));
        expect_all_reported("reference disabled before the take");

        // reference cell enabled after the arrival, with another set of cells
        cfg_cell_en = 8'b0110_0000;
        wait_prediction_of(1, 8'd52, 400);
        full(1, 8'd52, 24'h00_0000);
        while (dut.state == 0)
            @(posedge clk);
        cfg_cell_en = 8'b0100_0000;
        missed_cells[{1'b1, 8'd53}] = 8'd0;
        wanted_earlier[1].push_back(wanted[1]);
        wanted[1] = 8'd54;
        wanted_valid[1] = 1'b1;
        send_event(1, KIND_MISSED, 8'd53, 24'd1);
        wait_arrival(1);
        if (dut.state == 0)
            fail("group 1 occasion 53: the MISSED was taken before CELL_EN changed, so the test shows nothing");
        cfg_cell_en = 8'b1010_0000;
        occasions.push_back(new_occasion(1, 8'd53, 1, 0));
        wait_until_idle(8000);
        if (missed_cells[{1'b1, 8'd53}] !== 8'b1010_0000)
            fail($sformatf("group 1 occasion 53: missed reports for cells %b, expected %b, the cells enabled with reference cell 5 when the sequencer took the message",
                           missed_cells[{1'b1, 8'd53}], 8'b1010_0000));
        expect_all_reported("reference enabled before the take");
        cfg_cell_en = 8'b0000_1111;
    endtask

    // One group's messages of the case below: a FULL or nothing at
    // boundary 0, missed occasions 18 and 19, then occasions 0 onwards of
    // the new time base
    task automatic boundaries_of(occasion_t taken, longint start, int lag, bit full_first, int count);
        for (int boundary = 0; boundary < count; boundary++) begin
            while (cycle < start + 1250 * boundary + lag)
                @(posedge clk);
            if (boundary == 0) begin
                if (full_first) begin
                    expect_full(taken.group, 8'd17, 24'h00_0000);
                    if (occasions[$].cells == 0)
                        void'(occasions.pop_back());
                    send_event(taken.group, KIND_FULL, 8'd17, 24'h00_0000);
                end
            end else begin
                missed_as_taken(taken, 8'(boundary < 3 ? 17 + boundary : boundary - 3));
            end
        end
    endtask

    // Missed occasions of a new time base while both groups have work
    // waiting. Group 1's occasion runs for about 13 boundaries (1,092
    // samples, 1,250 cycles each), so group 0's FULL and both groups' runs
    // of missed occasions wait behind it. At boundary 2.5 the time base is
    // changed the documented way, with every cell disabled around it, and
    // both groups number their occasions from 0 again. Every occasion must be
    // reported once, in order within each group.
    task automatic new_time_base_behind(logic [7:0] enabled, logic [7:0] grouping, logic [2:0] reference0,
                                        logic [2:0] reference1, string name);
        occasion_t taken [0:1];
        longint    start;
        cfg_cell_en = enabled;
        cfg_cell_group = grouping;
        cfg_ref_cell0 = reference0;
        cfg_ref_cell1 = reference1;
        taken[0] = new_occasion(0, 8'd0, 1, 0);
        taken[1] = new_occasion(1, 8'd0, 1, 0);
        repeat (400) @(posedge clk);
        groups_free = 1;
        groups_case = name;
        run_cycles = 1000;
        start = cycle;
        full(1, 8'd17, 24'h00_0000);

        fork
            boundaries_of(taken[1], start, 0, 0, 21);
            boundaries_of(taken[0], start, 200, 1, 21);
            begin
                while (cycle < start + 3125)
                    @(posedge clk);
                if (dut.state == 0)
                    fail($sformatf("%s: the datapath was idle at the new time base, so nothing waited", name));
                cfg_cell_en = 8'd0;
                repeat (250) @(posedge clk);
                cfg_cell_en = enabled;
            end
        join

        wait_until_idle(20000);
        expect_all_reported(name);
        groups_free = 0;
        run_cycles = 60;
        cfg_cell_group = 8'hF0;
        cfg_ref_cell0 = 3'd1;
        cfg_ref_cell1 = 3'd5;
        cfg_cell_en = 8'b0000_1111;
    endtask

    // Cells 1 and 4 to 7 enabled, then group 1's occasion 30 in the datapath
    // and group 0's FULL of occasion 30 behind it; taken0 and taken1 are the
    // groups' missed occasions as the sequencer will take them.
    task automatic group1_busy(string name, output occasion_t taken0, output occasion_t taken1);
        cfg_cell_en = 8'b1111_0010;
        taken0 = new_occasion(0, 8'd0, 1, 0);
        taken1 = new_occasion(1, 8'd0, 1, 0);
        repeat (400) @(posedge clk);
        groups_free = 1;
        groups_case = name;
        run_cycles = 600;
        full(1, 8'd30, 24'h00_0000);
        repeat (200) @(posedge clk);
        full(0, 8'd30, 24'h00_0000);
    endtask

    // The end of such a case: every occasion reported within limit cycles,
    // and the stand-in and the cells as before it
    task automatic group1_busy_end(string name, int limit);
        wait_until_idle(limit);
        expect_all_reported(name);
        groups_free = 0;
        run_cycles = 60;
        cfg_cell_en = 8'b0000_1111;
    endtask

    // The queue as above, full, while each group's MISSED comes every few
    // cycles: group 0's new occasions 0 to 15 and group 1's 1 to 16.
    task automatic missed_flood();
        occasion_t taken [0:1];
        group1_busy("flood", taken[0], taken[1]);
        for (int k = 31; k < 33; k++) begin
            missed_as_taken(taken[1], k[7:0]);
            missed_as_taken(taken[0], k[7:0]);
        end
        wait_arrival(0);
        wait_arrival(1);
        if (dut.state == 0)
            fail("flood: the datapath was idle at the new time base, so nothing waited");
        cfg_cell_en = 8'd0;
        repeat (250) @(posedge clk);
        cfg_cell_en = 8'b1111_0010;
        missed_as_taken(taken[1], 8'd0);

        fork
            for (int k = 0; k < 16; k++) begin
                missed_as_taken(taken[0], k[7:0]);
                repeat (k % 3) @(posedge smp_clk);
            end
            for (int k = 1; k < 17; k++) begin
                missed_as_taken(taken[1], k[7:0]);
                repeat ((k + 1) % 3) @(posedge smp_clk);
            end
        join
        if (dut.state == 0)
            $display("flood: the datapath finished group 1's occasion before the last message");

        group1_busy_end("flood", 20000);
    endtask

    // Four new time bases during one occasion of group 1, each followed by
    // missed occasions 0 to 2 of both groups. The numbering restarts each
    // time, so no run joins the one before, and eleven runs and FULLs wait
    // together, more than the occasion queue holds, so the rest wait in the
    // groups' holding queues. CELL_EN is cleared around each change while the
    // datapath is busy, so no message is taken meanwhile.
    task automatic time_base_restarts();
        occasion_t taken [0:1];
        int        bases;
        cfg_cell_en = 8'b1111_0010;
        taken[0] = new_occasion(0, 8'd0, 1, 0);
        taken[1] = new_occasion(1, 8'd0, 1, 0);
        repeat (400) @(posedge clk);
        groups_free = 1;
        groups_case = "four time bases";
        run_cycles = 600;
        full(1, 8'd60, 24'h00_0000);
        repeat (200) @(posedge clk);
        full(0, 8'd60, 24'h00_0000);
        missed_as_taken(taken[1], 8'd61);
        missed_as_taken(taken[0], 8'd61);
        wait_arrival(0);
        wait_arrival(1);
        bases = 0;

        fork
            for (int base = 1; base <= 4; base++) begin
                repeat (1400) @(posedge clk);
                if (dut.state == 0)
                    fail($sformatf("four time bases: the datapath was idle at time base %0d, so nothing waited", base));
                cfg_cell_en = 8'd0;
                repeat (250) @(posedge clk);
                cfg_cell_en = 8'b1111_0010;
                bases = base;
            end
            for (int base = 1; base <= 4; base++) begin
                while (bases < base)
                    @(posedge clk);
                for (int k = 0; k < 3; k++)
                    missed_as_taken(taken[0], k[7:0]);
            end
            for (int base = 1; base <= 4; base++) begin
                while (bases < base)
                    @(posedge clk);
                for (int k = 0; k < 3; k++)
                    missed_as_taken(taken[1], k[7:0]);
            end
        join

        group1_busy_end("four time bases", 20000);
    endtask

    // MISSED messages that carry new time bases, while group 1's occasion
    // keeps the datapath busy. Group 1's first three runs fill the occasion
    // queue, so group 0's messages wait in its holding queue: a run, a train
    // that joins it at the tail, a train that nothing may join, a run after
    // it, and a train whose run starts at occasion 254 and wraps, and whose
    // new time bases missed three occasions each and four the last. Group 1's
    // next train follows its youngest queue entry and joins it from the head
    // of its holding queue; then come a run and a train with the most new
    // time bases that a message carries. Every occasion must be reported
    // once, in order.
    task automatic time_base_trains();
        occasion_t taken [0:1];
        group1_busy("time base trains", taken[0], taken[1]);
        missed_train_as_taken(taken[1], 8'd40, 1, 0, 0);
        missed_train_as_taken(taken[1], 8'd42, 1, 0, 0);
        missed_train_as_taken(taken[1], 8'd44, 1, 0, 0);
        wait_arrival(1);
        repeat (20) @(posedge clk);
        missed_train_as_taken(taken[0], 8'd31, 2, 0, 0);
        missed_train_as_taken(taken[0], 8'd33, 1, 3, 2);
        wait_arrival(0);
        repeat (20) @(posedge clk);
        if (dut.hold_count[0] != 3'd1 || dut.holding[0][45:34] != 12'd3 || dut.holding[0][7:0] != 8'd3)
            fail($sformatf("time base trains: group 0 holds %0d entries, the first %h, expected the train joined to its run",
                           dut.hold_count[0], dut.holding[0]));
        missed_train_as_taken(taken[1], 8'd45, 1, 1, 2);
        wait_arrival(1);
        repeat (20) @(posedge clk);
        if (dut.hold_count[1] != 3'd0 || dut.queue_count != 3'd4 || dut.queued[3][45:34] != 12'd1
            || dut.queued[3][15:0] != 16'h0202)
            fail($sformatf("time base trains: group 1 holds %0d entries and the queue's last is %h, expected the train joined to it",
                           dut.hold_count[1], dut.queued[3]));
        missed_train_as_taken(taken[0], 8'd0, 1, 4, 1);
        missed_train_as_taken(taken[0], 8'd1, 2, 0, 0);
        missed_train_as_taken(taken[0], 8'd254, 3, 3, 4, 3);
        missed_train_as_taken(taken[1], 8'd2, 1, 0, 0);
        missed_train_as_taken(taken[1], 8'd254, 2, 4095, 1);
        wait_arrival(0);
        wait_arrival(1);
        if (dut.state == 0)
            fail("time base trains: the datapath was idle, so nothing waited");
        group1_busy_end("time base trains", 2000000);
    endtask

    // ------------------------------------------------------------------
    // scenario

    initial begin
        int stalled_commands;
        int earlier;
        int occasion_next;
        string table_file;
        if (!$value$plusargs("wrong=%s", wrong))
            wrong = "";
        if (!$value$plusargs("ephemeris=%s", table_file))
            table_file = "tests/cases/unit_sequencer/ephemeris.hex";
        $readmemh(table_file, table_words);
        for (int address = 0; address < 256; address++) begin
            ephemeris_model[address] = dut.u_ephemeris.u_macro.mem[address];
            replica_model[0][address] = 64'hx;
            replica_model[1][address] = 64'hx;
            replica_seen[0][address] = 64'hx;
            replica_seen[1][address] = 64'hx;
        end
        link_reset();
        for (int group = 0; group < 2; group++) begin
            delay_correction[group] = 53'd0;
            rate_correction[group] = 32'd0;
            step_ready[group] = 0;
            predictions[group] = 0;
            releases[group] = 0;
            evt_word[group] = 46'd0;
        end

        repeat (10) @(posedge clk);
        dsp_rst_n <= 1'b1;
        dsp_smp_rst_n <= 1'b1;
        smp_rst_n <= 1'b1;
        smp_dsp_rst_n <= 1'b1;
        repeat (2) @(posedge clk);

        // data beats earlier any header are dropped
        send_beat(0, 64'h1111_2222_3333_4444);
        send_beat(0, 64'h5555_6666_7777_8888);

        // every occasion of every cell in one frame of 256 words
        load_ephemeris(0, 256);

        // replica frames: one wrapping at address 255, one cut by the next header
        send_beat(1, header(1, 250, 10));
        for (int n = 0; n < 10; n++)
            send_beat(0, {$urandom, $urandom});
        send_beat(1, header(2, 0, 20));
        for (int n = 0; n < 7; n++)
            send_beat(0, {$urandom, $urandom});
        send_beat(1, header(2, 64, 64));
        for (int n = 0; n < 64; n++)
            send_beat(0, {$urandom, $urandom});

        // a frame for no memory, then data beats outside any frame
        send_beat(1, header(5, 0, 4));
        for (int n = 0; n < 6; n++)
            send_beat(0, {$urandom, $urandom});

        // a word count of 258 is taken modulo 256: two words, and the beats after them drop
        send_beat(1, header(0, 40, 258));
        send_beat(0, table_word(40));
        send_beat(0, table_word(41));
        send_beat(0, 64'hBAD0_0000_0000_0001);
        send_beat(0, 64'hBAD0_0000_0000_0002);
        repeat (5) @(posedge clk);
        check_memories("loads");

        // predictions once the reference cells are valid and enabled
        cfg_cell_en = 8'b1110_1111;
        need(0, 8'd2);
        need(1, 8'd2);
        wait_prediction(0, 1, 400);
        wait_prediction(1, 1, 400);

        // occasion 2 of group 0, then group 1; the loop filter moves the next prediction
        full(0, 8'd2, 24'h00_4000);
        wait_until_idle(20000);
        wait_prediction(0, 2, 400);
        if (releases[0] != 1 || released[0] != 8'd2 || wrong == "release")
            fail($sformatf("group 0: %0d releases, last for occasion %0d, expected one for 2", releases[0], released[0]));
        full(1, 8'd2, 24'hFF_C000);
        wait_until_idle(20000);
        wait_prediction(1, 2, 400);

        // both groups full together: group 0 goes first
        full_together(8'd3, 24'h01_8000, 24'hFE_2000);
        wait_until_idle(40000);

        // group 1 full first, then group 0 one cycle of clk_smp later
        full(1, 8'd4, 24'h00_0000);
        full(0, 8'd4, 24'h00_0010);
        if (wrong == "order") begin
            occasion_t swap;
            swap = occasions[0];
            occasions[0] = occasions[1];
            occasions[1] = swap;
        end
        wait_until_idle(40000);

        // missed occasion: one report for each enabled cell
        missed(1, 8'd5);
        wait_until_idle(2000);

        // back-pressure: reports stop, so commands stop after the current antenna
        rpt_ready <= 1'b0;
        full(0, 8'd5, 24'h00_2000);
        full(1, 8'd6, 24'h00_0000);
        repeat (30 * run_cycles) @(posedge clk);
        stalled_commands = commands_taken;
        repeat (20 * run_cycles) @(posedge clk);
        if (commands_taken != stalled_commands || wrong == "stall")
            fail($sformatf("%0d commands taken while the reports were full", commands_taken - stalled_commands));
        if (dut.report_count < 3'd3)
            fail($sformatf("report queue holds %0d while stalled", dut.report_count));
        random_ready = 1;
        wait_until_idle(40000);
        random_ready = 0;
        rpt_ready <= 1'b1;

        // a port write waits while the datapath reads: reload cells 6 and 7 while group 0 runs
        cfg_cell_en = 8'b0010_1111;
        earlier = collisions;
        full(0, 8'd6, 24'h00_0000);
        for (int round = 1; round <= 6; round++)
            load_ephemeris(192, 64, {32'(round), 32'(round)});
        wait_until_idle(40000);
        check_memories("reads against writes");
        if (collisions == earlier || wrong == "collision")
            fail($sformatf("%0d reads met a waiting write", collisions - earlier));
        $display("%0d reads met a waiting port write, eph_ready low for %0d offered beats", collisions - earlier, ready_low);

        // configuration is taken at the start of an occasion
        cfg_cell_en = 8'b1110_1111;
        full(0, 8'd7, 24'h00_1000);
        while (dut.state == 0)
            @(posedge clk);
        cfg_cell_en = 8'b0000_0010;
        cfg_ref_cell0 = 3'd3;
        wait_until_idle(40000);
        cfg_cell_en = 8'b1110_1111;
        cfg_ref_cell0 = 3'd1;

        // clk_smp reset in mid-occasion: the rest of the occasion is lost, the loop filter stays
        earlier = aborts;
        full(0, 8'd8, 24'h00_0800);
        while (!measured.exists({1'b0, 3'd0, 8'd8, 4'd0}))
            @(posedge clk);
        repeat (10) @(posedge clk);
        smp_reset();
        if (aborts != earlier + 1 || wrong == "abort")
            fail($sformatf("%0d abort pulses for one clk_smp reset", aborts - earlier));
        begin
            // keep the reports of cells whose results came earlier the reset
            occasion_t o;
            o = occasions[0];
            for (int cell_number = 0; cell_number < 8; cell_number++)
                if (o.cells[cell_number] && !measured.exists({o.group[0], cell_number[2:0], o.occasion, 4'd0}))
                    o.cells[cell_number] = 1'b0;
            occasions.delete();
            if (o.cells != 0)
                occasions.push_back(o);
            expected_commands.delete();
            step_ready[0] = 0;
        end
        // the first clk_smp cycle after the reset carries a NEED
        @(posedge smp_clk);
        need(0, 8'd9);
        wait_prediction(0, predictions[0] + 1, 400);
        wait_until_idle(40000);
        full(0, 8'd9, 24'h00_0000);
        wait_until_idle(40000);

        // clk_dsp reset in mid-frame and mid-occasion
        send_beat(1, header(0, 16, 8));
        send_beat(0, 64'hDEAD_BEEF_0000_0001);
        send_beat(0, 64'hDEAD_BEEF_0000_0002);
        full(1, 8'd10, 24'h00_0000);
        repeat (2 * run_cycles) @(posedge clk);
        dsp_reset();
        link_reset();
        occasions.delete();
        expected_commands.delete();
        running.delete();
        results.delete();
        result_wait.delete();
        valid_model = 8'd0;
        for (int group = 0; group < 2; group++) begin
            delay_correction[group] = 53'd0;
            rate_correction[group] = 32'd0;
            step_ready[group] = 0;
        end
        wanted_valid = 2'b00;
        // a beat offered in the first cycle after the reset; the data beats drop until a header
        send_beat(0, 64'h0BAD_0BAD_0BAD_0BAD);
        send_beat(0, 64'h0BAD_0BAD_0BAD_0BAD);
        if (status_dsp[15:0] != 16'd0 || wrong == "counter")
            fail($sformatf("report counter %0d after the clk_dsp reset", status_dsp[15:0]));
        // no prediction while the reference cell's ephemeris is not valid
        earlier = predictions[0];
        need(0, 8'd11);
        repeat (300) @(posedge clk);
        if (predictions[0] != earlier)
            fail("prediction sent for a reference cell without valid ephemeris");
        load_ephemeris(32 + 22, 2);
        wait_prediction(0, earlier + 1, 400);
        check_memories("clk_dsp reset");
        full(0, 8'd11, 24'h00_0000);
        wait_until_idle(40000);
        if (status_dsp[15:0] != reports_since_reset)
            fail($sformatf("report counter %0d, expected %0d", status_dsp[15:0], reports_since_reset));

        // The next prediction waits only until the occasion's last report has
        // been written into the report queue, not until it has been taken.
        cfg_cell_en = 8'b1110_0111;
        rpt_ready <= 1'b0;
        earlier = predictions[0];
        full(0, 8'd12, 24'h00_0000);
        while (dut.state != 0 || dut.report_count != 3'd3)
            @(posedge clk);
        repeat (2) begin
            @(negedge clk);
            rpt_ready <= 1'b1;
            @(negedge clk);
            rpt_ready <= 1'b0;
        end
        repeat (300) @(posedge clk);
        if (predictions[0] != earlier + 1 || wrong == "held")
            fail($sformatf("group 0: %0d predictions with the occasion's reports written and one still queued, expected 1",
                           predictions[0] - earlier));
        rpt_ready <= 1'b1;
        wait_until_idle(2000);
        cfg_cell_en = 8'b1110_1111;

        // A MISSED gives reports only where the reference cell is enabled and
        // valid when the sequencer takes it: cell 5 of group 1 is not valid
        // after the reset, and then it is disabled
        missed_unreported(1, 8'd12);
        repeat (300) @(posedge clk);
        load_ephemeris(160 + 26, 2);
        cfg_cell_en = 8'b1100_1111;
        missed_unreported(1, 8'd13);
        repeat (300) @(posedge clk);
        cfg_cell_en = 8'b1110_1111;
        missed(1, 8'd14);
        wait_until_idle(2000);

        // While reports are held every boundary is missed; a run of them
        // queues behind the held occasion without a loss and is reported in
        // order once the port takes reports again
        rpt_ready <= 1'b0;
        earlier = predictions[0];
        full(0, 8'd13, 24'h00_1000);
        for (int k = 14; k < 20; k++) begin
            repeat (100) @(posedge clk);
            missed(0, k[7:0], k == 19);
        end
        repeat (2000) @(posedge clk);
        if (predictions[0] != earlier)
            fail("group 0: prediction sent while its reports were held");
        random_ready = 1;
        wait_until_idle(40000);
        random_ready = 0;
        rpt_ready <= 1'b1;
        wait_prediction(0, earlier + 1, 400);

        // D is limited to 0 and to 2^53 - 1: drive Cd well below zero, then
        // well above, with the reference delay at 0.0025 and at its maximum
        cfg_kp = 4'd0;
        send_beat(1, header(0, 32 + 2 * 5, 1));
        send_beat(0, 64'h0000_1000_0000_0005);
        send_beat(1, header(0, 32 + 2 * 7, 1));
        send_beat(0, 64'h0000_1000_FFFF_FFFF);
        forced_peak = 0;
        earlier = predictions[0];
        full(0, 8'd20, 24'h00_0000);
        wait_until_idle(40000);
        wait_prediction(0, earlier + 1, 400);
        if (predicted_delay[0] !== 53'd0)
            fail($sformatf("group 0: delay %h below zero not limited to 0", predicted_delay[0]));
        forced_peak = 127;
        full(0, 8'd21, 24'h00_0000);
        wait_until_idle(40000);
        earlier = predictions[0];
        full(0, 8'd22, 24'h00_0000);
        wait_until_idle(40000);
        wait_prediction(0, earlier + 1, 400);
        if (predicted_delay[0] !== {53{1'b1}})
            fail($sformatf("group 0: delay %h above 2^53 - 1 not limited", predicted_delay[0]));
        forced_peak = -1;
        cfg_kp = 4'd2;

        // Cells far from the reference cell: 1,100,035 samples after it needs
        // a 33-bit delta, and 300 samples after it a bias beyond 24 bits
        send_beat(1, header(0, 2 * 8, 2));
        send_beat(0, {32'd0, 32'd200 * 32'd2048});
        send_beat(0, 64'd0);
        send_beat(1, header(0, 32 + 2 * 8, 2));
        send_beat(0, {32'd0, 32'd180 * 32'd2048});
        send_beat(0, 64'd0);
        send_beat(1, header(0, 64 + 2 * 8, 2));
        send_beat(0, {32'd0, 32'd1100215 * 32'd2048});
        send_beat(0, 64'd0);
        send_beat(1, header(0, 96 + 2 * 8, 2));
        send_beat(0, {32'd0, 32'd480 * 32'd2048});
        send_beat(0, 64'd0);
        full(0, 8'd24, 24'h00_4000);
        wait_until_idle(40000);

        // Link state at the class boundaries, each group with its reference
        // cell alone: SINR of exactly Q_OUT is neither, one below is
        // out-of-sync, one below Q_IN is neither and exactly Q_IN is in-sync
        cfg_cell_en = 8'b0010_0010;
        cfg_q_out = 16'h0300;
        cfg_q_in = 16'h0500;
        cfg_n_out = 4'd1;
        cfg_n_in = 4'd1;
        link_occasion(0, 8'd25, 16'h0500, 0, "in sync to start");
        link_occasion(0, 8'd26, 16'h0300, 0, "SINR of exactly Q_OUT");
        link_occasion(0, 8'd27, 16'h02FF, 1, "SINR of Q_OUT - 1");
        link_occasion(0, 8'd28, 16'h04FF, 1, "SINR of Q_IN - 1");
        link_occasion(0, 8'd29, 16'h0500, 0, "SINR of exactly Q_IN");

        // Q_IN below Q_OUT: no evaluation is neither
        cfg_q_out = 16'h0500;
        cfg_q_in = 16'h0300;
        link_occasion(0, 8'd30, 16'h0400, 1, "Q_IN below Q_OUT, SINR between them");
        link_occasion(0, 8'd31, 16'h0500, 0, "Q_IN below Q_OUT, SINR of Q_OUT");
        cfg_q_out = 16'h0300;
        cfg_q_in = 16'h0500;

        // A MISSED with bit 23 counts twice: it declares with N_OUT 2, a
        // plain one does not, and N_OUT written as 0 acts as 1
        cfg_n_out = 4'd2;
        link_occasion(1, 8'd15, 16'h0600, 0, "group 1 in sync");
        missed(1, 8'd16, 1);
        wait_until_idle(2000);
        expect_lost(1, 1, "skipped occasion with N_OUT 2");
        need(1, 8'd18);
        link_occasion(1, 8'd18, 16'h0600, 0, "group 1 in sync again");
        missed(1, 8'd19);
        wait_until_idle(2000);
        expect_lost(1, 0, "one missed occasion with N_OUT 2");
        cfg_n_out = 4'd0;
        link_occasion(1, 8'd20, 16'h0100, 1, "N_OUT written as 0");

        // N_OUT 15: a run of 14 broken by one neither does not declare, and
        // one of 14 ended by a skipped occasion holds at 15 and declares once.
        // The runs are missed while reports are held, as they would be in the
        // block, so each waits in the queue as one entry and sends no prediction.
        cfg_n_out = 4'd15;
        link_occasion(1, 8'd21, 16'h0600, 0, "in sync before the long runs");
        rpt_ready <= 1'b0;
        for (int k = 22; k < 36; k++)
            missed(1, k[7:0]);
        rpt_ready <= 1'b1;
        wait_until_idle(4000);
        link_occasion(1, 8'd36, 16'h0400, 0, "fourteen out-of-sync and one neither");
        rpt_ready <= 1'b0;
        for (int k = 37; k < 51; k++)
            missed(1, k[7:0]);
        rpt_ready <= 1'b1;
        wait_until_idle(4000);
        expect_lost(1, 0, "fourteen out-of-sync");
        rpt_ready <= 1'b0;
        for (int k = 51; k < 66; k++)
            missed(1, k[7:0], k == 65);
        rpt_ready <= 1'b1;
        wait_until_idle(4000);
        expect_lost(1, 1, "fourteen and a skipped occasion with N_OUT 15");
        if (link_out_run[1] != 15)
            fail($sformatf("out-of-sync run %0d after fourteen and a skipped occasion", link_out_run[1]));

        // Declarations up to 254, then one to 255 and one more that holds
        // there, with group 0's count left as it was
        cfg_n_out = 4'd1;
        cfg_n_in = 4'd0;
        need(1, 8'd67);
        link_occasion(1, 8'd67, 16'h0600, 0, "in sync before the declarations");
        earlier = link_count[0];
        occasion_next = 68;
        while (link_count[1] < 254) begin
            missed(1, 8'(occasion_next));
            link_occasion(1, 8'(occasion_next + 1), 16'h0600, 0, "declarations");
            occasion_next = occasion_next + 2;
        end
        for (int round = 0; round < 3; round++) begin
            if (status_dsp[34:27] !== 8'(254 + (round > 0)) || status_dsp[26:19] !== earlier[7:0])
                fail($sformatf("OUT_OF_SYNC %h %h after %0d declarations at 254, expected %0d and %0d", status_dsp[34:27],
                               status_dsp[26:19], round, 254 + (round > 0), earlier));
            if (round == 2)
                break;
            missed(1, 8'(occasion_next));
            wait_until_idle(2000);
            expect_lost(1, 1, "declared at 254 or above");
            link_occasion(1, 8'(occasion_next + 1), 16'h0600, 0, "in sync at 255");
            occasion_next = occasion_next + 2;
        end
        $display("OUT_OF_SYNC of group 1 at %0d after a declaration at 255", status_dsp[34:27]);

        // rst_dsp_n clears a count that holds at 255
        dsp_reset();
        link_reset();
        occasions.delete();
        expected_commands.delete();
        running.delete();
        results.delete();
        result_wait.delete();
        valid_model = 8'd0;
        for (int group = 0; group < 2; group++) begin
            delay_correction[group] = 53'd0;
            rate_correction[group] = 32'd0;
            step_ready[group] = 0;
        end
        wanted_valid = 2'b00;
        repeat (5) @(posedge clk);
        if (status_dsp[34:17] !== 18'd0)
            fail($sformatf("link status %h after rst_dsp_n at 255", status_dsp[34:17]));
        check_link("after rst_dsp_n at 255");
        cfg_cell_en = 8'b1110_1111;
        cfg_q_out = 16'h0100;
        cfg_q_in = 16'h0200;
        cfg_n_out = 4'd2;
        cfg_n_in = 4'd3;

        // a header offered through a clk_dsp reset is taken once the reset ends
        dsp_rst_n <= 1'b0;
        smp_dsp_rst_n <= 1'b0;
        valid_model = 8'd0;
        wanted_valid = 2'b00;
        link_reset();
        eph_valid <= 1'b1;
        eph_first <= 1'b1;
        eph_data  <= header(0, 2, 1);
        // eph_ready is a flop, so it falls one cycle into the reset
        @(posedge clk);
        repeat (134) begin
            @(posedge clk);
            if (eph_ready)
                fail("eph_ready high during the clk_dsp reset");
        end
        dsp_rst_n <= 1'b1;
        smp_dsp_rst_n <= 1'b1;
        begin
            int waited;
            waited = 0;
            @(posedge clk);
            while (!eph_ready) begin
                @(posedge clk);
                waited++;
            end
            eph_valid <= 1'b0;
            $display("header offered through the reset was taken %0d cycles after it ended", waited);
            if (waited > 1 || wrong == "first")
                fail($sformatf("header beat waited %0d cycles after the reset", waited));
            send_beat(0, 64'h0123_4567_89AB_CDEF);
        end
        repeat (5) @(posedge clk);
        check_memories("first beat after reset");
        check_link("after the last clk_dsp reset");

        // Words of occasion 9 that differ from each other in every field, with
        // delays that put each cell at its own shift. Both groups are full
        // together, so group 1's reference read follows reads of group 0's
        // addresses, and each prediction follows a read of another address.
        for (int cell_number = 0; cell_number < 8; cell_number++) begin
            send_beat(1, header(0, 32 * cell_number + 18, 2));
            send_beat(0, {distinct_rate[cell_number], (cell_number < 4 ? 32'h0200_0000 : 32'h0300_0000)
                          + 32'(distinct_whole[cell_number] * 2048 + distinct_part[cell_number])});
            send_beat(0, {distinct_doppler_rate[cell_number], distinct_doppler[cell_number]});
        end
        cfg_cell_en = 8'b1111_1111;
        need(0, 8'd25);
        need(1, 8'd25);
        wait_prediction(0, predictions[0] + 1, 400);
        wait_prediction(1, predictions[1] + 1, 400);
        repeat (20) @(posedge clk);
        check_prediction_read(0, 8'd25);
        check_prediction_read(1, 8'd25);
        forced_peak = 64;
        read_watch = 1;
        full_together(8'd25, 24'h00_1000, 24'hFF_F400);
        wait_until_idle(40000);
        read_watch = 0;
        forced_peak = -1;
        check_reads(8'd25, 24'h00_1000, 24'hFF_F400);
        $display("reads of occasion 25 checked: %0d cells commanded, %0d reported", $countones(read_commanded),
                 $countones(read_reported));

        // A port write and a datapath read of the same word in the same cycle:
        // the read takes the old word, and the next occasion reads the new one
        cfg_cell_en = 8'b0000_1111;
        earlier = same_word;
        full(0, 8'd26, 24'h00_0000);
        write_at_read(2, 1, 8'd26, {distinct_doppler_rate[5], distinct_doppler[5]});
        write_at_read(3, 0, 8'd26, {distinct_rate[6], 32'h0002_0000 + ephemeris_model[{3'd1, 4'd10, 1'b0}][31:0]});
        wait_until_idle(40000);
        if (same_word != earlier + 2)
            fail($sformatf("%0d reads met a port write of their own word, expected 2", same_word - earlier));
        full(0, 8'd26, 24'h00_0000);
        wait_until_idle(40000);
        check_memories("writes of the word being read");

        // occasions measured while reports wait, and missed messages that wait
        // A report waiting in the queue must not hold back the next prediction
        measured_while_held(8'd40, 3, "reports queued");
        // Up to four reports are made after rpt_ready falls, so the fourth
        // occasion's cell must run to its end and fill the report queue
        measured_while_held(8'd44, 4, "report queue filled");
        missed_taken_configuration();
        new_time_base_behind(8'b1111_0010, 8'hF0, 3'd1, 3'd5, "new time base");
        new_time_base_behind(8'b1000_1111, 8'hDF, 3'd7, 3'd0, "new time base, group 0 without cells");
        missed_flood();
        time_base_restarts();
        time_base_trains();

        repeat (50) @(posedge clk);
        if (occasions.size() != 0 || expected_commands.size() != 0)
            fail($sformatf("%0d occasions and %0d commands left over", occasions.size(), expected_commands.size()));
        $display("%0d reports, %0d commands, predictions %0d and %0d, correlator idle %0d cycles in occasions, %0d of them with commands due",
                 reports_seen, commands_taken, predictions[0], predictions[1], idle_cycles, starved_cycles);
        $display("%0d link evaluations, %0d of them counted twice, declarations %0d and %0d; status at most %0d cycles after the take",
                 link_evaluations, link_twice, link_count[0], link_count[1], link_latency_max);
        $display("%0d takes from the report ring, slots 0 to 3 read %0d, %0d, %0d and %0d times", ring_takes,
                 slot_reads[0], slot_reads[1], slot_reads[2], slot_reads[3]);
        if (ring_takes == 0)
            fail("no take from the report ring, so its slot check saw nothing");
        if (errors == 0)
            $display("PASS sequencer_tb");
        else
            $error("FAIL sequencer_tb: %0d errors", errors);
        $finish;
    end

    initial begin
        #3000000;
        $error("FAIL sequencer_tb: time limit");
        $finish;
    end

endmodule
