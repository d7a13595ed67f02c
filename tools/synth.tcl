# Synthesis of the block at the slow corner; tools/tools.mk gives the inputs

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

# libraries, macros last
foreach library $::env(SYNTH_LIBS) {
    read_liberty $library
}

# Flops without a scan twin and the weakest cells stay out, and so does the
# full adder cell, whose sum output is too slow for the lane products.
# Low-threshold cells serve only the flops and the clock cells that the RTL
# places, and the SLVT sequential library only the memory clock gates.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* FAx1_* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDF* ICG* *_ASAP7_75t_L
    DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL}
unset_dont_use {DFFHQNx*_ASAP7_75t_L DFFLQNx*_ASAP7_75t_L}

# Registers keep their names and values, so that equivalence and the RTL
# check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# defines of the level, such as the derivative's lane count
set defines {}
if {[info exists ::env(SYNTH_DEFINES)]} {
    foreach define $::env(SYNTH_DEFINES) {
        lappend defines -define $define
    }
}
read_rtl -top $top {*}$defines {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages

report_results
report_cell_usage -flat > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 > $out/paths.rpt
write_netlist $out/$top.v
