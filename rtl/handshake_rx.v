// Receiver half of a toggle handshake. The data bus is captured one cycle
// after the synchronized request changes and is a qualified crossing. The
// data register has a reset of its own, so that a receiver can keep the last
// word through a reset of the link.
module handshake_rx #(
    parameter WIDTH = 8
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             data_rst_n,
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
            ack   <= 1'b0;
        end else begin
            valid <= (req != ack);
            if (req != ack)
                ack <= req;
        end
    end

    always @(posedge clk) begin
        if (!data_rst_n)
            data <= {WIDTH{1'b0}};
        else if (rst_n && req != ack)
            data <= data_async;
    end

endmodule
