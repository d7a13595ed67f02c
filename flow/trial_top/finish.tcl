# Trial top finish: fill, final checks, and the database, DEF and netlist for sign-off

source flow/trial_top/setup.tcl
source flow/trial_top/backend.tcl
set out $::env(OUT)
set top $::env(TOP)
set block [ord::get_db_block]

define_fast_scene
read_constraints_with_tree

# fill
unset_dont_use $filler_cells
filler_placement $filler_cells
global_connect
check_placement -verbose
check_fences

# Every row must be full, so the sites left empty are counted.
set dbu [$block getDbUnitsPerMicron]
set row_area 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
}
set empty [expr {($row_area - $cell_area) / ($dbu * $dbu)}]
puts [format "row area left without a cell: %.3f um2" $empty]
if {$empty > 0.01} {
    error "the fill leaves [format %.3f $empty] um2 of the rows empty"
}

# final checks
# The top has no supply terminal of its own; its bumps are sign-off's
# sources, so the grid is checked for connection alone.
foreach net {VDD VSS} {
    check_power_grid -net $net -dont_require_terminals
}
set antenna_violations [check_antennas -report_file $out/antenna.rpt]
if {$antenna_violations > 0} {
    error "$antenna_violations antenna violations"
}

# views for sign-off
# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db $out/$top.odb
write_def $out/$top.def
write_verilog -remove_cells [concat $tap_cell $filler_cells] $out/$top.v

# timing on the extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$top.spef
read_spef $out/$top.spef
stage_report $out finish {ss ff}
