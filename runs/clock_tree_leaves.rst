Clock trees: leaves bounded to 24 sinks
=======================================

With the memory grid, the largest insertion of the block rose from 335.9 to 345.7 ps (the
clk_smp tree in shift at SS), 4.3 ps under the specification's 350 ps, and the skew of
the clk_smp tree from 24.3 to 37.8 ps. The grid itself changes no clock wire that
matters. It came with a new placement, and on it the tree builder made fewer and larger
leaf clusters for clk_smp.

Cause
-----

The tree builder's report for the clk_smp root net (``_010346_``), before and after the
memory grid:

::

   905b1b1   Leaf buffers 93   Fanout ... 21:17, 22:27, 23:8, 24:1
             Latency 195.1 - 217.8 ps, skew 22.7 ps
   27f099c   Leaf buffers 71   Fanout ... 33:4, 34:11, 35:5, 36:2, 37:1
             Latency 199.1 - 234.5 ps, skew 35.4 ps

The flow bounds a cluster by its diameter (30 um) alone. With the new placement the
clk_smp registers lay closer together, so the leaves took up to 37 sinks, their buffers
drove twice the load, and the latest sink came 17 ps later. The timing path to the latest
sink of the routed layout, ``u_capture_east.u_ram[4]`` write clock, shows one buffer level
more than before and a longer net from the controller's mode multiplexer to the first tree
buffer (26.3 ps to 33.8 ps in that cell).

Fix
---

``clock_cluster_size`` (24) bounds the sinks of a leaf in both tree builds of
``flow/cts.tcl``, the largest fanout the clk_smp tree had before. Tried first on copies of
the placed database (tree stage only), a bound of 20 gave nearly the same trees and a
worst register slew of 40 ps, and a bound on the root trees alone left the clk_dsp tree
as late as with both, so both builds take 24.

================================== ============== ==============
figure                             no bound       24 sinks
================================== ============== ==============
clk_smp leaf buffers               71             94
clk_smp tree, builder's latency    199.1-234.5 ps 188.6-204.7 ps
clk_dsp tree, builder's latency    193.8-218.3 ps 202.8-225.9 ps
largest insertion (report, SS)     345.7 ps smp   333.4 ps dsp
clk_smp skew (report, SS)          37.8 ps        14.0 ps
clk_dsp skew (report, FF)          22.1 ps        31.8 ps
setup clk_dsp / clk_smp (finish)   +24.1 / +33.4  +24.3 / +59.1
hold (finish, FF)                  +16.1 ps       +15.9 ps
ECO hold cells                     2,708          2,773
================================== ============== ==============

The report figures come from ``scripts/clock_tree_report.tcl`` on the finished layouts
that ``make gds`` built from commits 27f099c and 9220ca6. The clk_dsp tree comes out
about 8 ps later with the bound, and is now the latest tree, with 16.6 ps left under
350 ps. In the sign-off runs on the two layouts, clk_smp setup at the tap inputs went from
+36.5 to +58.0 ps, with one hold cell fewer on the worst tap path, and the worst setup of
the block stayed at +30.1 ps (clk_dsp).
