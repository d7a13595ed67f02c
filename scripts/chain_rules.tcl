# Scan chain rules, sourced by a check that has read the layout and defines miss and plain

# The clock root of a flop, through buffers, inverters and clock gates.
proc clock_root {iterm} {
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set master_name [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB|CKINV)} $master_name]} {
            set iterm [$inst findITerm A]
        } elseif {[string match ICG* $master_name]} {
            set iterm [$inst findITerm CLK]
        } else {
            return [plain [$inst getName]]
        }
    }
}
# The next pin on a chain's net, through buffers and inverters. Repair may
# use a clock inverter on a flop's output too.
proc chain_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { continue }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
            lappend loads {*}[chain_loads [[$inst getFirstOutput] getNet]]
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}
# Whether a net reaches the named port, through the port's buffer.
proc reaches_port {net name} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $name} { return 1 }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { continue }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && [reaches_port [[$inst getFirstOutput] getNet] $name]} {
            return 1
        }
    }
    return 0
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} { incr scan_flops }
}
set on_chains 0
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
    set net [$block findNet "scan_in\[$chain\]"]
    set roots {}
    set length 0
    set last ""
    while {1} {
        set next ""
        foreach iterm [chain_loads $net] {
            if {[[$iterm getMTerm] getName] eq "SI"} { set next [$iterm getInst] }
        }
        if {$next eq ""} { break }
        incr length
        set last $next
        if {[string match spare_* [$next getName]]} { miss "chain $chain passes the spare flop [$next getName]" }
        dict set roots [clock_root [$next findITerm CLK]] 1
        set net [[$next findITerm QN] getNet]
        if {$length > $scan_flops} { miss "chain $chain loops"; break }
    }
    set ends_at_output 0
    foreach iterm [chain_loads $net] {
        set gate [$iterm getInst]
        if {[reaches_port [[$gate getFirstOutput] getNet] "scan_out\[$chain\]"]} { set ends_at_output 1 }
    }
    if {!$ends_at_output} { miss "chain $chain does not end at scan_out\[$chain\]" }
    if {[dict size $roots] != 1} { miss "chain $chain crosses clock roots: [dict keys $roots]" }
    if {$last ne "" && [regexp {\.stage\[0\]} [plain [$last getName]]]} { miss "chain $chain ends on a synchronizer's first stage" }
    dict lappend lengths [lindex [dict keys $roots] 0] $length
    incr on_chains $length
    puts [format "chain %d  %5d flops  root %s" $chain $length [lindex [dict keys $roots] 0]]
}
if {$on_chains != $scan_flops} { miss "$on_chains of $scan_flops scan flops are on a chain" }
set domain_chains [lsort -integer [lmap {root counts} $lengths { llength $counts }]]
if {$domain_chains ne {1 1 6}} { miss "the chains per clock root are [lsort -integer $domain_chains], not 6, 1 and 1" }
dict for {root counts} $lengths {
    set shortest [tcl::mathfunc::min {*}$counts]
    set longest [tcl::mathfunc::max {*}$counts]
    if {$longest - $shortest > 0.02 * $longest + 3} { miss "the chains of $root run from $shortest to $longest flops" }
}
