Whole sign-off run: SIGNOFF PASS
================================

The whole run of the sign-off command on the layout that ``make gds`` built from commit
905b1b1 (RTL of 4593b9e, six lag lanes) passed every check that applies, in func, shift and
capture at SS and FF with extracted parasitics and 5% OCV. It was made with ``--record``,
and ``runs/signoff.csv`` holds its figures.

The two fixes since the first whole run were the upper straps at half the pitch (the
record on the upper straps) and a buffer held on every signal port. Between them the
electrical check went from 13, and on the intermediate layout 23, bare ports to none,
while setup slack went from +25.4 to +32.6 ps.

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 29 s
   PASS  placement    4 of 4 items passed, 38 s
   PASS  structure    6 of 6 items passed, 40 s
   PASS  design       14 of 14 items passed, 57 s
   PASS  equiv        6 of 6 items passed, 96 s
   PASS  bench        17 of 17 items passed, 118 s
   PASS  coverage     3 of 3 items passed, 131 s
   PASS  grid         7 of 7 items passed, 158 s
   PASS  lvs          7 of 7 items passed, 219 s
   PASS  crossings    10 of 10 items passed, 270 s
   PASS  electrical   19 of 19 items passed, 321 s
   PASS  parasitics   3 of 3 items passed, 324 s
   PASS  corners      14 of 14 items passed, 326 s
   PASS  slack        54 of 54 items passed, 327 s
   PASS  rtl          7 of 7 items passed, 381 s
   PASS  macros       15 of 15 items passed, 401 s
   PASS  power        5 of 5 items passed, 574 s
   PASS  routing      6 of 6 items passed, 601 s
   PASS  gatesim      22 of 22 items passed, 619 s
   PASS  drc          3 of 3 items passed, 637 s
   PASS  ir           2 of 2 items passed, 679 s
   PASS  mutants      2 of 2 items passed, 706 s
   PASS  constrained  26 of 26 items passed, 803 s
   PASS  clocks       27 of 27 items passed, 803 s
   PASS  sdc          32 of 32 items passed, 804 s
   PASS  exceptions   3 of 3 items passed, 804 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS auklet_rlm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: synth_cells=54190 setup_slack_ns=0.032631 hold_slack_ns=0.00875
            power_mw=199.53 cycles_per_lag_pass=1027 (ir_drop_pct 2.95, utilisation 55.9%)

What the run leaves to the project's own checks, and their results on the same layout:
the clock-tree report (insertion at most 335.9 ps in shift at SS, skew at most 33.8 ps),
the SLVT share (12.4%), the scan shift through all eight chains, the four-state reset
simulation on RTL, synthesized and placed netlists, and the clock-controller testbench
on the RTL and on a netlist of the controllers synthesized alone. The memories have typical views only, so every figure that rests on them,
power and IR drop included, is an estimate.

DRC ran on the sign-off command's sample of 63 of the die's 315 windows. It reported no
violation that it judges, and 44,352 markers in 12 rules that stock blocks break too,
which it does not judge. By rule, counted from the run's marker list:

=============== =======
rule            markers
=============== =======
V7.M8.AUX.2     14,545
V4.M5.AUX.2     7,294
V5.M6.AUX.2     6,686
V6.M7.AUX.2     5,663
V2.M3.AUX.2     3,389
LIG.S.4-5       2,794
M1.S.2          2,751
M4.S.5          858
M5.S.5          350
M4.S.3          15
M4.S.4          5
V0.S.1          2
=============== =======
