Release 1.0 rebuilt from its commit
===================================

The top is placed and routed against the abstract of release 1.0, and the front end
follows its west-edge pin order. Release 1.1 changes the RTL and runs the whole flow
again, so the new layout must keep 1.0's ports, pin shapes, pin order and outline.
Sign-off's ``frozen`` check holds the finished layout to these, against a start that is
release 1.0's own finished DEF. That DEF is not committed, so ``make release-1.0`` builds
it again from the commit that was signed off.

How the start is built
----------------------

``flow/release.mk`` exports commit 054010f with ``git archive`` into
``build/release_1_0/src``, gives it a build folder of its own, and runs that checkout's
``make gds`` there, as from a clean clone. The release is named by its commit, because
tags do not travel with the delivered repository. The variables of the
calling make are kept out of the inner one, so a THREADS given on the command line cannot
change the rebuilt layout, and 1.0's Makefile keeps its own 8 threads. The time taken goes
to ``build/release_1_0/elapsed.txt``.

The rebuilt ``build/flow/finish/auklet_rlm.def`` must then have the sha256 of the DEF that
the release run of 1.0 measured on the build machine, committed with its origin in
``signoff/release_1_0.sha256``. The rebuild is redone only when the commit that git
resolves changes, and the comparison when the digest file or the DEF changes. A second
``make release-1.0`` does nothing.

``make signoff`` builds and compares the start before it runs the command, as it does
with the hand-off views. The signoff configuration's ``[frozen]`` table names the rebuilt
DEF and keeps ``ports``, ``pins``, ``pin_order`` and ``outline``. The placement, netlist,
logic and base layers are not held, since 1.1 runs the whole flow on changed RTL.

The rebuild
-----------

``nice make release-1.0`` on the shared machine, from an empty ``build/release_1_0``:

::

   make gds of 054010fc4e3cde8c0535f48cd6b1bebd05b26cd1: 7 min 51 s
   released 283581afafa171d22050f36ae5f4295358088ccc41e8e817e141b37748314030
   rebuilt  283581afafa171d22050f36ae5f4295358088ccc41e8e817e141b37748314030
   release 1.0 PASS: build/release_1_0/src/build/flow/finish/auklet_rlm.def is the released DEF

The rebuilt DEF is byte for byte the released one, and also that of the layout of commit
a7ea780 in ``build/flow``, which has the same flow inputs.

The target was run on bad inputs, each of which it must refuse:

=============================== ==============================================================
input                           result
=============================== ==============================================================
one digit of the digest changed ``FAIL release 1.0: ... is not the released DEF``, with both
                                digests printed and no rebuild; with the file restored it
                                passed again
``RELEASE_COMMIT=0123abcd``     ``FAIL release 1.0: no commit 0123abcd in a git repository here``
a PATH without git              ``FAIL release 1.0: git is not installed``
a copy outside any repository   ``FAIL release 1.0: no commit 054010f in a git repository here``
=============================== ==============================================================

The frozen check on the 1.0 layout
----------------------------------

The layout in ``build/flow`` is release 1.0's own, so the check was expected to pass with
no moved pin. It does not compare at all:

::

   $ signoff run signoff/auklet_rlm.toml --only frozen --out .../so_frozen
   ERROR frozen       0 of 1 items passed, 12 s
           error run: frozen.start is the final layout itself
   SIGNOFF FAIL auklet_rlm (not signed off): 0 passed; failed: frozen

The command's report lists both DEFs with the same digest, and the check refuses a start
that is the final layout itself. It gave no figure (cells_added, cells_removed, cells_moved and
nets_rerouted are all absent from its report). The check can first compare when the
layout of release 1.1 is built, so no pending row was added for it.

The continuous integration is not touched. ``make test`` runs none of these targets.
``signoff validate signoff/auklet_rlm.toml`` reads the new table, and
``signoff run --only lock,design`` passed the design group (14 of 14 items) with
``build/release_1_0`` moved away, so a missing start does not break CI's groups. The lock
group had no ``../shared/lock`` beside the work tree and was not applicable there.

Not checked
-----------

Nothing has yet shown that the check catches a moved pin or a changed outline, because
it has no layout other than the start to compare. The first build of release 1.1 is the
first real comparison.
