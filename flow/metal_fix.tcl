# Metal-only fix on release 1.1's finished layout: OUT_OF_SYNC holds at 255.
# The gates come from spare cells already placed, so only connections change.

source flow/setup.tcl
source flow/backend_settings.tcl
set out $::env(OUT)
set top $::env(TOP)
set block [ord::get_db_block]

# points of the change
# Each group's count advances through a 2-input AND of the declared flag's
# QN and the reset, which holds the count while low. That input becomes
# NOT(declared AND NOT count_full), so a count of 255 holds as well.
proc single {items what} {
    if {[llength $items] != 1} {
        error "expected one $what, found [llength $items]"
    }
    lindex $items 0
}

proc instance {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name in the layout"
    }
    return $inst
}

proc output_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "[$inst getName]/$pin drives no net"
    }
    return $net
}

proc output_pin {inst} {
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getIoType] eq "OUTPUT"} {
            return [$mterm getName]
        }
    }
    error "[$inst getName] has no output"
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_place {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [centre [$iterm getInst]]
        }
    }
    error "net [$net getName] has no driver"
}

set registers [dict create]
foreach inst [$block getInsts] {
    # The layout keeps the netlist's escapes in bus indices.
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^u_sequencer\.u_link_state\.g_group\[([01])\]\.(count\[[0-7]\]|declared)\$} $name -> group bit]} {
        dict set registers $group $bit $inst
    }
}

set points [dict create]
foreach group {0 1} {
    for {set bit 0} {$bit < 8} {incr bit} {
        if {![dict exists $registers $group count\[$bit\]]} {
            error "no register u_sequencer.u_link_state.g_group\[$group\].count\[$bit\] in the layout"
        }
        set register [dict get $registers $group count\[$bit\]]
        set inverted [output_net $register QN]
        set inverters {}
        foreach iterm [$inverted getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isInputSignal] && [string match INVx* [$master getName]]} {
                lappend inverters [$iterm getInst]
            }
        }
        set inverter [single $inverters "inverter on [$register getName]/QN"]
        dict set points $group count$bit [output_net $inverter Y]
    }
    if {![dict exists $registers $group declared]} {
        error "no register u_sequencer.u_link_state.g_group\[$group\].declared in the layout"
    }
    set declared [output_net [dict get $registers $group declared] QN]
    dict set points $group declared_n $declared
    set gates {}
    foreach iterm [$declared getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {SI SE}} {
            lappend gates $iterm
        }
    }
    set hold_pin [single $gates "logic load of [$declared getName]"]
    set hold_master [[[$hold_pin getInst] getMaster] getName]
    if {![string match AND2x* $hold_master]} {
        error "[$declared getName] feeds $hold_master, not a 2-input AND"
    }
    dict set points $group hold_pin $hold_pin
}

# gates of each group
# name, spare kind, pins and their nets; a net of the gates' own is named
# by the gate that drives it.
set gates {
    pair01_n   nand2 {A count0 B count1}
    pair23_n   nand2 {A count2 B count3}
    pair45_n   nand2 {A count4 B count5}
    pair67_n   nand2 {A count6 B count7}
    ones03     nor2  {A pair01_n B pair23_n}
    ones47     nor2  {A pair45_n B pair67_n}
    advance    oai22 {A1 declared_n A2 ones03 B1 declared_n B2 ones47}
    advance_n  inv   {A advance}
}

# free spares by kind
# A spare is free while its output is open and its inputs are on its
# cluster's tie net.
set kind_masters [dict create]
foreach {kind master} $spare_mix {
    dict lappend kind_masters $kind $master
}
set free [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_(x[0-9]+y[0-9]+)_([a-z0-9]+)_[0-9]+$} [$inst getName] -> cluster kind]} {
        continue
    }
    if {![dict exists $kind_masters $kind]} {
        continue
    }
    if {[[$inst getMaster] getName] ni [dict get $kind_masters $kind]} {
        error "spare [$inst getName] is a [[$inst getMaster] getName], not a $kind of the spare mix"
    }
    set open 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set open 0
        }
        if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || ![string match spare_${cluster}_low_* [[$iterm getNet] getName]])} {
            set open 0
        }
    }
    if {$open} {
        dict lappend free $kind $inst
    }
}

