// No ASAP7 scan flop has an asynchronous reset, so the raw reset is sampled
// like data and the block is reset synchronously, on assertion and release.
module reset_sync #(
    parameter STAGES = 3
) (
    input  wire clk,
    input  wire rst_in_n,
    output wire rst_out_n
);

    reg [STAGES-1:0] stage;

    always @(posedge clk) begin
        stage <= {stage[STAGES-2:0], rst_in_n};
    end

    assign rst_out_n = stage[STAGES-1];

endmodule
