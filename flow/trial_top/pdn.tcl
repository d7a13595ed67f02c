# Power grid of the trial top: M1 and M2 rails, M5 to M9 straps as in the
# block, with the M9 straps on the block's own VDD and VSS pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M9 straps on the block's pins
# The M9 pitch and widths are the block's, and the offset puts every strap
# of the top exactly on one of the block's pins.
set pin_centres {}
foreach iterm [[$block findInst $block_instance] getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] eq "M9"} {
                lappend pin_centres [expr {([$box xMin] + [$box xMax]) / 2}]
            }
        }
    }
}
set rlm_origin_x [lindex [[$block findInst $block_instance] getOrigin] 0]
set first_pin [expr {($rlm_origin_x + [tcl::mathfunc::min {*}$pin_centres]) / double($dbu)}]
set m9_pitch [dict get $m9_strap pitch]
dict set m9_strap offset [expr {fmod($first_pin - $core_left, $m9_pitch)}]

# The top has no supply pins: it is fed from bumps on its M9 straps, which
# sign-off takes as its power sources.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
# The M9 straps run on to the die's edges. The grid builder starts a strap
# beyond the block at its first M8 strap of the net, so where the block's
# edge leaves less than a pitch to the last M8 strap before the core's edge,
# a strap ending at the core would be no longer than its width and dropped,
# and the block's pins would lose their strap on that side.
foreach layer {M5 M6 M7 M8} {
    set strap [set [string tolower $layer]_strap]
    add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
        -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_stripe -grid core -layer M9 -width [dict get $m9_strap width] -spacing [dict get $m9_strap spacing] \
    -pitch [dict get $m9_strap pitch] -offset [dict get $m9_strap offset] -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The via arrays between M6 and M7 and between M8 and M9 are spread out,
# or their cuts stand closer than the rule deck allows.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

pdngen

# landing on the block's pins
# The grid builder stops the top's M9 straps short of each end of the
# block's pins. Each strap is carried on over the whole pin, in the pin's
# own shape, so the straps and the pins form one net and the bumps over the
# block stand on wires of the top. Over the block the top draws nothing else.
set landings 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set swire [lindex [$net getSWires] 0]
    set straps {}
    foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
            lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set rlm [$block findInst $block_instance]
    foreach mpin [[[$rlm getMaster] findMTerm $net_name] getMPins] {
        foreach geometry [$mpin getGeometry] {
            if {[[$geometry getTechLayer] getName] ne "M9"} {
                continue
            }
            set x1 [expr {[$geometry xMin] + [lindex [$rlm getOrigin] 0]}]
            set y1 [expr {[$geometry yMin] + [lindex [$rlm getOrigin] 1]}]
            set x2 [expr {[$geometry xMax] + [lindex [$rlm getOrigin] 0]}]
            set y2 [expr {[$geometry yMax] + [lindex [$rlm getOrigin] 1]}]
            set below ""
            set above ""
            foreach strap $straps {
                lassign $strap sx1 sy1 sx2 sy2
                if {$sx1 != $x1 || $sx2 != $x2} {
                    continue
                }
                if {$sy2 <= $y1 && ($below eq "" || $sy2 > $below)} {
                    set below $sy2
                }
                if {$sy1 >= $y2 && ($above eq "" || $sy1 < $above)} {
                    set above $sy1
                }
            }
            if {$below eq "" || $above eq ""} {
                error "$net_name pin of the block at x [expr {$x1 / double($dbu)}] um has no strap of the top at both ends"
            }
            odb::dbSBox_create $swire [[ord::get_db_tech] findLayer M9] $x1 [expr {$below - 100}] $x2 [expr {$above + 100}] STRIPE
            incr landings
        }
    }
}
puts "M9 straps carried over the block's pins: $landings"
