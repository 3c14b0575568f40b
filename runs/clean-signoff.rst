==================================
make signoff from a clean checkout
==================================

``make signoff`` was run in a fresh clone of commit 9f858f4 with an empty build folder.
It rebuilt synthesis, the layout through GDS, the hand-off views and the ECO, judged both variants side by side and ran the project's own checks, in 40 minutes 36 seconds.

::

    SIGNOFF PASS bodensee_acq-base: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for bodensee_acq-eco: run once with --record, and commit it
    SIGNOFF FAIL bodensee_acq-eco (not signed off): 29 passed; failed: record; not applicable: lock, rebuilt, levels, faults

The clone has no locked copy beside it, so ``lock`` was not applicable there.
Every other check of the ECO passed, and the ECO's row of runs/signoff.csv came from a ``--record`` run of the ECO variant on the same layout, committed in e7733dd.

.. table:: Own checks in the same run

   ======================  ==================================================
   Check                   Result
   ======================  ==================================================
   scan shift              8 chains (725, 724, 725, 724, 725, 724, 724, 83),
                           0 mismatches, no chip select during shift
   handoff latency         8 cycles on the RTL and the routed netlist
   starting utilization    46.03%
   banned cells            no layout stage adds one; the ECO leaves 0
   floorplan and scan      119 checks, 0 misses
   X check                 4,400 checks, no unknown control output
   ======================  ==================================================

Second clean run
================

A fresh clone of e7733dd, which holds the ECO's row, gave SIGNOFF PASS for the closed layout again and failed the ECO on ``record`` only:

::

    FAIL  record       18 of 19 items passed, 0 s
            fail listed: 2 figures are not in runs/signoff.csv (--record writes them): changed_cells_pct, moved_cells

The ``--record`` run of the ECO had been limited to the checks that give the main figures and left out ``frozen``, which gives the two goal figures.
That row stood in signoff/pending until the whole ``--record`` run of the ECO of run ``outline-1`` wrote both figures (commit 91222eb, release 1.0), which also emptied signoff/pending.
