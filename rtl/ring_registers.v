// Ring node register file in clk_ring: configuration, REF_HI write count and status read-back
module ring_registers (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        write,
    input  wire        read,
    input  wire [7:0]  address,
    input  wire [15:0] write_data,
    output reg  [15:0] read_data,
    output wire        dsp_written,
    output wire        smp_written,
    output reg  [7:0]  cell_en,
    output reg  [7:0]  cell_group,
    output reg  [2:0]  ref_cell0,
    output reg  [2:0]  ref_cell1,
    output reg  [3:0]  kp,
    output reg  [5:0]  ki,
    output reg         loop_en,
    output reg  [15:0] thresh,
    output reg  [15:0] q_out,
    output reg  [15:0] q_in,
    output reg  [3:0]  n_out,
    output reg  [3:0]  n_in,
    output reg  [31:0] ref_sample,
    output reg  [23:0] period,
    output reg  [3:0]  ref_epoch,
    output reg         ref_written,
    input  wire [34:0] status_smp,
    input  wire [1:0]  status_smp_busy,
    input  wire [34:0] status_dsp
);

    localparam [7:0] ID          = 8'h00;
    localparam [7:0] CELL_EN     = 8'h01;
    localparam [7:0] CELL_GROUP  = 8'h02;
    localparam [7:0] REF_CELL    = 8'h03;
    localparam [7:0] LOOP_GAIN   = 8'h04;
    localparam [7:0] LOOP_THRESH = 8'h05;
    localparam [7:0] REF_LO      = 8'h06;
    localparam [7:0] REF_HI      = 8'h07;
    localparam [7:0] PERIOD_LO   = 8'h08;
    localparam [7:0] PERIOD_HI   = 8'h09;
    localparam [7:0] Q_OUT       = 8'h0A;
    localparam [7:0] Q_IN        = 8'h0B;
    localparam [7:0] SYNC_COUNT  = 8'h0C;
    localparam [7:0] STATUS      = 8'h10;
    localparam [7:0] COUNT0_LO   = 8'h11;
    localparam [7:0] COUNT0_HI   = 8'h12;
    localparam [7:0] REPORTS     = 8'h13;
    localparam [7:0] OUT_OF_SYNC = 8'h14;

    localparam [15:0] BLOCK_ID = 16'hA7C1;

    reg [15:0] count_high;

    assign dsp_written = write && (((address >= CELL_EN) && (address <= LOOP_THRESH))
                                || ((address >= Q_OUT) && (address <= SYNC_COUNT)));
    assign smp_written = write && (address >= REF_LO) && (address <= PERIOD_HI);

    // writes
    always @(posedge clk) begin
        if (!rst_n) begin
            cell_en     <= 8'h00;
            cell_group  <= 8'hF0;
            ref_cell0   <= 3'd0;
            ref_cell1   <= 3'd4;
            kp          <= 4'd0;
            ki          <= 6'd0;
            loop_en     <= 1'b0;
            thresh      <= 16'h0000;
            q_out       <= 16'h0000;
            q_in        <= 16'h0000;
            n_out       <= 4'd1;
            n_in        <= 4'd1;
            ref_sample  <= 32'h0000_0000;
            period      <= 24'h00_0000;
            ref_epoch   <= 4'd0;
            ref_written <= 1'b0;
        end else if (write) begin
            case (address)
                CELL_EN: begin
                    cell_en <= write_data[7:0];
                end
                CELL_GROUP: begin
                    cell_group <= write_data[7:0];
                end
                REF_CELL: begin
                    ref_cell0 <= write_data[2:0];
                    ref_cell1 <= write_data[6:4];
                end
                LOOP_GAIN: begin
                    kp      <= write_data[3:0];
                    ki      <= write_data[9:4];
                    loop_en <= write_data[15];
                end
                LOOP_THRESH: begin
                    thresh <= write_data;
                end
                REF_LO: begin
                    ref_sample[15:0] <= write_data;
                end
                REF_HI: begin
                    ref_sample[31:16] <= write_data;
                    ref_epoch         <= ref_epoch + 4'd1;
                    ref_written       <= 1'b1;
                end
                PERIOD_LO: begin
                    period[15:0] <= write_data;
                end
                PERIOD_HI: begin
                    period[23:16] <= write_data[7:0];
                end
                Q_OUT: begin
                    q_out <= write_data;
                end
                Q_IN: begin
                    q_in <= write_data;
                end
                SYNC_COUNT: begin
                    n_out <= write_data[3:0];
                    n_in  <= write_data[7:4];
                end
                default: begin
                end
            endcase
        end
    end

    // A read of COUNT0_LO keeps the upper half of the same sample for COUNT0_HI.
    always @(posedge clk) begin
        if (!rst_n)
            count_high <= 16'h0000;
        else if (read && address == COUNT0_LO)
            count_high <= status_smp[31:16];
    end

    // read-back
    always @(*) begin
        case (address)
            ID:          read_data = BLOCK_ID;
            CELL_EN:     read_data = {8'h00, cell_en};
            CELL_GROUP:  read_data = {8'h00, cell_group};
            REF_CELL:    read_data = {9'd0, ref_cell1, 1'b0, ref_cell0};
            LOOP_GAIN:   read_data = {loop_en, 5'd0, ki, kp};
            LOOP_THRESH: read_data = thresh;
            REF_LO:      read_data = ref_sample[15:0];
            REF_HI:      read_data = ref_sample[31:16];
            PERIOD_LO:   read_data = period[15:0];
            PERIOD_HI:   read_data = {8'h00, period[23:16]};
            Q_OUT:       read_data = q_out;
            Q_IN:        read_data = q_in;
            SYNC_COUNT:  read_data = {8'h00, n_in, n_out};
            STATUS:      read_data = {8'd0, status_dsp[18:17], status_dsp[16], status_smp_busy, status_smp[33:32], status_smp[34]};
            COUNT0_LO:   read_data = status_smp[15:0];
            COUNT0_HI:   read_data = count_high;
            REPORTS:     read_data = status_dsp[15:0];
            OUT_OF_SYNC: read_data = status_dsp[34:19];
            default:     read_data = 16'h0000;
        endcase
    end

endmodule
