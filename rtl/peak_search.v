// Running peak, neighbours and energy sums over the lags of one cell.
// Lags come in rising order, one every second cycle, and lag 0 restarts the
// search. A lag takes two cycles, compare then update, and its energy must
// stay on in_energy through both.
module peak_search (
    input  wire        clk,
    input  wire        clear,
    input  wire        in_valid,
    input  wire [6:0]  in_lag,
    input  wire [57:0] in_energy,
    output reg  [6:0]  peak,
    output reg  [57:0] best,
    output reg  [57:0] below,
    output reg  [57:0] above,
    output reg  [59:0] window,
    output reg  [64:0] total
);

    // energy of the lag before the current one, and its sum with the one
    // before that, so the three-lag window takes a single add
    reg [57:0] history1;
    reg [58:0] recent;

    // compare
    reg        step;
    reg        first;
    reg        take;
    reg [6:0]  lag_held;
    reg [59:0] window_candidate;

    wire restart = (in_lag == 7'd0);

    always @(posedge clk) begin
        if (clear)
            step <= 1'b0;
        else
            step <= in_valid;
    end

    always @(posedge clk) begin
        if (in_valid) begin
            first    <= restart;
            take     <= restart || (in_energy > best);
            lag_held <= in_lag;
            if (restart) begin
                window_candidate <= {2'd0, in_energy};
                total            <= {7'd0, in_energy};
            end else begin
                window_candidate <= {2'd0, in_energy} + {1'd0, recent};
                total            <= total + {7'd0, in_energy};
            end
        end
    end

    // update; distance counts the lags since the peak, up to 3
    reg [1:0] distance;

    always @(posedge clk) begin
        if (step) begin
            history1 <= in_energy;
            if (first)
                recent <= {1'd0, in_energy};
            else
                recent <= {1'd0, in_energy} + {1'd0, history1};
            if (take) begin
                peak     <= lag_held;
                best     <= in_energy;
                below    <= first ? 58'd0 : history1;
                above    <= 58'd0;
                window   <= window_candidate;
                distance <= 2'd0;
            end else begin
                if (distance != 2'd3)
                    distance <= distance + 2'd1;
                if (distance == 2'd0)
                    above <= in_energy;
                if (distance == 2'd0 || distance == 2'd1)
                    window <= window + {2'd0, in_energy};
            end
        end
    end

endmodule
