// Single-port 256x64, read data one cycle after a read
module ram_sp_256x64 (
    input  wire        clk,
    input  wire        ce,
    input  wire        we,
    input  wire [7:0]  addr,
    input  wire [63:0] wdata,
    output wire [63:0] rdata
);

    wire gated_clock;

    memory_clock_gate u_clock_gate (
        .clk    (clk),
        .enable (ce),
        .gclk   (gated_clock)
    );

    fakeram_256x64 u_macro (
        .clk     (gated_clock),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
    );

endmodule
