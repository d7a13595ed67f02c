Constraints: clocks of each mode
================================

The first constraints defined, in each mode, only the clocks that reach the
three trees: clk_dsp, clk_smp and clk_ring in ``func``, tck_scan in ``shift``,
and clk_dsp, clk_smp and tck_scan in ``capture``. The constraint check of the
flow then stopped in ``func`` on two unclocked registers, the select registers
of the two controllers, and on nine unconstrained endpoints, the first stages
of the nine reset synchronizers (*Tool log excerpts*, section Constraints).

Cause. Each clock controller keeps registers on the pins' own clocks: the select
register on the falling edge of tck_scan, and the select synchronizer and pulse
counter on the fast clock. These run in every mode, whichever clock the tree
carries. The reset ports had no input delay, so the timer saw their paths to
the reset synchronizers as unconstrained, although a maximum delay bounds them.
Holding a clock pin at a constant does not help: the timer counts a register
with a constant clock as unclocked too.

Fix. tck_scan is defined in ``func`` and clk_dsp and clk_smp in ``shift``, where
they reach only the controllers; clk_ring, which in the test modes ends at the
ring mux, is held at 0 there. The resets take an input delay of a quarter of the
clk_dsp period and keep their maximum delay of the faster period into every
synchronizer. In ``func`` the controllers' select registers are held at 1, so
no clock gating check is made on the test mux, whose output the mode mux blocks.

Sign-off's early run then passed sdc, constrained and exceptions in all three
modes, but only with three more clock entries in the block's configuration,
since the specification's limits name tck_scan only for ``shift`` and
``capture`` and the fast clocks only for ``func`` and ``capture``:

================================ ======================================
early run                        verdict
================================ ======================================
limits as locked                 FAIL: uncertainty/func (tck_scan),
                                 uncertainty/shift (clk_dsp, clk_smp)
with the three clock entries     PARTIAL: placement, constrained, sdc,
                                 exceptions pass
================================ ======================================

The entries give these clocks the same period and uncertainty as in the other
modes. They belong to the block's configuration, not to the constraints.
