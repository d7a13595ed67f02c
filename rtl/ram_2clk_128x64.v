// Capture buffer half: written in clk_smp, read in clk_dsp
module ram_2clk_128x64 (
    input  wire        wclk,
    input  wire        wen,
    input  wire [6:0]  waddr,
    input  wire [63:0] wdata,
    input  wire [63:0] wmask,
    input  wire        rclk,
    input  wire        ren,
    input  wire [6:0]  raddr,
    output wire [63:0] rdata
);

    wire write_clock;
    wire read_clock;

    memory_clock_gate u_write_gate (
        .clk    (wclk),
        .enable (wen),
        .gclk   (write_clock)
    );

    memory_clock_gate u_read_gate (
        .clk    (rclk),
        .enable (ren),
        .gclk   (read_clock)
    );

    fakeregfile_128x64 u_macro (
        .wclk      (write_clock),
        .wen_in    (wen),
        .waddr_in  (waddr),
        .wdata_in  (wdata),
        .wmask_in  (wmask),
        .rclk      (read_clock),
        .ren_in    (ren),
        .raddr_in  (raddr),
        .rdata_out (rdata)
    );

endmodule
