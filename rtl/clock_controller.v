// On-chip clock controller at the root of one fast clock. With test_mode low the
// fast clock reaches the tree through the mode mux alone. In test mode tck_scan
// passes while scan_en is high; when scan_en falls the controller selects the
// fast clock, lets one or two of its pulses through (test_pulses 0 or 1) and then
// holds the tree low until scan_en rises again.
module clock_controller (
    input  wire clk_fast,
    input  wire tck_scan,
    input  wire test_mode,
    input  wire scan_en,
    input  wire test_pulses,
    output wire clk_out
);

    // shift side
    wire scan_clock;
    reg  fast_select;

    clock_gate u_scan_gate (
        .clk         (tck_scan),
        .enable      (scan_en),
        .test_enable (1'b0),
        .gclk        (scan_clock)
    );

    // The select follows scan_en on the falling edge of tck_scan, when the scan
    // gate output is low, so the test mux never cuts a tck_scan pulse. Case
    // analysis fixes it to 0 in shift and 1 in capture. Nothing holds it for the
    // pulses, so scan_en must stay low for one whole tck_scan period (eight
    // fast cycles or more) for them to end before the mux turns back.
    always @(negedge tck_scan) begin
        fast_select <= ~scan_en;
    end

    // capture side
    wire      capture_seen;
    reg [1:0] pulse_count;
    reg       pulse_enable;
    wire      capture_clock;

    sync_bit #(
        .STAGES      (2),
        .RESET_VALUE (1'b0)
    ) u_select_sync (
        .clk   (clk_fast),
        .rst_n (test_mode),
        .d     (fast_select),
        .q     (capture_seen)
    );

    // The count stops at 3 and holds the gate closed until the next shift.
    always @(posedge clk_fast) begin
        if (!test_mode || !capture_seen) begin
            pulse_count  <= 2'd0;
            pulse_enable <= 1'b0;
        end else begin
            if (pulse_count != 2'd3)
                pulse_count <= pulse_count + 2'd1;
            pulse_enable <= (pulse_count == 2'd0) || (test_pulses && pulse_count == 2'd1);
        end
    end

    clock_gate u_capture_gate (
        .clk         (clk_fast),
        .enable      (pulse_enable),
        .test_enable (1'b0),
        .gclk        (capture_clock)
    );

    // output muxes
    wire test_clock;

    clock_mux u_test_mux (
        .clk0    (scan_clock),
        .clk1    (capture_clock),
        .select  (fast_select),
        .clk_out (test_clock)
    );

    clock_mux u_mode_mux (
        .clk0    (clk_fast),
        .clk1    (test_clock),
        .select  (test_mode),
        .clk_out (clk_out)
    );

endmodule
