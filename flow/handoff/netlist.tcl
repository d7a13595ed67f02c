# Netlists of the finished block, for timing and for LVS

source flow/handoff/views.tcl
read_db $::env(LAYOUT_DB)

# physical-only cells
# Fillers, taps and decaps are the masters with supply pins alone.
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signal 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                set signal 1
            }
        }
        if {!$signal} {
            lappend physical [$master getName]
        }
    }
}
puts "left out of the timing netlist: $physical"

write_verilog -remove_cells $physical $out/$top.v

# The LVS netlist keeps every cell, since the layout holds every filler and
# tap, and a decap holds transistors.
write_verilog -include_pwr_gnd $out/${top}_supply.v
