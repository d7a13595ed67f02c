// Capture macros of four streams: written from clk_smp over the shared bus,
// read in clk_dsp through a register after the macros and an 8:1 multiplexer
// with its own register. Data crosses between the clocks in the macros; the
// window handshake keeps every write of a buffer apart from its reads.
module capture_channel (
    input  wire        smp_clk,
    input  wire        smp_rst_n,
    input  wire        dsp_clk,
    input  wire        dsp_rst_n,
    input  wire        wvalid,
    input  wire [2:0]  wmacro,
    input  wire [6:0]  waddr,
    input  wire        whalf,
    input  wire [31:0] wdata,
    input  wire        rd_valid,
    input  wire [2:0]  rd_macro,
    input  wire [6:0]  rd_addr,
    output reg  [63:0] rd_data
);

    localparam READ_LATENCY = 3;

    // Write bus register
    reg  [7:0]  write_enable;
    reg  [6:0]  write_address;
    reg  [31:0] write_data;
    reg  [63:0] write_mask;

    always @(posedge smp_clk) begin
        if (!smp_rst_n)
            write_enable <= 8'd0;
        else
            write_enable <= {8{wvalid}} & (8'd1 << wmacro);
    end

    always @(posedge smp_clk) begin
        if (wvalid) begin
            write_address <= waddr;
            write_data    <= wdata;
            write_mask    <= whalf ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
        end
    end

    // Macros
    wire [7:0]   read_enable = {8{rd_valid}} & (8'd1 << rd_macro);
    wire [511:0] macro_data;

    // Register after the macro outputs, loaded only from the macro that was read
    reg          read_valid;
    reg  [2:0]   read_select;
    reg  [2:0]   output_select;
    reg  [511:0] macro_word;

    always @(posedge dsp_clk) begin
        if (!dsp_rst_n)
            read_valid <= 1'b0;
        else
            read_valid <= rd_valid;
    end

    always @(posedge dsp_clk) begin
        read_select   <= rd_macro;
        output_select <= read_select;
    end

    wire [7:0] word_load = {8{read_valid}} & (8'd1 << read_select);

    genvar m;
    generate
        for (m = 0; m < 8; m = m + 1) begin : u_ram
            ram_2clk_128x64 u_wrapper (
                .wclk  (smp_clk),
                .wen   (write_enable[m]),
                .waddr (write_address),
                .wdata ({write_data, write_data}),
                .wmask (write_mask),
                .rclk  (dsp_clk),
                .ren   (read_enable[m]),
                .raddr (rd_addr),
                .rdata (macro_data[64*m +: 64])
            );

            always @(posedge dsp_clk) begin
                if (word_load[m])
                    macro_word[64*m +: 64] <= macro_data[64*m +: 64];
            end
        end
    endgenerate

    // First stage of the read multiplexer
    always @(posedge dsp_clk) begin
        rd_data <= macro_word[64*output_select +: 64];
    end

endmodule
