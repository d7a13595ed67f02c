Clock trees: tck_scan to the ring mux
=====================================

In shift and capture the ring tree takes tck_scan through the ring mux under
the north edge, 224 um of route from the tck_scan pin on the south edge. That
route counts in the ring tree's insertion. At first the ring's branch was split
off at the pin and given to the tree builder as a net of one sink (route3),
which put a single buffer on it. The next run (route4) chained four root
buffers at 45 um steps instead, and the ring arrived later, not earlier:
each BUFx12f adds about 25 ps at SS, more than the upper-layer wire that it
shortens.

::

   shift    ss     ring        tck_scan     350      336.1      344.5       8.4  PASS   (route4)

Fix. The chain now has two buffers (100 um steps), and one more root buffer at
the pin drives both controllers and the chain, so that the port's driver sees
a short net. That took the ring to 299 ps and also gave the two fast trees a
few picoseconds in shift (route5).

========================================= ============ ============ ============
shift insertion, extracted, SS (ps)       route3       route4       route5
========================================= ============ ============ ============
ring tree, latest register                314.9        344.5        299.3
clk_dsp tree, latest sink                 349.4        345.4        341.0
clk_smp tree, latest sink                 385.5        341.1        337.8
========================================= ============ ============ ============

The clk_smp figure of route3 is the late write clock of the capture macros
(``clock_tree_memories.rst``). The clk_dsp tree keeps only 9 ps under the
350 ps limit in shift, where tck_scan passes the controller's scan gate, test
mux and mode mux ahead of a tree of six levels.
