// East-port loader. Beats enter a two-entry queue behind a registered
// eph_ready; the head beat is decoded against the frame state and, for a data
// beat of a frame, written to the ephemeris or to a replica memory.
module east_loader (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        eph_valid,
    input  wire        eph_first,
    input  wire [63:0] eph_data,
    output reg         eph_ready,
    output wire        ephemeris_wvalid,
    output wire [7:0]  ephemeris_waddr,
    output wire [63:0] ephemeris_wdata,
    input  wire        ephemeris_wready,
    output wire        rep_wvalid,
    output wire        rep_wsel,
    output wire [7:0]  rep_waddr,
    output wire [63:0] rep_wdata,
    input  wire        rep_wready,
    output reg  [7:0]  cell_valid,
    output reg         ephemeris_loaded
);

    localparam TARGET_EPHEMERIS = 2'd0;
    localparam TARGET_DROP      = 2'd3;

    // beat queue
    reg        head_valid;
    reg        head_first;
    reg [63:0] head_data;
    reg        spare_valid;
    reg        spare_first;
    reg [63:0] spare_data;

    // frame state; after reset no frame is open, so data beats drop until a header
    reg       in_frame;
    reg [1:0] target;
    reg [7:0] address;
    reg [8:0] remaining;
    reg       written;

    wire head_writes = head_valid && !head_first && in_frame && (target != TARGET_DROP);
    wire write_taken = (target == TARGET_EPHEMERIS) ? ephemeris_wready : rep_wready;
    wire head_done   = head_valid && (!head_writes || write_taken);
    wire take        = eph_valid && eph_ready;

    assign ephemeris_wvalid = head_writes && (target == TARGET_EPHEMERIS);
    assign ephemeris_waddr  = address;
    assign ephemeris_wdata  = head_data;
    assign rep_wvalid       = head_writes && (target != TARGET_EPHEMERIS);
    assign rep_wsel         = target[1];
    assign rep_waddr        = address;
    assign rep_wdata        = head_data;

    wire       head_free = !head_valid || head_done;
    wire [1:0] held      = {1'b0, head_valid} + {1'b0, spare_valid};
    wire [1:0] held_next = held + {1'b0, take} - {1'b0, head_done};

    always @(posedge clk) begin
        if (!rst_n) begin
            head_valid  <= 1'b0;
            spare_valid <= 1'b0;
            eph_ready   <= 1'b0;
        end else begin
            eph_ready <= (held_next != 2'd2);
            if (head_free && spare_valid) begin
                spare_valid <= take;
            end else if (head_free) begin
                head_valid <= take;
            end else if (take) begin
                spare_valid <= 1'b1;
            end
        end
    end

    // An entry loads the port in every cycle in which it could take a beat,
    // offered or not, because its contents matter only while it is valid.
    // This keeps the late eph_valid off the entries' 130 enables. A full
    // spare never takes a beat, since eph_ready is low while both entries
    // are full.
    always @(posedge clk) begin
        if (head_free) begin
            head_first <= spare_valid ? spare_first : eph_first;
            head_data  <= spare_valid ? spare_data : eph_data;
        end
        if (!spare_valid) begin
            spare_first <= eph_first;
            spare_data  <= eph_data;
        end
    end

    // frame decoding
    wire [3:0] header_field  = head_data[63:60];
    wire [1:0] header_target = (header_field < 4'd3) ? header_field[1:0] : TARGET_DROP;

    always @(posedge clk) begin
        if (!rst_n) begin
            in_frame         <= 1'b0;
            written          <= 1'b0;
            cell_valid       <= 8'd0;
            ephemeris_loaded <= 1'b0;
        end else begin
            ephemeris_loaded <= 1'b0;
            if (head_done && head_first) begin
                in_frame  <= 1'b1;
                target    <= header_target;
                address   <= head_data[7:0];
                // a count of 0 or 256 is 256 words, and larger counts wrap at 256
                remaining <= (head_data[23:16] == 8'd0) ? 9'd256 : {1'b0, head_data[23:16]};
                written   <= 1'b0;
                if (in_frame && written && target == TARGET_EPHEMERIS)
                    ephemeris_loaded <= 1'b1;
            end else if (head_done && in_frame) begin
                address   <= address + 8'd1;
                remaining <= remaining - 9'd1;
                written   <= 1'b1;
                if (remaining == 9'd1) begin
                    in_frame <= 1'b0;
                    if (target == TARGET_EPHEMERIS)
                        ephemeris_loaded <= 1'b1;
                end
            end
            if (ephemeris_wvalid && ephemeris_wready && !address[0])
                cell_valid[address[7:5]] <= 1'b1;
        end
    end

endmodule