# choice of spares
# Each gate takes the free spare of its kind nearest the mean place of the
# drivers of its inputs and of the AND that the group's gates end on.
set chosen [dict create]
foreach group {0 1} {
    set hold_place [centre [[dict get $points $group hold_pin] getInst]]
    foreach {gate kind pins} $gates {
        set places [list $hold_place]
        foreach net_name [lsort -unique [dict values $pins]] {
            if {[dict exists $points $group $net_name]} {
                lappend places [driver_place [dict get $points $group $net_name]]
            } else {
                lappend places [centre [dict get $chosen $group $net_name]]
            }
        }
        set x [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 0}]] / double([llength $places])}]
        set y [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / double([llength $places])}]
        set best ""
        if {![dict exists $free $kind]} {
            error "no free spare $kind is left for group $group's $gate"
        }
        foreach inst [dict get $free $kind] {
            lassign [centre $inst] sx sy
            set distance [expr {abs($sx - $x) + abs($sy - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $inst]
            }
        }
        if {$best eq ""} {
            error "no free spare $kind is left for group $group's $gate"
        }
        set inst [lindex $best 1]
        dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $inst]
        dict set chosen $group $gate $inst
    }
}

# connections
# Rows of the change list: instance, pin, net the pin leaves, net it joins.
set rows {}
set touched [dict create]
foreach group {0 1} {
    foreach {gate kind pins} $gates {
        set inst [dict get $chosen $group $gate]
        $inst setDoNotTouch 0
        set net [odb::dbNet_create $block fix_1_2_g${group}_$gate]
        $net setSigType SIGNAL
        dict set points $group $gate $net
        set iterm [$inst findITerm [output_pin $inst]]
        $iterm connect $net
        lappend rows [list [$inst getName] [[$iterm getMTerm] getName] - [$net getName]]
        dict set touched [$net getName] $net
    }
    foreach {gate kind pins} $gates {
        set inst [dict get $chosen $group $gate]
        foreach {pin net_name} $pins {
            set iterm [$inst findITerm $pin]
            set old [$iterm getNet]
            $old setDoNotTouch 0
            $iterm disconnect
            set net [dict get $points $group $net_name]
            $iterm connect $net
            lappend rows [list [$inst getName] $pin [$old getName] [$net getName]]
            dict set touched [$old getName] $old
            dict set touched [$net getName] $net
        }
        $inst setDoNotTouch 1
    }
    set hold_pin [dict get $points $group hold_pin]
    set old [$hold_pin getNet]
    $hold_pin disconnect
    $hold_pin connect [dict get $points $group advance_n]
    lappend rows [list [[$hold_pin getInst] getName] [[$hold_pin getMTerm] getName] [$old getName] \
        [[dict get $points $group advance_n] getName]]
    dict set touched [$old getName] $old
}
dict for {name net} $touched {
    if {[string match spare_*_low_* $name]} {
        $net setDoNotTouch 1
    }
}

# change list and the spares used
set file [open $out/changes.tsv w]
puts $file "instance\tpin\tnet_off\tnet_on"
foreach row $rows {
    puts $file [join $row \t]
}
close $file

set file [open $out/spares_used.rpt w]
puts $file [format "%-6s %-10s %-24s %-22s %9s %9s" group gate spare cell "x (um)" "y (um)"]
set dbu [$block getDbUnitsPerMicron]
foreach group {0 1} {
    foreach {gate kind pins} $gates {
        set inst [dict get $chosen $group $gate]
        lassign [centre $inst] x y
        puts $file [format "%-6s %-10s %-24s %-22s %9.2f %9.2f" $group $gate [$inst getName] [[$inst getMaster] getName] \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
}
puts $file ""
puts $file "free spares left by cluster"
set left [dict create]
dict for {kind insts} $free {
    foreach inst $insts {
        regexp {^spare_(x[0-9]+y[0-9]+)_} [$inst getName] -> cluster
        dict incr left $cluster
        dict incr left "$cluster $kind"
    }
}
set used_clusters {}
foreach group {0 1} {
    foreach inst [dict values [dict get $chosen $group]] {
        lappend used_clusters [regexp -inline {x[0-9]+y[0-9]+} [$inst getName]]
    }
}
foreach cluster [lsort [lsearch -all -inline -regexp [dict keys $left] {^x[0-9]+y[0-9]+$}]] {
    set kinds [lmap kind [dict keys $kind_masters] {
        expr {[dict exists $left "$cluster $kind"] ? "$kind [dict get $left "$cluster $kind"]" : "$kind 0"}
    }]
    puts $file [format "%-8s %3d %s %s" $cluster [dict get $left $cluster] [expr {$cluster in $used_clusters ? "used" : "    "}] [join $kinds ", "]]
}
close $file
puts [exec cat $out/spares_used.rpt]

# nets to route
set file [open $out/touched_nets.txt w]
foreach name [lsort [dict keys $touched]] {
    puts $file $name
}
close $file
puts "nets to route: [dict size $touched]"

dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
write_def $out/unrouted.def
