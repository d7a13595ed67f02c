// Receiver half of a toggle handshake. The data bus is captured one cycle
// after the synchronized request changes and is a qualified crossing. The
// data register has a reset of its own, so that a receiver can keep the last
// word through a reset of the link. With take tied high every word is valid
// for one cycle. Otherwise a word stays valid until it is taken, and the next
// one waits in the sender, whose data is held until this side acknowledges.
module handshake_rx #(
    parameter WIDTH = 8
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             data_rst_n,
    input  wire             req_async,
    input  wire [WIDTH-1:0] data_async,
    input  wire             take,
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

    wire arrive = (req != ack) && (!valid || take);

    always @(posedge clk) begin
        if (!rst_n) begin
            valid <= 1'b0;
            ack   <= 1'b0;
        end else begin
            valid <= arrive || (valid && !take);
            if (arrive)
                ack <= req;
        end
    end

    always @(posedge clk) begin
        if (!data_rst_n)
            data <= {WIDTH{1'b0}};
        else if (rst_n && arrive)
            data <= data_async;
    end

endmodule
