# Flow settings, by stage

# libraries and cells
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set scan_cell SDFHx1_ASAP7_75t_L
# Flops without a scan twin, the weakest cells, the slow full adder,
# low-threshold logic, which is kept for the clock tree, and the SLVT flops
# and latches, whose library is read only for the memory clock gates.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* FAx1_* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDF* ICG* *_ASAP7_75t_L
    DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL}
set flops_kept {DFFHQNx*_ASAP7_75t_L DFFLQNx*_ASAP7_75t_L}
set signal_layers M2-M7
set clock_layers M5-M7

# floorplan
# The core is sized from the netlist at 53% utilization of cells, taps and
# macros. Taps go in only once the rows exist, so the sizing takes their
# share of the core (5,852 taps and endcaps, 0.58%) and the floorplan
# measures the utilization again after tapcell. The height step is eight
# rows, 0.048 um times 45, the grid on which macro placement puts a memory.
set utilization 0.53
set tap_share 0.0058
set height_step 2.16
set utilization_tolerance 0.0005
set core_ratio 1.5
set core_margin 2.16
set least_core_height 136.4
set widest_ratio 1.5
# Pins keep release 1.0's order, layers and spacing, and move with what
# they serve from that release's outline.
set released_pins flow/release_1_0_pins.tcl
set released_core {205.2 138.24}
set west_strip 25.0
set channel_width 20.0
set macro_halo 2.0
set narrow_strip 14.0
set field_to_replicas 12.0
set east_to_macros 20.0
set controller_box 6.48
# Each capture unit's write registers stand in a box in the middle of its
# own channel, filled to half.
set write_stage_width 4.32
set write_stage_density 0.5
set tap_distance 25.0

# spare cells
# The mix covers the metal fixes that this logic would need: a flop of the
# chains' kind for a missed pipeline stage, inverters and buffers for
# polarity and drive, NAND2 and NOR2 for a gating term, AOI22 and OAI22 for a
# select or and-or change, and XOR2 for a compare. A cluster takes the kinds
# in this order, so every cluster has each of them before any comes twice.
# One tie cell holds at most 24 inputs, the placement's fanout limit. The
# grid's tiles are at most 27 um on a side, and a cluster stands in each tile
# that holds rows, so that no row site lies farther than 20 um from one.
set spare_share 0.01
set spare_pitch 26.0
set spare_reach 20.0
set spare_tie {tie TIELOx1_ASAP7_75t_R}
set spare_tie_loads 24
set spare_mix {
    flop SDFHx1_ASAP7_75t_L
    inv INVx2_ASAP7_75t_R
    nand2 NAND2x1_ASAP7_75t_R
    nor2 NOR2x1_ASAP7_75t_R
    aoi22 AOI22x1_ASAP7_75t_R
    oai22 OAI22x1_ASAP7_75t_R
    xor2 XOR2x1_ASAP7_75t_R
    buf BUFx4_ASAP7_75t_R
    inv INVx2_ASAP7_75t_R
    nand2 NAND2x1_ASAP7_75t_R
    buf BUFx2_ASAP7_75t_R
}

# power grid
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set m7_strap {width 0.544 spacing 0.544 pitch 10.8 offset 2.0}
set m8_strap {width 1.6 spacing 1.6 pitch 10.8 offset 2.0}
set m9_strap {width 1.6 spacing 1.6 pitch 10.8 offset 2.0}
set memory_m5_strap {width 0.12 spacing 0.072 pitch 1.08 offset 0.15}
set memory_m7_strap {width 0.544 spacing 0.544 pitch 4.32 offset 1.0}
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114

# placement
set port_buffer_cell BUFx2_ASAP7_75t_R
# how far from its pin a port's one buffer may stand, in um
set port_buffer_reach 10.0
set place_density 0.62
set place_seed 1
set max_fanout 24

# scan
set chain_counts {clk_dsp 6 clk_smp 1 clk_ring 1}

# a level's own settings, such as the twelve-lane derivative's
if {[info exists ::env(FLOW_SETTINGS)]} {
    source $::env(FLOW_SETTINGS)
}
