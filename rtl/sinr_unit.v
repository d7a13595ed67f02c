// SINR unit. Each pass's holding bank is squared lane by lane, I then Q,
// through one two-stage squarer, and the energies of the four antennas add up
// per lag in the energy memory by read-modify-write. On antenna 3 the sums go
// to the peak search instead of the memory, and after the last pass the result
// stage divides while the next cell's passes come in.
module sinr_unit #(
    parameter LAG_LANES = 8
) (
    input  wire                    dsp_clk,
    input  wire                    dsp_rst_n,
    input  wire                    abort,
    input  wire                    pass_valid,
    input  wire [4:0]              pass_index,
    input  wire [1:0]              pass_antenna,
    input  wire [34*LAG_LANES-1:0] pass_acc_i,
    input  wire [34*LAG_LANES-1:0] pass_acc_q,
    output wire                    res_valid,
    output wire [6:0]              res_peak,
    output wire [16:0]             res_fraction,
    output wire [15:0]             res_sinr,
    output wire                    res_edge
);

    localparam PASSES = (128 + LAG_LANES - 1) / LAG_LANES;
    localparam SLOTS  = 2 * LAG_LANES;

    wire clear = !dsp_rst_n || abort;

    // Lanes of the holding bank, padded to 16 so that every value of the
    // lane select names an entry
    wire [33:0] lane_i [0:15];
    wire [33:0] lane_q [0:15];

    genvar lane_number;
    generate
        for (lane_number = 0; lane_number < 16; lane_number = lane_number + 1) begin : g_lane
            if (lane_number < LAG_LANES) begin : g_used
                assign lane_i[lane_number] = pass_acc_i[34*lane_number +: 34];
                assign lane_q[lane_number] = pass_acc_q[34*lane_number +: 34];
            end else begin : g_unused
                assign lane_i[lane_number] = 34'd0;
                assign lane_q[lane_number] = 34'd0;
            end
        end
    endgenerate

    // slot counter, two slots a lane
    reg       running;
    reg [4:0] slot;
    reg [1:0] antenna;
    reg       last_pass;
    reg [7:0] lag;

    always @(posedge dsp_clk) begin
        if (clear) begin
            running <= 1'b0;
            slot    <= 5'd0;
        end else if (pass_valid) begin
            running <= 1'b1;
            slot    <= 5'd0;
        end else if (running) begin
            if (slot == SLOTS - 1) begin
                running <= 1'b0;
                slot    <= 5'd0;
            end else begin
                slot <= slot + 5'd1;
            end
        end
    end

    always @(posedge dsp_clk) begin
        if (pass_valid) begin
            antenna   <= pass_antenna;
            last_pass <= (pass_index == PASSES - 1);
            lag       <= pass_index * LAG_LANES;
        end else if (running && slot[0]) begin
            lag <= lag + 8'd1;
        end
    end

    // Tag: bit 11 cell end, 10:9 antenna, 8 Q part, 7:0 lag
    wire [3:0]  lane_select = slot[4:1];
    wire [33:0] selected    = slot[0] ? lane_q[lane_select] : lane_i[lane_select];
    wire        cell_end    = (slot == SLOTS - 1) && last_pass && (antenna == 2'd3);

    // select and scale
    reg               scaled_valid;
    reg signed [27:0] scaled;
    reg [11:0]        scaled_tag;

    always @(posedge dsp_clk) begin
        if (clear)
            scaled_valid <= 1'b0;
        else
            scaled_valid <= running;
    end

    always @(posedge dsp_clk) begin
        scaled     <= selected[33:6];
        scaled_tag <= {cell_end, antenna, slot[0], lag};
    end

    // magnitude
    reg        magnitude_valid;
    reg [27:0] magnitude;
    reg [11:0] magnitude_tag;

    always @(posedge dsp_clk) begin
        if (clear)
            magnitude_valid <= 1'b0;
        else
            magnitude_valid <= scaled_valid;
    end

    always @(posedge dsp_clk) begin
        magnitude     <= scaled[27] ? (28'd0 - scaled) : scaled;
        magnitude_tag <= scaled_tag;
    end

    // square
    wire        square_valid;
    wire [54:0] square;
    wire [11:0] square_tag;

    energy_squarer #(
        .TAG_WIDTH (12)
    ) u_squarer (
        .clk        (dsp_clk),
        .clear      (clear),
        .in_valid   (magnitude_valid),
        .in_value   (magnitude),
        .in_tag     (magnitude_tag),
        .out_valid  (square_valid),
        .out_square (square),
        .out_tag    (square_tag)
    );

    wire       square_end     = square_tag[11];
    wire [1:0] square_antenna = square_tag[10:9];
    wire       square_q       = square_tag[8];
    wire [7:0] square_lag     = square_tag[7:0];
    wire       square_kept    = (square_lag < 8'd128);

    // Energy memory slots. A lag's stored sum is read with its Q magnitude,
    // two cycles ahead of its Q square, so the read data can be registered
    // before the add. The write goes out with the new sum, three cycles after
    // the read: reads fall on one parity of cycle and writes on the other, and
    // the single port never has both in one cycle.
    wire       magnitude_q    = magnitude_tag[8];
    wire [1:0] read_antenna   = magnitude_tag[10:9];
    wire [7:0] read_lag       = magnitude_tag[7:0];
    wire       read_energy    = magnitude_valid && magnitude_q && !read_lag[7] && (read_antenna != 2'd0);

    wire [63:0] read_data;
    reg  [57:0] stored;

    always @(posedge dsp_clk) begin
        stored <= read_data[57:0];
    end

    // lane energy plus the stored sum of the earlier antennas
    reg [54:0] square_i;
    reg        sum_valid;
    reg        sum_end;
    reg [1:0]  sum_antenna;
    reg [6:0]  sum_lag;
    reg [57:0] sum;
    reg        write_energy;

    wire [57:0] carried = (square_antenna == 2'd0) ? 58'd0 : stored;

    always @(posedge dsp_clk) begin
        if (clear) begin
            sum_valid    <= 1'b0;
            sum_end      <= 1'b0;
            write_energy <= 1'b0;
        end else begin
            sum_valid    <= square_valid && square_q && square_kept;
            sum_end      <= square_valid && square_q && square_end;
            write_energy <= square_valid && square_q && square_kept && (square_antenna != 2'd3);
        end
    end

    always @(posedge dsp_clk) begin
        if (square_valid && !square_q)
            square_i <= square;
        if (square_valid && square_q) begin
            sum_antenna <= square_antenna;
            sum_lag     <= square_lag[6:0];
            sum         <= {3'd0, square_i} + {3'd0, square} + carried;
        end
    end

    ram_sp_128x64 u_energy (
        .clk   (dsp_clk),
        .ce    (read_energy || write_energy),
        .we    (write_energy),
        .addr  (write_energy ? sum_lag : read_lag[6:0]),
        .wdata ({6'd0, sum}),
        .rdata (read_data)
    );

    // peak search on the fourth antenna
    wire [6:0]  peak;
    wire [57:0] best;
    wire [57:0] below;
    wire [57:0] above;
    wire [59:0] window;
    wire [64:0] total;

    peak_search u_peak_search (
        .clk       (dsp_clk),
        .clear     (clear),
        .in_valid  (sum_valid && (sum_antenna == 2'd3)),
        .in_lag    (sum_lag),
        .in_energy (sum),
        .peak      (peak),
        .best      (best),
        .below     (below),
        .above     (above),
        .window    (window),
        .total     (total)
    );

    // The search takes two cycles a lag, so the result stage starts two
    // cycles after the last lag of the cell.
    reg [1:0] finish;

    always @(posedge dsp_clk) begin
        if (clear)
            finish <= 2'd0;
        else
            finish <= {finish[0], sum_end};
    end

    sinr_result u_result (
        .clk          (dsp_clk),
        .clear        (clear),
        .start        (finish[1]),
        .peak         (peak),
        .best         (best),
        .below        (below),
        .above        (above),
        .window       (window),
        .total        (total),
        .res_valid    (res_valid),
        .res_peak     (res_peak),
        .res_fraction (res_fraction),
        .res_sinr     (res_sinr),
        .res_edge     (res_edge)
    );

endmodule
