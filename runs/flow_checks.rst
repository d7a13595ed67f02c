Flow checks on faulty inputs
============================

The flow through global placement has to stop on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro and an unconnected supply.
Each fault below was put into a copy of the scripts and run through the
floorplan from the current netlist; each stopped the run with a non-zero exit
(*Tool log excerpts*, section Flow checks).

=============================== ========================================= ==============================================================
fault                           change                                    how the run ended
=============================== ========================================= ==============================================================
unconstrained endpoint          the window strobes' output delay removed  ``the func constraints leave paths untimed``, after check_setup
constraint that matches nothing a handshake instance misspelt             ``constraints/func.sdc names objects that are not in the design``
illegal macro                   the replicas moved onto the energy memory the macro placement refuses the overlap
unconnected supply              the memories' M4 to M5 connection removed the power grid step stops
=============================== ========================================= ==============================================================

The floorplan check was also run on a copy of the placed DEF in which one
capture macro is turned to S::

   MISS  u_capture_west.u_ram[2].u_wrapper.u_macro is turned to R180; only N and FN are allowed
   floorplan check: 1 misses

It exits with 1 there and with 0 on the placed block.

The floorplan's own macro test (orientation, core edges, overlaps) sits behind
the macro placement, which refused the overlap first, so that test has not yet
been seen to fail. An unconnected supply that the grid step itself accepts
would be stopped by ``check_power_grid``, which has not been seen to fail
either.

The twelve-lane derivative moves the dsp controller west of the replica column, and the
check now holds clk_dsp to its controller's middle. On a copy of the derivative's placed
DEF (commit 04291b7) with clk_dsp moved to the south edge's middle it fails::

   MISS  clk_dsp is 8.748 um from its controller's middle
   floorplan check: 1 misses

The second part of that rule, a controller off the edge's middle where no memory stands
there, has not been seen to fail.
