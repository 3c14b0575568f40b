===========
Release 1.0
===========

Release 1.0 is commit 91222eb.
Later commits change only the run records and the README files.

make signoff from a clean checkout
==================================

``make signoff`` was run once in a fresh clone of commit 91222eb with an empty build folder.
It rebuilt synthesis, the layout through GDS, the hand-off views, the ECO and its views, judged both variants side by side and ran the project's own checks on both databases, in 54 minutes 42 seconds, and exited with 0.

::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS bodensee_acq-base: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    PASS  frozen       6 of 6 items passed, 851 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS bodensee_acq-eco: 30 passed; not applicable: lock, rebuilt, levels, faults

The clone has no locked copy of the limits beside it, so ``lock`` was not applicable there.
Every figure matched runs/signoff.csv, so the clean rebuild reproduced the recorded layouts.

.. table:: Own checks in the same run

   ======================  ==========================================  ==========================================
   Check                   Closure                                     ECO
   ======================  ==========================================  ==========================================
   scan shift              8 chains (725, 724, 725, 724, 725, 724,     the same chains, 0 mismatches
                           724, 83), 0 mismatches
   handoff latency         8 cycles, RTL and routed netlist            8 cycles, ECO netlist
   X check                 4,400 checks on the RTL and on the          4,400 checks on the ECO netlist
                           routed netlist
   starting utilization    46.00%                                      floorplan kept
   banned cells            no layout stage adds one, 2,523 left        0; the closed layout fails the same
                           for the ECO                                 count, as it must
   floorplan and scan      124 checks, 0 misses                        124 checks, 0 misses
   ======================  ==========================================  ==========================================

Release runs
============

``signoff run signoff/bodensee_acq.toml --release`` was run for each variant in the working checkout of the release commit, where the locked limits lie beside it, on the layouts that ``make`` had built there.

::

    signoff run signoff/bodensee_acq.toml --release                  (48 minutes)
    PASS  lock         2 of 2 items passed, 0 s
    SIGNOFF PASS bodensee_acq-base: 30 passed; not applicable: frozen, rebuilt, levels, faults

    signoff run signoff/bodensee_acq.toml -D variant=eco --release   (48 minutes)
    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       6 of 6 items passed, 615 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS bodensee_acq-eco: 31 passed; not applicable: rebuilt, levels, faults

Both variants pass the release bars, with nothing open.
