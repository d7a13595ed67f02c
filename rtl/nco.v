// Quadratic-phase NCO: one phase per window sample, with a saved restart point.
// The phase register must stay a one-cycle loop, so restart and save only
// choose what it loads next.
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

    wire [47:0] rate_extended = {{16{rate[31]}}, rate};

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
            phase     <= phase + frequency[47:16];
            frequency <= frequency + rate_extended;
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
