// Unit testbench of the SINR unit against a bit-exact model of the
// specification's energy, peak, noise, SINR and interpolation rules.
// +wrong=NAME spoils one expected value or input, so that each check can be
// seen to fail: peak, sinr, fraction, edge, count, input, energy, sum, hold,
// figure.
`timescale 1ns / 1ps

module sinr_unit_tb;

    parameter LAG_LANES = 8;
    localparam PASSES = (128 + LAG_LANES - 1) / LAG_LANES;
    localparam LAGS   = PASSES * LAG_LANES;

    reg clk = 1'b0;
    reg rst_n = 1'b0;
    reg abort = 1'b0;
    reg pass_valid = 1'b0;
    reg [4:0] pass_index = 5'd0;
    reg [1:0] pass_antenna = 2'd0;
    reg [34*LAG_LANES-1:0] pass_acc_i = '0;
    reg [34*LAG_LANES-1:0] pass_acc_q = '0;
    wire res_valid;
    wire [6:0] res_peak;
    wire [16:0] res_fraction;
    wire [15:0] res_sinr;
    wire res_edge;

    always #0.4445 clk = !clk;

    sinr_unit #(
        .LAG_LANES (LAG_LANES)
    ) dut (
        .dsp_clk      (clk),
        .dsp_rst_n    (rst_n),
        .abort        (abort),
        .pass_valid   (pass_valid),
        .pass_index   (pass_index),
        .pass_antenna (pass_antenna),
        .pass_acc_i   (pass_acc_i),
        .pass_acc_q   (pass_acc_q),
        .res_valid    (res_valid),
        .res_peak     (res_peak),
        .res_fraction (res_fraction),
        .res_sinr     (res_sinr),
        .res_edge     (res_edge)
    );

    // accumulators of one cell: [antenna][lag]
    logic signed [33:0] acc_i [0:3][0:LAGS-1];
    logic signed [33:0] acc_q [0:3][0:LAGS-1];

    typedef struct packed {
        logic [6:0]  peak;
        logic [16:0] fraction;
        logic [15:0] sinr;
        logic        edge_flag;
    } result_t;

    result_t expected [$];
    string expected_cell [$];
    int errors = 0;
    int results = 0;
    string wrong = "";
    int max_latency = 0;
    longint last_pass_cycle = 0;
    longint cycle = 0;

    always @(posedge clk) cycle <= cycle + 1;

    // abort pulse at a chosen cycle
    longint abort_cycle = -1;

    bit aborted = 0;

    always @(posedge clk) begin
        abort <= (cycle == abort_cycle);
        if (cycle == abort_cycle)
            aborted = 1;
    end

    // reference model
    function automatic logic [127:0] lane_energy(logic signed [33:0] i, logic signed [33:0] q);
        logic signed [127:0] si;
        logic signed [127:0] sq;
        si = i >>> 6;
        sq = q >>> 6;
        return si * si + sq * sq;
    endfunction

    function automatic result_t model();
        logic [127:0] energy [0:127];
        logic [127:0] best;
        logic [127:0] noise;
        logic [127:0] numerator_sinr;
        logic [127:0] quotient;
        logic signed [127:0] num;
        logic signed [127:0] den;
        logic [127:0] magnitude;
        int peak;
        int count;
        result_t r;
        for (int lag = 0; lag < 128; lag++) begin
            energy[lag] = 0;
            for (int a = 0; a < 4; a++)
                energy[lag] += lane_energy(acc_i[a][lag], acc_q[a][lag]);
        end
        peak = 0;
        best = energy[0];
        for (int lag = 1; lag < 128; lag++)
            if (energy[lag] > best) begin
                best = energy[lag];
                peak = lag;
            end
        noise = 0;
        count = 0;
        for (int lag = 0; lag < 128; lag++)
            if (lag - peak > 2 || peak - lag > 2) begin
                noise += energy[lag];
                count++;
            end
        if (noise == 0) begin
            r.sinr = 16'hFFFF;
        end else begin
            numerator_sinr = best * count * 256;
            quotient = numerator_sinr / noise;
            r.sinr = (quotient > 16'hFFFF) ? 16'hFFFF : quotient[15:0];
        end
        r.peak = peak[6:0];
        if (peak == 0 || peak == 127) begin
            r.edge_flag = 1'b1;
            r.fraction = 17'd0;
        end else begin
            r.edge_flag = 1'b0;
            num = $signed({1'b0, energy[peak+1]}) - $signed({1'b0, energy[peak-1]});
            den = $signed({1'b0, best}) * 2 - $signed({1'b0, energy[peak-1]}) - $signed({1'b0, energy[peak+1]});
            if (den == 0) begin
                r.fraction = 17'd0;
            end else begin
                magnitude = (num < 0) ? -num : num;
                quotient = (magnitude * 32768) / den;
                if (quotient > 32768)
                    quotient = 32768;
                r.fraction = (num < 0) ? -quotient[16:0] : quotient[16:0];
            end
        end
        return r;
    endfunction

    // cell contents
    function automatic logic signed [33:0] random_value(int bits);
        logic signed [33:0] v;
        v = {$urandom, $urandom};
        if (bits < 34)
            v = v >>> (34 - bits);
        return v;
    endfunction

    task automatic fill_noise(int bits);
        for (int a = 0; a < 4; a++)
            for (int lag = 0; lag < LAGS; lag++) begin
                acc_i[a][lag] = random_value(bits);
                acc_q[a][lag] = random_value(bits);
            end
    endtask

    task automatic fill_zero();
        for (int a = 0; a < 4; a++)
            for (int lag = 0; lag < LAGS; lag++) begin
                acc_i[a][lag] = 0;
                acc_q[a][lag] = 0;
            end
        // lags past 127 carry junk that must never count
        for (int a = 0; a < 4; a++)
            for (int lag = 128; lag < LAGS; lag++) begin
                acc_i[a][lag] = random_value(34);
                acc_q[a][lag] = random_value(34);
            end
    endtask

    task automatic place_pulse(int lag, int bits);
        for (int a = 0; a < 4; a++) begin
            acc_i[a][lag] = random_value(bits);
            acc_q[a][lag] = random_value(bits);
        end
    endtask

    task automatic copy_lag(int from, int to);
        for (int a = 0; a < 4; a++) begin
            acc_i[a][to] = acc_i[a][from];
            acc_q[a][to] = acc_q[a][from];
        end
    endtask

    // one pass: the bank is held until the next pass
    task automatic run_pass(int a, int p, int gap);
        for (int lane = 0; lane < LAG_LANES; lane++) begin
            pass_acc_i[34*lane +: 34] = acc_i[a][LAG_LANES*p + lane];
            pass_acc_q[34*lane +: 34] = acc_q[a][LAG_LANES*p + lane];
        end
        pass_index   <= p[4:0];
        pass_antenna <= a[1:0];
        pass_valid   <= 1'b1;
        @(posedge clk);
        pass_valid <= 1'b0;
        repeat (gap - 1) @(posedge clk);
    endtask

    task automatic run_cell(string name, bit expect_result, int final_gap = 256, int abort_delay = -1);
        result_t r;
        r = model();
        if (wrong == "input" && results == 0 && expected.size() == 0) begin
            acc_i[1][r.peak + 1] = acc_i[1][r.peak + 1] ^ 34'h1000_0000;
        end
        if (expect_result) begin
            if (expected.size() == 0 && results == 0) begin
                if (wrong == "peak")     r.peak = r.peak + 1;
                if (wrong == "sinr")     r.sinr = r.sinr ^ 1;
                if (wrong == "fraction") r.fraction = r.fraction + 1;
                if (wrong == "edge")     r.edge_flag = !r.edge_flag;
                if (wrong == "count") begin
                    expected.push_back(r);
                    expected_cell.push_back(name);
                end
            end
            expected.push_back(r);
            expected_cell.push_back(name);
        end
        $display("cell %s: peak %0d sinr 0x%04h fraction %0d edge %0d", name, r.peak, r.sinr,
                 $signed(r.fraction), r.edge_flag);
        aborted = 0;
        for (int a = 0; a < 4; a++)
            for (int p = 0; p < PASSES; p++) begin
                // an aborted correlator gives no further passes
                if (aborted)
                    break;
                if (a == 3 && p == PASSES - 1) begin
                    last_pass_cycle = cycle;
                    if (abort_delay >= 0)
                        abort_cycle = cycle + abort_delay;
                end
                run_pass(a, p, (a == 3 && p == PASSES - 1) ? final_gap : 256 + ($urandom % 3));
            end
    endtask

    // checker
    always @(posedge clk) begin
        if (res_valid) begin
            result_t e;
            string cell_name;
            if (cycle - last_pass_cycle > max_latency)
                max_latency = cycle - last_pass_cycle;
            if (expected.size() == 0) begin
                $error("unexpected result peak %0d", res_peak);
                errors++;
            end else begin
                e = expected.pop_front();
                cell_name = expected_cell.pop_front();
                if (res_peak !== e.peak) begin
                    $error("cell %s: peak %0d, expected %0d", cell_name, res_peak, e.peak);
                    errors++;
                end
                if (res_sinr !== e.sinr) begin
                    $error("cell %s: sinr 0x%04h, expected 0x%04h", cell_name, res_sinr, e.sinr);
                    errors++;
                end
                if (res_fraction !== e.fraction) begin
                    $error("cell %s: fraction %0d, expected %0d", cell_name, $signed(res_fraction), $signed(e.fraction));
                    errors++;
                end
                if (res_edge !== e.edge_flag) begin
                    $error("cell %s: edge %0d, expected %0d", cell_name, res_edge, e.edge_flag);
                    errors++;
                end
            end
            results++;
        end
    end

    // Energy memory scoreboard. The bench keeps its own copy of the stored
    // sums, built from the passes it drives, and watches the memory's pins:
    // every write of antennas 0 to 2 and every sum that antenna 3 hands to the
    // peak search must be the stored sum plus the lane's new energy.
    logic [57:0] stored_model [0:127];
    logic [57:0] pass_energy [0:LAG_LANES-1];
    bit          lag_read [0:127];
    int          pass_antenna_seen = -1;
    int          pass_base = 0;
    int          pass_kept = 0;
    bit          pass_cut = 0;
    int          pass_reads = 0;
    int          pass_writes = 0;
    int          pass_sums = 0;
    int          total_reads = 0;
    int          total_writes = 0;
    int          total_sums = 0;
    int          memory_errors = 0;
    bit          hold_due = 0;
    int          hold_lag = 0;
    logic [57:0] hold_value;
    bit          spoiled_energy = 0;
    bit          spoiled_sum = 0;
    bit          spoiled_hold = 0;

    // the first few are printed, all are counted
    function automatic void memory_error(string text);
        errors++;
        memory_errors++;
        if (memory_errors <= 8)
            $error("%s", text);
    endfunction

    // A pass that an abort cut short is left out of the counts
    function automatic void close_pass();
        int want_reads;
        int want_writes;
        int want_sums;
        if (pass_antenna_seen < 0 || pass_cut)
            return;
        want_reads  = (pass_antenna_seen == 0) ? 0 : pass_kept;
        want_writes = (pass_antenna_seen == 3) ? 0 : pass_kept;
        want_sums   = (pass_antenna_seen == 3) ? pass_kept : 0;
        if (pass_reads != want_reads || pass_writes != want_writes || pass_sums != want_sums)
            memory_error($sformatf("antenna %0d lags %0d to %0d: %0d reads, %0d writes, %0d sums, expected %0d, %0d, %0d",
                                   pass_antenna_seen, pass_base, pass_base + pass_kept - 1,
                                   pass_reads, pass_writes, pass_sums, want_reads, want_writes, want_sums));
    endfunction

    always @(posedge clk) begin
        logic [57:0] expected_value;
        int lag;

        // the peak search reads a sum in two cycles, compare and update
        if (hold_due) begin
            if (dut.u_peak_search.in_energy !== hold_value)
                memory_error($sformatf("sum of lag %0d changed to %0h in its second cycle, held %0h",
                                       hold_lag, dut.u_peak_search.in_energy, hold_value));
            hold_due = 0;
        end

        // A single port: a read that meets a write is lost, and the lag's sum
        // then takes the previous read's data.
        if (dut.read_energy === 1'b1 && dut.u_energy.we === 1'b1)
            memory_error($sformatf("energy write of lag %0d in the cycle of a read", dut.u_energy.addr));

        // reads
        if (dut.u_energy.ce === 1'b1 && dut.u_energy.we === 1'b0) begin
            lag = dut.u_energy.addr;
            if (pass_antenna_seen < 1 || lag < pass_base || lag >= pass_base + pass_kept || lag_read[lag])
                memory_error($sformatf("energy read of lag %0d on antenna %0d, pass lags %0d to %0d",
                                       lag, pass_antenna_seen, pass_base, pass_base + pass_kept - 1));
            else
                lag_read[lag] = 1;
            pass_reads++;
            total_reads++;
        end

        // writes
        if (dut.u_energy.ce === 1'b1 && dut.u_energy.we === 1'b1) begin
            lag = dut.u_energy.addr;
            if (pass_antenna_seen < 0 || pass_antenna_seen == 3 || lag < pass_base || lag >= pass_base + pass_kept) begin
                memory_error($sformatf("energy write of lag %0d on antenna %0d, pass lags %0d to %0d",
                                       lag, pass_antenna_seen, pass_base, pass_base + pass_kept - 1));
            end else begin
                expected_value = pass_energy[lag - pass_base];
                if (pass_antenna_seen != 0)
                    expected_value = expected_value + stored_model[lag];
                if (wrong == "energy" && pass_antenna_seen == 1 && !spoiled_energy) begin
                    expected_value = expected_value ^ 58'd1;
                    spoiled_energy = 1;
                end
                if (pass_antenna_seen != 0 && !lag_read[lag])
                    memory_error($sformatf("lag %0d written on antenna %0d without a read", lag, pass_antenna_seen));
                if (dut.u_energy.wdata !== {6'd0, expected_value})
                    memory_error($sformatf("antenna %0d wrote %0h to lag %0d, expected %0h", pass_antenna_seen,
                                           dut.u_energy.wdata, lag, expected_value));
                stored_model[lag] = expected_value;
            end
            pass_writes++;
            total_writes++;
        end

        // antenna 3's sums go to the peak search
        if (dut.u_peak_search.in_valid === 1'b1) begin
            lag = dut.u_peak_search.in_lag;
            if (pass_antenna_seen != 3 || lag < pass_base || lag >= pass_base + pass_kept) begin
                memory_error($sformatf("sum of lag %0d to the peak search on antenna %0d", lag, pass_antenna_seen));
            end else begin
                expected_value = stored_model[lag] + pass_energy[lag - pass_base];
                if (wrong == "sum" && !spoiled_sum) begin
                    expected_value = expected_value ^ 58'd1;
                    spoiled_sum = 1;
                end
                if (!lag_read[lag])
                    memory_error($sformatf("sum of lag %0d on antenna 3 without a read", lag));
                if (dut.u_peak_search.in_energy !== expected_value)
                    memory_error($sformatf("antenna 3 sum of lag %0d is %0h, expected %0h", lag,
                                           dut.u_peak_search.in_energy, expected_value));
                hold_due = 1;
                hold_lag = lag;
                hold_value = dut.u_peak_search.in_energy;
                if (wrong == "hold" && !spoiled_hold) begin
                    hold_value = hold_value ^ 58'd1;
                    spoiled_hold = 1;
                end
            end
            pass_sums++;
            total_sums++;
        end

        if (abort)
            pass_cut = 1;

        // a new pass: the lane energies that it brings
        if (pass_valid) begin
            close_pass();
            pass_antenna_seen = pass_antenna;
            pass_base = pass_index * LAG_LANES;
            pass_kept = (128 - pass_base < LAG_LANES) ? 128 - pass_base : LAG_LANES;
            pass_cut = 0;
            pass_reads = 0;
            pass_writes = 0;
            pass_sums = 0;
            for (int lane = 0; lane < LAG_LANES; lane++)
                pass_energy[lane] = lane_energy(pass_acc_i[34*lane +: 34], pass_acc_q[34*lane +: 34]);
            for (int l = 0; l < 128; l++)
                lag_read[l] = 0;
        end
    end

    initial begin
        result_t full_scale;
        logic [127:0] full_scale_energy;
        if (!$value$plusargs("wrong=%s", wrong))
            wrong = "";
        repeat (5) @(posedge clk);
        rst_n <= 1'b1;
        repeat (3) @(posedge clk);

        // random noise and a strong interior peak with neighbours
        fill_zero();
        fill_noise(20);
        place_pulse(70, 28);
        place_pulse(69, 26);
        place_pulse(71, 27);
        run_cell("interior", 1);

        // full-scale accumulators everywhere
        fill_noise(34);
        run_cell("full scale", 1);

        // The most negative accumulator scales to -2^27, the only magnitude
        // with bit 27 set, and its square 2^54 takes the squarer's top bit.
        // Lags 80 and 81 tie at 2^57 and lag 79 sits just below them.
        fill_noise(34);
        for (int a = 0; a < 4; a++) begin
            acc_i[a][79] = 34'sh1_FFFF_FFFF;
            acc_q[a][79] = 34'sh1_FFFF_FFC0;
            acc_i[a][80] = 34'sh2_0000_0000;
            acc_q[a][80] = 34'sh2_0000_0000;
            acc_i[a][81] = 34'sh2_0000_003F;
            acc_q[a][81] = 34'sh2_0000_0000;
        end
        run_cell("negative full scale", 1);

        // Full-scale input: every tap sample at (-32768, -32768) on all four
        // antennas, every replica sample at (-128, -128) and Doppler 0 give
        // these accumulators at every lag. E is just under 2^52, so the noise
        // sum of 125 lags needs 59 bits, and the SINR must come out at exactly
        // 0x0100, the reference model's figure.
        for (int a = 0; a < 4; a++)
            for (int lag = 0; lag < LAGS; lag++) begin
                acc_i[a][lag] = 34'sd2147418112;
                acc_q[a][lag] = -34'sd6619136;
            end
        full_scale_energy = (wrong == "figure") ? 128'hFFFC9F6800001 : 128'hFFFC9F6800000;
        full_scale = model();
        if (4 * lane_energy(acc_i[0][0], acc_q[0][0]) != full_scale_energy || full_scale.sinr != 16'h0100
                || full_scale.peak != 7'd0 || !full_scale.edge_flag) begin
            $error("full-scale input: E %0h, peak %0d, sinr 0x%04h, expected E %0h, peak 0, sinr 0x0100",
                   4 * lane_energy(acc_i[0][0], acc_q[0][0]), full_scale.peak, full_scale.sinr, full_scale_energy);
            errors++;
        end
        run_cell("full-scale input", 1);

        // tie of the two largest lags; the lower one wins and ep equals E[P]
        fill_noise(18);
        place_pulse(40, 30);
        copy_lag(40, 41);
        run_cell("tie", 1);

        // tie far apart
        fill_noise(18);
        place_pulse(100, 30);
        copy_lag(100, 20);
        run_cell("tie apart", 1);

        // peak at lag 0 and at lag 127
        fill_noise(18);
        place_pulse(0, 30);
        run_cell("lag 0", 1);
        fill_noise(18);
        place_pulse(127, 30);
        run_cell("lag 127", 1);

        // peaks next to the edges, so that N is 124
        fill_noise(18);
        place_pulse(1, 30);
        run_cell("lag 1", 1);
        fill_noise(18);
        place_pulse(126, 30);
        run_cell("lag 126", 1);

        // zero noise sum: energy only within two lags of the peak
        fill_zero();
        place_pulse(60, 25);
        place_pulse(58, 20);
        place_pulse(62, 20);
        run_cell("zero noise", 1);

        // all zero: peak 0, noise 0
        fill_zero();
        run_cell("all zero", 1);

        // SINR saturation by a huge peak over tiny noise
        fill_noise(8);
        place_pulse(33, 34);
        run_cell("saturated", 1);

        // abort in mid-cell drops it; the next cell starts clean
        fill_noise(20);
        place_pulse(90, 30);
        abort_cycle = cycle + 2 * PASSES * 256 + 100;
        run_cell("aborted", 0);
        repeat (300) @(posedge clk);
        fill_noise(22);
        place_pulse(15, 29);
        run_cell("after abort", 1);

        // abort while the result is being divided
        fill_noise(20);
        place_pulse(50, 30);
        run_cell("abort divide", 0, 300, 25);
        repeat (300) @(posedge clk);

        // random cells, back to back
        for (int n = 0; n < 8; n++) begin
            int bits;
            int lag;
            bits = 10 + $urandom % 22;
            lag = $urandom % 128;
            fill_noise(bits);
            place_pulse(lag, bits + 1 + $urandom % 3);
            if (lag > 0)
                place_pulse(lag - 1, bits + $urandom % 2);
            if (lag < 127)
                place_pulse(lag + 1, bits + $urandom % 2);
            run_cell("random", 1);
        end

        repeat (400) @(posedge clk);
        close_pass();
        $display("energy memory: %0d reads, %0d writes, %0d sums to the peak search checked",
                 total_reads, total_writes, total_sums);
        if (expected.size() != 0) begin
            $error("%0d results missing", expected.size());
            errors++;
        end
        $display("LAG_LANES %0d: %0d results, longest latency after the last pass %0d cycles",
                 LAG_LANES, results, max_latency);
        if (max_latency >= 256) begin
            $error("result later than the next cell's first pass");
            errors++;
        end
        if (errors == 0)
            $display("PASS sinr_unit_tb");
        else
            $error("FAIL sinr_unit_tb: %0d errors", errors);
        $finish;
    end

endmodule
