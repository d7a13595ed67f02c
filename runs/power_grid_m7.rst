Power grid: joining M6 to M8
============================

The first floorplan with the full grid stopped in the power grid step. The grid
had M1 and M2 rails, M5 and M6 straps, M8 and M9 straps and its pins on M9,
with the M6 to M8 connection made by stacked vias. The grid builder found no
M6 strap that it could join and left the whole core cut off from the pins
(*Tool log excerpts*, section Power grid).

Cause. M6 and M8 both run east to west, so their straps never cross and no via
can join them. Everything below M8, all rails and all twenty memories, was left
apart from the M9 pins.

Fix. Sparse M7 straps (0.544 um wide, in pairs on a 21.6 um pitch, the same
pitch as M8 and M9) now join M6 to M8. The M6 to M7 vias take a cut pitch of
0.078 um and the M8 to M9 vias one of 0.114 um, since the default arrays stand
closer than the rule deck allows. The M7 pairs take about 5% of the M7 tracks
from signal routing.

============================= ============== ==============
grid                          M6 to M8 joint check_power_grid
============================= ============== ==============
M5, M6, M8, M9                none           fails, grid cut off at M6
M5, M6, M7, M8, M9            M7 straps      all shapes connected on VDD and VSS
============================= ============== ==============

Not checked yet: the static drop, which needs the placed power and the bumps,
and the via spacing itself, which only the rule deck judges after routing.
