// Sender half of a toggle handshake. The data is held in this domain from
// the request until the acknowledge returns, so the receiver may sample it
// at any time after it sees the request change.
module handshake_tx #(
    parameter WIDTH = 8
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             send,
    input  wire [WIDTH-1:0] send_data,
    output wire             idle,
    output reg              req,
    output reg  [WIDTH-1:0] data,
    input  wire             ack_async
);

    wire ack;

    sync_bit u_ack_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (ack_async),
        .q     (ack)
    );

    assign idle = (req == ack);

    always @(posedge clk) begin
        if (!rst_n) begin
            req  <= 1'b0;
            data <= {WIDTH{1'b0}};
        end else if (send && idle) begin
            req  <= ~req;
            data <= send_data;
        end
    end

endmodule
