# Holds a finished layout's scan chains to the floorplan check's chain rules

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a
             fakeregfile_128x64 fakeram_256x64 fakeram7_128x64} {
    read_lef $platform/lef/$lef.lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set misses 0
proc miss {text} {
    puts "MISS  $text"
    incr ::misses
}
proc plain {name} {
    string map {\\ {}} $name
}

source scripts/chain_rules.tcl

if {$misses} {
    puts "chain check: $misses misses"
    exit 1
}
puts "chain check: pass"
