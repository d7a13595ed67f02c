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

Not done: a trunk of double width, which needs wider vias in the technology
LEF.
