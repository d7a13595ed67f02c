// Simulation model of the kit's strong SLVT clock gate, from its Liberty statetable
module ICGx5_ASAP7_75t_SL (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    reg enable_latched;

    // latch open while CLK is low
    always @(CLK or ENA or SE) begin
        if (!CLK)
            enable_latched <= ENA | SE;
    end

    assign GCLK = CLK & enable_latched;

endmodule
