// Static clock multiplexer from one AND-OR cell; select may change only while both clocks are low
module clock_mux (
    input  wire clk0,
    input  wire clk1,
    input  wire select,
    output wire clk_out
);

    wire select_n;

    assign select_n = ~select;

    AO22x2_ASAP7_75t_L u_cell (
        .A1 (clk1),
        .A2 (select),
        .B1 (clk0),
        .B2 (select_n),
        .Y  (clk_out)
    );

endmodule
