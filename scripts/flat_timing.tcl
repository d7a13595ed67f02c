# Timing of the trial top in one mode and corner, either flat (the block's
# final netlist and parasitics under u_rlm, with its own constraints) or with
# the block's timing model, written as a table for flat_timing.py

set mode $::env(MODE)
set corner $::env(CORNER)
set view $::env(VIEW)
set root [pwd]

# libraries of the corner, the memories last for the time unit
foreach library [concat $::env(CORNER_LIBS) $::env(MEMORY_LIBS)] {
    read_liberty $library
}
if {$view eq "model"} {
    read_liberty $::env(BLOCK_LIB)
}

# netlists
read_verilog $::env(TOP_NETLIST)
if {$view eq "flat"} {
    read_verilog $::env(BLOCK_NETLIST)
}
link_design auklet_trial_top

# parasitics
# The flat view reads both levels' parasitics joined into one file at the
# block's pins (flat_timing.py --stitch), because read apart the nets that
# cross a pin of the block lose their resistance. They come before the
# constraints, because the port budgets take their reference register from
# the clock arrivals. A top that has none yet (TOP_SPEF=none) is timed with
# ideal wires, and the table says so, which fails the check.
if {$view eq "flat"} {
    set spef $::env(FLAT_SPEF)
} else {
    set spef $::env(TOP_SPEF)
}
set annotated [list top $spef]
if {$spef ne "none"} {
    read_spef $spef
}
if {$view eq "flat" && $spef eq "none"} {
    read_spef -path u_rlm $::env(BLOCK_SPEF)
    lappend annotated block $::env(BLOCK_SPEF)
}
set ::clock_tree_built 1

# The top's constraints, as sign-off reads them. TOP_SDC_ROOT may name a copy
# of the project that holds other ones.
# The top's port budgets count from the register nearest the mean clock
# arrival. Flat, the block's registers would count in that mean, where
# sign-off sees a macro, so the model view writes the reference register of
# each clock into its table, and the flat view takes them from it
# (REFERENCES) in place of the helper's choice.
proc take_references {table} {
    set chosen {}
    set file [open $table]
    while {[gets $file line] >= 0} {
        set fields [split $line \t]
        if {[lindex $fields 0] eq "reference"} {
            dict set chosen [lindex $fields 1] [lindex $fields 2]
        }
    }
    close $file
    return $chosen
}

set references {}
proc at_reference {clock} {
    if {$::view eq "model"} {
        set words [helper_at_mean_arrival $clock]
        set at [lsearch -exact $words -reference_pin]
        if {$at >= 0} {
            dict set ::references $clock [get_full_name [lindex $words $at+1]]
        }
        return $words
    }
    if {![dict exists $::references $clock]} {
        return [list -clock $clock]
    }
    list -clock $clock -reference_pin [get_pins [dict get $::references $clock]]
}

if {$view eq "flat"} {
    set references [take_references $::env(REFERENCES)]
}
rename ::source ::source_file
proc ::source {args} {
    uplevel 1 [list ::source_file {*}$args]
    if {[file tail [lindex $args end]] eq "sdc.tcl"} {
        rename ::at_mean_arrival ::helper_at_mean_arrival
        interp alias {} ::at_mean_arrival {} ::at_reference
    }
}
cd $::env(TOP_SDC_ROOT)
read_sdc constraints/trial_top/$mode.sdc
cd $root
rename ::source {}
rename ::source_file ::source

# The block's own constraints under u_rlm
# The block's mode file is read with u_rlm as the current instance, so its
# inner pins and cells are found under the block. Its ports are the pins of
# u_rlm, driven by the top's neighbours, so the clocks, budgets, drivers and
# loads given at them are the top's and are not set again. Where the top's
# clock periods differ from the block's, or the top does not hold a pin at the
# block's constant, the session stops. A bound that starts or ends at a port
# of the block passes through its pin instead.
namespace eval block_scope {
    variable skipped {set_input_delay set_output_delay set_driving_cell set_load}
    variable wrapped {get_ports create_clock set_case_analysis set_max_delay set_false_path at_mean_arrival}
}

proc block_scope::quiet {args} {
    with_output_to_variable text { uplevel 1 $args }
}

proc block_scope::block_pins {patterns} {
    block_scope::quiet current_instance
    set pins {}
    foreach pattern $patterns {
        set found [get_pins -quiet u_rlm/$pattern]
        if {![llength $found]} {
            error "the block has no pin $pattern"
        }
        lappend pins {*}$found
    }
    block_scope::quiet current_instance u_rlm
    return $pins
}

proc block_scope::get_ports {args} {
    block_scope::block_pins [lindex $args end]
}

proc block_scope::create_clock {args} {
    set name [lindex $args [expr {[lsearch -exact $args -name] + 1}]]
    set period [lindex $args [expr {[lsearch -exact $args -period] + 1}]]
    set clock [get_clocks -quiet $name]
    if {![llength $clock] || abs([get_property $clock period] - $period) > 0.001} {
        error "the top has no clock $name of the block's period $period"
    }
}

proc block_scope::at_mean_arrival {clock} {
    list -clock $clock
}

proc block_scope::set_case_analysis {value objects} {
    set inner {}
    foreach object $objects {
        if {![get_property $object is_hierarchical]} {
            lappend inner $object
            continue
        }
        set name [get_property $object name]
        block_scope::quiet current_instance
        set held [sta::pin_sim_logic_value [sta::get_port_pin [::block_scope::top_get_ports $name]]]
        block_scope::quiet current_instance u_rlm
        if {$held ne $value} {
            error "the block holds $name at $value in $::mode, the top's constraints give $held"
        }
    }
    if {[llength $inner]} {
        ::block_scope::top_set_case_analysis $value $inner
    }
}

