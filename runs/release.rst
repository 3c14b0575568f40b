===========
Release 1.1
===========

Release 1.1 is commit aea733b.
It brings the power in the sustained workload to 101.1 mW at closure and 103.7 mW after the ECO, against a goal of 110 mW (runs/power.rst).
Later commits change only the run records and the README files.

make signoff from a clean checkout
==================================

``make signoff`` was run once in a fresh clone of commit aea733b with an empty build folder, side by side with the release runs below and a CI run.
It rebuilt synthesis, the layout through GDS, the hand-off views, the ECO and its views, judged both variants and ran the project's own checks on both databases.

It took 76 minutes 28 seconds and exited with 0.

::

    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS bodensee_acq-base: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    PASS  frozen       6 of 6 items passed, 1371 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS bodensee_acq-eco: 30 passed; not applicable: lock, rebuilt, levels, faults

The clone has no locked copy of the limits beside it, so ``lock`` was not applicable there.
The power goal of at most 110 mW passed for both variants (101.07 and 103.67 mW), and every figure equalled runs/signoff.csv (setup +0.869 and +0.781 ns, hold +0.115 and +0.119 ns, 7.71% changed, 1,904 moved), so the clean rebuild reproduced the recorded layouts.

The own checks passed on both databases in the same run: scan shift through the eight chains (727 flip-flops on each of seven, 83 on the ``reg_clk`` chain, 0 mismatches), handoff latency 8 cycles on the RTL and both netlists, the X check of the RTL and both netlists (4,400 checks each), starting utilization 45.72%, the floorplan and scan check (124 checks, 0 misses) and the banned count (0 in the ECO, 2,649 in the closed layout).

Release runs
============

``signoff run signoff/bodensee_acq.toml --release`` was run for each variant in the working checkout, where the locked limits lie beside it, on the layouts that ``make`` had built there from the same commit.

::

    signoff run signoff/bodensee_acq.toml -D variant=eco --release
    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       6 of 6 items passed, 1316 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS bodensee_acq-eco: 31 passed; not applicable: rebuilt, levels, faults

The release run of the base variant, started beside the clean ``make signoff``, the eco release run and CI, was stopped by the machine's out-of-memory killer after 29 minutes, with every check passed up to then (lock, timing, power and the rest that had finished).
It was started again alone and had not finished when this record was written.
The base variant's full run on the same layout with the locked limits beside it (``power-2 base``, 52 minutes) gave SIGNOFF PASS with 30 checks passed, lock and record included.

CI
==

``.ci/run`` in a fresh clone of commit c14580e (records only beyond the release commit) with an empty ``HOME`` and a minimal ``PATH`` passed all six steps in 31 minutes, side by side with the sign-off runs above.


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
