# Clocks of the trial top, in ps, with the block's periods and uncertainties

set_units -time ps -capacitance fF

# clk_dsp, 1.4 GHz
create_clock -name clk_dsp -period 714.3 [get_ports clk_dsp]
set_clock_uncertainty -setup 21.4 [get_clocks clk_dsp]
set_clock_uncertainty -hold 8 [get_clocks clk_dsp]

# clk_smp, 983.04 MHz
create_clock -name clk_smp -period 1017.253 [get_ports clk_smp]
set_clock_uncertainty -setup 30 [get_clocks clk_smp]
set_clock_uncertainty -hold 8 [get_clocks clk_smp]

# clk_ring, 200 MHz
if {$constraint_mode eq "func"} {
    create_clock -name clk_ring -period 5000 [get_ports clk_ring]
    set_clock_uncertainty -setup 150 [get_clocks clk_ring]
    set_clock_uncertainty -hold 8 [get_clocks clk_ring]
} else {
    # In the test modes the ring muxes of the block and of the ring
    # neighbour pass tck_scan, and clk_ring ends at them, so it is held still.
    set_case_analysis 0 [get_ports clk_ring]
}

# tck_scan, 100 MHz
create_clock -name tck_scan -period 10000 [get_ports tck_scan]
set_clock_uncertainty -setup 300 [get_clocks tck_scan]
set_clock_uncertainty -hold 8 [get_clocks tck_scan]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
