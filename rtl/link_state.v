// Link state of both cell groups, from the reports that the sequencer writes
// into its report queue. A report of the occasion's reference cell is
// registered, classed in the next cycle as out-of-sync, in-sync or neither
// against Q_OUT and Q_IN, and applied to its group's runs and state in the
// cycle after that, with the declaration count one cycle later. The runs hold
// at 15, each declaration count holds at 255 until rst_n, and a missed report
// whose next occasion was skipped counts as two out-of-sync evaluations.
module link_state (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        push,
    input  wire [63:0] push_data,
    input  wire        push_twice,
    input  wire [2:0]  ref_cell,
    input  wire [15:0] q_out,
    input  wire [15:0] q_in,
    input  wire [3:0]  n_out,
    input  wire [3:0]  n_in,
    output wire [1:0]  out_of_sync,
    output wire [15:0] declarations
);

    // report as written into the queue
    reg        report_valid;
    reg        report_group;
    reg  [2:0] report_cell;
    reg        report_missed;
    reg        report_twice;
    reg [15:0] report_sinr;

    always @(posedge clk) begin
        if (!rst_n)
            report_valid <= 1'b0;
        else
            report_valid <= push;
    end

    always @(posedge clk) begin
        if (push) begin
            report_group  <= push_data[63];
            report_cell   <= push_data[62:60];
            report_missed <= push_data[51];
            report_twice  <= push_twice;
            report_sinr   <= push_data[47:32];
        end
    end

    // Class and run limits. The reference cell, thresholds and counts are the
    // sequencer's registers of the occasion, which hold until two cycles after
    // its last report, so this stage reads them directly.
    wire       class_out = report_missed || (report_sinr < q_out);
    wire       class_in  = !class_out && (report_sinr >= q_in);
    wire [3:0] out_step  = report_twice ? 4'd2 : 4'd1;

    reg        evaluate;
    reg        evaluate_group;
    reg        evaluate_out;
    reg        evaluate_in;
    reg        evaluate_twice;
    reg  [3:0] out_limit;
    reg  [3:0] in_limit;

    always @(posedge clk) begin
        if (!rst_n)
            evaluate <= 1'b0;
        else
            evaluate <= report_valid && (report_cell == ref_cell);
    end

    // The run after the step reaches the count exactly when the run before
    // it reaches the count less the step, so the compare runs beside the add.
    // A count of 0 gives a limit of 0, as a count of 1 does.
    always @(posedge clk) begin
        if (report_valid) begin
            evaluate_group <= report_group;
            evaluate_out   <= class_out;
            evaluate_in    <= class_in;
            evaluate_twice <= report_twice;
            out_limit      <= (n_out > out_step) ? n_out - out_step : 4'd0;
            in_limit       <= (n_in > 4'd1) ? n_in - 4'd1 : 4'd0;
        end
    end

    // runs, state and declarations of each group
    genvar group;
    generate
        for (group = 0; group < 2; group = group + 1) begin : g_group
            reg        lost;
            reg  [3:0] out_run;
            reg  [3:0] in_run;
            reg        declared;
            reg  [7:0] count;

            wire       mine      = evaluate && (evaluate_group == group);
            wire [4:0] out_sum   = {1'b0, out_run} + {3'd0, evaluate_twice, !evaluate_twice};
            wire [3:0] out_next  = out_sum[4] ? 4'd15 : out_sum[3:0];
            wire [3:0] in_next   = (in_run == 4'd15) ? 4'd15 : in_run + 4'd1;
            wire       out_reach = evaluate_out && (out_run >= out_limit);
            wire       in_reach  = evaluate_in && (in_run >= in_limit);

            always @(posedge clk) begin
                if (!rst_n) begin
                    lost     <= 1'b0;
                    out_run  <= 4'd0;
                    in_run   <= 4'd0;
                    declared <= 1'b0;
                end else begin
                    declared <= mine && out_reach && !lost;
                    if (mine) begin
                        out_run <= evaluate_out ? out_next : 4'd0;
                        in_run  <= evaluate_in ? in_next : 4'd0;
                        if (out_reach)
                            lost <= 1'b1;
                        else if (in_reach)
                            lost <= 1'b0;
                    end
                end
            end

            always @(posedge clk) begin
                if (!rst_n)
                    count <= 8'd0;
                else if (declared && count != 8'd255)
                    count <= count + 8'd1;
            end

            assign out_of_sync[group]          = lost;
            assign declarations[8*group +: 8] = count;
        end
    endgenerate

endmodule
