// Scan pipeline of the chip: one register on tck_scan into each chain and one
// out of it, so that the test ports' budgets count from a register here.
// tck_scan may stop in functional mode, so the output register is gated by
// test_mode to keep scan_out at 0 there, as the block keeps its own.
module scan_pipeline (
    input  wire       tck_scan,
    input  wire       test_mode,
    input  wire [7:0] pin_scan_in,
    output wire [7:0] pin_scan_out,
    output reg  [7:0] scan_in,
    input  wire [7:0] scan_out
);

    reg [7:0] out_stage;

    always @(posedge tck_scan) begin
        scan_in   <= pin_scan_in;
        out_stage <= scan_out;
    end

    assign pin_scan_out = out_stage & {8{test_mode}};

endmodule
