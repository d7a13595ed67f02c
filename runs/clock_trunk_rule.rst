Routing: the clock trunk rule
=============================

The nets between clock tree cells were given a non-default rule of double width
and double spacing on M5 to M7. The router warned and kept the trunks at the
least width, and it dropped the rule's spacing on those wires as well: 6,193.6
um of trunk wire on 86 of the 95 trunk nets was written as taper (route3). By
the router's message, a wider wire on those layers would need cuts as wide as
the metal or a width from the layer's table, and the technology LEF gives
neither. We did not look further into the LEF.

Fix. The rule now asks for double spacing alone. The router keeps it on the
whole trunk except 1.9 um of wire on 3 nets next to their pins (route5, 127
trunk nets).

=============================== =================== ===================
figure                          width and spacing   spacing
                                (route3)            (route5)
=============================== =================== ===================
tapered trunk wire              6,193.6 um, 86 nets 1.9 um, 3 nets
trunk nets with the rule        95                  127
rule spacing kept on M5 to M7   no                  yes
router violations               0                   0
=============================== =================== ===================

A trunk of double width would need wider vias in the technology LEF, so it stays out
of the flow, and the specification keeps double spacing alone as a design decision.

What the spacing buys
---------------------

To measure the rule, we took the clock-tree database of the layout of commit 905b1b1,
removed the rule from its 131 nets by script, and ran the routing stage on it
(``flow/route.tcl`` at three threads, in a scratch folder). The clock-tree report
(``scripts/clock_tree_report.tcl``) and ``scripts/clock_trunks.py`` then read both routed
DEFs. The repair on the global routes ran again in both, with a different thread count,
so the data paths differ a little too.

============================= =================== ===================
figure                        double spacing      no rule
============================= =================== ===================
trunk nets (rule in the DEF)  117                 117, same names
trunk wire, M5 / M6 / M7 (um) 704 / 2,296 / 1,586 632 / 2,297 / 1,645
trunk wire, all layers        4,637 um            4,619 um
largest insertion, shift, SS  335.9 ps            338.1 ps
largest insertion, func, SS   277.1 ps            279.2 ps
skew of clk_dsp, SS           33.8 ps             34.8 ps
worst slew at a clk_dsp sink  33.8 ps             34.2 ps
router violations             0                   0
============================= =================== ===================

::

   trunk nets 117, with the rule 117
   trunk wire 4637.4 um: M2 14.8, M3 12.1, M4 25.2, M5 703.6, M6 2295.5, M7 1586.2
   tapered trunk wire on M5/M6/M7 1.1 um on 2 nets

The spacing is worth about 2 ps of insertion and 1 ps of skew. Only 1.1 um of trunk wire
on two nets is tapered near the pins on the rule's layers.
