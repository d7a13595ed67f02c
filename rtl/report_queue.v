// Report queue. The head register drives the report port and the later
// reports wait in a ring behind it, so that a take reaches only the head, its
// valid bit and the count. rpt_ready arrives late from the east edge, so each
// of these registers only chooses between two values that are made
// beforehand from registers and the push.
module report_queue #(
    parameter DEPTH = 4
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        push,
    input  wire [63:0] push_data,
    output wire        rpt_valid,
    output wire [63:0] rpt_data,
    input  wire        rpt_ready,
    output reg  [2:0]  count
);

    localparam RING      = DEPTH - 1;
    localparam SLOT_BITS = (RING > 1) ? $clog2(RING) : 1;

    localparam [31:0] LAST_SLOT  = RING - 1;
    localparam [31:0] RING_SIZE  = RING;
    localparam [31:0] QUEUE_SIZE = DEPTH;

    reg                 head_valid;
    reg [63:0]          head_data;
    reg [63:0]          waiting [0:RING-1];
    reg [SLOT_BITS-1:0] write_slot;

    assign rpt_valid = head_valid;
    assign rpt_data  = head_data;

    // ring slots; the oldest waiting report is count - 1 slots behind the write slot
    wire                 ring_used  = (count > 3'd1);
    wire                 ring_push  = push && head_valid;
    wire [3:0]           write_wide = {{(4 - SLOT_BITS){1'b0}}, write_slot};
    wire [3:0]           read_sum   = write_wide + QUEUE_SIZE[3:0] - {1'b0, count};
    wire [3:0]           read_wrap  = (read_sum >= RING_SIZE[3:0]) ? read_sum - RING_SIZE[3:0] : read_sum;
    wire [SLOT_BITS-1:0] read_slot  = read_wrap[SLOT_BITS-1:0];
    wire [SLOT_BITS-1:0] write_next = (write_slot == LAST_SLOT[SLOT_BITS-1:0]) ? {SLOT_BITS{1'b0}} : write_slot + 1'b1;

    // Next values without and with a take. The head's two next words are
    // kept as nets of their own, so that synthesis leaves rpt_ready as the
    // last choice in front of the head instead of folding it into the ring's
    // read mux.
    (* keep *)
    wire [63:0]          data_kept   = head_valid ? head_data : push_data;
    (* keep *)
    wire [63:0]          data_taken  = ring_used ? waiting[read_slot] : push_data;
    wire                 valid_kept  = head_valid || push;
    wire                 valid_taken = ring_used || push;
    wire [2:0]           count_up    = count + 3'd1;
    wire [2:0]           count_down  = count - 3'd1;
    wire [2:0]           count_kept  = push ? count_up : count;
    wire [2:0]           count_taken = !head_valid ? count_kept : push ? count : count_down;

    always @(posedge clk) begin
        if (!rst_n) begin
            count      <= 3'd0;
            head_valid <= 1'b0;
            write_slot <= {SLOT_BITS{1'b0}};
        end else begin
            count      <= rpt_ready ? count_taken : count_kept;
            head_valid <= rpt_ready ? valid_taken : valid_kept;
            write_slot <= ring_push ? write_next : write_slot;
        end
    end

    always @(posedge clk) begin
        head_data <= rpt_ready ? data_taken : data_kept;
    end

    // A push behind the head is written into the ring whether or not the
    // head is taken, to keep rpt_ready off the ring. When the take finds the
    // ring empty, the head takes the push itself and the ring copy is not
    // counted. A push into a full queue must come with a take, which the
    // space rule of the sequencer ensures.
    always @(posedge clk) begin
        if (ring_push)
            waiting[write_slot] <= push_data;
    end

endmodule
