# Picture of a placed or finished block, from its DEF, with the spare cells and nets of a
# metal fix marked when CHANGES or NETS names its lists

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a
             fakeregfile_128x64 fakeram_256x64 fakeram7_128x64} {
    read_lef $platform/lef/$lef.lef
}
read_def $::env(DEF)
set block [ord::get_db_block]

proc read_lines {path} {
    set file [open $path]
    set lines [split [string trimright [read $file] \n] \n]
    close $file
    return $lines
}

# connections of the fix, one row per spare pin
# A pin that is on another net in this DEF is only reported, so that the
# lists can also be drawn on the layout before the fix.
set used_spares {}
set fix_nets {}
if {[info exists ::env(CHANGES)] && $::env(CHANGES) ne ""} {
    set lines [read_lines $::env(CHANGES)]
    if {[lindex $lines 0] ne "instance\tpin\tnet_off\tnet_on"} {
        error "$::env(CHANGES): the first line must be the header instance, pin, net_off, net_on, separated by tabs"
    }
    set row 1
    foreach line [lrange $lines 1 end] {
        incr row
        set fields [split $line \t]
        if {[llength $fields] != 4} {
            error "$::env(CHANGES) line $row: four tab-separated fields expected, got: $line"
        }
        lassign $fields spare pin net_off net_on
        set inst [$block findInst $spare]
        if {$inst eq "NULL"} {
            error "$::env(CHANGES) line $row: no instance $spare in $::env(DEF)"
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "$::env(CHANGES) line $row: $spare ([[$inst getMaster] getName]) has no pin $pin"
        }
        foreach net [list $net_off $net_on] {
            if {$net ne "-" && [$block findNet $net] eq "NULL"} {
                error "$::env(CHANGES) line $row: no net $net in $::env(DEF)"
            }
        }
        set net [$iterm getNet]
        set present [expr {$net eq "NULL" ? "-" : [$net getName]}]
        if {$present ne $net_on} {
            puts "note: $spare/$pin is on $present in $::env(DEF), not on $net_on"
        }
        if {[string match spare_* $spare] && $spare ni $used_spares} {
            lappend used_spares $spare
        }
        if {$net_on ne "-" && $net_on ni $fix_nets} {
            lappend fix_nets $net_on
        }
    }
}

# nets that the fix touched
if {[info exists ::env(NETS)] && $::env(NETS) ne ""} {
    set row 0
    foreach net [read_lines $::env(NETS)] {
        incr row
        set net [string trim $net]
        if {$net eq ""} {
            continue
        }
        if {[$block findNet $net] eq "NULL"} {
            error "$::env(NETS) line $row: no net $net in $::env(DEF)"
        }
        if {$net ni $fix_nets} {
            lappend fix_nets $net
        }
    }
}
set marked [expr {[llength $used_spares] + [llength $fix_nets] > 0}]
puts "marked: [llength $used_spares] spare cells, [llength $fix_nets] nets"

# With marks, the picture is drawn finer and gets a strip under the die
# for the legend.
set die [$block getDieArea]
set dbu [$block getDefUnits]
set x0 [expr {[$die xMin] / double($dbu)}]
set y0 [expr {[$die yMin] / double($dbu)}]
set x1 [expr {[$die xMax] / double($dbu)}]
set y1 [expr {[$die yMax] / double($dbu)}]
set options [list -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/* false}]
if {$marked} {
    lappend options -resolution 0.1 -area [list $x0 [expr {$y0 - 10}] $x1 $y1]
} else {
    lappend options -resolution 0.25
}

# cells, macros and pins, without the power grid, and the spare cells in
# blue
# The viewer draws highlights only while its window is up, so the picture
# is taken inside it, off screen.
gui::show {
    select -type Inst -name spare_* -highlight 7
    gui::clear_selections

    # nets of the fix in yellow
    # Only these nets are drawn, because a marked wire is one pixel wide here
    # and the routing of the whole block would hide it.
    foreach net $fix_nets {
        gui::highlight_net $net 1
        gui::focus_net [$block findNet $net]
    }

    # used spare cells in red, each in a ring with its name
    foreach spare $used_spares {
        gui::highlight_inst $spare 4
        set box [[$block findInst $spare] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        add_label -position [list $x $y] -anchor center -color red -size 28 O
        add_label -position [list [expr {$x + 2.5}] $y] -anchor "left center" -color white -size 12 \
            [regsub {^spare_} $spare ""]
    }

    # legend
    if {$marked} {
        set y [expr {$y0 - 7}]
        add_label -position [list [expr {$x0 + 2}] $y] -anchor "left center" -color red -size 14 \
            "used spare cells ([llength $used_spares])"
        add_label -position [list [expr {$x0 + 62}] $y] -anchor "left center" -color yellow -size 14 \
            "nets of the fix ([llength $fix_nets]), the only nets drawn"
        add_label -position [list [expr {$x0 + 142}] $y] -anchor "left center" -color blue -size 14 \
            "other spare cells"
    }

    save_image {*}$options $::env(IMAGE)
    gui::hide
} false
