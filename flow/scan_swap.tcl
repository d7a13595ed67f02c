# Scan flops: every flop that a clock tree root drives becomes a scan flop.
# The flops of the clock controllers run on the pins' clocks and stay plain.

set block [ord::get_db_block]
set db [ord::get_db]

# The driver of a flop's clock, traced back through buffers, inverters and
# clock gates; the tree roots are the controllers' and the ring mux's outputs.
proc clock_root {iterm} {
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master_name [[$inst getMaster] getName]
        if {[string match u_clock_control.* [$inst getName]]} {
            return $inst
        }
        if {[regexp {^(BUF|INV|HB|CKINV)} $master_name]} {
            set iterm [$inst findITerm A]
        } elseif {[string match ICG* $master_name]} {
            set iterm [$inst findITerm CLK]
        } else {
            return ""
        }
    }
}

set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match DFFHQN* $master_name]} {
        set scan_master [$db findMaster $scan_cell]
    } elseif {[string match DFFLQN* $master_name]} {
        set scan_master [$db findMaster [string map {SDFH SDFL} $scan_cell]]
    } else {
        continue
    }
    if {[clock_root [$inst findITerm CLK]] eq ""} {
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan flops: $swapped"
if {$swapped == 0} {
    error "no flop was swapped for a scan flop"
}