# -from and -to that name pins of u_rlm become -through.
proc block_scope::through_pins {command arguments} {
    set kept {}
    set through {}
    set key ""
    foreach word $arguments {
        if {$key ne ""} {
            set first [lindex $word 0]
            if {[sta::is_object $first] && [sta::object_type $first] eq "Pin" && [get_property $first is_hierarchical]} {
                lappend through -through $word
            } else {
                lappend kept $key $word
            }
            set key ""
        } elseif {$word in {-from -to}} {
            set key $word
        } else {
            lappend kept $word
        }
    }
    ::block_scope::top_$command {*}$kept {*}$through
}

proc block_scope::set_max_delay {args} {
    block_scope::through_pins set_max_delay $args
}

proc block_scope::set_false_path {args} {
    block_scope::through_pins set_false_path $args
}

proc block_scope::read {file} {
    variable skipped
    variable wrapped
    foreach command $skipped {
        rename ::$command ::block_scope::top_$command
        proc ::$command {args} {}
    }
    foreach command $wrapped {
        rename ::$command ::block_scope::top_$command
        interp alias {} ::$command {} ::block_scope::$command
    }
    block_scope::quiet current_instance u_rlm
    set failed [catch {uplevel #0 [list source $file]} message options]
    block_scope::quiet current_instance
    foreach command [concat $skipped $wrapped] {
        rename ::$command {}
        rename ::block_scope::top_$command ::$command
    }
    if {$failed} {
        return -options $options $message
    }
}

if {$view eq "flat"} {
    set constraint_mode $mode
    block_scope::read constraints/$mode.sdc
}
set_propagated_clock [all_clocks]

# results
set table [open $::env(OUT).new w]
proc row {args} {
    puts $::table [join $args \t]
}
row session $mode $corner $view
foreach {level spef} $annotated {
    row parasitics $level $spef
}
if {$view eq "model"} {
    dict for {clock pin} $references {
        row reference $clock $pin
    }
}

# Worst slack of each check. Pulse widths are not judged here.
foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        row worst $check none
        continue
    }
    set path [lindex $paths 0]
    row worst $check [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]
}
foreach {check delay} {setup max hold min} {
    set count 0
    foreach path [find_timing_paths -path_delay $delay -group_path_count 100000 -slack_max 0] {
        incr count
    }
    row violations $check $count
}

# Worst path through each signal pin of the block. The clock pins and the
# pins that case analysis holds carry no data.
proc clock_name {clock} {
    if {$clock eq "" || $clock eq "NULL"} {
        return -
    }
    get_name $clock
}

foreach pin [get_pins u_rlm/*] {
    set name [get_property $pin name]
    if {[get_property $pin is_clock] || $name in {clk_dsp clk_smp clk_ring tck_scan}} {
        continue
    }
    set fields [list port $name [get_property $pin direction]]
    foreach delay {max min} {
        set paths [find_timing_paths -through $pin -path_delay $delay -group_path_count 1]
        if {![llength $paths]} {
            lappend fields none - - -
            continue
        }
        set path [lindex $paths 0]
        set kind clocked
        if {[$path is_path_delay]} {
            set kind bounded
        }
        lappend fields [get_property $path slack] [clock_name [get_property $path startpoint_clock]] \
            [clock_name [get_property $path endpoint_clock]] $kind
    }
    row {*}$fields
}

# Clock arrival at every register and memory clock pin, in the flat view
# only, with the root of the tree that drives it: a mode mux of a controller,
# a ring mux, or a clock port where no mux stands between.
proc driver_of {pin} {
    set edges [[lindex [$pin vertices] 0] in_edge_iterator]
    set driver ""
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] eq "wire"} {
            set driver [$edge from_pin]
        }
    }
    $edges finish
    return $driver
}

array set roots {}
proc root_of {pin} {
    set driver [driver_of $pin]
    if {$driver eq ""} {
        return ""
    }
    set key [get_full_name $driver]
    if {[info exists ::roots($key)]} {
        return $::roots($key)
    }
    if {[$driver is_top_level_port]} {
        set root port:[get_full_name $driver]
    } else {
        set cell [get_property $driver instance]
        set master [get_property [get_property $cell liberty_cell] name]
        set instance [get_full_name $cell]
        if {[string match AO22* $master] && [regexp {(mode_mux|ring_mux|u_mux)\.u_cell$} $instance]} {
            set root $instance
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set root [root_of [get_pins $instance/A]]
        } elseif {[string match ICG* $master]} {
            set root [root_of [get_pins $instance/CLK]]
        } else {
            set root ""
        }
    }
    set ::roots($key) $root
    return $root
}

# The latest arrival of each clock's rising edge at a pin.
proc arrivals {pin} {
    with_output_to_variable text { report_arrival -digits 3 $pin }
    set latest {}
    foreach {match name late} [regexp -all -inline {\((\S+) \^\) r [-0-9.]+:([-0-9.]+)} $text] {
        if {![dict exists $latest $name] || $late > [dict get $latest $name]} {
            dict set latest $name $late
        }
    }
    return $latest
}

if {$view eq "flat"} {
    set sinks [all_registers -edge_triggered -clock_pins]
    foreach memory [get_cells -hierarchical -quiet -filter "ref_name =~ fake*"] {
        foreach pin_name {clk rclk wclk} {
            lappend sinks {*}[get_pins -quiet [get_full_name $memory]/$pin_name]
        }
    }
    foreach pin $sinks {
        set root [root_of $pin]
        dict for {clock time} [arrivals $pin] {
            row sink [get_full_name $pin] $root $clock $time
        }
    }
}

close $table
file rename -force $::env(OUT).new $::env(OUT)
puts "flat timing: $mode $corner $view written to $::env(OUT)"
