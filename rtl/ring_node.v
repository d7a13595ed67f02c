// Register ring node 0x2A. Every byte is forwarded one clk_ring cycle later;
// a read to this node leaves as a read response with the register in bytes 2
// and 3, and a complete write frame updates the register as its last byte
// passes. The configuration reaches clk_dsp and clk_smp as held copies behind
// toggle handshakes and is sent again after every write and every reset of a
// receiving domain. A ring reset clears the handshakes but keeps the copies,
// which take the reset values when they are sent after the release. Status
// returns the same way.
module ring_node (
    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire        ring_dsp_rst_n,
    input  wire        ring_smp_rst_n,
    input  wire        dsp_clk,
    input  wire        dsp_rst_n,
    input  wire        dsp_ring_rst_n,
    input  wire        smp_clk,
    input  wire        smp_rst_n,
    input  wire        smp_ring_rst_n,
    input  wire        ring_in_valid,
    input  wire [7:0]  ring_in_data,
    output reg         ring_out_valid,
    output reg  [7:0]  ring_out_data,
    output wire [7:0]  cfg_cell_en,
    output wire [7:0]  cfg_cell_group,
    output wire [2:0]  cfg_ref_cell0,
    output wire [2:0]  cfg_ref_cell1,
    output wire [3:0]  cfg_kp,
    output wire [5:0]  cfg_ki,
    output wire        cfg_loop_en,
    output wire [15:0] cfg_thresh,
    output wire [15:0] cfg_q_out,
    output wire [15:0] cfg_q_in,
    output wire [3:0]  cfg_n_out,
    output wire [3:0]  cfg_n_in,
    output wire [31:0] cfg_ref,
    output wire [23:0] cfg_period,
    output wire        cfg_ref_written,
    output wire [3:0]  cfg_ref_epoch,
    output wire        cfg_smp_update,
    input  wire [34:0] status_smp,
    input  wire [1:0]  status_smp_busy,
    input  wire [34:0] status_dsp
);

    localparam [5:0] NODE          = 6'h2A;
    localparam [1:0] OP_WRITE      = 2'd0;
    localparam [1:0] OP_READ       = 2'd1;
    localparam [1:0] OP_RESPONSE   = 2'd2;

    // frame position and decode
    reg  [1:0]  byte_index;
    reg         frame_read;
    reg         frame_write;
    reg  [7:0]  frame_address;
    reg  [7:0]  frame_data_high;
    reg  [7:0]  response_low;
    wire [15:0] read_data;
    wire        node_match;
    wire        read_request;
    wire        register_read;
    wire        register_write;

    assign node_match     = (ring_in_data[5:0] == NODE);
    assign read_request   = ring_in_valid && (byte_index == 2'd0) && node_match && (ring_in_data[7:6] == OP_READ);
    assign register_read  = ring_in_valid && (byte_index == 2'd2) && frame_read;
    assign register_write = ring_in_valid && (byte_index == 2'd3) && frame_write;

    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            byte_index      <= 2'd0;
            frame_read      <= 1'b0;
            frame_write     <= 1'b0;
            frame_address   <= 8'h00;
            frame_data_high <= 8'h00;
            response_low    <= 8'h00;
        end else if (!ring_in_valid) begin
            byte_index  <= 2'd0;
            frame_read  <= 1'b0;
            frame_write <= 1'b0;
        end else begin
            byte_index <= byte_index + 2'd1;
            case (byte_index)
                2'd0: begin
                    frame_read  <= read_request;
                    frame_write <= node_match && (ring_in_data[7:6] == OP_WRITE);
                end
                2'd1: begin
                    frame_address <= ring_in_data;
                end
                2'd2: begin
                    frame_data_high <= ring_in_data;
                    response_low    <= read_data[7:0];
                end
                default: begin
                    frame_read  <= 1'b0;
                    frame_write <= 1'b0;
                end
            endcase
        end
    end

    // forwarding, with the response substituted in flight
    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            ring_out_valid <= 1'b0;
            ring_out_data  <= 8'h00;
        end else begin
            ring_out_valid <= ring_in_valid;
            if (read_request)
                ring_out_data <= {OP_RESPONSE, ring_in_data[5:0]};
            else if (register_read)
                ring_out_data <= read_data[15:8];
            else if (ring_in_valid && byte_index == 2'd3 && frame_read)
                ring_out_data <= response_low;
            else
                ring_out_data <= ring_in_data;
        end
    end

    // registers
    wire [7:0]  cell_en;
    wire [7:0]  cell_group;
    wire [2:0]  ref_cell0;
    wire [2:0]  ref_cell1;
    wire [3:0]  kp;
    wire [5:0]  ki;
    wire        loop_en;
    wire [15:0] thresh;
    wire [15:0] q_out;
    wire [15:0] q_in;
    wire [3:0]  n_out;
    wire [3:0]  n_in;
    wire [31:0] ref_sample;
    wire [23:0] period;
    wire [3:0]  ref_epoch;
    wire        ref_written;
    wire        dsp_written;
    wire        smp_written;
    wire [36:0] smp_status_copy;
    wire [34:0] dsp_status_copy;

    ring_registers u_registers (
        .clk             (ring_clk),
        .rst_n           (ring_rst_n),
        .write           (register_write),
        .read            (register_read),
        .address         (frame_address),
        .write_data      ({frame_data_high, ring_in_data}),
        .read_data       (read_data),
        .dsp_written     (dsp_written),
        .smp_written     (smp_written),
        .cell_en         (cell_en),
        .cell_group      (cell_group),
        .ref_cell0       (ref_cell0),
        .ref_cell1       (ref_cell1),
        .kp              (kp),
        .ki              (ki),
        .loop_en         (loop_en),
        .thresh          (thresh),
        .q_out           (q_out),
        .q_in            (q_in),
        .n_out           (n_out),
        .n_in            (n_in),
        .ref_sample      (ref_sample),
        .period          (period),
        .ref_epoch       (ref_epoch),
        .ref_written     (ref_written),
        .status_smp      (smp_status_copy[34:0]),
        .status_smp_busy (smp_status_copy[36:35]),
        .status_dsp      (dsp_status_copy)
    );

    // Each configuration crosses as its difference from the reset values, so a
    // copy cleared by its own domain's reset shows the reset configuration.
    localparam [88:0] DSP_DEFAULT = {8'h00, 8'hF0, 3'd0, 3'd4, 4'd0, 6'd0, 1'b0, 16'h0000,
                                     16'h0000, 16'h0000, 4'd1, 4'd1};

    wire [88:0] dsp_config;
    wire [88:0] dsp_copy;
    wire [60:0] smp_config;
    wire [60:0] smp_copy;

    assign dsp_config = {cell_en, cell_group, ref_cell0, ref_cell1, kp, ki, loop_en, thresh,
                         q_out, q_in, n_out, n_in} ^ DSP_DEFAULT;
    assign smp_config = {ref_sample, period, ref_epoch, ref_written};

    // configuration to clk_dsp
    wire        ring_dsp_link_rst_n;
    wire        dsp_link_rst_n;
    reg         dsp_pending;
    wire        dsp_idle;
    wire        dsp_req;
    wire [88:0] dsp_held;
    wire        dsp_ack;

    assign ring_dsp_link_rst_n = ring_rst_n & ring_dsp_rst_n;
    assign dsp_link_rst_n      = dsp_rst_n & dsp_ring_rst_n;

    // Pending is set in reset, so the whole configuration goes out as soon as
    // both halves of the handshake leave reset.
    always @(posedge ring_clk) begin
        if (!ring_dsp_link_rst_n)
            dsp_pending <= 1'b1;
        else if (dsp_written)
            dsp_pending <= 1'b1;
        else if (dsp_idle)
            dsp_pending <= 1'b0;
    end

    handshake_tx #(
        .WIDTH (89)
    ) u_dsp_config_tx (
        .clk       (ring_clk),
        .rst_n     (ring_dsp_link_rst_n),
        .send      (dsp_pending),
        .send_data (dsp_config),
        .idle      (dsp_idle),
        .req       (dsp_req),
        .data      (dsp_held),
        .ack_async (dsp_ack)
    );

    handshake_rx #(
        .WIDTH (89)
    ) u_dsp_config_rx (
        .clk        (dsp_clk),
        .rst_n      (dsp_link_rst_n),
        .data_rst_n (dsp_rst_n),
        .req_async  (dsp_req),
        .data_async (dsp_held),
        .take       (1'b1),
        .valid      (),
        .data       (dsp_copy),
        .ack        (dsp_ack)
    );

    assign {cfg_cell_en, cfg_cell_group, cfg_ref_cell0, cfg_ref_cell1, cfg_kp, cfg_ki, cfg_loop_en, cfg_thresh,
            cfg_q_out, cfg_q_in, cfg_n_out, cfg_n_in} = dsp_copy ^ DSP_DEFAULT;

    // configuration to clk_smp
    wire        ring_smp_link_rst_n;
    wire        smp_link_rst_n;
    reg         smp_pending;
    wire        smp_idle;
    wire        smp_req;
    wire [60:0] smp_held;
    wire        smp_ack;

    assign ring_smp_link_rst_n = ring_rst_n & ring_smp_rst_n;
    assign smp_link_rst_n      = smp_rst_n & smp_ring_rst_n;

    always @(posedge ring_clk) begin
        if (!ring_smp_link_rst_n)
            smp_pending <= 1'b1;
        else if (smp_written)
            smp_pending <= 1'b1;
        else if (smp_idle)
            smp_pending <= 1'b0;
    end

    handshake_tx #(
        .WIDTH (61)
    ) u_smp_config_tx (
        .clk       (ring_clk),
        .rst_n     (ring_smp_link_rst_n),
        .send      (smp_pending),
        .send_data (smp_config),
        .idle      (smp_idle),
        .req       (smp_req),
        .data      (smp_held),
        .ack_async (smp_ack)
    );

    wire smp_received;

    handshake_rx #(
        .WIDTH (61)
    ) u_smp_config_rx (
        .clk        (smp_clk),
        .rst_n      (smp_link_rst_n),
        .data_rst_n (smp_rst_n),
        .req_async  (smp_req),
        .data_async (smp_held),
        .take       (1'b1),
        .valid      (smp_received),
        .data       (smp_copy),
        .ack        (smp_ack)
    );

    // After a ring reset the placer ends its time base only when the reset
    // values arrive with their update.
    assign {cfg_ref, cfg_period, cfg_ref_epoch, cfg_ref_written} = smp_copy;
    assign cfg_smp_update = smp_received;

    // status from clk_smp, resent whenever the previous copy has been taken
    wire        smp_status_req;
    wire [36:0] smp_status_held;
    wire        smp_status_ack;

    handshake_tx #(
        .WIDTH (37)
    ) u_smp_status_tx (
        .clk       (smp_clk),
        .rst_n     (smp_link_rst_n),
        .send      (1'b1),
        .send_data ({status_smp_busy, status_smp}),
        .idle      (),
        .req       (smp_status_req),
        .data      (smp_status_held),
        .ack_async (smp_status_ack)
    );

    handshake_rx #(
        .WIDTH (37)
    ) u_smp_status_rx (
        .clk        (ring_clk),
        .rst_n      (ring_smp_link_rst_n),
        .data_rst_n (ring_smp_link_rst_n),
        .req_async  (smp_status_req),
        .data_async (smp_status_held),
        .take       (1'b1),
        .valid      (),
        .data       (smp_status_copy),
        .ack        (smp_status_ack)
    );

    // status from clk_dsp, resent the same way
    wire        dsp_status_req;
    wire [34:0] dsp_status_held;
    wire        dsp_status_ack;

    handshake_tx #(
        .WIDTH (35)
    ) u_dsp_status_tx (
        .clk       (dsp_clk),
        .rst_n     (dsp_link_rst_n),
        .send      (1'b1),
        .send_data (status_dsp),
        .idle      (),
        .req       (dsp_status_req),
        .data      (dsp_status_held),
        .ack_async (dsp_status_ack)
    );

    handshake_rx #(
        .WIDTH (35)
    ) u_dsp_status_rx (
        .clk        (ring_clk),
        .rst_n      (ring_dsp_link_rst_n),
        .data_rst_n (ring_dsp_link_rst_n),
        .req_async  (dsp_status_req),
        .data_async (dsp_status_held),
        .take       (1'b1),
        .valid      (),
        .data       (dsp_status_copy),
        .ack        (dsp_status_ack)
    );

endmodule
