// Quadratic-phase NCO: one phase per window sample, with a saved restart point.
// The phase and frequency registers must stay one-cycle loops, so restart and
// save only choose what they load next, and both adds are written as
// Kogge-Stone prefix adders, six levels for the 48-bit frequency and five for
// the 32-bit phase.
module nco (
    input  wire        clk,
    input  wire        start,
    input  wire [31:0] doppler,
    input  wire [31:0] doppler_rate,
    input  wire        advance,
    input  wire        save,
    input  wire        restore,
    output wire [9:0]  phase_index
);

    reg [31:0] phase;
    reg [47:0] frequency;
    reg [31:0] rate;
    reg [31:0] saved_phase;
    reg [47:0] saved_frequency;

    // Kogge-Stone sum of two 48-bit words; the carries of the lower bits of a
    // shorter sum do not depend on the upper bits, which synthesis drops.
    function [47:0] prefix_sum;
        input [47:0] left;
        input [47:0] right;
        reg   [47:0] generated;
        reg   [47:0] propagated;
        integer      span;
        integer      position;
        begin
            generated  = left & right;
            propagated = left ^ right;
            for (span = 1; span < 48; span = span * 2) begin
                for (position = 47; position >= span; position = position - 1) begin
                    generated[position]  = generated[position] | (propagated[position] & generated[position-span]);
                    propagated[position] = propagated[position] & propagated[position-span];
                end
            end
            prefix_sum = left ^ right ^ {generated[46:0], 1'b0};
        end
    endfunction

    wire [47:0] rate_extended = {{16{rate[31]}}, rate};
    wire [47:0] phase_sum     = prefix_sum({16'd0, phase}, {16'd0, frequency[47:16]});
    wire [47:0] frequency_sum = prefix_sum(frequency, rate_extended);

    // phase and frequency of the next sample
    always @(posedge clk) begin
        if (start) begin
            phase     <= 32'd0;
            frequency <= {doppler, 16'd0};
            rate      <= doppler_rate;
        end else if (restore) begin
            phase     <= saved_phase;
            frequency <= saved_frequency;
        end else if (advance) begin
            phase     <= phase_sum[31:0];
            frequency <= frequency_sum;
        end
    end

    // restart point of the next pass
    always @(posedge clk) begin
        if (save) begin
            saved_phase     <= phase;
            saved_frequency <= frequency;
        end
    end

    assign phase_index = phase[31:22];

endmodule
