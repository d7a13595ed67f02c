// Clock gate at a memory clock pin
// The register gates' ICGx1 cannot drive a macro clock pin within its
// transition limit, so the memories get a strong SLVT gate. Its test enable
// is held low: in shift and capture a memory clocks only when its enable
// flop holds 1.
module memory_clock_gate (
    input  wire clk,
    input  wire enable,
    output wire gclk
);

    ICGx5_ASAP7_75t_SL u_cell (
        .CLK  (clk),
        .ENA  (enable),
        .SE   (1'b0),
        .GCLK (gclk)
    );

endmodule
