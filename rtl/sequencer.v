// Sequencer. It loads the east port into the ephemeris and replica memories
// and takes the placer's window events in the order they arrive. For each full
// occasion it runs the group's enabled cells, in rising order, through the
// correlator with four antenna commands back to back, turns the SINR unit's
// results into reports, judges each group's link from the reference cell's
// reports, updates the loop filter, and sends the release and the next
// prediction back to the placer.
module sequencer #(
    parameter LAG_LANES = 8
) (
    input  wire         dsp_clk,
    input  wire         dsp_rst_n,
    input  wire         dsp_smp_rst_n,

    input  wire         eph_valid,
    input  wire         eph_first,
    input  wire [63:0]  eph_data,
    output wire         eph_ready,
    output wire         rpt_valid,
    output wire [63:0]  rpt_data,
    input  wire         rpt_ready,

    input  wire [7:0]   cfg_cell_en,
    input  wire [7:0]   cfg_cell_group,
    input  wire [2:0]   cfg_ref_cell0,
    input  wire [2:0]   cfg_ref_cell1,
    input  wire [3:0]   cfg_kp,
    input  wire [5:0]   cfg_ki,
    input  wire         cfg_loop_en,
    input  wire [15:0]  cfg_thresh,
    input  wire [15:0]  cfg_q_out,
    input  wire [15:0]  cfg_q_in,
    input  wire [3:0]   cfg_n_out,
    input  wire [3:0]   cfg_n_in,
    output wire [34:0]  status_dsp,

    input  wire [1:0]   evt_req,
    input  wire [91:0]  evt_data,
    output wire [1:0]   evt_ack,
    output wire [1:0]   pred_req,
    output wire [185:0] pred_data,
    input  wire [1:0]   pred_ack,
    output wire [1:0]   rel_req,
    output wire [15:0]  rel_data,
    input  wire [1:0]   rel_ack,

    output wire         cmd_valid,
    input  wire         cmd_ready,
    output wire [2:0]   cmd_stream,
    output wire [7:0]   cmd_shift,
    output wire [2:0]   cmd_cell,
    output wire [1:0]   cmd_antenna,
    output wire [31:0]  cmd_doppler,
    output wire [31:0]  cmd_doppler_rate,
    output wire         rep_wvalid,
    output wire         rep_wsel,
    output wire [7:0]   rep_waddr,
    output wire [63:0]  rep_wdata,
    input  wire         rep_wready,
    output reg          abort,

    input  wire         res_valid,
    input  wire [6:0]   res_peak,
    input  wire [16:0]  res_fraction,
    input  wire [15:0]  res_sinr,
    input  wire         res_edge
);

    localparam KIND_NEED   = 2'd0;
    localparam KIND_FULL   = 2'd1;
    localparam KIND_MISSED = 2'd2;

    // Occasion work and the placer's handshakes are cleared by either reset;
    // the loader, ephemeris validity, loop filter and reports only by dsp_rst_n.
    wire work_rst_n = dsp_rst_n && dsp_smp_rst_n;

    // abort on entry to the clk_smp reset
    reg smp_reset_seen;

    always @(posedge dsp_clk) begin
        if (!dsp_rst_n) begin
            smp_reset_seen <= 1'b0;
            abort          <= 1'b0;
        end else begin
            smp_reset_seen <= !dsp_smp_rst_n;
            abort          <= !dsp_smp_rst_n && !smp_reset_seen;
        end
    end

    // east port
    wire        ephemeris_wvalid;
    wire [7:0]  ephemeris_waddr;
    wire [63:0] ephemeris_wdata;
    wire        ephemeris_wready;
    wire [7:0]  cell_valid;
    wire        ephemeris_loaded;

    east_loader u_loader (
        .clk              (dsp_clk),
        .rst_n            (dsp_rst_n),
        .eph_valid        (eph_valid),
        .eph_first        (eph_first),
        .eph_data         (eph_data),
        .eph_ready        (eph_ready),
        .ephemeris_wvalid (ephemeris_wvalid),
        .ephemeris_waddr  (ephemeris_waddr),
        .ephemeris_wdata  (ephemeris_wdata),
        .ephemeris_wready (ephemeris_wready),
        .rep_wvalid       (rep_wvalid),
        .rep_wsel         (rep_wsel),
        .rep_waddr        (rep_waddr),
        .rep_wdata        (rep_wdata),
        .rep_wready       (rep_wready),
        .cell_valid       (cell_valid),
        .ephemeris_loaded (ephemeris_loaded)
    );

    // Ephemeris memory. A read wins over a waiting port write, and no read
    // follows a read, so a waiting write always goes in the next cycle. The
    // read word goes straight into a register in the state after its grant,
    // because the macro's output leaves little of the cycle for arithmetic.
    wire        schedule_read;
    wire [7:0]  schedule_address;
    wire        predict_read;
    wire [7:0]  predict_address;
    reg         read_before;
    wire        schedule_grant = schedule_read && !read_before;
    wire        predict_grant  = predict_read && !schedule_read && !read_before;
    wire        read_grant     = schedule_grant || predict_grant;
    wire [63:0] ephemeris_word;

    assign ephemeris_wready = !read_grant;

    always @(posedge dsp_clk) begin
        if (!dsp_rst_n)
            read_before <= 1'b0;
        else
            read_before <= read_grant;
    end

    ram_sp_256x64 u_ephemeris (
        .clk   (dsp_clk),
        .ce    (read_grant || ephemeris_wvalid),
        .we    (!read_grant),
        .addr  (schedule_grant ? schedule_address : predict_grant ? predict_address : ephemeris_waddr),
        .wdata (ephemeris_wdata),
        .rdata (ephemeris_word)
    );

    // placer channels
    wire [1:0]  event_valid;
    wire [91:0] event_word;
    wire [1:0]  event_take;
    wire [1:0]  predict_send;
    wire [92:0] predict_word;
    wire [1:0]  predict_idle;
    wire [1:0]  release_send;
    wire [7:0]  release_word;
    wire [1:0]  release_idle;

    genvar channel;
    generate
        for (channel = 0; channel < 2; channel = channel + 1) begin : g_channel
            handshake_rx #(
                .WIDTH (46)
            ) u_event (
                .clk        (dsp_clk),
                .rst_n      (work_rst_n),
                .data_rst_n (work_rst_n),
                .req_async  (evt_req[channel]),
                .data_async (evt_data[46*channel +: 46]),
                .take       (event_take[channel]),
                .valid      (event_valid[channel]),
                .data       (event_word[46*channel +: 46]),
                .ack        (evt_ack[channel])
            );

            handshake_tx #(
                .WIDTH (93)
            ) u_prediction (
                .clk       (dsp_clk),
                .rst_n     (work_rst_n),
                .send      (predict_send[channel]),
                .send_data (predict_word),
                .idle      (predict_idle[channel]),
                .req       (pred_req[channel]),
                .data      (pred_data[93*channel +: 93]),
                .ack_async (pred_ack[channel])
            );

            handshake_tx #(
                .WIDTH (8)
            ) u_release (
                .clk       (dsp_clk),
                .rst_n     (work_rst_n),
                .send      (release_send[channel]),
                .send_data (release_word),
                .idle      (release_idle[channel]),
                .req       (rel_req[channel]),
                .data      (rel_data[8*channel +: 8]),
                .ack_async (rel_ack[channel])
            );
        end
    endgenerate

    // Event intake. NEED only names the wanted occasion. FULL and MISSED also
    // wait in the group's holding queue of four for the occasion queue, and a
    // message that finds no place is left in its receiver, which holds the
    // placer's sender until it is taken. A MISSED carries the number of
    // occasions of its run in bits 7:0, and in bits 45:34 the number of new
    // time bases after the run: all but the last missed occasions 0 up to the
    // count in bits 22:16, less one, and the last occasions 0 up to the count
    // in bits 15:8, less one.
    reg  [1:0]  want_valid;
    reg  [7:0]  want_occasion [0:1];
    reg  [1:0]  sent;
    reg  [1:0]  predict_stale;
    reg  [45:0] holding [0:7];
    reg  [2:0]  hold_count [0:1];
    wire [1:0]  hold_valid;
    wire [45:0] hold_word [0:1];
    wire [1:0]  reportable;

    wire        queue_push;
    wire        queue_merge;
    wire        queue_push_group;
    reg  [2:0]  queue_count;

    // Occasion queue: a MISSED's new time bases, group, missed, occasion,
    // then the window offset of a FULL, or for a MISSED the skip flag in bit
    // 23, the count of each new time base but the last in bits 22:16, the
    // last one's count in bits 15:8 and the run's count in bits 7:0. While a group waits for its reports every boundary is missed, so a
    // MISSED that follows the run of the group's youngest waiting MISSED adds
    // to it, where that one has no new time bases and no skip flag. The
    // joined message's last occasion is the entry's last, so the entry takes
    // its skip flag and its new time bases.
    reg  [45:0] queued [0:3];
    wire        queue_pop;
    wire [45:0] queue_entry = {hold_word[queue_push_group][45:34], queue_push_group, hold_word[queue_push_group][33],
                               hold_word[queue_push_group][31:0]};
    wire [2:0]  queue_slot  = queue_pop ? queue_count - 3'd1 : queue_count;
    wire [3:0]  entry_valid = {queue_count > 3'd3, queue_count > 3'd2, queue_count > 3'd1, queue_count != 3'd0};
    wire [3:0]  entry_group;
    wire [3:0]  merge_hit;
    wire [1:0]  hold_moves;
    wire [1:0]  hold_joins;
    wire [45:0] entry_merged [0:3];

    // merge of the head of each group's holding queue into its youngest entry
    wire [3:0]  merge_group_hit [0:1];
    wire [3:0]  entry_follows [0:1];
    wire [8:0]  merged_count [0:1][0:3];

    genvar entry;
    genvar hold_group;
    generate
        for (entry = 0; entry < 4; entry = entry + 1) begin : g_entry
            assign entry_group[entry] = queued[entry][33];
        end

        for (hold_group = 0; hold_group < 2; hold_group = hold_group + 1) begin : g_hold
            wire [3:0] entry_mine = entry_valid & (hold_group ? entry_group : ~entry_group);
            wire [3:0] entry_youngest = entry_mine & ~{1'b0, |entry_mine[3], |entry_mine[3:2], |entry_mine[3:1]};

            for (entry = 0; entry < 4; entry = entry + 1) begin : g_follow
                assign merged_count[hold_group][entry]  = {1'b0, queued[entry][7:0]} + {1'b0, hold_word[hold_group][7:0]};
                assign entry_follows[hold_group][entry] = queued[entry][32] && hold_word[hold_group][33]
                                                       && (queued[entry][45:34] == 12'd0) && !queued[entry][23]
                                                       && (queued[entry][31:24] + queued[entry][7:0] == hold_word[hold_group][31:24])
                                                       && !merged_count[hold_group][entry][8];
            end

            // the youngest entry cannot take a merge in the cycle in which it leaves
            assign merge_group_hit[hold_group] = entry_youngest & entry_follows[hold_group] & {3'b111, !queue_pop}
                                               & {4{hold_valid[hold_group]}};
            assign hold_moves[hold_group]      = hold_valid[hold_group]
                                              && !(hold_count[hold_group] == 3'd1 && hold_joins[hold_group])
                                              && (merge_group_hit[hold_group] != 4'd0 || queue_count != 3'd4);
        end

        for (entry = 0; entry < 4; entry = entry + 1) begin : g_merged
            assign entry_merged[entry] = {hold_word[queue_push_group][45:34], queued[entry][33:24],
                                          hold_word[queue_push_group][23:8], merged_count[queue_push_group][entry][7:0]};
        end
    endgenerate

    // Group 0 goes first, so that window-full messages of one cycle keep
    // their order. A holding queue whose head can neither merge nor find a
    // free entry lets the other group's through.
    assign queue_push_group = !hold_moves[0];
    assign merge_hit   = merge_group_hit[queue_push_group];
    assign queue_merge = hold_valid[queue_push_group] && (merge_hit != 4'd0);
    assign queue_push  = hold_valid[queue_push_group] && !queue_merge && (queue_count != 3'd4);

    integer entry_number;

    always @(posedge dsp_clk) begin
        if (!work_rst_n)
            queue_count <= 3'd0;
        else
            queue_count <= queue_count + {2'd0, queue_push} - {2'd0, queue_pop};
    end

    always @(posedge dsp_clk) begin
        for (entry_number = 0; entry_number < 4; entry_number = entry_number + 1) begin
            if (queue_push && queue_slot == entry_number)
                queued[entry_number] <= queue_entry;
            else if (queue_pop && entry_number < 3)
                queued[entry_number] <= merge_hit[entry_number + 1] ? entry_merged[entry_number + 1] : queued[entry_number + 1];
            else if (!queue_pop && merge_hit[entry_number])
                queued[entry_number] <= entry_merged[entry_number];
        end
    end

    // reports
    wire [2:0]  report_count;
    wire        report_push;
    wire [63:0] report_word;
    reg  [15:0] reports_sent;

    report_queue #(
        .DEPTH (4)
    ) u_reports (
        .clk       (dsp_clk),
        .rst_n     (dsp_rst_n),
        .push      (report_push),
        .push_data (report_word),
        .rpt_valid (rpt_valid),
        .rpt_data  (rpt_data),
        .rpt_ready (rpt_ready),
        .count     (report_count)
    );

    // Count of reports sent. The take is registered first to keep rpt_ready,
    // which arrives late, off the count.
    reg         report_taken;

    always @(posedge dsp_clk) begin
        if (!dsp_rst_n) begin
            report_taken <= 1'b0;
            reports_sent <= 16'd0;
        end else begin
            report_taken <= rpt_valid && rpt_ready;
            if (report_taken)
                reports_sent <= reports_sent + 16'd1;
        end
    end

    // scheduler
    localparam IDLE        = 4'd0;
    localparam REF_READ    = 4'd1;
    localparam REF_DATA    = 4'd2;
    localparam PICK        = 4'd3;
    localparam WORD0_READ  = 4'd4;
    localparam WORD0_DATA  = 4'd5;
    localparam WORD1_READ  = 4'd6;
    localparam WORD1_DATA  = 4'd7;
    localparam BIAS        = 4'd8;
    localparam RANGE       = 4'd9;
    localparam ISSUE       = 4'd10;
    localparam DRAIN       = 4'd11;
    localparam LOOP        = 4'd12;
    localparam RELEASE     = 4'd13;
    localparam MISSED      = 4'd14;

    reg  [3:0]  state;
    reg         group;
    reg  [7:0]  occasion;
    reg  [23:0] offset;
    reg  [11:0] restarts;
    reg  [7:0]  cells;
    reg  [7:0]  run_cells;
    reg  [2:0]  ref_cell;
    reg         loop_enable;
    reg  [3:0]  loop_kp;
    reg  [5:0]  loop_ki;
    reg  [15:0] loop_thresh;
    reg  [15:0] link_q_out;
    reg  [15:0] link_q_in;
    reg  [3:0]  link_n_out;
    reg  [3:0]  link_n_in;
    reg  [2:0]  current_cell;
    reg  [1:0]  antenna;
    reg  [31:0] ref_delay;
    reg  [32:0] delta;
    reg  [63:0] doppler_word;
    reg  [7:0]  shift;
    reg  [38:0] partial;
    reg  [38:0] bias_full;
    reg  [31:0] bias;
    reg         out_of_range;

    // lowest remaining cell
    wire [7:0] cells_rest = cells & (cells - 8'd1);
    wire [2:0] cells_first = cells[0] ? 3'd0 : cells[1] ? 3'd1 : cells[2] ? 3'd2 : cells[3] ? 3'd3
                           : cells[4] ? 3'd4 : cells[5] ? 3'd5 : cells[6] ? 3'd6 : 3'd7;

    // cells in the correlator, oldest first: cell, bias, out of range
    reg  [35:0] flight [0:1];
    reg  [1:0]  flight_count;
    reg         staged;
    reg  [63:0] staged_word;

    // Space rule: every cell in flight, and the one an antenna 0 command
    // would add, must find a free report slot, so a command stops while
    // reports back up. From antenna 1 on the current cell is in flight.
    wire [2:0] report_free  = 3'd4 - report_count;
    wire [2:0] reserved     = {1'b0, flight_count} + {2'd0, staged};
    wire       space_issue  = (antenna == 2'd0) ? (report_free > reserved) && (flight_count != 2'd2)
                                                : (report_free >= reserved);
    wire       command_sent = cmd_valid && cmd_ready;

    assign cmd_valid        = (state == ISSUE) && space_issue;
    assign cmd_stream       = {group, antenna};
    assign cmd_shift        = shift;
    assign cmd_cell         = current_cell;
    assign cmd_antenna      = antenna;
    assign cmd_doppler      = doppler_word[31:0];
    assign cmd_doppler_rate = doppler_word[63:32];

    assign schedule_read    = (state == REF_READ) || (state == WORD0_READ) || (state == WORD1_READ);
    assign schedule_address = (state == REF_READ) ? {ref_cell, occasion[3:0], 1'b0}
                            : {current_cell, occasion[3:0], (state == WORD1_READ)};

    // loop filter decision on the reference cell
    reg         ref_measured;
    reg  [31:0] ref_error;
    reg  [15:0] ref_sinr;
    reg         ref_out_of_range;

    wire drained     = (flight_count == 2'd0) && !staged;
    wire loop_update = (state == DRAIN) && drained && loop_enable && ref_measured
                    && !ref_out_of_range && (ref_sinr >= loop_thresh);
    // A MISSED reports every cell of one occasion, then the next: the run,
    // then the occasions of each new time base from 0 on.
    wire missed_push = (state == MISSED) && (cells != 8'd0) && (report_count != 3'd4);
    wire missed_last = (offset[7:0] == 8'd1) && (restarts == 12'd0);
    wire missed_step = (state == MISSED) && (cells == 8'd0) && !missed_last;

    assign queue_pop     = (state == IDLE) && (queue_count != 3'd0);
    assign release_send  = {(state == RELEASE) && release_idle[1] && group, (state == RELEASE) && release_idle[0] && !group};
    assign release_word  = occasion;

    assign report_push = staged || missed_push;
    assign report_word = staged ? staged_word : {group, cells_first, occasion, 1'b1, 51'd0};

    // A missed occasion is reported only where its prediction could have been
    // made, judged with the configuration held when the message is taken.
    wire [7:0] group_cells = cfg_cell_en & (queued[0][33] ? cfg_cell_group : ~cfg_cell_group);
    wire [7:0] pop_cells   = (queued[0][32] && !reportable[queued[0][33]]) ? 8'd0 : group_cells;

    always @(posedge dsp_clk) begin
        if (!work_rst_n) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE: begin
                    if (queue_count != 3'd0)
                        state <= queued[0][32] ? MISSED : REF_READ;
                end
                REF_READ: begin
                    if (schedule_grant)
                        state <= REF_DATA;
                end
                REF_DATA: begin
                    state <= PICK;
                end
                PICK: begin
                    if (cells == 8'd0)
                        state <= DRAIN;
                    else
                        state <= WORD0_READ;
                end
                WORD0_READ: begin
                    if (schedule_grant)
                        state <= WORD0_DATA;
                end
                WORD0_DATA: begin
                    state <= WORD1_READ;
                end
                WORD1_READ: begin
                    if (schedule_grant)
                        state <= WORD1_DATA;
                end
                WORD1_DATA: begin
                    state <= BIAS;
                end
                BIAS: begin
                    state <= RANGE;
                end
                RANGE: begin
                    state <= ISSUE;
                end
                ISSUE: begin
                    if (command_sent && antenna == 2'd3)
                        state <= PICK;
                end
                DRAIN: begin
                    if (drained)
                        state <= LOOP;
                end
                LOOP: begin
                    state <= RELEASE;
                end
                RELEASE: begin
                    if (release_idle[group])
                        state <= IDLE;
                end
                MISSED: begin
                    if (cells == 8'd0 && missed_last)
                        state <= IDLE;
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // occasion and cell data
    always @(posedge dsp_clk) begin
        if (queue_pop) begin
            group       <= queued[0][33];
            occasion    <= queued[0][31:24];
            offset      <= queued[0][23:0];
            restarts    <= queued[0][45:34];
            cells       <= pop_cells;
            run_cells   <= pop_cells;
            ref_cell    <= queued[0][33] ? cfg_ref_cell1 : cfg_ref_cell0;
            loop_enable <= cfg_loop_en;
            loop_kp     <= cfg_kp;
            loop_ki     <= cfg_ki;
            loop_thresh <= cfg_thresh;
            link_q_out  <= cfg_q_out;
            link_q_in   <= cfg_q_in;
            link_n_out  <= cfg_n_out;
            link_n_in   <= cfg_n_in;
        end
        if (state == REF_DATA)
            ref_delay <= ephemeris_word[31:0];
        if (state == PICK && cells != 8'd0) begin
            current_cell <= cells_first;
            cells <= cells_rest;
        end
        if (missed_push)
            cells <= cells_rest;
        // The count is at least 2 when the run steps on, so the decrement
        // never borrows. At the run's end the next time base starts at
        // occasion 0, with the count of bits 22:16, or of bits 15:8 for the
        // last.
        if (missed_step) begin
            cells <= run_cells;
            if (offset[7:0] != 8'd1) begin
                occasion    <= occasion + 8'd1;
                offset[7:0] <= offset[7:0] - 8'd1;
            end else begin
                occasion    <= 8'd0;
                offset[7:0] <= (restarts == 12'd1) ? offset[15:8] : {1'b0, offset[22:16]};
                restarts    <= restarts - 12'd1;
            end
        end
        // Word 0's delay goes into delta as read, and the reference is taken
        // off as WORD1_READ is granted. The memory's read then only reaches a
        // register, and delta is ready in WORD1_DATA as before.
        if (state == WORD0_DATA)
            delta <= {1'b0, ephemeris_word[31:0]};
        if (state == WORD1_READ && schedule_grant)
            delta <= {1'b0, delta[31:0]} - {1'b0, ref_delay};
        if (state == WORD1_DATA) begin
            doppler_word <= ephemeris_word;
            if (delta[32])
                shift <= 8'd0;
            else if (delta[32:11] > 22'd129)
                shift <= 8'd129;
            else
                shift <= delta[18:11];
            partial <= {{15{offset[23]}}, offset} + {delta[32], delta, 5'd0};
        end
        if (state == BIAS)
            bias_full <= partial - {15'd0, shift, 16'd0};
        if (state == RANGE) begin
            bias         <= bias_full[31:0];
            out_of_range <= (bias_full[38:22] != 17'h00000) && (bias_full[38:22] != 17'h1FFFF);
            antenna      <= 2'd0;
        end
        if (command_sent)
            antenna <= antenna + 2'd1;
    end

    // Results come back in command order. The timing error is
    // P * 2^16 + fraction - 64 * 2^16 - bias, in Q16.16.
    wire [35:0] flight_head = flight[0];
    wire [31:0] error = {9'd0, res_peak, 16'd0} + {{15{res_fraction[16]}}, res_fraction}
                      - 32'h0040_0000 - flight_head[32:1];
    wire        result_taken = res_valid && (flight_count != 2'd0);
    wire        flight_push  = command_sent && (antenna == 2'd0);

    always @(posedge dsp_clk) begin
        if (!work_rst_n) begin
            flight_count <= 2'd0;
            staged       <= 1'b0;
            ref_measured <= 1'b0;
        end else begin
            flight_count <= flight_count + {1'b0, flight_push} - {1'b0, result_taken};
            staged       <= result_taken;
            if (queue_pop)
                ref_measured <= 1'b0;
            else if (result_taken && flight_head[35:33] == ref_cell)
                ref_measured <= 1'b1;
        end
    end

    always @(posedge dsp_clk) begin
        if (result_taken) begin
            flight[0]   <= flight[1];
            staged_word <= {group, flight_head[35:33], occasion, 1'b0, res_edge, flight_head[0], 1'b1, res_sinr, error};
            if (flight_head[35:33] == ref_cell) begin
                ref_error        <= error;
                ref_sinr         <= res_sinr;
                ref_out_of_range <= flight_head[0];
            end
        end
        if (flight_push) begin
            if (flight_count == 2'd0 || (flight_count == 2'd1 && result_taken))
                flight[0] <= {current_cell, bias, out_of_range};
            else
                flight[1] <= {current_cell, bias, out_of_range};
        end
    end

    // loop filter
    wire [52:0] delay_correction0;
    wire [52:0] delay_correction1;
    wire [31:0] rate_correction0;
    wire [31:0] rate_correction1;

    loop_filter u_loop_filter (
        .clk               (dsp_clk),
        .rst_n             (dsp_rst_n),
        .update            (loop_update),
        .group             (group),
        .error             (ref_error),
        .kp                (loop_kp),
        .ki                (loop_ki),
        .delay_correction0 (delay_correction0),
        .delay_correction1 (delay_correction1),
        .rate_correction0  (rate_correction0),
        .rate_correction1  (rate_correction1)
    );

    // Predictions: for the occasion the placer wants, once the group has no
    // occasion left to report and its reference cell is enabled and valid.
    localparam PREDICT_IDLE = 2'd0;
    localparam PREDICT_READ = 2'd1;
    localparam PREDICT_DATA = 2'd2;
    localparam PREDICT_SEND = 2'd3;

    reg  [1:0]  predict_state;
    reg         predict_group;
    reg  [7:0]  predict_occasion;
    reg  [2:0]  predict_ref;
    reg  [63:0] predict_ephemeris;
    wire [2:0]  group_ref [0:1];
    wire [1:0]  predict_ready;

    assign group_ref[0] = cfg_ref_cell0;
    assign group_ref[1] = cfg_ref_cell1;

    // A group's prediction waits until every FULL and MISSED it sent before
    // has had its reports written into the report queue; the space rule
    // alone stops the datapath once that queue is full.
    wire [1:0] outstanding;

    assign outstanding[0] = hold_valid[0] || (entry_valid & ~entry_group) != 4'd0
                         || (state != IDLE && !group);
    assign outstanding[1] = hold_valid[1] || (entry_valid & entry_group) != 4'd0
                         || (state != IDLE && group);

    generate
        for (channel = 0; channel < 2; channel = channel + 1) begin : g_ready
            assign reportable[channel]    = cfg_cell_en[group_ref[channel]] && cell_valid[group_ref[channel]];
            assign predict_ready[channel] = want_valid[channel] && !sent[channel] && !outstanding[channel]
                                         && reportable[channel] && predict_idle[channel];
        end
    endgenerate

    wire predict_start  = (predict_state == PREDICT_IDLE) && (predict_ready != 2'd0);
    wire predict_choice = !predict_ready[0];

    wire [52:0] delay_correction = predict_group ? delay_correction1 : delay_correction0;
    wire [31:0] rate_correction  = predict_group ? rate_correction1 : rate_correction0;

    assign predict_read    = (predict_state == PREDICT_READ);
    assign predict_address = {predict_ref, predict_occasion[3:0], 1'b0};
    // D = delay * 2^21 + Cd with Cd signed, limited to 0 and 2^53 - 1
    wire [54:0] delay_sum     = {2'b00, predict_ephemeris[31:0], 21'd0} + {{2{delay_correction[52]}}, delay_correction};
    wire [52:0] delay_limited = delay_sum[54] ? 53'd0 : delay_sum[53] ? {53{1'b1}} : delay_sum[52:0];

    assign predict_word    = {predict_occasion,
                              delay_limited,
                              predict_ephemeris[63:32] + rate_correction};
    assign predict_send    = {(predict_state == PREDICT_SEND) && predict_group,
                              (predict_state == PREDICT_SEND) && !predict_group};

    always @(posedge dsp_clk) begin
        if (!work_rst_n) begin
            predict_state <= PREDICT_IDLE;
        end else begin
            case (predict_state)
                PREDICT_IDLE: begin
                    if (predict_start)
                        predict_state <= PREDICT_READ;
                end
                PREDICT_READ: begin
                    if (predict_grant)
                        predict_state <= PREDICT_DATA;
                end
                PREDICT_DATA: begin
                    predict_state <= PREDICT_SEND;
                end
                default: begin
                    predict_state <= PREDICT_IDLE;
                end
            endcase
        end
    end

    always @(posedge dsp_clk) begin
        if (predict_start) begin
            predict_group    <= predict_choice;
            predict_occasion <= want_occasion[predict_choice];
            predict_ref      <= group_ref[predict_choice];
        end
        if (predict_state == PREDICT_DATA)
            predict_ephemeris <= ephemeris_word;
    end

    // event intake
    integer group_number;
    integer slot;
    wire [1:0]  hold_moved;
    wire [1:0]  hold_push;
    wire [2:0]  hold_left [0:1];
    wire [45:0] hold_new [0:1];
    wire [45:0] hold_joined [0:1];
    wire [7:0]  message_after [0:1];
    wire [1:0]  message_open;

    // The tail's run is kept beside the holding queue: whether it is a
    // MISSED that a later one can follow (no new time bases and no skip
    // flag), the occasion that would follow it and the room left in its
    // count. A join then needs no read of the queue, and neither it nor the
    // take waits for the head's move in the same cycle.
    reg  [1:0]  tail_open;
    reg  [7:0]  tail_next [0:1];
    reg  [7:0]  tail_room [0:1];

    generate
        for (channel = 0; channel < 2; channel = channel + 1) begin : g_intake
            wire [45:0] message = event_word[46*channel +: 46];
            wire        message_full   = (message[33:32] == KIND_FULL);
            wire        message_missed = (message[33:32] == KIND_MISSED);
            wire        message_restarted = (message[45:34] != 12'd0);
            wire [1:0]  tail_slot = hold_count[channel][1:0] - 2'd1;
            wire [45:0] tail = holding[4*channel + tail_slot];

            // the occasion after the message's last one, and whether a later
            // MISSED may join it
            assign message_after[channel] = message_restarted ? message[15:8] : message[31:24] + message[7:0];
            assign message_open[channel]   = message_missed && !message_restarted && !message[23];

            assign hold_valid[channel] = (hold_count[channel] != 3'd0);
            assign hold_word[channel]  = holding[4*channel];
            assign hold_moved[channel] = (queue_push || queue_merge) && queue_push_group == channel;
            assign hold_left[channel]  = hold_count[channel] - {2'd0, hold_moved[channel]};

            // A MISSED that follows the run at the tail adds to its count and
            // brings its own new time bases and skip flag. A tail that is also
            // the head then stays for that cycle.
            assign hold_joins[channel] = event_valid[channel] && message_missed && hold_valid[channel]
                                      && tail_open[channel] && (tail_next[channel] == message[31:24])
                                      && (message[7:0] <= tail_room[channel]);
            assign event_take[channel] = event_valid[channel]
                                      && (!(message_full || message_missed) || hold_joins[channel]
                                          || hold_count[channel] != 3'd4);
            assign hold_push[channel]  = event_take[channel] && (message_full || message_missed) && !hold_joins[channel];
            assign hold_new[channel]   = message;
            assign hold_joined[channel] = {message[45:34], tail[33:24], message[23:8], tail[7:0] + message[7:0]};
        end
    endgenerate

    always @(posedge dsp_clk) begin
        if (!work_rst_n) begin
            hold_count[0] <= 3'd0;
            hold_count[1] <= 3'd0;
        end else begin
            for (group_number = 0; group_number < 2; group_number = group_number + 1)
                hold_count[group_number] <= hold_left[group_number] + {2'd0, hold_push[group_number]};
        end
    end

    always @(posedge dsp_clk) begin
        for (group_number = 0; group_number < 2; group_number = group_number + 1) begin
            for (slot = 0; slot < 4; slot = slot + 1) begin
                if (hold_push[group_number] && hold_left[group_number] == slot)
                    holding[4*group_number + slot] <= hold_new[group_number];
                else if (hold_joins[group_number] && hold_left[group_number] == slot + 1)
                    holding[4*group_number + slot] <= hold_joined[group_number];
                else if (hold_moved[group_number] && slot < 3)
                    holding[4*group_number + slot] <= holding[4*group_number + slot + 1];
            end
            if (hold_push[group_number] || hold_joins[group_number]) begin
                tail_next[group_number] <= message_after[group_number];
                tail_open[group_number] <= message_open[group_number];
            end
            if (hold_push[group_number])
                tail_room[group_number] <= ~event_word[46*group_number +: 8];
            else if (hold_joins[group_number])
                tail_room[group_number] <= tail_room[group_number] - event_word[46*group_number +: 8];
        end
    end

    always @(posedge dsp_clk) begin
        if (!work_rst_n) begin
            want_valid    <= 2'd0;
            sent          <= 2'd0;
            predict_stale <= 2'd0;
        end else begin
            // A prediction counts as sent unless an event or a load came
            // while it was read; events of the same cycle win.
            if (predict_send != 2'd0 && !predict_stale[predict_group])
                sent[predict_group] <= 1'b1;
            if (predict_start)
                predict_stale[predict_choice] <= 1'b0;
            for (group_number = 0; group_number < 2; group_number = group_number + 1) begin
                if (ephemeris_loaded) begin
                    sent[group_number]          <= 1'b0;
                    predict_stale[group_number] <= 1'b1;
                end
                if (event_take[group_number]) begin
                    want_valid[group_number]    <= 1'b1;
                    sent[group_number]          <= 1'b0;
                    predict_stale[group_number] <= 1'b1;
                    case (event_word[46*group_number+32 +: 2])
                        KIND_FULL:
                            want_occasion[group_number] <= event_word[46*group_number+24 +: 8] + 8'd1;
                        KIND_MISSED:
                            want_occasion[group_number] <= message_after[group_number];
                        default:
                            want_occasion[group_number] <= event_word[46*group_number+24 +: 8];
                    endcase
                end
            end
        end
    end

    // Link state, from every report written into the queue. The reference
    // cell's missed report of a run's last occasion counts twice when the
    // placer skipped the occasion after it.
    wire [1:0]  out_of_sync;
    wire [15:0] declarations;

    link_state u_link_state (
        .clk          (dsp_clk),
        .rst_n        (dsp_rst_n),
        .push         (report_push),
        .push_data    (report_word),
        .push_twice   (missed_push && missed_last && offset[23]),
        .ref_cell     (ref_cell),
        .q_out        (link_q_out),
        .q_in         (link_q_in),
        .n_out        (link_n_out),
        .n_in         (link_n_in),
        .out_of_sync  (out_of_sync),
        .declarations (declarations)
    );

    assign status_dsp = {declarations, out_of_sync, (state != IDLE), reports_sent};

endmodule
