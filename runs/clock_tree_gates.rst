Clock trees: the lane clock gates
=================================

Each of the six lag lanes has two clock gates (ICG cells), behind which 56 or
68 registers sit. In the run with the trees at the controllers (cts2), the
gates' own nets were built in the same call as the roots. The root tree took
each gate's clock pin as a sink at the depth of the registers, 190 to 200 ps
from the root cell, and the tree behind the gate came on top of that, another
90 to 130 ps. The gated registers then arrived about 100 ps after the rest of
clk_dsp, and hold repair padded the paths into them from the ungated
registers.

Fix. The gates' trees are built first, in a call of their own, and the root
trees after them. The builder then counts the delay behind each gate and
clocks the gates early. In cts3 the hold misses before repair fell from
-134.5 ps to -25.4 ps on clk_dsp at SS, and the hold cells from 3,690 to
1,527 (this run also changed the memory clock pins, see
``clock_tree_memories.rst``).

============================================ ============ ============
figure                                       cts2         cts3
============================================ ============ ============
clk_dsp hold before repair, func SS          -134.5 ps    -25.4 ps
clk_dsp hold TNS before repair, func SS      -21,815 ps   -1,370 ps
hold cells added                             3,690        1,527
clk_dsp skew after routing, func SS          not measured 29.8 ps
============================================ ============ ============

The routed skew comes from the clock tree report on the extracted layout of
cts3 (route3), with the late derate on every arrival.
