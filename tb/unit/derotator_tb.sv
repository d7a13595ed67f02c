// Unit testbench of the derotator against tests/cases/unit_correlator/derotator.hex
`timescale 1ns / 1ps

module derotator_tb;

    localparam MAX_LATENCY = 32;
    localparam MAX_ENTRIES = 4096;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #0.5 clk = ~clk;

    // unit under test
    logic        nco_start = 1'b0;
    logic [31:0] doppler = '0;
    logic [31:0] doppler_rate = '0;
    logic        nco_advance = 1'b0;
    logic        nco_save = 1'b0;
    logic        nco_restore = 1'b0;
    logic [9:0]  nco_phase;
    logic        in_valid;
    logic [15:0] in_i;
    logic [15:0] in_q;
    logic [9:0]  in_phase;
    logic [11:0] in_side;
    logic        out_valid;
    logic [16:0] out_i;
    logic [16:0] out_q;
    logic [11:0] out_side;
    logic        busy;

    derotator #(
        .SIDE_WIDTH (12)
    ) dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .clear        (1'b0),
        .nco_start    (nco_start),
        .doppler      (doppler),
        .doppler_rate (doppler_rate),
        .nco_advance  (nco_advance),
        .nco_save     (nco_save),
        .nco_restore  (nco_restore),
        .nco_phase    (nco_phase),
        .in_valid     (in_valid),
        .in_i         (in_i),
        .in_q         (in_q),
        .in_phase     (in_phase),
        .in_side      (in_side),
        .out_valid    (out_valid),
        .out_i        (out_i),
        .out_q        (out_q),
        .out_side     (out_side),
        .busy         (busy)
    );

    string        cases = "tests/cases/unit_correlator";
    string        inject = "";
    int           latency = 4;
    logic [127:0] entries [0:MAX_ENTRIES];
    int           entry_count;

    initial begin
        void'($value$plusargs("cases=%s", cases));
        void'($value$plusargs("inject=%s", inject));
        void'($value$plusargs("latency=%d", latency));
        $readmemh({cases, "/derotator.hex"}, entries);
        entry_count = int'(entries[0]);
        if (latency < 1 || latency > MAX_LATENCY)
            $fatal(1, "latency %0d out of range", latency);
    end

    // the phase travels beside the sample request, as through the window reader
    logic        pipe_valid [0:MAX_LATENCY-1];
    logic [31:0] pipe_data  [0:MAX_LATENCY-1];
    logic [9:0]  pipe_phase [0:MAX_LATENCY-1];
    logic [11:0] pipe_entry [0:MAX_LATENCY-1];
    logic        issue_valid = 1'b0;
    logic [31:0] issue_data = '0;
    logic [11:0] issue_entry = '0;

    always @(posedge clk) begin
        pipe_valid[0] <= issue_valid;
        pipe_data[0]  <= issue_data;
        pipe_phase[0] <= nco_phase;
        pipe_entry[0] <= issue_entry;
        for (int s = 1; s < MAX_LATENCY; s++) begin
            pipe_valid[s] <= pipe_valid[s-1];
            pipe_data[s]  <= pipe_data[s-1];
            pipe_phase[s] <= pipe_phase[s-1];
            pipe_entry[s] <= pipe_entry[s-1];
        end
    end

    assign in_valid = pipe_valid[latency-1];
    assign in_i     = pipe_data[latency-1][31:16];
    assign in_q     = pipe_data[latency-1][15:0];
    assign in_phase = pipe_phase[latency-1];
    assign in_side  = pipe_entry[latency-1];

    // stimulus: a start takes one cycle, a sample one cycle
    initial begin
        repeat (5) @(posedge clk);
        rst_n <= 1'b1;
        @(posedge clk);
        for (int e = 1; e <= entry_count; e++) begin
            logic [127:0] entry;
            entry = entries[e];
            nco_start   <= entry[127:124] == 4'd1;
            doppler     <= entry[63:32];
            doppler_rate <= entry[31:0];
            nco_advance <= entry[127:124] == 4'd2;
            nco_save    <= entry[127:124] == 4'd2 && entry[121];
            nco_restore <= entry[127:124] == 4'd2 && entry[120];
            issue_valid <= entry[127:124] == 4'd2;
            issue_data  <= {entry[99:84], entry[83:68]};
            issue_entry <= e[11:0];
            if (inject == "restore" && entry[120])
                nco_restore <= 1'b0;
            @(posedge clk);
        end
        nco_start   <= 1'b0;
        nco_advance <= 1'b0;
        nco_save    <= 1'b0;
        nco_restore <= 1'b0;
        issue_valid <= 1'b0;
        repeat (MAX_LATENCY + 10) @(posedge clk);
        finish_checks();
    end

    // check every output against its entry
    int errors = 0;
    int checked = 0;
    int wide = 0;

    always @(posedge clk) begin
        if (out_valid) begin
            logic [127:0] entry;
            entry = entries[out_side];
            checked++;
            if (out_i == 17'd42425 || out_i == 17'd42426)
                wide++;
            if (out_i != entry[50:34] || out_q != entry[16:0]) begin
                errors++;
                if (errors <= 20)
                    $display("ERROR entry %0d: x (%0d, %0d) gave (%0d, %0d), expected (%0d, %0d)",
                             out_side, $signed(entry[99:84]), $signed(entry[83:68]),
                             $signed(out_i), $signed(out_q), $signed(entry[50:34]), $signed(entry[16:0]));
            end
        end
    end

    task automatic finish_checks();
        int samples;
        samples = 0;
        for (int e = 1; e <= entry_count; e++)
            if (entries[e][127:124] == 4'd2)
                samples++;
        $display("derotator: %0d of %0d samples checked, %0d above 16 bits, latency %0d",
                 checked, samples, wide, latency);
        if (checked != samples) begin
            errors++;
            $display("ERROR %0d outputs for %0d samples", checked, samples);
        end
        if (wide == 0) begin
            errors++;
            $display("ERROR the 45 degree case never reached 17 bits");
        end
        if (errors == 0) begin
            $display("PASS derotator_tb");
            $finish;
        end else begin
            $fatal(1, "FAIL derotator_tb: %0d errors", errors);
        end
    endtask

endmodule
