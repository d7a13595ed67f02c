// Unit testbench of the two capture channels and the window reader
`timescale 1ps/10fs

module capture_tb;

    localparam int READ_LATENCY = 5;

    logic smp_clk = 1'b0;
    logic dsp_clk = 1'b0;
    longint dsp_cycle = 0;

    always #508.63 smp_clk = ~smp_clk;
    always #444.44 dsp_clk = ~dsp_clk;

    always @(posedge dsp_clk) dsp_cycle <= dsp_cycle + 1;

    string fault = "";
    int errors = 0;

    task automatic check(input bit ok, input string name, input string what);
        if (!ok) begin
            errors++;
            $display("FAIL %s: %s (dsp cycle %0d)", name, what, dsp_cycle);
        end
    endtask

    logic smp_rst_n = 1'b0;
    logic dsp_rst_n = 1'b0;

    // Write bus as the placer drives it
    logic [1:0]  cap_wvalid = 2'b00;
    logic [2:0]  cap_wmacro = 3'd0;
    logic [6:0]  cap_waddr = 7'd0;
    logic        cap_whalf = 1'b0;
    logic [31:0] cap_wdata = 32'd0;

    // Reader
    logic        req_valid = 1'b0;
    logic [2:0]  req_stream = 3'd0;
    logic [8:0]  req_index = 9'd0;
    logic [11:0] req_tag = 12'd0;
    wire         smp_valid;
    wire [15:0]  smp_i;
    wire [15:0]  smp_q;
    wire [11:0]  smp_tag;
    wire [1:0]   rd_valid;
    wire [5:0]   rd_macro;
    wire [13:0]  rd_addr;
    wire [127:0] rd_data;

    capture_channel u_capture_west (
        .smp_clk   (smp_clk),
        .smp_rst_n (smp_rst_n),
        .dsp_clk   (dsp_clk),
        .dsp_rst_n (dsp_rst_n),
        .wvalid    (cap_wvalid[0]),
        .wmacro    (cap_wmacro),
        .waddr     (cap_waddr),
        .whalf     (cap_whalf),
        .wdata     (cap_wdata),
        .rd_valid  (rd_valid[0]),
        .rd_macro  (rd_macro[2:0]),
        .rd_addr   (rd_addr[6:0]),
        .rd_data   (rd_data[63:0])
    );

    capture_channel u_capture_east (
        .smp_clk   (smp_clk),
        .smp_rst_n (smp_rst_n),
        .dsp_clk   (dsp_clk),
        .dsp_rst_n (dsp_rst_n),
        .wvalid    (cap_wvalid[1]),
        .wmacro    (cap_wmacro),
        .waddr     (cap_waddr),
        .whalf     (cap_whalf),
        .wdata     (cap_wdata),
        .rd_valid  (rd_valid[1]),
        .rd_macro  (rd_macro[5:3]),
        .rd_addr   (rd_addr[13:7]),
        .rd_data   (rd_data[127:64])
    );

    window_reader #(
        .TAG_WIDTH (12)
    ) u_window_reader (
        .dsp_clk    (dsp_clk),
        .dsp_rst_n  (dsp_rst_n),
        .req_valid  (req_valid),
        .req_stream (req_stream),
        .req_index  (req_index),
        .req_tag    (req_tag),
        .smp_valid  (smp_valid),
        .smp_i      (smp_i),
        .smp_q      (smp_q),
        .smp_tag    (smp_tag),
        .rd_valid   (rd_valid),
        .rd_macro   (rd_macro),
        .rd_addr    (rd_addr),
        .rd_data    (rd_data)
    );

    // Reference contents: stream, sample
    bit [31:0] window[8][512];

    function automatic bit [31:0] pattern(input int s, input int j, input int pass);
        return {pass[3:0], s[2:0], j[8:0], 16'hA5C3 ^ (j[15:0] * 16'd40503) ^ {s[7:0], pass[7:0]}};
    endfunction

    task automatic write_sample(input int s, input int j, input bit [31:0] word);
        @(negedge smp_clk);
        cap_wvalid = 2'b00;
        cap_wvalid[s / 4] = 1'b1;
        cap_wmacro = {s[1:0], j[8]};
        cap_waddr = j[7:1];
        cap_whalf = j[0];
        cap_wdata = word;
    endtask

    task automatic write_idle();
        @(negedge smp_clk);
        cap_wvalid = 2'b00;
    endtask

    // Every sample of every stream, in an order that alternates channels and halves
    task automatic fill_all(input int pass);
        for (int j = 0; j < 512; j++) begin
            for (int s = 0; s < 8; s++) begin
                int k;
                k = (s % 2 == 0) ? s / 2 : 4 + s / 2;
                window[k][j] = pattern(k, j, pass);
                write_sample(k, j, window[k][j]);
            end
        end
        write_idle();
        repeat (4) write_idle();
    endtask

    // Reads and their answers
    string     timing_name = "latency";
    string     contents_name = "contents";
    longint    expected_cycle[$];
    bit [11:0] expected_tag[$];
    bit [31:0] expected_word[$];

    always @(negedge dsp_clk) begin
        if (expected_cycle.size() > 0 && expected_cycle[0] < dsp_cycle) begin
            check(0, timing_name, $sformatf("no sample for tag %h in cycle %0d", expected_tag[0], expected_cycle[0]));
            void'(expected_cycle.pop_front());
            void'(expected_tag.pop_front());
            void'(expected_word.pop_front());
        end
        if (smp_valid !== 1'b0) begin
            if (expected_cycle.size() > 0 && expected_cycle[0] == dsp_cycle) begin
                check(smp_tag == expected_tag[0], "tag", $sformatf("tag %h, expected %h", smp_tag, expected_tag[0]));
                check({smp_i, smp_q} == expected_word[0], contents_name,
                      $sformatf("stream %0d sample %0d read %h, expected %h", expected_tag[0][11:9], expected_tag[0][8:0],
                                {smp_i, smp_q}, expected_word[0]));
                void'(expected_cycle.pop_front());
                void'(expected_tag.pop_front());
                void'(expected_word.pop_front());
            end else begin
                check(0, timing_name, $sformatf("sample %b in cycle %0d not expected", smp_valid, dsp_cycle));
            end
        end
    end

    task automatic read_sample(input int s, input int j, input bit answered);
        @(negedge dsp_clk);
        req_valid = 1'b1;
        req_stream = s[2:0];
        req_index = j[8:0];
        req_tag = {s[2:0], j[8:0]};
        if (fault == "tag" && s == 3 && j == 17)
            req_tag = 12'd0;
        if (answered) begin
            expected_cycle.push_back(dsp_cycle + ((fault == "latency") ? READ_LATENCY - 1 : READ_LATENCY));
            expected_tag.push_back({s[2:0], j[8:0]});
            expected_word.push_back((fault == "contents" && s == 5 && j == 301) ? ~window[s][j] : window[s][j]);
        end
    endtask

    task automatic read_idle();
        @(negedge dsp_clk);
        req_valid = 1'b0;
    endtask

    task automatic drain();
        read_idle();
        repeat (READ_LATENCY + 2) @(negedge dsp_clk);
        check(expected_cycle.size() == 0, "latency", "answers outstanding");
    endtask

    int unsigned seed = 1;

    initial begin
        void'($value$plusargs("fault=%s", fault));
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        repeat (4) @(posedge smp_clk);
        #1;
        smp_rst_n = 1'b1;
        @(posedge dsp_clk);
        #1;
        dsp_rst_n = 1'b1;

        // Every word of all sixteen macros, read back in order and back to back
        fill_all(1);
        for (int s = 0; s < 8; s++) begin
            for (int j = 0; j < 512; j++)
                read_sample(s, j, 1'b1);
        end
        drain();

        // Random order with gaps, channels mixed
        for (int n = 0; n < 3000; n++) begin
            if ($urandom_range(3) == 0)
                read_idle();
            read_sample($urandom_range(7), $urandom_range(511), 1'b1);
        end
        drain();

        // clk_dsp reset in mid-read: reads in flight and during the reset give
        // nothing, and a read in the first cycle after the reset is answered
        timing_name = "dsp_reset";
        for (int j = 0; j < 40; j++)
            read_sample(j % 8, j, 1'b1);
        @(negedge dsp_clk);
        req_valid = 1'b1;
        req_stream = 3'd4;
        req_index = 9'd77;
        if (fault != "dsp_reset") begin
            dsp_rst_n = 1'b0;
            for (int n = 0; n < expected_cycle.size(); n++) begin
                if (expected_cycle[n] > dsp_cycle)
                    expected_cycle[n] = -1;
            end
            while (expected_cycle.size() > 0 && expected_cycle[expected_cycle.size() - 1] < 0) begin
                void'(expected_cycle.pop_back());
                void'(expected_tag.pop_back());
                void'(expected_word.pop_back());
            end
            repeat (120) read_sample($urandom_range(7), $urandom_range(511), 1'b0);
            @(posedge dsp_clk);
            #1;
            dsp_rst_n = 1'b1;
        end else begin
            repeat (120) read_sample($urandom_range(7), $urandom_range(511), 1'b0);
        end
        #1;
        req_tag = {3'd2, 9'd300};
        req_stream = 3'd2;
        req_index = 9'd300;
        expected_cycle.push_back(dsp_cycle + READ_LATENCY);
        expected_tag.push_back({3'd2, 9'd300});
        expected_word.push_back(window[2][300]);
        @(posedge dsp_clk);
        read_sample(6, 511, 1'b1);
        drain();
        timing_name = "latency";

        // clk_smp reset in mid-write: a write offered during the reset is not
        // done, and one in the first cycle after it is
        contents_name = "smp_reset";
        for (int j = 0; j < 20; j++) begin
            window[1][j] = pattern(1, j, 2);
            write_sample(1, j, window[1][j]);
        end
        @(posedge smp_clk);
        #1;
        if (fault != "smp_reset")
            smp_rst_n = 1'b0;
        for (int j = 20; j < 140; j++)
            write_sample(1, j, pattern(1, j, 3));
        @(posedge smp_clk);
        #1;
        smp_rst_n = 1'b1;
        window[1][140] = pattern(1, 140, 2);
        cap_wvalid = 2'b01;
        cap_wmacro = {2'd1, 1'b0};
        cap_waddr = 7'd70;
        cap_whalf = 1'b0;
        cap_wdata = window[1][140];
        @(posedge smp_clk);
        write_idle();
        repeat (4) write_idle();
        for (int j = 0; j < 160; j++)
            read_sample(1, j, 1'b1);
        drain();

        if (errors != 0)
            $fatal(1, "capture_tb: %0d checks failed (fault=%s)", errors, fault);
        $display("PASS capture_tb fault=%s", fault);
        $finish;
    end

    initial begin
        #200000000;
        $fatal(1, "capture_tb: timeout");
    end

endmodule
