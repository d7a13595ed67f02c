// Reads window samples for the correlator from both capture channels. The
// request is registered onto the channel's read port, and the channel's
// word comes back a fixed time later to the second multiplexer stage, which
// picks the channel and the half; tag and selects travel alongside.
module window_reader #(
    parameter TAG_WIDTH = 8
) (
    input  wire                 dsp_clk,
    input  wire                 dsp_rst_n,
    input  wire                 req_valid,
    input  wire [2:0]           req_stream,
    input  wire [8:0]           req_index,
    input  wire [TAG_WIDTH-1:0] req_tag,
    output reg                  smp_valid,
    output reg  [15:0]          smp_i,
    output reg  [15:0]          smp_q,
    output reg  [TAG_WIDTH-1:0] smp_tag,
    output reg  [1:0]           rd_valid,
    output reg  [5:0]           rd_macro,
    output reg  [13:0]          rd_addr,
    input  wire [127:0]         rd_data
);

    // The capture channel's READ_LATENCY
    localparam CHANNEL_LATENCY = 3;
    localparam LATENCY = CHANNEL_LATENCY + 2;

    // Read ports, one register set per channel
    wire [1:0] channel_hit = {req_stream[2], ~req_stream[2]};
    wire [2:0] macro = {req_stream[1:0], req_index[8]};

    always @(posedge dsp_clk) begin
        if (!dsp_rst_n)
            rd_valid <= 2'b00;
        else
            rd_valid <= {2{req_valid}} & channel_hit;
    end

    always @(posedge dsp_clk) begin
        if (req_valid & channel_hit[0]) begin
            rd_macro[2:0] <= macro;
            rd_addr[6:0]  <= req_index[7:1];
        end
        if (req_valid & channel_hit[1]) begin
            rd_macro[5:3] <= macro;
            rd_addr[13:7] <= req_index[7:1];
        end
    end

    // Request fields alongside the channel's read
    reg  [CHANNEL_LATENCY:0] valid_pipe;
    reg  [CHANNEL_LATENCY:0] channel_pipe;
    reg  [CHANNEL_LATENCY:0] half_pipe;
    reg  [TAG_WIDTH-1:0]     tag_pipe [0:CHANNEL_LATENCY];

    integer k;

    always @(posedge dsp_clk) begin
        if (!dsp_rst_n)
            valid_pipe <= {(CHANNEL_LATENCY + 1){1'b0}};
        else
            valid_pipe <= {valid_pipe[CHANNEL_LATENCY-1:0], req_valid};
    end

    always @(posedge dsp_clk) begin
        channel_pipe <= {channel_pipe[CHANNEL_LATENCY-1:0], req_stream[2]};
        half_pipe    <= {half_pipe[CHANNEL_LATENCY-1:0], req_index[0]};
        tag_pipe[0]  <= req_tag;
        for (k = 1; k <= CHANNEL_LATENCY; k = k + 1)
            tag_pipe[k] <= tag_pipe[k-1];
    end

    // Second multiplexer stage: channel, then half
    wire [63:0] word = channel_pipe[CHANNEL_LATENCY] ? rd_data[127:64] : rd_data[63:0];
    wire [31:0] sample = half_pipe[CHANNEL_LATENCY] ? word[63:32] : word[31:0];

    always @(posedge dsp_clk) begin
        if (!dsp_rst_n)
            smp_valid <= 1'b0;
        else
            smp_valid <= valid_pipe[CHANNEL_LATENCY];
    end

    always @(posedge dsp_clk) begin
        smp_i   <= sample[31:16];
        smp_q   <= sample[15:0];
        smp_tag <= tag_pipe[CHANNEL_LATENCY];
    end

endmodule
