# Holds the floorplan's outline to the specification's sizing: 53% of the
# core in cells, taps and macros, the height step nearest 3:2 and at least
# as tall as the capture columns

source flow/settings.tcl
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a
             fakeregfile_128x64 fakeram_256x64 fakeram7_128x64} {
    read_lef $platform/lef/$lef.lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set misses 0
set listed 0
set listed_misses [dict create]
set listing [open scripts/sizing_misses.txt]
foreach line [split [read $listing] \n] {
    if {$line eq "" || [string match #* $line]} {
        continue
    }
    set fields [split $line \t]
    if {[llength $fields] != 2 || [lindex $fields 1] eq ""} {
        puts "ERROR: scripts/sizing_misses.txt: a listed miss needs its text, a tab and a reason: $line"
        exit 1
    }
    dict set listed_misses {*}$fields
}
close $listing
proc miss {text} {
    if {[dict exists $::listed_misses $text]} {
        puts "LISTED MISS  $text ([dict get $::listed_misses $text])"
        incr ::listed
        return
    }
    puts "MISS  $text"
    incr ::misses
}

# cells, taps, spares and macros
# The floorplan's database holds the netlist with its flops already swapped
# for scan flops, the taps and the spare cells, and nothing from placement.
set areas [dict create cells 0.0 taps 0.0 spares 0.0 macros 0.0]
set counts [dict create cells 0 taps 0 spares 0 macros 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set kind macros
    } elseif {[$master getName] eq $tap_cell} {
        set kind taps
    } elseif {[string match spare_* [$inst getName]]} {
        set kind spares
    } else {
        set kind cells
    }
    dict set areas $kind [expr {[dict get $areas $kind] + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    dict incr counts $kind
}
foreach kind {cells taps spares macros} {
    if {[dict get $counts $kind] == 0} {
        miss "the floorplan holds no $kind"
    }
}

set core [$block getCoreArea]
set width [expr {[$core dx] / double($dbu)}]
set height [expr {[$core dy] / double($dbu)}]
set core_area [expr {$width * $height}]
set used [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]}]
set start_utilization [expr {$used / $core_area}]
foreach kind {cells taps spares macros} {
    puts [format "%-8s %6d  %9.1f um2" $kind [dict get $counts $kind] [dict get $areas $kind]]
}
puts [format "core     %.3f x %.3f um, ratio %.3f, %.1f um2" $width $height [expr {$width / $height}] $core_area]
puts [format "utilization %.2f %% of cells, taps and macros, %.2f %% with the spares" \
    [expr {100 * $start_utilization}] [expr {100 * ($used + [dict get $areas spares]) / $core_area}]]

# The specification's figures, not the flow's settings.
if {abs($start_utilization - 0.53) > 0.0005} {
    miss [format "the core starts at %.2f %% utilization, not 53.0 %%" [expr {100 * $start_utilization}]]
}
if {$height < 136.4} {
    miss "the core is $height um tall, less than the capture columns' 136.4 um"
}
# The height is the whole number of 2.16 um steps nearest the 3:2 height of
# the core's area, or the capture columns' height where that is taller, so
# the ratio is as near 3:2 as the steps allow (about 1.48 to 1.52 at 140 um).
set steps [expr {max(round(sqrt($core_area / 1.5) / 2.16), int(ceil(136.4 / 2.16)))}]
if {abs($height - $steps * 2.16) > 0.001 || $width < $height} {
    miss [format "the core is %.3f x %.3f um (ratio %.3f), not %.2f um tall, the 2.16 um step nearest 3:2, with the long side east-west" \
        $width $height [expr {$width / $height}] [expr {$steps * 2.16}]]
}

if {$misses} {
    puts "sizing check: $misses misses, $listed listed"
    exit 1
}
if {$listed} {
    puts "sizing check: pass, with $listed listed miss"
} else {
    puts "sizing check: pass"
}
