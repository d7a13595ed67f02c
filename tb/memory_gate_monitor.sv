// Pulses at each memory clock pin against the cycles of its enable, by test mode
`timescale 1ns/1ps

module memory_gate_monitor #(
    parameter string GATE = "gate",
    parameter int LEVELS = 1
) (
    input wire clock,
    input wire enable,
    input wire gated_clock
);

    localparam int FUNC = 0;
    localparam int SHIFT = 1;
    localparam int CAPTURE = 2;
    localparam int UNKNOWN = 3;
    localparam int MAX_REPORTED = 3;

    string mode_name [4] = '{"func", "shift", "capture", "unknown"};

    // counts by mode
    int cycles [4] = '{0, 0, 0, 0};
    int enabled [4] = '{0, 0, 0, 0};
    int pulses [4] = '{0, 0, 0, 0};
    int idle_pulses [4] = '{0, 0, 0, 0};
    int missed [4] = '{0, 0, 0, 0};
    int unknown_cycles [4] = '{0, 0, 0, 0};
    int reported = 0;
    real last_unknown_ns [4] = '{0.0, 0.0, 0.0, 0.0};

    string gate_name;

    // The gate is named from the scope LEVELS above this instance.
    initial begin
        string scope;
        int cut;
        scope = $sformatf("%m");
        cut = scope.len();
        for (int level = 0; level < LEVELS; level++) begin
            cut = cut - 1;
            while (cut > 0 && scope[cut] != ".")
                cut = cut - 1;
        end
        gate_name = {scope.substr(0, cut), GATE};
    end

    // The mode comes from the block's own test ports, found upwards by module name.
    function automatic int mode_now();
        if (auklet_rlm.test_mode === 1'b0)
            return FUNC;
        if (auklet_rlm.test_mode === 1'b1 && auklet_rlm.scan_en === 1'b1)
            return SHIFT;
        if (auklet_rlm.test_mode === 1'b1 && auklet_rlm.scan_en === 1'b0)
            return CAPTURE;
        return UNKNOWN;
    endfunction

    // enable before the current time step
    // In a zero-delay netlist the enable flop may switch a few delta cycles
    // before the clock edge reaches the monitor, so the value is taken from
    // the previous time step rather than at the edge.
    logic enable_now = 1'bx;
    logic enable_before = 1'bx;
    realtime enable_changed_ns = -1.0;

    always @(enable) begin
        if ($realtime != enable_changed_ns) begin
            enable_before = enable_now;
            enable_changed_ns = $realtime;
        end
        enable_now = enable;
    end

    function automatic logic enable_at_edge();
        if ($realtime == enable_changed_ns)
            return enable_before;
        return enable_now;
    endfunction

    // The gate's latch closes at the rising edge of its clock, so the enable
    // held up to there decides the cycle. Its pulse ends with the clock's high
    // phase, so the cycle is judged at the falling edge.
    logic cycle_open = 1'b0;
    logic cycle_enable;
    int cycle_mode;
    int cycle_pulses = 0;
    int cycle_unknown_pulses = 0;

    always @(posedge clock) begin
        if (clock === 1'b1) begin
            cycle_open = 1'b1;
            cycle_enable = enable_at_edge();
            cycle_mode = mode_now();
        end
    end

    always @(posedge gated_clock) begin
        if (gated_clock === 1'b1)
            cycle_pulses = cycle_pulses + 1;
        else
            cycle_unknown_pulses = cycle_unknown_pulses + 1;
    end

    task automatic report(string what);
        reported = reported + 1;
        if (reported <= MAX_REPORTED)
            $error("%s: %s in %s at %0.3f ns", gate_name, what, mode_name[cycle_mode], $realtime);
    endtask

    always @(negedge clock) begin
        if (cycle_open === 1'b1 && clock === 1'b0) begin
            cycle_open = 1'b0;
            cycles[cycle_mode] = cycles[cycle_mode] + 1;
            if (cycle_enable === 1'b1) begin
                enabled[cycle_mode] = enabled[cycle_mode] + 1;
                pulses[cycle_mode] = pulses[cycle_mode] + cycle_pulses;
                if (cycle_pulses == 0) begin
                    missed[cycle_mode] = missed[cycle_mode] + 1;
                    report("no pulse with the enable high");
                end else if (cycle_pulses > 1 || cycle_unknown_pulses > 0) begin
                    report($sformatf("%0d pulses and %0d unknown levels in one cycle", cycle_pulses,
                                     cycle_unknown_pulses));
                end
            end else if (cycle_enable === 1'b0) begin
                pulses[cycle_mode] = pulses[cycle_mode] + cycle_pulses;
                if (cycle_pulses > 0 || cycle_unknown_pulses > 0) begin
                    idle_pulses[cycle_mode] = idle_pulses[cycle_mode] + cycle_pulses + cycle_unknown_pulses;
                    report("pulse with the enable low");
                end
            end else begin
                unknown_cycles[cycle_mode] = unknown_cycles[cycle_mode] + 1;
                last_unknown_ns[cycle_mode] = $realtime;
            end
        end
        cycle_pulses = 0;
        cycle_unknown_pulses = 0;
    end

    // one line a mode, read by scripts/memory_gates.py
    final begin
        for (int mode = 0; mode < 4; mode++)
            $display("memory gate %s %s cycles %0d enabled %0d pulses %0d idle_pulses %0d missed %0d unknown %0d until %0.3f",
                     gate_name, mode_name[mode], cycles[mode], enabled[mode], pulses[mode], idle_pulses[mode], missed[mode],
                     unknown_cycles[mode], last_unknown_ns[mode]);
    end

endmodule

// The enable and the clock are taken at the macro's own pins, so a gate fed
// from another signal than the macro's enable shows as well. A netlist has no
// wrappers: scripts/memory_gates.py then writes the monitors from its names.
`ifndef NETLIST
bind ram_2clk_128x64 memory_gate_monitor #(.GATE("u_write_gate")) u_write_pulses (
    .clock       (wclk),
    .enable      (u_macro.wen_in),
    .gated_clock (u_macro.wclk)
);

bind ram_2clk_128x64 memory_gate_monitor #(.GATE("u_read_gate")) u_read_pulses (
    .clock       (rclk),
    .enable      (u_macro.ren_in),
    .gated_clock (u_macro.rclk)
);

bind ram_sp_256x64 memory_gate_monitor #(.GATE("u_clock_gate")) u_clock_pulses (
    .clock       (clk),
    .enable      (u_macro.ce_in),
    .gated_clock (u_macro.clk)
);

bind ram_sp_128x64 memory_gate_monitor #(.GATE("u_clock_gate")) u_clock_pulses (
    .clock       (clk),
    .enable      (u_macro.ce_in),
    .gated_clock (u_macro.clk)
);
`endif
