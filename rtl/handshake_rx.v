// Receiver half of a toggle handshake. The data bus is captured one cycle
// after the synchronized request changes and is a qualified crossing.
module handshake_rx #(
    parameter WIDTH = 8
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             req_async,
    input  wire [WIDTH-1:0] data_async,
    output reg              valid,
    output reg  [WIDTH-1:0] data,
    output reg              ack
);

    wire req;

    sync_bit u_req_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (req_async),
        .q     (req)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            valid <= 1'b0;
            data  <= {WIDTH{1'b0}};
            ack   <= 1'b0;
        end else begin
            valid <= (req != ack);
            if (req != ack) begin
                data <= data_async;
                ack  <= req;
            end
        end
    end

endmodule
