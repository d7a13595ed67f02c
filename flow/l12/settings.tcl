# Settings of the twelve-lane derivative, read after the block's

# floorplan
# Taps and endcaps take 0.54% of the wider core, against the block's 0.58%.
set tap_share 0.0054
# Two stacks of six lanes, each pair fenced with its replica copy; the
# replica word, select and recoding in a column between them.
set lane_stacks {2 6}
set lane_density 0.62
set word_column 3.24

# ECO after routing
# On the first pass a hold cell on a replica memory's address pin read 357.5 ps
# of slew at SS in sign-off, past the cells' 320 ps, after the ECO's design
# repair had run; the design rules are repaired once more after the hold cells.
set eco_design_after_hold 1
