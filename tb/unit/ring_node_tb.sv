// Unit test of ring_node with the clock and reset tree of clock_control in func mode
`timescale 1ps / 1ps

module ring_node_tb;

    reg clk_dsp  = 1'b0;
    reg clk_smp  = 1'b0;
    reg clk_ring = 1'b0;

    // a held clock keeps a configuration transfer in flight
    reg dsp_hold = 1'b0;
    reg smp_hold = 1'b0;

    always #444 clk_dsp = dsp_hold ? 1'b0 : ~clk_dsp;
    always #509 clk_smp = smp_hold ? 1'b0 : ~clk_smp;
    always #2500 clk_ring = ~clk_ring;

    reg rst_dsp_n  = 1'b0;
    reg rst_smp_n  = 1'b0;
    reg rst_ring_n = 1'b0;

    wire dsp_clk;
    wire smp_clk;
    wire ring_clk;
    wire dsp_rst_n;
    wire dsp_smp_rst_n;
    wire dsp_ring_rst_n;
    wire smp_rst_n;
    wire smp_dsp_rst_n;
    wire smp_ring_rst_n;
    wire ring_rst_n;
    wire ring_dsp_rst_n;
    wire ring_smp_rst_n;

    clock_control u_clock_control (
        .clk_dsp        (clk_dsp),
        .clk_smp        (clk_smp),
        .clk_ring       (clk_ring),
        .tck_scan       (1'b0),
        .test_mode      (1'b0),
        .scan_en        (1'b0),
        .test_pulses    (1'b0),
        .rst_dsp_n      (rst_dsp_n),
        .rst_smp_n      (rst_smp_n),
        .rst_ring_n     (rst_ring_n),
        .dsp_clk        (dsp_clk),
        .smp_clk        (smp_clk),
        .ring_clk       (ring_clk),
        .dsp_rst_n      (dsp_rst_n),
        .dsp_smp_rst_n  (dsp_smp_rst_n),
        .dsp_ring_rst_n (dsp_ring_rst_n),
        .smp_rst_n      (smp_rst_n),
        .smp_dsp_rst_n  (smp_dsp_rst_n),
        .smp_ring_rst_n (smp_ring_rst_n),
        .ring_rst_n     (ring_rst_n),
        .ring_dsp_rst_n (ring_dsp_rst_n),
        .ring_smp_rst_n (ring_smp_rst_n)
    );

    reg         ring_in_valid = 1'b0;
    reg  [7:0]  ring_in_data = 8'h00;
    wire        ring_out_valid;
    wire [7:0]  ring_out_data;
    wire [7:0]  cfg_cell_en;
    wire [7:0]  cfg_cell_group;
    wire [2:0]  cfg_ref_cell0;
    wire [2:0]  cfg_ref_cell1;
    wire [3:0]  cfg_kp;
    wire [5:0]  cfg_ki;
    wire        cfg_loop_en;
    wire [15:0] cfg_thresh;
    wire [15:0] cfg_q_out;
    wire [15:0] cfg_q_in;
    wire [3:0]  cfg_n_out;
    wire [3:0]  cfg_n_in;
    wire [31:0] cfg_ref;
    wire [23:0] cfg_period;
    wire        cfg_ref_written;
    wire [3:0]  cfg_ref_epoch;
    wire        cfg_smp_update;
    reg  [34:0] status_smp = 35'd0;
    reg  [1:0]  status_smp_busy = 2'd0;
    reg  [34:0] status_dsp = 35'd0;

    ring_node dut (
        .ring_clk        (ring_clk),
        .ring_rst_n      (ring_rst_n),
        .ring_dsp_rst_n  (ring_dsp_rst_n),
        .ring_smp_rst_n  (ring_smp_rst_n),
        .dsp_clk         (dsp_clk),
        .dsp_rst_n       (dsp_rst_n),
        .dsp_ring_rst_n  (dsp_ring_rst_n),
        .smp_clk         (smp_clk),
        .smp_rst_n       (smp_rst_n),
        .smp_ring_rst_n  (smp_ring_rst_n),
        .ring_in_valid   (ring_in_valid),
        .ring_in_data    (ring_in_data),
        .ring_out_valid  (ring_out_valid),
        .ring_out_data   (ring_out_data),
        .cfg_cell_en     (cfg_cell_en),
        .cfg_cell_group  (cfg_cell_group),
        .cfg_ref_cell0   (cfg_ref_cell0),
        .cfg_ref_cell1   (cfg_ref_cell1),
        .cfg_kp          (cfg_kp),
        .cfg_ki          (cfg_ki),
        .cfg_loop_en     (cfg_loop_en),
        .cfg_thresh      (cfg_thresh),
        .cfg_q_out       (cfg_q_out),
        .cfg_q_in        (cfg_q_in),
        .cfg_n_out       (cfg_n_out),
        .cfg_n_in        (cfg_n_in),
        .cfg_ref         (cfg_ref),
        .cfg_period      (cfg_period),
        .cfg_ref_written (cfg_ref_written),
        .cfg_ref_epoch   (cfg_ref_epoch),
        .cfg_smp_update  (cfg_smp_update),
        .status_smp      (status_smp),
        .status_smp_busy (status_smp_busy),
        .status_dsp      (status_dsp)
    );

    integer errors = 0;

    task automatic fail(input [8*72-1:0] what);
        begin
            errors = errors + 1;
            $display("ERROR %0t: %0s", $time, what);
        end
    endtask

    // Reference register model, written from the register table
    reg [15:0] model [0:255];
    reg [15:0] model_count_high;
    reg [3:0]  model_epoch;
    reg        model_ref_written;

    task automatic model_reset;
        integer a;
        begin
            for (a = 0; a < 256; a = a + 1)
                model[a] = 16'h0000;
            model[8'h00] = 16'hA7C1;
            model[8'h02] = 16'h00F0;
            model[8'h03] = 16'h0040;
            model[8'h0C] = 16'h0011;
            model_count_high = 16'h0000;
            model_epoch = 4'd0;
            model_ref_written = 1'b0;
        end
    endtask

    function automatic [15:0] write_mask(input [7:0] address);
        case (address)
            8'h01, 8'h02, 8'h09, 8'h0C: write_mask = 16'h00FF;
            8'h03: write_mask = 16'h0077;
            8'h04: write_mask = 16'h83FF;
            8'h05, 8'h06, 8'h07, 8'h08, 8'h0A, 8'h0B: write_mask = 16'hFFFF;
            default: write_mask = 16'h0000;
        endcase
    endfunction

    function automatic [15:0] model_read(input [7:0] address);
        case (address)
            8'h10: model_read = {8'd0, status_dsp[18:16], status_smp_busy, status_smp[33:32], status_smp[34]};
            8'h11: model_read = status_smp[15:0];
            8'h12: model_read = model_count_high;
            8'h13: model_read = status_dsp[15:0];
            8'h14: model_read = status_dsp[34:19];
            default: model_read = model[address];
        endcase
    endfunction

    // Expected output stream: every input byte, one ring cycle later
    reg        expect_valid = 1'b0;
    reg [7:0]  expect_data = 8'h00;
    reg [1:0]  model_index = 2'd0;
    reg        model_read_hit = 1'b0;
    reg        model_write_hit = 1'b0;
    reg [7:0]  model_address = 8'h00;
    reg [7:0]  model_high = 8'h00;
    reg [15:0] model_response = 16'h0000;
    reg        model_in_reset = 1'b0;
    reg        model_started = 1'b0;
    integer    bytes_checked = 0;

    always @(posedge ring_clk) begin
        // check what the node drove in answer to the previous cycle
        // checks start once the synchronized ring reset is known
        if (model_in_reset) begin
            if (ring_out_valid !== 1'b0)
                fail("ring_out_valid not low after a cycle in reset");
        end else if (model_started) begin
            if (ring_out_valid !== expect_valid)
                fail("ring_out_valid differs");
            else if (expect_valid && ring_out_data !== expect_data) begin
                errors = errors + 1;
                $display("ERROR %0t: out byte %h, expected %h", $time, ring_out_data, expect_data);
            end
            if (expect_valid)
                bytes_checked = bytes_checked + 1;
        end

        // the model takes this cycle's byte
        model_in_reset = (ring_rst_n === 1'b0);
        if (model_in_reset)
            model_started = 1'b1;
        expect_valid = ring_in_valid;
        expect_data = ring_in_data;
        if (ring_rst_n !== 1'b1) begin
            model_reset;
            model_index = 2'd0;
            model_read_hit = 1'b0;
            model_write_hit = 1'b0;
        end else if (!ring_in_valid) begin
            model_index = 2'd0;
        end else begin
            case (model_index)
                2'd0: begin
                    model_read_hit = (ring_in_data == 8'h6A);
                    model_write_hit = (ring_in_data == 8'h2A);
                    if (model_read_hit)
                        expect_data = 8'hAA;
                end
                2'd1: begin
                    model_address = ring_in_data;
                end
                2'd2: begin
                    model_high = ring_in_data;
                    if (model_read_hit) begin
                        model_response = model_read(model_address);
                        expect_data = model_response[15:8];
                        if (model_address == 8'h11)
                            model_count_high = status_smp[31:16];
                    end
                end
                default: begin
                    if (model_read_hit)
                        expect_data = model_response[7:0];
                    if (model_write_hit && write_mask(model_address) != 16'h0000) begin
                        model[model_address] = {model_high, ring_in_data} & write_mask(model_address);
                        if (model_address == 8'h07) begin
                            model_epoch = model_epoch + 4'd1;
                            model_ref_written = 1'b1;
                        end
                    end
                end
            endcase
            model_index = model_index + 2'd1;
        end
    end

    // ring stimulus
    task automatic send_byte(input valid, input [7:0] data);
        begin
            @(posedge ring_clk);
            #100;
            ring_in_valid = valid;
            ring_in_data = data;
        end
    endtask

    task automatic idle(input integer cycles);
        integer k;
        begin
            for (k = 0; k < cycles; k = k + 1)
                send_byte(1'b0, $urandom);
        end
    endtask

    // frame of up to four bytes, without a gap after it
    task automatic frame(input [1:0] operation, input [5:0] node, input [7:0] address, input [15:0] data, input integer length);
        begin
            if (length > 0) send_byte(1'b1, {operation, node});
            if (length > 1) send_byte(1'b1, address);
            if (length > 2) send_byte(1'b1, data[15:8]);
            if (length > 3) send_byte(1'b1, data[7:0]);
        end
    endtask

    task automatic write_register(input [7:0] address, input [15:0] data);
        begin
            frame(2'd0, 6'h2A, address, data, 4);
            idle(1);
        end
    endtask

    task automatic read_register(input [7:0] address);
        begin
            frame(2'd1, 6'h2A, address, $urandom, 4);
            idle(1);
        end
    endtask

    task automatic wait_ns(input integer ns);
        begin
            #(ns * 1000);
        end
    endtask

    // configuration copies against the model
    task automatic check_dsp(input expect_default, input [8*24-1:0] when);
        reg [88:0] seen;
        reg [88:0] wanted;
        begin
            seen = {cfg_cell_en, cfg_cell_group, cfg_ref_cell0, cfg_ref_cell1, cfg_kp, cfg_ki, cfg_loop_en, cfg_thresh,
                    cfg_q_out, cfg_q_in, cfg_n_out, cfg_n_in};
            if (expect_default)
                wanted = {8'h00, 8'hF0, 3'd0, 3'd4, 4'd0, 6'd0, 1'b0, 16'h0000, 16'h0000, 16'h0000, 4'd1, 4'd1};
            else
                wanted = {model[1][7:0], model[2][7:0], model[3][2:0], model[3][6:4], model[4][3:0], model[4][9:4], model[4][15], model[5],
                          model[10], model[11], model[12][3:0], model[12][7:4]};
            if (seen !== wanted) begin
                errors = errors + 1;
                $display("ERROR %0t: dsp configuration %h, expected %h (%0s)", $time, seen, wanted, when);
            end
        end
    endtask

    task automatic check_smp(input expect_default, input [8*24-1:0] when);
        reg [60:0] seen;
        reg [60:0] wanted;
        begin
            seen = {cfg_ref, cfg_period, cfg_ref_epoch, cfg_ref_written};
            if (expect_default)
                wanted = 61'd0;
            else
                wanted = {model[7], model[6], model[9][7:0], model[8], model_epoch, model_ref_written};
            if (seen !== wanted) begin
                errors = errors + 1;
                $display("ERROR %0t: smp configuration %h, expected %h (%0s)", $time, seen, wanted, when);
            end
        end
    endtask

    // copies expected through a ring reset: the one held before it, or the
    // one of a write whose transfer the reset may or may not have cut off
    reg [88:0] dsp_before;
    reg [88:0] dsp_written;
    reg [60:0] smp_before;
    reg [60:0] smp_written;
    reg        kept_watch = 1'b0;
    reg        dsp_kept_failed = 1'b0;
    reg        smp_kept_failed = 1'b0;

    function automatic [88:0] dsp_seen;
        dsp_seen = {cfg_cell_en, cfg_cell_group, cfg_ref_cell0, cfg_ref_cell1, cfg_kp, cfg_ki, cfg_loop_en, cfg_thresh,
                    cfg_q_out, cfg_q_in, cfg_n_out, cfg_n_in};
    endfunction

    function automatic [60:0] smp_seen;
        smp_seen = {cfg_ref, cfg_period, cfg_ref_epoch, cfg_ref_written};
    endfunction

    function automatic [88:0] dsp_model;
        dsp_model = {model[1][7:0], model[2][7:0], model[3][2:0], model[3][6:4], model[4][3:0], model[4][9:4], model[4][15], model[5],
                     model[10], model[11], model[12][3:0], model[12][7:4]};
    endfunction

    function automatic [60:0] smp_model;
        smp_model = {model[7], model[6], model[9][7:0], model[8], model_epoch, model_ref_written};
    endfunction

    // one error for each reset at most
    always @(posedge dsp_clk) begin
        if (kept_watch && !dsp_kept_failed && dsp_seen() !== dsp_before && dsp_seen() !== dsp_written) begin
            dsp_kept_failed = 1'b1;
            errors = errors + 1;
            $display("ERROR %0t: dsp configuration %h in a ring reset, expected %h or %h", $time, dsp_seen(), dsp_before, dsp_written);
        end
    end

    always @(posedge smp_clk) begin
        if (kept_watch && !smp_kept_failed && smp_seen() !== smp_before && smp_seen() !== smp_written) begin
            smp_kept_failed = 1'b1;
            errors = errors + 1;
            $display("ERROR %0t: smp configuration %h in a ring reset, expected %h or %h", $time, smp_seen(), smp_before, smp_written);
        end
    end

    task automatic watch_kept;
        begin
            dsp_before = dsp_model();
            smp_before = smp_model();
            dsp_written = dsp_before;
            smp_written = smp_before;
            dsp_kept_failed = 1'b0;
            smp_kept_failed = 1'b0;
            kept_watch = 1'b1;
        end
    endtask

    task automatic read_all;
        integer a;
        begin
            for (a = 0; a <= 8'h14; a = a + 1)
                read_register(a);
            read_register(8'h3F);
            read_register(8'hFF);
        end
    endtask

    task automatic write_random;
        integer a;
        begin
            for (a = 1; a <= 12; a = a + 1)
                write_register(a, $urandom);
        end
    endtask

    integer smp_updates = 0;
    reg     smp_update_written = 1'b0;

    always @(posedge smp_clk) begin
        if (cfg_smp_update) begin
            smp_updates = smp_updates + 1;
            smp_update_written = cfg_ref_written;
        end
    end

    integer dsp_updates = 0;

    always @(posedge dsp_clk) begin
        if (dut.u_dsp_config_rx.valid)
            dsp_updates = dsp_updates + 1;
    end

    // ring outputs after each clk_ring edge counted from a reset release
    integer    release_edge = -1;
    reg        after_valid [0:15];
    reg [7:0]  after_data [0:15];

    always @(posedge ring_clk) begin
        if (release_edge >= 0 && release_edge < 15) begin
            release_edge = release_edge + 1;
            #1;
            after_valid[release_edge] = ring_out_valid;
            after_data[release_edge] = ring_out_data;
        end
    end

    // status age: the time at which each count value was replaced
    reg        age_run = 1'b0;
    realtime   dsp_left [0:65535];
    realtime   smp_left [0:65535];
    realtime   dsp_age_max = 0;
    realtime   smp_age_max = 0;
    realtime   dsp_age_bound = 6 * 5000 + 3 * 888;
    realtime   smp_age_bound = 6 * 5000 + 3 * 1018;
    realtime   age_start = 0;
    integer    age_edges = 0;

    always @(posedge dsp_clk) begin
        if (age_run) begin
            dsp_left[status_dsp[15:0]] = $realtime;
            status_dsp[15:0] <= status_dsp[15:0] + 16'd1;
        end
    end

    always @(posedge smp_clk) begin
        if (age_run) begin
            smp_left[status_smp[15:0]] = $realtime;
            status_smp[15:0] <= status_smp[15:0] + 16'd1;
        end
    end

    always @(posedge ring_clk) begin
        if (!age_run) begin
            age_start = $realtime + 300000;
        end else if ($realtime > age_start) begin
            age_edges = age_edges + 1;
            if (dut.dsp_status_copy[15:0] != status_dsp[15:0] && $realtime - dsp_left[dut.dsp_status_copy[15:0]] > dsp_age_max)
                dsp_age_max = $realtime - dsp_left[dut.dsp_status_copy[15:0]];
            if (dut.smp_status_copy[15:0] != status_smp[15:0] && $realtime - smp_left[dut.smp_status_copy[15:0]] > smp_age_max)
                smp_age_max = $realtime - smp_left[dut.smp_status_copy[15:0]];
        end
    end

    integer k;
    integer n;
    integer updates_before;
    integer dsp_updates_before;
    integer taken_in_reset = 0;

    initial begin
        model_reset;

        // in reset the node forwards nothing, even with bytes arriving
        fork
            begin
                for (n = 0; n < 30; n = n + 1)
                    send_byte(1'b1, $urandom);
                send_byte(1'b0, 8'h00);
            end
        join
        wait_ns(100);
        rst_dsp_n = 1'b1;
        rst_smp_n = 1'b1;
        rst_ring_n = 1'b1;

        // first cycle after the ring reset ends: a read of ID
        @(posedge ring_rst_n);
        #100;
        ring_in_valid = 1'b1;
        ring_in_data = 8'h6A;
        send_byte(1'b1, 8'h00);
        send_byte(1'b1, 8'h12);
        send_byte(1'b1, 8'h34);
        idle(2);
        wait_ns(200);
        check_dsp(1'b1, "after reset");
        check_smp(1'b1, "after reset");
        read_all;

        // writes and read-back, then the copies in both domains
        write_random;
        read_all;
        wait_ns(300);
        check_dsp(1'b0, "after writes");
        check_smp(1'b0, "after writes");

        // frames for other nodes, responses and no-ops pass unchanged
        for (n = 0; n < 40; n = n + 1)
            frame($urandom, (n % 3 == 0) ? 6'h2A : $urandom, $urandom % 16, $urandom, 4);
        idle(1);
        frame(2'd0, 6'h2B, 8'h01, 16'h00FF, 4);
        frame(2'd0, 6'h0A, 8'h01, 16'h00FF, 4);
        frame(2'd2, 6'h2A, 8'h01, 16'h00FF, 4);
        frame(2'd3, 6'h2A, 8'h01, 16'h00FF, 4);
        idle(1);
        read_all;

        // partial frames have no effect
        for (n = 0; n < 4; n = n + 1) begin
            frame(2'd0, 6'h2A, 8'h01, 16'h00A5, n);
            idle(1);
            frame(2'd0, 6'h2A, 8'h07, 16'h5A5A, n);
            idle(1);
        end
        frame(2'd1, 6'h2A, 8'h00, 16'h0000, 1);
        idle(1);
        frame(2'd1, 6'h2A, 8'h00, 16'h0000, 3);
        idle(1);
        read_all;
        wait_ns(300);
        check_dsp(1'b0, "after partial frames");
        check_smp(1'b0, "after partial frames");

        // back-to-back writes while the first transfer is still in flight
        frame(2'd0, 6'h2A, 8'h01, 16'h0011, 4);
        frame(2'd0, 6'h2A, 8'h01, 16'h0022, 4);
        frame(2'd0, 6'h2A, 8'h02, 16'h0033, 4);
        frame(2'd0, 6'h2A, 8'h06, 16'h1111, 4);
        frame(2'd0, 6'h2A, 8'h07, 16'h2222, 4);
        frame(2'd0, 6'h2A, 8'h07, 16'h3333, 4);
        frame(2'd1, 6'h2A, 8'h01, 16'h0000, 4);
        idle(1);
        wait_ns(300);
        check_dsp(1'b0, "after back-to-back writes");
        check_smp(1'b0, "after back-to-back writes");
        for (k = 0; k < 6; k = k + 1) begin
            write_register(8'h01, $urandom);
            idle(k);
        end
        wait_ns(300);
        check_dsp(1'b0, "after writes at spacings");

        // writes while the previous transfer waits for a stopped receiving clock
        dsp_hold = 1'b1;
        smp_hold = 1'b1;
        write_register(8'h01, 16'h0044);
        write_register(8'h06, 16'h4444);
        idle(4);
        write_register(8'h01, 16'h0055);
        write_register(8'h04, 16'h8123);
        write_register(8'h08, 16'h5555);
        write_register(8'h07, 16'h0202);
        idle(4);
        dsp_hold = 1'b0;
        smp_hold = 1'b0;
        wait_ns(300);
        check_dsp(1'b0, "after writes in flight");
        check_smp(1'b0, "after writes in flight");

        // status read-back; COUNT0_HI keeps the sample taken with COUNT0_LO
        status_smp = {1'b1, 2'b10, 32'h1234_5678};
        status_smp_busy = 2'b01;
        status_dsp = {8'hC3, 8'h5A, 2'b10, 1'b1, 16'hBEEF};
        wait_ns(200);
        read_register(8'h10);
        read_register(8'h11);
        status_smp[31:0] = 32'h9ABC_DEF0;
        status_dsp[18:17] = 2'b01;
        wait_ns(200);
        read_register(8'h12);
        read_register(8'h13);
        read_register(8'h14);
        read_register(8'h10);
        read_register(8'h11);
        read_register(8'h12);

        // the new registers alone: every bit, and writes to the read-only ones ignored
        for (n = 8'h0A; n <= 8'h0C; n = n + 1) begin
            write_register(n, 16'hFFFF);
            read_register(n);
            write_register(n, 16'h0000);
            read_register(n);
            write_register(n, 16'h5AA5 ^ (n * 16'h0101));
            read_register(n);
        end
        write_register(8'h14, 16'h1234);
        write_register(8'h10, 16'h00C0);
        read_register(8'h14);
        read_register(8'h10);
        wait_ns(300);
        check_dsp(1'b0, "after threshold writes");

        // Status age. Both status inputs count their own clock's cycles, and at
        // every clk_ring edge the copy that a read would return is looked up:
        // its age is the time since that count was replaced. Without a late
        // synchronizer sample the round trip bounds it to six clk_ring periods
        // and three of the sending clock.
        age_run = 1'b1;
        wait_ns(20000);
        age_run = 1'b0;
        $display("status age at a ring read: clk_dsp status at most %0.2f ns (bound %0.2f), clk_smp status at most %0.2f ns (bound %0.2f), over %0d edges",
                 dsp_age_max / 1000.0, dsp_age_bound / 1000.0, smp_age_max / 1000.0, smp_age_bound / 1000.0, age_edges);
        if (dsp_age_max > dsp_age_bound || smp_age_max > smp_age_bound || age_edges < 3000)
            fail("status copy older than the handshake round trip");
        status_dsp = {8'hC3, 8'h5A, 2'b10, 1'b1, 16'hBEEF};
        status_smp = {1'b1, 2'b10, 32'h1234_5678};
        wait_ns(200);

        // clk_dsp reset alone, with a write during it
        write_random;
        wait_ns(300);
        updates_before = smp_updates;
        rst_dsp_n = 1'b0;
        wait_ns(50);
        check_dsp(1'b1, "in dsp reset");
        check_smp(1'b0, "in dsp reset");
        write_register(8'h01, 16'h00C3);
        write_register(8'h05, 16'h7777);
        wait_ns(50);
        rst_dsp_n = 1'b1;
        wait_ns(300);
        check_dsp(1'b0, "after dsp reset");
        check_smp(1'b0, "after dsp reset");
        read_all;

        // clk_smp reset alone, with a REF_HI write during it
        rst_smp_n = 1'b0;
        wait_ns(50);
        check_smp(1'b1, "in smp reset");
        check_dsp(1'b0, "in smp reset");
        write_register(8'h07, 16'h4444);
        wait_ns(50);
        updates_before = smp_updates;
        rst_smp_n = 1'b1;
        wait_ns(300);
        check_smp(1'b0, "after smp reset");
        check_dsp(1'b0, "after smp reset");
        if (smp_updates == updates_before)
            fail("no configuration update after the smp reset");

        // both fast domains together, then an access in the first ring cycle after
        rst_dsp_n = 1'b0;
        rst_smp_n = 1'b0;
        wait_ns(100);
        rst_dsp_n = 1'b1;
        rst_smp_n = 1'b1;
        wait_ns(300);
        check_dsp(1'b0, "after dsp and smp reset");
        check_smp(1'b0, "after dsp and smp reset");

        // A ring reset returns the registers to their reset values, REF_HI
        // count included. Both copies keep the configuration until the reset
        // values are sent after the release.
        write_random;
        wait_ns(300);
        watch_kept;
        rst_ring_n = 1'b0;
        for (n = 0; n < 24; n = n + 1)
            send_byte(1'b1, $urandom);
        send_byte(1'b0, 8'h00);
        wait_ns(30);
        rst_ring_n = 1'b1;
        @(posedge ring_rst_n);
        kept_watch = 1'b0;
        #100;
        ring_in_valid = 1'b1;
        ring_in_data = 8'h2A;
        send_byte(1'b1, 8'h02);
        send_byte(1'b1, 8'h00);
        send_byte(1'b1, 8'h0F);
        idle(1);
        wait_ns(300);
        check_dsp(1'b0, "after ring reset");
        check_smp(1'b0, "after ring reset");
        read_all;
        write_register(8'h07, 16'h0001);
        wait_ns(300);
        check_smp(1'b0, "after REF_HI write");

        // rst_ring_n alone, with both copies away from the reset values: no
        // update in either domain during the reset
        write_random;
        write_register(8'h07, 16'h1234);
        wait_ns(300);
        check_dsp(1'b0, "before a ring reset");
        check_smp(1'b0, "before a ring reset");
        watch_kept;
        updates_before = smp_updates;
        dsp_updates_before = dsp_updates;
        rst_ring_n = 1'b0;
        wait_ns(100);
        if (smp_updates != updates_before || dsp_updates != dsp_updates_before)
            fail("configuration update during the ring reset");

        // Released a quarter period after an edge, the node leaves reset on
        // the fourth edge: bytes on edges 1 to 3 are not forwarded, and a read
        // of ID that starts on edge 4 is forwarded and answered
        @(posedge clk_ring);
        #1250;
        rst_ring_n = 1'b1;
        release_edge = 0;
        fork
            begin
                @(posedge ring_rst_n);
                kept_watch = 1'b0;
            end
        join_none
        updates_before = smp_updates;
        dsp_updates_before = dsp_updates;
        ring_in_valid = 1'b1;
        ring_in_data = 8'h6A;
        send_byte(1'b1, 8'h10);
        send_byte(1'b1, 8'h00);
        send_byte(1'b1, 8'h6A);
        send_byte(1'b1, 8'h00);
        send_byte(1'b1, 8'h00);
        send_byte(1'b1, 8'h00);
        idle(4);
        for (n = 1; n <= 3; n = n + 1)
            if (after_valid[n] !== 1'b0)
                fail("ring_out_valid high after an edge in reset");
        if (after_valid[4] !== 1'b1 || after_data[4] !== 8'hAA || after_valid[5] !== 1'b1 || after_data[5] !== 8'h00)
            fail("read starting on the fourth edge after the release not forwarded as a response");
        if (after_valid[6] !== 1'b1 || after_data[6] !== 8'hA7 || after_valid[7] !== 1'b1 || after_data[7] !== 8'hC1)
            fail("read starting on the fourth edge after the release not answered with the ID");
        release_edge = -1;

        // and then both domains get the reset values once more
        wait_ns(300);
        check_dsp(1'b1, "after a ring reset alone");
        check_smp(1'b1, "after a ring reset alone");
        if (dsp_updates != dsp_updates_before + 1)
            fail("not one clk_dsp configuration transfer after the ring reset");
        if (smp_updates != updates_before + 1 || smp_update_written !== 1'b0)
            fail("not one clk_smp configuration transfer of the reset values after the ring reset");

        // A ring reset in each cycle of a configuration transfer, 1 ns apart
        // from the last byte of a write frame until the write has long been
        // taken, once for each domain: until the release each copy shows the
        // configuration before the write or after it, and then the reset values.
        for (n = 0; n < 96; n = n + 1) begin
            write_register(8'h07, 16'h0101 * n);
            write_register(8'h01, 16'h00F0 ^ n);
            write_register(8'h08, 16'h3000 + n);
            wait_ns(300);
            watch_kept;
            if (n % 2 == 0) begin
                frame(2'd0, 6'h2A, 8'h01, 16'h000F ^ n, 4);
                dsp_written[88:81] = 8'h0F ^ n;
            end else begin
                frame(2'd0, 6'h2A, 8'h06, 16'hA000 + n, 4);
                smp_written[44:29] = 16'hA000 + n;
            end
            @(posedge ring_clk);
            #100;
            ring_in_valid = 1'b0;
            wait_ns(n / 2);
            rst_ring_n = 1'b0;
            wait_ns(100);
            updates_before = smp_updates;
            dsp_updates_before = dsp_updates;
            rst_ring_n = 1'b1;
            @(posedge ring_rst_n);
            kept_watch = 1'b0;
            if (n % 2 == 0 ? dsp_seen() === dsp_written : smp_seen() === smp_written)
                taken_in_reset = taken_in_reset + 1;
            wait_ns(300);
            check_dsp(1'b1, "after a ring reset in a transfer");
            check_smp(1'b1, "after a ring reset in a transfer");
            if (dsp_updates != dsp_updates_before + 1 || smp_updates != updates_before + 1)
                fail("not one transfer in each domain after a ring reset in a transfer");
        end
        $display("ring resets in a transfer: %0d of 96 with the write taken before the release", taken_in_reset);
        if (taken_in_reset == 0 || taken_in_reset == 96)
            fail("ring resets in a transfer all on one side of the write");

        // all three together, then random traffic
        rst_dsp_n = 1'b0;
        rst_smp_n = 1'b0;
        rst_ring_n = 1'b0;
        wait_ns(100);
        rst_dsp_n = 1'b1;
        rst_smp_n = 1'b1;
        rst_ring_n = 1'b1;
        wait_ns(200);
        check_dsp(1'b1, "after all resets");
        check_smp(1'b1, "after all resets");
        for (n = 0; n < 200; n = n + 1) begin
            frame($urandom % 4, ($urandom % 2) ? 6'h2A : $urandom, $urandom % 20, $urandom, 1 + $urandom % 4);
            if ($urandom % 3 == 0)
                idle(1);
        end
        idle(2);
        wait_ns(300);
        check_dsp(1'b0, "after random traffic");
        check_smp(1'b0, "after random traffic");

        $display("bytes checked %0d, errors %0d", bytes_checked, errors);
        if (errors != 0 || bytes_checked < 1000)
            $fatal(1, "BENCH FAIL");
        $display("BENCH PASS");
        $finish(0);
    end

endmodule
