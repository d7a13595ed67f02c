// Front end's last registers on clk_smp, the launch and capture registers of
// the block's west-edge budgets. The clock comes through a clock controller
// of the block's design, so that in every mode these registers run on the
// clock that the block's west-port registers run on.
module trial_front_end (
    input  wire        clk_smp,
    input  wire        tck_scan,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire        test_pulses,
    input  wire        pin_valid,
    input  wire [2:0]  pin_stream,
    input  wire [31:0] pin_data,
    output wire [1:0]  pin_strobe,
    output reg         fe_valid,
    output reg  [2:0]  fe_stream,
    output reg  [31:0] fe_data,
    input  wire [1:0]  win_strobe
);

    wire clk;

    clock_controller u_controller (
        .clk_fast    (clk_smp),
        .tck_scan    (tck_scan),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .test_pulses (test_pulses),
        .clk_out     (clk)
    );

    // tap toward the block
    always @(posedge clk) begin
        fe_valid  <= pin_valid;
        fe_stream <= pin_stream;
        fe_data   <= pin_data;
    end

    // window strobes toward the pins
    reg [1:0] strobe;

    always @(posedge clk) begin
        strobe <= win_strobe;
    end

    assign pin_strobe = strobe;

endmodule
