// Window placer. The tap is registered at the west edge with nothing in
// front of the flops, then each group's window control decides boundaries,
// openings and sample writes; the writes leave on one shared bus to the
// capture channels. The time base is valid from a new REF_HI write (a change
// of the ring's write count) until the ring clears it or clk_smp is reset.
module placer (
    input  wire         smp_clk,
    input  wire         smp_rst_n,
    input  wire         smp_dsp_rst_n,
    input  wire         fe_valid,
    input  wire [2:0]   fe_stream,
    input  wire [31:0]  fe_data,
    output wire [1:0]   win_strobe,
    input  wire [31:0]  cfg_ref,
    input  wire [23:0]  cfg_period,
    input  wire         cfg_ref_written,
    input  wire [3:0]   cfg_ref_epoch,
    input  wire         cfg_smp_update,
    output wire [34:0]  status_smp,
    output wire [1:0]   status_smp_busy,
    output reg  [1:0]   cap_wvalid,
    output reg  [2:0]   cap_wmacro,
    output reg  [6:0]   cap_waddr,
    output reg          cap_whalf,
    output reg  [31:0]  cap_wdata,
    output wire [1:0]   evt_req,
    output wire [91:0]  evt_data,
    input  wire [1:0]   evt_ack,
    input  wire [1:0]   pred_req,
    input  wire [185:0] pred_data,
    output wire [1:0]   pred_ack,
    input  wire [1:0]   rel_req,
    input  wire [15:0]  rel_data,
    output wire [1:0]   rel_ack
);

    // Tap input registers: the tap leaves no time for logic ahead of them,
    // so they have no reset and beats are qualified one stage later.
    reg         tap_valid;
    reg  [2:0]  tap_stream;
    reg  [31:0] tap_data;
    reg         tap_live;

    always @(posedge smp_clk) begin
        tap_valid  <= fe_valid;
        tap_stream <= fe_stream;
        tap_data   <= fe_data;
        tap_live   <= smp_rst_n;
    end

    wire beat = tap_valid & tap_live & smp_rst_n;

    // Sample data through stages 2 and 3
    reg  [2:0]  second_stream;
    reg  [31:0] second_data;
    reg  [2:0]  third_stream;
    reg  [31:0] third_data;

    always @(posedge smp_clk) begin
        second_stream <= tap_stream;
        second_data   <= tap_data;
        third_stream  <= second_stream;
        third_data    <= second_data;
    end

    // Time base
    reg        timebase_valid;
    reg        timebase_cut;
    reg        timebase_start;
    reg        epoch_known;
    reg  [3:0] epoch_seen;

    wire epoch_new = cfg_ref_written & epoch_known & (cfg_ref_epoch != epoch_seen);

    always @(posedge smp_clk) begin
        if (!smp_rst_n) begin
            timebase_valid <= 1'b0;
            timebase_cut   <= 1'b0;
            timebase_start <= 1'b0;
            epoch_known    <= 1'b0;
            epoch_seen     <= 4'd0;
        end else begin
            timebase_cut   <= cfg_smp_update & (~cfg_ref_written | epoch_new);
            timebase_start <= cfg_smp_update & epoch_new;
            if (cfg_smp_update) begin
                epoch_known    <= 1'b1;
                epoch_seen     <= cfg_ref_epoch;
                timebase_valid <= cfg_ref_written & (timebase_valid | epoch_new);
            end
        end
    end

    // Groups
    wire [1:0]  write_enable;
    wire [17:0] write_index;
    wire [1:0]  filling;
    wire [31:0] sample_count0;

    window_control u_group0 (
        .clk            (smp_clk),
        .rst_n          (smp_rst_n),
        .dsp_rst_n      (smp_dsp_rst_n),
        .timebase_valid (timebase_valid),
        .timebase_cut   (timebase_cut),
        .timebase_start (timebase_start),
        .reference      (cfg_ref),
        .period         (cfg_period),
        .beat_valid     (beat & ~tap_stream[2]),
        .beat_antenna   (tap_stream[1:0]),
        .write_enable   (write_enable[0]),
        .write_index    (write_index[8:0]),
        .strobe         (win_strobe[0]),
        .filling        (filling[0]),
        .busy           (status_smp_busy[0]),
        .sample_count   (sample_count0),
        .evt_req        (evt_req[0]),
        .evt_data       (evt_data[45:0]),
        .evt_ack        (evt_ack[0]),
        .pred_req       (pred_req[0]),
        .pred_data      (pred_data[92:0]),
        .pred_ack       (pred_ack[0]),
        .rel_req        (rel_req[0]),
        .rel_data       (rel_data[7:0]),
        .rel_ack        (rel_ack[0])
    );

    window_control u_group1 (
        .clk            (smp_clk),
        .rst_n          (smp_rst_n),
        .dsp_rst_n      (smp_dsp_rst_n),
        .timebase_valid (timebase_valid),
        .timebase_cut   (timebase_cut),
        .timebase_start (timebase_start),
        .reference      (cfg_ref),
        .period         (cfg_period),
        .beat_valid     (beat & tap_stream[2]),
        .beat_antenna   (tap_stream[1:0]),
        .write_enable   (write_enable[1]),
        .write_index    (write_index[17:9]),
        .strobe         (win_strobe[1]),
        .filling        (filling[1]),
        .busy           (status_smp_busy[1]),
        .sample_count   (),
        .evt_req        (evt_req[1]),
        .evt_data       (evt_data[91:46]),
        .evt_ack        (evt_ack[1]),
        .pred_req       (pred_req[1]),
        .pred_data      (pred_data[185:93]),
        .pred_ack       (pred_ack[1]),
        .rel_req        (rel_req[1]),
        .rel_data       (rel_data[15:8]),
        .rel_ack        (rel_ack[1])
    );

    assign status_smp = {timebase_valid, filling, sample_count0};

    // Write bus: one beat per cycle, so at most one group writes
    wire [8:0] index = third_stream[2] ? write_index[17:9] : write_index[8:0];

    always @(posedge smp_clk) begin
        if (!smp_rst_n)
            cap_wvalid <= 2'b00;
        else
            cap_wvalid <= write_enable;
    end

    always @(posedge smp_clk) begin
        if (|write_enable) begin
            cap_wmacro <= {third_stream[1:0], index[8]};
            cap_waddr  <= index[7:1];
            cap_whalf  <= index[0];
            cap_wdata  <= third_data;
        end
    end

endmodule
