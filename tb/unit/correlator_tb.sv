// Unit testbench of the correlator against tests/cases/unit_correlator
`timescale 1ns / 1ps

module correlator_tb;

    parameter LAG_LANES = 8;

    localparam PASSES    = (128 + LAG_LANES - 1) / LAG_LANES;
    localparam TAG_WIDTH = 12;
    localparam LAGS      = 132;
    localparam ANTENNA_CYCLES = 256 * PASSES + LAG_LANES;
    localparam OVERHEAD_LIMIT = 20;
    localparam MAX_LATENCY    = 32;
    localparam FLAG_ISOLATED  = 1;
    localparam FLAG_ABORTED   = 2;
    localparam FLAG_RESET     = 4;
    localparam FLAG_DROPPED   = FLAG_ABORTED | FLAG_RESET;

    // clock and reset
    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #0.5 clk = ~clk;

    // unit under test
    logic                    abort = 1'b0;
    logic                    cmd_valid = 1'b0;
    logic                    cmd_ready;
    logic [2:0]              cmd_stream = '0;
    logic [7:0]              cmd_shift = '0;
    logic [2:0]              cmd_cell = '0;
    logic [1:0]              cmd_antenna = '0;
    logic [31:0]             cmd_doppler = '0;
    logic [31:0]             cmd_doppler_rate = '0;
    logic                    req_valid;
    logic [2:0]              req_stream;
    logic [8:0]              req_index;
    logic [TAG_WIDTH-1:0]    req_tag;
    logic                    smp_valid;
    logic [15:0]             smp_i;
    logic [15:0]             smp_q;
    logic [TAG_WIDTH-1:0]    smp_tag;
    logic                    rep_wvalid = 1'b0;
    logic                    rep_wsel = 1'b0;
    logic [7:0]              rep_waddr = '0;
    logic [63:0]             rep_wdata = '0;
    logic                    rep_wready;
    logic                    pass_valid;
    logic [4:0]              pass_index;
    logic [1:0]              pass_antenna;
    logic [34*LAG_LANES-1:0] pass_acc_i;
    logic [34*LAG_LANES-1:0] pass_acc_q;
    logic                    busy;

    correlator #(
        .LAG_LANES (LAG_LANES),
        .TAG_WIDTH (TAG_WIDTH)
    ) dut (
        .dsp_clk          (clk),
        .dsp_rst_n        (rst_n),
        .abort            (abort),
        .scan_en          (1'b0),
        .cmd_valid        (cmd_valid),
        .cmd_ready        (cmd_ready),
        .cmd_stream       (cmd_stream),
        .cmd_shift        (cmd_shift),
        .cmd_cell         (cmd_cell),
        .cmd_antenna      (cmd_antenna),
        .cmd_doppler      (cmd_doppler),
        .cmd_doppler_rate (cmd_doppler_rate),
        .req_valid        (req_valid),
        .req_stream       (req_stream),
        .req_index        (req_index),
        .req_tag          (req_tag),
        .smp_valid        (smp_valid),
        .smp_i            (smp_i),
        .smp_q            (smp_q),
        .smp_tag          (smp_tag),
        .rep_wvalid       (rep_wvalid),
        .rep_wsel         (rep_wsel),
        .rep_waddr        (rep_waddr),
        .rep_wdata        (rep_wdata),
        .rep_wready       (rep_wready),
        .pass_valid       (pass_valid),
        .pass_index       (pass_index),
        .pass_antenna     (pass_antenna),
        .pass_acc_i       (pass_acc_i),
        .pass_acc_q       (pass_acc_q),
        .busy             (busy)
    );

    // case data
    string       cases = "tests/cases/unit_correlator";
    string       inject = "";
    int          latency = 4;
    logic [31:0]  windows  [0:4095];
    logic [63:0]  replicas [0:511];
    logic [103:0] commands [0:63];
    logic [67:0]  expected [0:LAGS*63-1];
    int           command_count;

    initial begin
        void'($value$plusargs("cases=%s", cases));
        void'($value$plusargs("inject=%s", inject));
        void'($value$plusargs("latency=%d", latency));
        $readmemh({cases, "/windows.hex"}, windows);
        $readmemh({cases, "/replicas.hex"}, replicas);
        $readmemh({cases, "/commands.hex"}, commands);
        $readmemh({cases, "/expected.hex"}, expected);
        command_count = int'(commands[0]);
        if (latency < 1 || latency > MAX_LATENCY)
            $fatal(1, "latency %0d out of range", latency);
        $display("correlator_tb: LAG_LANES %0d, %0d passes, reader latency %0d, %0d commands, inject '%s'",
                 LAG_LANES, PASSES, latency, command_count, inject);
    end

    function automatic int flags_of(int k);
        return int'(commands[k+1][103:96]);
    endfunction

    // window reader stand-in with a latency of `latency` cycles
    logic                 pipe_valid [0:MAX_LATENCY-1];
    logic [31:0]          pipe_data  [0:MAX_LATENCY-1];
    logic [TAG_WIDTH-1:0] pipe_tag   [0:MAX_LATENCY-1];
    int                   request_count = 0;

    always @(posedge clk) begin
        logic [31:0] word;
        word = windows[{req_stream, req_index}];
        if (req_valid) begin
            request_count <= request_count + 1;
            if (inject == "sample" && request_count == 5000)
                word = word ^ 32'h0001_0000;
        end
        pipe_valid[0] <= req_valid && rst_n;
        pipe_data[0]  <= word;
        pipe_tag[0]   <= req_tag;
        for (int s = 1; s < MAX_LATENCY; s++) begin
            pipe_valid[s] <= pipe_valid[s-1] && rst_n;
            pipe_data[s]  <= pipe_data[s-1];
            pipe_tag[s]   <= pipe_tag[s-1];
        end
    end

    assign smp_valid = pipe_valid[latency-1];
    assign smp_i     = pipe_data[latency-1][31:16];
    assign smp_q     = pipe_data[latency-1][15:0];
    assign smp_tag   = pipe_tag[latency-1];

    // results
    int  errors = 0;
    int  cycle = 0;
    int  current_command = 0;
    int  current_pass = 0;
    int  last_pass_time = -1;
    int  accept_time [0:63];
    int  finish_time [0:63];
    bit  aborted_now = 1'b0;
    int  dropped_until = 0;
    int  writes_started = 0;
    int  lanes_checked = 0;

    always @(posedge clk)
        cycle <= cycle + 1;

    task automatic fail(input string message);
        errors++;
        if (errors <= 20)
            $display("ERROR cycle %0d: %s", cycle, message);
    endtask

    always @(posedge clk) begin
        if (rst_n && $isunknown({cmd_ready, req_valid, busy, pass_valid, rep_wready, smp_valid}))
            fail("unknown control output");
        if (aborted_now) begin
            while (current_command < command_count && (flags_of(current_command) & FLAG_DROPPED) != 0)
                current_command++;
            current_pass = 0;
        end
        if (pass_valid) begin
            if (current_command < dropped_until)
                fail("pass result of a dropped command after the abort or reset");
            if (current_command >= command_count) begin
                fail("pass result with no command left");
            end else begin
                int k;
                logic [1:0] antenna;
                k = current_command;
                antenna = commands[k+1][65:64];
                if (pass_index != current_pass[4:0])
                    fail($sformatf("command %0d: pass_index %0d, expected %0d", k, pass_index, current_pass));
                if (pass_antenna != antenna)
                    fail($sformatf("command %0d: pass_antenna %0d, expected %0d", k, pass_antenna, antenna));
                for (int j = 0; j < LAG_LANES; j++) begin
                    int lag;
                    logic [33:0] got_i;
                    logic [33:0] got_q;
                    lag = LAG_LANES * current_pass + j;
                    got_i = pass_acc_i[34*j +: 34];
                    got_q = pass_acc_q[34*j +: 34];
                    lanes_checked++;
                    if (got_i != expected[k*LAGS + lag][67:34] || got_q != expected[k*LAGS + lag][33:0])
                        fail($sformatf("command %0d pass %0d lane %0d (lag %0d): got %h %h, expected %h %h",
                                       k, current_pass, j, lag, got_i, got_q,
                                       expected[k*LAGS + lag][67:34], expected[k*LAGS + lag][33:0]));
                end
                if (last_pass_time >= 0 && cycle - last_pass_time < 256)
                    fail($sformatf("pass results only %0d cycles apart", cycle - last_pass_time));
                if (current_pass > 0 && cycle - last_pass_time != 256)
                    fail($sformatf("command %0d: passes %0d cycles apart within an antenna", k, cycle - last_pass_time));
                last_pass_time = cycle;
                current_pass++;
                if (current_pass == PASSES) begin
                    finish_time[k] = cycle;
                    current_pass = 0;
                    current_command++;
                end
            end
        end
    end

    // replica loads; cell 7 is written while replica memory 1 is being read
    int write_stalls = 0;

    task automatic write_replica(input int memory, input int address);
        rep_wvalid <= 1'b1;
        rep_wsel   <= memory[0];
        rep_waddr  <= address[7:0];
        rep_wdata  <= replicas[256*memory + address];
        @(posedge clk);
        while (!rep_wready) begin
            write_stalls++;
            @(posedge clk);
        end
        rep_wvalid <= 1'b0;
    endtask

    initial begin
        int first_memory_1;
        wait (rst_n);
        for (int a = 0; a < 256; a++)
            write_replica(0, a);
        for (int a = 0; a < (inject == "early_writes" ? 256 : 192); a++)
            write_replica(1, a);
        writes_started = 1;
        if (inject == "early_writes") begin
            writes_started = 2;
        end else begin
            first_memory_1 = 0;
            while (first_memory_1 < command_count && commands[first_memory_1+1][74] == 1'b0)
                first_memory_1++;
            wait (current_command == first_memory_1 && pass_valid);
            @(posedge clk);
            for (int a = 192; a < 256; a++)
                write_replica(1, a);
            writes_started = 2;
        end
    end

    // commands
    task automatic give_command(input int k);
        logic [103:0] entry;
        entry = commands[k+1];
        cmd_valid        <= 1'b1;
        cmd_stream       <= entry[90:88];
        cmd_shift        <= entry[87:80];
        cmd_cell         <= entry[74:72];
        cmd_antenna      <= entry[65:64];
        if (inject == "antenna" && k == 2)
            cmd_antenna  <= entry[65:64] ^ 2'd1;
        cmd_doppler      <= entry[63:32];
        cmd_doppler_rate <= entry[31:0];
        @(posedge clk);
        while (!cmd_ready)
            @(posedge clk);
        accept_time[k] = cycle;
        cmd_valid <= 1'b0;
    endtask

    initial begin
        repeat (10) @(posedge clk);
        rst_n <= 1'b1;
        wait (writes_started >= 1);
        @(posedge clk);
        for (int k = 0; k < command_count; k++) begin
            if ((flags_of(k) & FLAG_ISOLATED) != 0) begin
                while (busy || current_command < k)
                    @(posedge clk);
                repeat (5) @(posedge clk);
            end
            if (inject == "gap" && k == 2)
                repeat (2 * ANTENNA_CYCLES + 50) @(posedge clk);
            give_command(k);
            if ((flags_of(k) & FLAG_ABORTED) != 0 && (k + 1 >= command_count || (flags_of(k+1) & FLAG_ABORTED) == 0)) begin
                // the last dropped command is queued behind the running one
                while (cycle < accept_time[k-1] + 1000)
                    @(posedge clk);
                dropped_until = k + 1;
                if (inject != "noabort") begin
                    abort <= 1'b1;
                    aborted_now <= 1'b1;
                    @(posedge clk);
                    abort <= 1'b0;
                    aborted_now <= 1'b0;
                end
                check_idle("abort");
            end
            if ((flags_of(k) & FLAG_RESET) != 0) begin
                while (cycle < accept_time[k] + 1000)
                    @(posedge clk);
                dropped_until = k + 1;
                if (inject != "noreset")
                    rst_n <= 1'b0;
                aborted_now <= 1'b1;
                @(posedge clk);
                aborted_now <= 1'b0;
                repeat (3) @(posedge clk);
                check_idle("reset");
                rst_n <= 1'b1;
            end
        end
        while (current_command < command_count && cycle < 2000000)
            @(posedge clk);
        repeat (20) @(posedge clk);
        finish_checks();
    end

    // after an abort or reset: idle within a few cycles, no result until new work
    task automatic check_idle(input string cause);
        int idle_after;
        idle_after = -1;
        for (int c = 0; c < 300; c++) begin
            if (!busy && idle_after < 0)
                idle_after = c;
            if (pass_valid)
                fail($sformatf("pass result after the %s", cause));
            if (cause == "reset" && c == 2)
                break;
            @(posedge clk);
        end
        if (idle_after < 0 || idle_after > latency + 10)
            fail($sformatf("busy still high %0d cycles after the %s", idle_after < 0 ? 300 : idle_after, cause));
        else
            $display("%s: idle %0d cycles after it", cause, idle_after);
    endtask

    task automatic finish_checks();
        int steady;
        if (current_command < command_count)
            fail($sformatf("only %0d of %0d commands finished", current_command, command_count));
        if (write_stalls == 0)
            fail("no replica write had to wait for a read");
        if (writes_started != 2)
            fail("replica writes during reads never ran");
        $display("replica writes: %0d cycles waited for reads", write_stalls);

        // one antenna alone: from acceptance to its last pass result
        for (int k = 0; k < command_count; k++) begin
            if ((flags_of(k) & FLAG_ISOLATED) != 0 && (flags_of(k) & FLAG_DROPPED) == 0) begin
                int overhead;
                overhead = finish_time[k] - accept_time[k] - ANTENNA_CYCLES;
                $display("command %0d alone: %0d cycles, %0d beyond 256 x %0d + %0d",
                         k, finish_time[k] - accept_time[k], overhead, PASSES, LAG_LANES);
                if (overhead > OVERHEAD_LIMIT)
                    fail($sformatf("command %0d: overhead %0d cycles above %0d", k, overhead, OVERHEAD_LIMIT));
            end
        end

        // back to back: one antenna every 256 x PASSES + LAG_LANES cycles
        steady = 0;
        for (int k = 1; k < command_count; k++) begin
            if ((flags_of(k) & (FLAG_ISOLATED | FLAG_DROPPED)) == 0 && (flags_of(k-1) & FLAG_DROPPED) == 0) begin
                int interval;
                interval = finish_time[k] - finish_time[k-1];
                steady++;
                if (interval != ANTENNA_CYCLES)
                    fail($sformatf("command %0d: %0d cycles after command %0d, expected %0d",
                                   k, interval, k - 1, ANTENNA_CYCLES));
            end
        end
        $display("lane results checked: %0d", lanes_checked);
        if (lanes_checked == 0)
            fail("no lane result checked");
        if (steady == 0)
            fail("no back-to-back commands measured");
        $display("back to back: %0d antennas checked at %0d cycles each", steady, ANTENNA_CYCLES);

        if (errors == 0) begin
            $display("PASS correlator_tb LAG_LANES %0d latency %0d", LAG_LANES, latency);
            $finish;
        end else begin
            $fatal(1, "FAIL correlator_tb: %0d errors", errors);
        end
    endtask

    initial begin
        #3000000;
        $fatal(1, "FAIL correlator_tb: timeout");
    end

endmodule
