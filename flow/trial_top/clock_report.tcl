# Clock balance of the finished trial top in one mode at one corner: each
# neighbour's registers against the block's mean register arrival

source flow/trial_top/setup.tcl
source flow/trial_top/backend.tcl
set out $::env(OUT)

read_constraints_with_tree
read_spef $::env(SPEF)

set report [open $out/clocks_${mode}_$corner.rpt w]
foreach neighbour {front_end host ring scan} {
    if {$mode ne "shift" && $neighbour eq "scan"} {
        continue
    }
    set pins [neighbour_clock_pins $neighbour]
    set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
    set clock_pin [dict get $neighbour_trees $neighbour $mode]
    set block_pin [get_property [get_pins $block_instance/$clock_pin] arrival_max_rise]
    set block_mean [block_mean_arrival $neighbour $corner]
    set mean [mean_arrival $pins]
    puts $report [format "%-8s %-3s %-10s %-9s %5d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %+7.1f" $mode $corner $neighbour $clock_pin \
        [llength $pins] [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals] \
        [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}] $block_pin $block_mean \
        [expr {$mean - $block_mean}]]
}
close $report
puts [exec cat $out/clocks_${mode}_$corner.rpt]
