// Correlator: for each antenna command, ceil(128 / LAG_LANES) passes of 256 steps, in
// which lane j of pass p accumulates y[L + n] * conj(r[n]) for lag L = LAG_LANES * p + j.
// The window is read once for the preload and then 256 samples a pass, each pass
// starting LAG_LANES samples further on, and the NCO restarts with it from the state
// saved when that sample first went by. Returned samples carry their NCO phase and
// kind in the tag, so nothing here depends on the window reader's latency.
module correlator #(
    parameter LAG_LANES = 8,
    parameter TAG_WIDTH = 12
) (
    input  wire                    dsp_clk,
    input  wire                    dsp_rst_n,
    input  wire                    abort,
    input  wire                    scan_en,

    // commands, one per antenna
    input  wire                    cmd_valid,
    output wire                    cmd_ready,
    input  wire [2:0]              cmd_stream,
    input  wire [7:0]              cmd_shift,
    input  wire [2:0]              cmd_cell,
    input  wire [1:0]              cmd_antenna,
    input  wire [31:0]             cmd_doppler,
    input  wire [31:0]             cmd_doppler_rate,

    // window reads
    output reg                     req_valid,
    output reg  [2:0]              req_stream,
    output reg  [8:0]              req_index,
    output reg  [TAG_WIDTH-1:0]    req_tag,
    input  wire                    smp_valid,
    input  wire [15:0]             smp_i,
    input  wire [15:0]             smp_q,
    input  wire [TAG_WIDTH-1:0]    smp_tag,

    // replica writes
    input  wire                    rep_wvalid,
    input  wire                    rep_wsel,
    input  wire [7:0]              rep_waddr,
    input  wire [63:0]             rep_wdata,
    output wire                    rep_wready,

    // pass results
    output reg                     pass_valid,
    output reg  [4:0]              pass_index,
    output reg  [1:0]              pass_antenna,
    output wire [34*LAG_LANES-1:0] pass_acc_i,
    output wire [34*LAG_LANES-1:0] pass_acc_q,
    output wire                    busy
);

    localparam PASSES = (128 + LAG_LANES - 1) / LAG_LANES;
    localparam COPIES = (LAG_LANES + 1) / 2;

    // Tag kinds: 3 first preload sample of an antenna, 2 other preload sample,
    // 1 first sample of a pass, 0 other pass sample. Bits 9:0 carry the NCO phase.
    localparam KIND_STEP    = 2'd0;
    localparam KIND_FIRST   = 2'd1;
    localparam KIND_PRELOAD = 2'd2;
    localparam KIND_START   = 2'd3;

    // command queue
    reg        queued;
    reg [2:0]  queued_stream;
    reg [7:0]  queued_shift;
    reg [2:0]  queued_cell;
    reg [1:0]  queued_antenna;
    reg [31:0] queued_doppler;
    reg [31:0] queued_doppler_rate;
    wire       launch;

    assign cmd_ready = !queued;

    wire command_taken = cmd_valid && !queued;

    always @(posedge dsp_clk) begin
        if (!dsp_rst_n || abort)
            queued <= 1'b0;
        else if (command_taken)
            queued <= 1'b1;
        else if (launch)
            queued <= 1'b0;
    end

    always @(posedge dsp_clk) begin
        if (command_taken) begin
            queued_stream       <= cmd_stream;
            queued_shift        <= cmd_shift;
            queued_cell         <= cmd_cell;
            queued_antenna      <= cmd_antenna;
            queued_doppler      <= cmd_doppler;
            queued_doppler_rate <= cmd_doppler_rate;
        end
    end

    // outstanding reads
    // After an abort, requests already made still return. We count them and
    // start nothing new until all are back, so that none is taken for new work.
    reg [7:0] outstanding;
    reg       draining;

    wire [7:0] outstanding_next = outstanding + {7'd0, req_valid} - {7'd0, smp_valid};

    always @(posedge dsp_clk) begin
        if (!dsp_rst_n) begin
            outstanding <= 8'd0;
            draining    <= 1'b0;
        end else begin
            outstanding <= outstanding_next;
            if (abort)
                draining <= 1'b1;
            else if (outstanding_next == 8'd0)
                draining <= 1'b0;
        end
    end

    // cell and antenna in flight, oldest first
    reg  [1:0] flight_count;
    reg  [4:0] flight_head;
    reg  [4:0] flight_tail;
    wire       arrival_start;

    always @(posedge dsp_clk) begin
        if (!dsp_rst_n || abort)
            flight_count <= 2'd0;
        else if (launch && !arrival_start)
            flight_count <= flight_count + 2'd1;
        else if (arrival_start && !launch && flight_count != 2'd0)
            flight_count <= flight_count - 2'd1;
    end

    always @(posedge dsp_clk) begin
        if (arrival_start) begin
            if (launch && flight_count == 2'd1)
                flight_head <= {queued_cell, queued_antenna};
            else
                flight_head <= flight_tail;
        end else if (launch && flight_count == 2'd0) begin
            flight_head <= {queued_cell, queued_antenna};
        end
        if (launch && flight_count == 2'd1 && !arrival_start)
            flight_tail <= {queued_cell, queued_antenna};
    end

    // requester
    reg        active;
    reg        preload;
    reg [7:0]  position;
    reg [4:0]  pass;
    reg [2:0]  active_stream;
    reg [8:0]  index;
    reg [8:0]  saved_index;
    wire [9:0] nco_phase;

    wire pass_end      = active && !preload && position == 8'd255;
    wire final_request = pass_end && pass == PASSES - 1;
    wire save_point    = active && !preload && position == LAG_LANES;

    assign launch = queued && !draining && flight_count != 2'd2 && (!active || final_request);

    wire [1:0] request_kind = preload ? (position == 8'd0 ? KIND_START : KIND_PRELOAD)
                                      : (position == 8'd0 ? KIND_FIRST : KIND_STEP);

    always @(posedge dsp_clk) begin
        if (!dsp_rst_n || abort) begin
            active <= 1'b0;
        end else if (launch) begin
            active <= 1'b1;
        end else if (final_request) begin
            active <= 1'b0;
        end
    end

    always @(posedge dsp_clk) begin
        if (launch) begin
            preload       <= 1'b1;
            position      <= 8'd0;
            pass          <= 5'd0;
            active_stream <= queued_stream;
            index         <= {1'b0, queued_shift};
        end else if (active) begin
            if (preload && position == LAG_LANES - 1) begin
                preload  <= 1'b0;
                position <= 8'd0;
            end else begin
                position <= position + 8'd1;
            end
            if (pass_end)
                pass <= pass + 5'd1;
            if (pass_end)
                index <= saved_index;
            else
                index <= index + 9'd1;
        end
        if (save_point)
            saved_index <= index;
    end

    always @(posedge dsp_clk) begin
        if (!dsp_rst_n || abort)
            req_valid <= 1'b0;
        else
            req_valid <= active;
    end

    always @(posedge dsp_clk) begin
        if (!dsp_rst_n) begin
            req_stream <= 3'd0;
            req_index  <= 9'd0;
            req_tag    <= {TAG_WIDTH{1'b0}};
        end else if (active) begin
            req_stream <= active_stream;
            req_index  <= index;
            req_tag    <= {request_kind, nco_phase};
        end
    end

    // arrivals
    wire       arrival      = smp_valid && !draining;
    wire [1:0] arrival_kind = smp_tag[11:10];
    reg  [7:0] arrival_count;
    reg  [2:0] return_cell;
    reg  [1:0] return_antenna;

    wire       arrival_step     = arrival && !arrival_kind[1];
    wire [7:0] arrival_position = arrival_kind == KIND_FIRST ? 8'd0 : arrival_count + 8'd1;

    assign arrival_start = arrival && arrival_kind == KIND_START;

    always @(posedge dsp_clk) begin
        if (arrival_step)
            arrival_count <= arrival_position;
        if (arrival_start) begin
            return_cell    <= flight_head[4:2];
            return_antenna <= flight_head[1:0];
        end
    end

    reg        input_valid;
    reg [15:0] input_i;
    reg [15:0] input_q;
    reg [9:0]  input_phase;
    reg [1:0]  input_kind;
    reg [1:0]  input_word_sample;

    always @(posedge dsp_clk) begin
        if (!dsp_rst_n || abort)
            input_valid <= 1'b0;
        else
            input_valid <= arrival;
    end

    always @(posedge dsp_clk) begin
        input_i           <= smp_i;
        input_q           <= smp_q;
        input_phase       <= smp_tag[9:0];
        input_kind        <= arrival_kind;
        input_word_sample <= arrival_position[1:0];
    end

    // replica memories
    // A word holds four replica samples and is read when the first of them
    // arrives. The loader writes a memory in any cycle in which it is not read.
    reg        read_now;
    reg        read_select;
    reg [7:0]  read_address;
    reg        read_done;
    reg        read_done_select;
    reg [63:0] replica_word;
    wire [63:0] replica_data_0;
    wire [63:0] replica_data_1;

    always @(posedge dsp_clk) begin
        if (!dsp_rst_n) begin
            read_now  <= 1'b0;
            read_done <= 1'b0;
        end else begin
            read_now  <= arrival_step && arrival_position[1:0] == 2'd0;
            read_done <= read_now;
        end
    end

    always @(posedge dsp_clk) begin
        read_select      <= return_cell[2];
        read_address     <= {return_cell[1:0], arrival_position[7:2]};
        read_done_select <= read_select;
        if (read_done)
            replica_word <= read_done_select ? replica_data_1 : replica_data_0;
    end

    wire read_0  = read_now && !read_select;
    wire read_1  = read_now && read_select;
    wire write_0 = rep_wvalid && !rep_wsel && !read_0;
    wire write_1 = rep_wvalid && rep_wsel && !read_1;

    assign rep_wready = write_0 || write_1;

    ram_sp_256x64 u_replica0 (
        .clk   (dsp_clk),
        .ce    (read_0 || write_0),
        .we    (write_0),
        .addr  (read_0 ? read_address : rep_waddr),
        .wdata (rep_wdata),
        .rdata (replica_data_0)
    );

    ram_sp_256x64 u_replica1 (
        .clk   (dsp_clk),
        .ce    (read_1 || write_1),
        .we    (write_1),
        .addr  (read_1 ? read_address : rep_waddr),
        .wdata (rep_wdata),
        .rdata (replica_data_1)
    );

    // derotation
    wire        rotated_valid;
    wire [16:0] rotated_i;
    wire [16:0] rotated_q;
    wire [1:0]  rotated_kind;
    wire        derotator_busy;

    derotator #(
        .SIDE_WIDTH (2)
    ) u_derotator (
        .clk          (dsp_clk),
        .rst_n        (dsp_rst_n),
        .clear        (abort),
        .nco_start    (launch),
        .doppler      (queued_doppler),
        .doppler_rate (queued_doppler_rate),
        .nco_advance  (active),
        .nco_save     (save_point),
        .nco_restore  (pass_end),
        .nco_phase    (nco_phase),
        .in_valid     (input_valid),
        .in_i         (input_i),
        .in_q         (input_q),
        .in_phase     (input_phase),
        .in_side      (input_kind),
        .out_valid    (rotated_valid),
        .out_i        (rotated_i),
        .out_q        (rotated_q),
        .out_side     (rotated_kind),
        .busy         (derotator_busy)
    );

    // replica digits, one copy per lane pair
    reg  [1:0]          word_sample_1;
    reg  [1:0]          word_sample_2;
    reg  [24*COPIES-1:0] replica_copy;
    wire [15:0]         replica_sample = replica_word[16*word_sample_2 +: 16];
    wire [11:0]         replica_i_digits;
    wire [11:0]         replica_q_digits;

    always @(posedge dsp_clk) begin
        word_sample_1 <= input_word_sample;
        word_sample_2 <= word_sample_1;
    end

    booth_digits u_replica_i_digits (
        .value  (replica_sample[15:8]),
        .digits (replica_i_digits)
    );

    booth_digits u_replica_q_digits (
        .value  (replica_sample[7:0]),
        .digits (replica_q_digits)
    );

    genvar copy;
    generate
        for (copy = 0; copy < COPIES; copy = copy + 1) begin : g_copy
            always @(posedge dsp_clk) begin
                replica_copy[24*copy +: 24] <= {replica_i_digits, replica_q_digits};
            end
        end
    endgenerate

    // step control
    reg [7:0] step_count;
    reg [4:0] step_pass;
    reg [1:0] step_antenna;
    reg [4:0] finished_pass;
    reg [1:0] finished_antenna;

    wire step_valid = rotated_valid && !rotated_kind[1];
    wire step_first = rotated_valid && rotated_kind == KIND_FIRST;
    wire step_last  = rotated_valid && rotated_kind == KIND_STEP && step_count == 8'd254;
    wire step_start = rotated_valid && rotated_kind == KIND_START;

    wire [7:0] step_position = step_first ? 8'd0 : step_count + 8'd1;
    wire       capture       = step_valid && step_position < LAG_LANES;

    always @(posedge dsp_clk) begin
        if (step_valid)
            step_count <= step_position;
        if (step_start)
            step_pass <= 5'd0;
        else if (step_last)
            step_pass <= step_pass + 5'd1;
        if (step_start)
            step_antenna <= return_antenna;
        if (step_last) begin
            finished_pass    <= step_pass;
            finished_antenna <= step_antenna;
        end
    end

    // delay line and shadow bank
    reg [17*LAG_LANES-1:0] line_i;
    reg [17*LAG_LANES-1:0] line_q;
    reg [17*LAG_LANES-1:0] shadow_i;
    reg [17*LAG_LANES-1:0] shadow_q;

    always @(posedge dsp_clk) begin
        if (step_last) begin
            line_i <= shadow_i;
            line_q <= shadow_q;
        end else begin
            line_i <= {rotated_i, line_i[17*LAG_LANES-1:17]};
            line_q <= {rotated_q, line_q[17*LAG_LANES-1:17]};
        end
        if (capture) begin
            shadow_i <= {rotated_i, shadow_i[17*LAG_LANES-1:17]};
            shadow_q <= {rotated_q, shadow_q[17*LAG_LANES-1:17]};
        end
    end

    // lanes
    genvar lane;
    generate
        for (lane = 0; lane < LAG_LANES; lane = lane + 1) begin : g_lane
            lag_lane u_lane (
                .clk              (dsp_clk),
                .rst_n            (dsp_rst_n),
                .scan_en          (scan_en),
                .step_valid       (step_valid),
                .step_first       (step_first),
                .step_last        (step_last),
                .sample_i         (line_i[17*lane +: 17]),
                .sample_q         (line_q[17*lane +: 17]),
                .replica_i_digits (replica_copy[24*(lane/2)+12 +: 12]),
                .replica_q_digits (replica_copy[24*(lane/2) +: 12]),
                .result_i         (pass_acc_i[34*lane +: 34]),
                .result_q         (pass_acc_q[34*lane +: 34])
            );
        end
    endgenerate

    // pass results, four cycles after the last step as the lanes hold them
    reg last_1;
    reg last_2;
    reg last_3;

    always @(posedge dsp_clk) begin
        if (!dsp_rst_n || abort) begin
            last_1     <= 1'b0;
            last_2     <= 1'b0;
            last_3     <= 1'b0;
            pass_valid <= 1'b0;
        end else begin
            last_1     <= step_last;
            last_2     <= last_1;
            last_3     <= last_2;
            pass_valid <= last_3;
        end
    end

    always @(posedge dsp_clk) begin
        if (!dsp_rst_n) begin
            pass_index   <= 5'd0;
            pass_antenna <= 2'd0;
        end else if (last_3) begin
            pass_index   <= finished_pass;
            pass_antenna <= finished_antenna;
        end
    end

    assign busy = queued || active || draining || outstanding != 8'd0 || input_valid
               || derotator_busy || last_1 || last_2 || last_3 || pass_valid;

endmodule
