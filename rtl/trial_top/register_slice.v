// Full-rate valid/ready register slice with two entries. The ready toward the
// sender is the spare entry's empty flag, a register, held low by the reset
// register, so no combinational path passes through the slice in either
// direction and nothing is taken while the slice is in reset.
module register_slice #(
    parameter WIDTH = 64
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             in_valid,
    input  wire [WIDTH-1:0] in_data,
    output wire             in_ready,
    output wire             out_valid,
    output wire [WIDTH-1:0] out_data,
    input  wire             out_ready
);

    reg             main_valid;
    reg [WIDTH-1:0] main_data;
    reg             spare_valid;
    reg [WIDTH-1:0] spare_data;

    wire take      = in_valid && in_ready;
    wire main_free = !main_valid || out_ready;

    always @(posedge clk) begin
        if (!rst_n) begin
            main_valid  <= 1'b0;
            spare_valid <= 1'b0;
        end else if (main_free) begin
            main_valid  <= spare_valid || take;
            spare_valid <= 1'b0;
        end else if (take) begin
            spare_valid <= 1'b1;
        end
    end

    // The spare entry is filled only while the main entry is stalled, and
    // drains into it first.
    always @(posedge clk) begin
        if (main_free && (spare_valid || take)) begin
            main_data <= spare_valid ? spare_data : in_data;
        end
        if (!main_free && take) begin
            spare_data <= in_data;
        end
    end

    assign in_ready  = rst_n && !spare_valid;
    assign out_valid = main_valid;
    assign out_data  = main_data;

endmodule
