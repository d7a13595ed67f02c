// Report queue; entry 0 drives the report port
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

    reg [63:0] entry [0:DEPTH-1];

    wire       pop        = (count != 3'd0) && rpt_ready;
    wire [2:0] write_slot = pop ? count - 3'd1 : count;
    wire [2:0] count_next = count + {2'd0, push} - {2'd0, pop};

    // valid flags kept per entry, so that rpt_valid comes straight from a flop
    reg [DEPTH-1:0] filled;

    assign rpt_valid = filled[0];
    assign rpt_data  = entry[0];

    integer slot;

    always @(posedge clk) begin
        if (!rst_n) begin
            count  <= 3'd0;
            filled <= {DEPTH{1'b0}};
        end else begin
            count <= count_next;
            for (slot = 0; slot < DEPTH; slot = slot + 1)
                filled[slot] <= (count_next > slot);
        end
    end

    always @(posedge clk) begin
        for (slot = 0; slot < DEPTH; slot = slot + 1) begin
            if (push && write_slot == slot)
                entry[slot] <= push_data;
            else if (pop && slot < DEPTH - 1)
                entry[slot] <= entry[slot + 1];
        end
    end

endmodule
