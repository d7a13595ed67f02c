# Delays of the finished layout at one corner, for the gate-level simulator

set platform $::env(PLATFORM_DIR)
set corner [string toupper $::env(CORNER)]

# technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeram_256x64 fakeram7_128x64} {
    read_lef $platform/lef/$macro.lef
}

# The cell libraries come first, so the file is written in their picoseconds.
# The memories have one typical view, which serves both corners.
foreach library [lsort [glob $::env(LIB_DIR)/asap7sc7p5t_*_${corner}_*.lib]] {
    read_liberty $library
}
foreach macro {fakeregfile_128x64 fakeram_256x64 fakeram7_128x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# layout and extracted wires
read_db $::env(LAYOUT_DB)
read_spef $::env(SPEF)

# ports as the block sees them
# No clock is defined, so every clock pin gets the slew that its tree
# really gives it, where an ideal clock would give it none.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

write_sdf -divider . -digits 2 -compute_unused_arcs $::env(SDF)
puts "corner $corner: [llength [get_cells *]] instances written to $::env(SDF)"
