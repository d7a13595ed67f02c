// Delay accumulator of one group and its window-opening compare
module delay_tracker (
    input  wire        clk,
    input  wire        load,
    input  wire [52:0] load_delay,
    input  wire [31:0] load_rate,
    input  wire        advance,
    input  wire        sample,
    input  wire [21:0] limit,
    output wire        reached,
    output reg  [22:0] offset_whole,
    output reg  [15:0] offset_fraction
);

    reg  [52:0] delay;
    reg  [31:0] rate;

    wire [52:0] step = {{21{rate[31]}}, rate};
    wire [20:0] whole = delay[52:32];

    // n + 64 >= floor(D)
    assign reached = (limit >= {1'b0, whole});

    // The add stays a one-cycle loop: D must follow R in every clk_smp cycle.
    always @(posedge clk) begin
        if (load) begin
            delay <= load_delay;
            rate  <= load_rate;
        end else if (advance) begin
            delay <= delay + step;
        end
    end

    // D - 64 - n at each sample beat; the last one taken is the opening beat
    always @(posedge clk) begin
        if (sample) begin
            offset_whole    <= {2'b00, whole} - {1'b0, limit};
            offset_fraction <= delay[31:16];
        end
    end

endmodule
