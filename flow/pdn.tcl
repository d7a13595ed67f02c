# Power grid: M1 and M2 rails, M5 and M6 straps over the whole core, M7 to
# M9 straps, a denser M5 and M7 grid over each memory, and the pins on M9

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
# M6 and M8 both run east-west, so sparse M7 straps join them.
foreach layer {M5 M6 M7 M8 M9} {
    set strap [set [string tolower $layer]_strap]
    add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
        -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The via arrays between M6 and M7 and between M8 and M9 are spread out,
# or their cuts stand closer than the rule deck allows.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# memory grid
# The memories' supply pins are M4 bars. At the core's pitch a capture
# macro met only one or two M5 straps of each net, and the outer capture
# columns no M7 strap, so every memory gets dense M5 and M7 straps of its
# own in place of the core's. M6 stays the core's, because the signals
# that cross the capture field run on it.
define_pdn_grid -name memories -macro -default -voltage_domains CORE -halo 0
foreach layer {M5 M7} {
    set strap [set memory_[string tolower $layer]_strap]
    add_pdn_stripe -grid memories -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
        -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
add_pdn_connect -grid memories -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid memories -layers {M7 M8}

pdngen
