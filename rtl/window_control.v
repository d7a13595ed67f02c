// Window placement for one cell group. A beat is seen at stage 1 in the tap
// register, where its sample number, the occasion boundary and the delay load
// are decided; stage 2 compares the sample with the delay as it stands in that
// cycle and gives the strobe; stage 3 decides the sample write. Messages to the
// sequencer wait in one slot in front of the sender. While the sequencer holds
// the sender, a missed occasion joins the waiting MISSED where it follows its
// run, or where it is occasion 0 of a new time base.
module window_control (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        dsp_rst_n,
    input  wire        timebase_valid,
    input  wire        timebase_cut,
    input  wire        timebase_start,
    input  wire [31:0] reference,
    input  wire [23:0] period,
    input  wire        beat_valid,
    input  wire [1:0]  beat_antenna,
    output wire        write_enable,
    output wire [8:0]  write_index,
    output reg         strobe,
    output reg         filling,
    output reg         busy,
    output reg  [31:0] sample_count,
    output wire        evt_req,
    output wire [45:0] evt_data,
    input  wire        evt_ack,
    input  wire        pred_req,
    input  wire [92:0] pred_data,
    output wire        pred_ack,
    input  wire        rel_req,
    input  wire [7:0]  rel_data,
    output wire        rel_ack
);

    localparam KIND_NEED   = 2'd0;
    localparam KIND_FULL   = 2'd1;
    localparam KIND_MISSED = 2'd2;

    // A clk_dsp reset clears the windows, the buffers and the message state
    wire session_n = rst_n & dsp_rst_n;

    reg         armed;
    reg         held;
    reg  [7:0]  occasion_current;

    // Sample count and boundaries. distance is the count of the next antenna 0
    // beat minus the coming boundary. It is kept exact in every cycle, by adding
    // each beat and taking off the period at each boundary, so that a beat in
    // every cycle still finds its boundary.
    reg  [31:0] next_sample;
    reg  [31:0] distance;
    reg         catching_up;
    reg  [7:0]  occasion_next;
    reg  [21:0] relative_next;
    reg  [21:0] sample_limit;

    wire sample_beat = beat_valid & (beat_antenna == 2'd0);

    wire counting = timebase_valid & ~timebase_cut;
    wire passed = ~distance[31] & (|distance);

    // Boundaries already behind the last sample when the time base starts are
    // skipped, one per cycle, with no message
    wire skip = counting & catching_up & passed;
    wire due = counting & ~distance[31] & ~skip;
    wire reached = sample_beat & due;

    // Relative sample numbers beyond 2^21 all open at once, so they are clipped there
    wire        far = |distance[30:21];
    wire [21:0] boundary_relative = far ? 22'h200000 : {1'b0, distance[20:0]};
    wire [21:0] relative = reached ? boundary_relative : relative_next;
    wire [21:0] relative_step = relative[21] ? relative : relative + 22'd1;
    wire [21:0] relative_limit = relative + 22'd64;

    always @(posedge clk) begin
        if (!rst_n) begin
            next_sample   <= 32'd0;
            sample_count  <= 32'd0;
            distance      <= 32'd0;
            catching_up   <= 1'b0;
            occasion_next <= 8'd0;
        end else begin
            if (sample_beat) begin
                next_sample  <= next_sample + 32'd1;
                sample_count <= next_sample;
            end
            if (timebase_start)
                distance <= next_sample + {31'd0, sample_beat} - reference;
            else if (reached | skip)
                distance <= distance + {31'd0, sample_beat} - {8'd0, period};
            else if (sample_beat)
                distance <= distance + 32'd1;
            if (timebase_start)
                catching_up <= 1'b1;
            else if (!skip)
                catching_up <= 1'b0;
            if (timebase_start)
                occasion_next <= 8'd0;
            else if (reached | skip)
                occasion_next <= occasion_next + 8'd1;
        end
    end

    always @(posedge clk) begin
        if (sample_beat) begin
            relative_next <= relative_step;
            sample_limit  <= relative_limit;
        end
    end

    // Beat flags for stages 2 and 3
    reg        second_sample;
    reg        second_boundary;
    reg        second_beat;
    reg  [1:0] second_antenna;
    reg        third_beat;
    reg  [1:0] third_antenna;
    reg        third_boundary;
    wire       open;

    always @(posedge clk) begin
        if (!session_n) begin
            second_sample   <= 1'b0;
            second_boundary <= 1'b0;
            second_beat     <= 1'b0;
            third_beat      <= 1'b0;
            third_boundary  <= 1'b0;
        end else begin
            second_sample   <= sample_beat;
            second_boundary <= reached;
            second_beat     <= beat_valid;
            third_beat      <= second_beat;
            third_boundary  <= second_boundary & ~open;
        end
    end

    always @(posedge clk) begin
        second_antenna <= beat_antenna;
        third_antenna  <= second_antenna;
    end

    // Predictions and releases from the sequencer
    wire        prediction_valid;
    wire [92:0] prediction;
    wire        release_valid;
    wire [7:0]  release_occasion;

    handshake_rx #(
        .WIDTH (93)
    ) u_prediction_rx (
        .clk        (clk),
        .rst_n      (session_n),
        .data_rst_n (session_n),
        .req_async  (pred_req),
        .data_async (pred_data),
        .take       (1'b1),
        .valid      (prediction_valid),
        .data       (prediction),
        .ack        (pred_ack)
    );

    handshake_rx #(
        .WIDTH (8)
    ) u_release_rx (
        .clk        (clk),
        .rst_n      (session_n),
        .data_rst_n (session_n),
        .req_async  (rel_req),
        .data_async (rel_data),
        .take       (1'b1),
        .valid      (release_valid),
        .data       (release_occasion),
        .ack        (rel_ack)
    );

    wire [7:0]  prediction_occasion = prediction[92:85];
    wire [52:0] prediction_delay = prediction[84:32];
    wire [31:0] prediction_rate = prediction[31:0];

    wire waiting = timebase_valid & ~armed & ~filling;

    // A prediction whose boundary has passed in this cycle is late too
    wire accept = prediction_valid & waiting & ~timebase_cut & ~catching_up & ~reached
                & (prediction_occasion == occasion_next);
    wire refuse = prediction_valid & ~accept;

    // A refused prediction has already overwritten the held one
    wire holding = held & ~prediction_valid;

    // A boundary that finds the group waiting loads its prediction, or is
    // missed when none is held or the buffers are still in use. A window that
    // opens in the same cycle is cut by the boundary at stage 3 instead.
    wire load = reached & holding & ~busy;
    wire missed_waiting = reached & waiting & ~load;
    wire missed_armed = armed & ~open & (reached | timebase_cut);

    // Delay tracking and the opening compare
    wire        limit_reached;
    wire [22:0] offset_whole;
    wire [15:0] offset_fraction;

    delay_tracker u_delay (
        .clk             (clk),
        .load            (load),
        .load_delay      (prediction_delay),
        .load_rate       (prediction_rate),
        .advance         (armed),
        .sample          (second_sample & armed),
        .limit           (sample_limit),
        .reached         (limit_reached),
        .offset_whole    (offset_whole),
        .offset_fraction (offset_fraction)
    );

    assign open = second_sample & armed & limit_reached;

    // Window writes, one index per antenna; bit 9 marks a full stream
    reg  [9:0] index0;
    reg  [9:0] index1;
    reg  [9:0] index2;
    reg  [9:0] index3;
    reg  [9:0] current;

    always @(*) begin
        case (third_antenna)
            2'd0:    current = index0;
            2'd1:    current = index1;
            2'd2:    current = index2;
            default: current = index3;
        endcase
    end

    assign write_enable = third_beat & filling & ~current[9];
    assign write_index = current[8:0];

    wire all_done = index0[9] & index1[9] & index2[9] & index3[9];
    wire full = filling & all_done;
    wire abort = third_boundary & filling & ~all_done;

    always @(posedge clk) begin
        if (open) begin
            index0 <= 10'd0;
            index1 <= 10'd0;
            index2 <= 10'd0;
            index3 <= 10'd0;
        end else if (write_enable) begin
            case (third_antenna)
                2'd0:    index0 <= index0 + 10'd1;
                2'd1:    index1 <= index1 + 10'd1;
                2'd2:    index2 <= index2 + 10'd1;
                default: index3 <= index3 + 10'd1;
            endcase
        end
    end

    // Window state and buffer ownership
    always @(posedge clk) begin
        if (!session_n) begin
            armed   <= 1'b0;
            held    <= 1'b0;
            filling <= 1'b0;
            busy    <= 1'b0;
            strobe  <= 1'b0;
        end else begin
            strobe <= open;
            if (load)
                armed <= 1'b1;
            else if (open | missed_armed)
                armed <= 1'b0;
            if (prediction_valid)
                held <= accept;
            else if (reached | timebase_cut)
                held <= 1'b0;
            if (open)
                filling <= 1'b1;
            else if (full | abort)
                filling <= 1'b0;
            if (full)
                busy <= 1'b1;
            else if (release_valid & (release_occasion == occasion_current))
                busy <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (load)
            occasion_current <= occasion_next;
    end

    // The window opens only where D - 64 - n is below one sample, so the
    // offset can leave the Q8.16 range on the negative side only.
    wire        offset_inside = (&offset_whole[22:7]) | ~(|offset_whole[22:7]);
    wire [23:0] offset = offset_inside ? {offset_whole[7:0], offset_fraction} : 24'h800000;

    // Message slot. A MISSED stands for a run of occasions from its occasion
    // on, whose count is in bits 7:0 of its offset. Bits 45:34 count the new
    // time bases that follow the run while the message waits: each of them
    // but the last missed occasions 0 up to the count in offset bits 22:16,
    // less one, and the last missed occasions 0 up to its tail count, in
    // offset bits 15:8, less one. Bit 23 marks an occasion still armed or
    // filling when the next boundary was reached, whose occasion is then
    // skipped; it belongs to the message's last occasion, so a message that
    // has it takes no more. A cut time base leaves it clear.
    reg         event_pending;
    reg  [1:0]  event_kind;
    reg  [7:0]  event_occasion;
    reg  [23:0] event_offset;
    reg  [11:0] event_restarts;
    reg         asked;
    reg  [7:0]  asked_occasion;
    wire        sender_idle;

    wire need = waiting & ~held & ~catching_up & ~(asked & (asked_occasion == occasion_next));
    wire send = event_pending | need;
    wire sent = send & sender_idle;
    wire [45:0] message = event_pending ? {event_restarts, event_kind, event_occasion, event_offset}
                                        : {12'd0, KIND_NEED, occasion_next, 24'd0};

    // the occasion after the waiting MISSED's last one
    wire        event_restarted = |event_restarts;
    wire [7:0]  event_after = event_restarted ? event_offset[15:8] : event_occasion + event_offset[7:0];

    // Joins of a missed occasion to the MISSED still waiting in the slot: it
    // follows the run or the last time base's occasions, or it is occasion 0
    // of a new time base after a run, after one new time base that missed
    // fewer than 128 occasions, or after a last time base that missed as many
    // as each one before it.
    wire [7:0] missed_occasion = (abort | missed_armed) ? occasion_current : occasion_next;
    wire       missed_skip = (abort | missed_armed) & (abort | reached);
    wire       missed_new = ~full & (abort | missed_armed | missed_waiting);
    wire       joinable = event_pending & ~sent & (event_kind == KIND_MISSED) & ~event_offset[23];
    wire       joins_run = joinable & ~event_restarted & (event_after == missed_occasion)
                         & (event_offset[7:0] != 8'hFF);
    wire       joins_tail = joinable & event_restarted & (event_after == missed_occasion)
                          & (event_offset[15:8] != 8'hFF);
    wire       tail_repeats = (event_restarts == 12'd1) ? ~event_offset[15] : (event_offset[15:8] == {1'b0, event_offset[22:16]});
    wire       joins_restart = joinable & ~joins_run & (missed_occasion == 8'd0) & ~missed_skip
                             & (~event_restarted | tail_repeats) & (event_restarts != 12'hFFF);
    wire       joins = missed_new & (joins_run | joins_tail | joins_restart);

    always @(posedge clk) begin
        if (!session_n) begin
            event_pending <= 1'b0;
        end else if (full | abort | missed_armed | missed_waiting) begin
            event_pending <= 1'b1;
        end else if (sent) begin
            event_pending <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (full) begin
            event_kind     <= KIND_FULL;
            event_occasion <= occasion_current;
            event_offset   <= offset;
            event_restarts <= 12'd0;
        end else if (joins) begin
            event_offset[23] <= missed_skip;
            if (joins_run)
                event_offset[7:0] <= event_offset[7:0] + 8'd1;
            if (joins_tail)
                event_offset[15:8] <= event_offset[15:8] + 8'd1;
            if (joins_restart) begin
                if (event_restarts == 12'd1)
                    event_offset[22:16] <= event_offset[14:8];
                event_offset[15:8] <= 8'd1;
                event_restarts     <= event_restarts + 12'd1;
            end
        end else if (abort | missed_armed | missed_waiting) begin
            event_kind     <= KIND_MISSED;
            event_occasion <= missed_occasion;
            event_offset   <= {missed_skip, 15'd0, 8'd1};
            event_restarts <= 12'd0;
        end
    end

    // FULL and MISSED also ask for the occasion after theirs
    always @(posedge clk) begin
        if (!session_n) begin
            asked <= 1'b0;
        end else if (sent) begin
            asked <= 1'b1;
        end else if (refuse | timebase_cut) begin
            asked <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (sent)
            asked_occasion <= !event_pending ? occasion_next
                            : (event_kind == KIND_MISSED) ? event_after : event_occasion + 8'd1;
    end

    handshake_tx #(
        .WIDTH (46)
    ) u_event_tx (
        .clk       (clk),
        .rst_n     (session_n),
        .send      (send),
        .send_data (message),
        .idle      (sender_idle),
        .req       (evt_req),
        .data      (evt_data),
        .ack_async (evt_ack)
    );

endmodule
