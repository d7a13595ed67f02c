// Simulation model of the kit's integrated clock gate, from its Liberty statetable
module ICGx1_ASAP7_75t_L (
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
