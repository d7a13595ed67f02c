// Ring neighbour registers, one stage each way. Like the block's ring tree,
// their clock is clk_ring in functional mode and tck_scan in test mode.
module trial_ring (
    input  wire       clk_ring,
    input  wire       tck_scan,
    input  wire       test_mode,
    input  wire       pin_in_valid,
    input  wire [7:0] pin_in_data,
    output wire       pin_out_valid,
    output wire [7:0] pin_out_data,
    output reg        ring_in_valid,
    output reg  [7:0] ring_in_data,
    input  wire       ring_out_valid,
    input  wire [7:0] ring_out_data
);

    wire clk;

    clock_mux u_mux (
        .clk0    (clk_ring),
        .clk1    (tck_scan),
        .select  (test_mode),
        .clk_out (clk)
    );

    // into the block
    always @(posedge clk) begin
        ring_in_valid <= pin_in_valid;
        ring_in_data  <= pin_in_data;
    end

    // out of the block
    reg       out_valid;
    reg [7:0] out_data;

    always @(posedge clk) begin
        out_valid <= ring_out_valid;
        out_data  <= ring_out_data;
    end

    assign pin_out_valid = out_valid;
    assign pin_out_data  = out_data;

endmodule
