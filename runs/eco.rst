=============================
ECO to the late kit release
=============================

The ECO starts from the closed layout of run L (commit f9158fe, 33,593 placed cells) and moves it to the late kit release on that routed database.
``make eco`` runs ``eco/eco.tcl`` on copies of the closed database and DEF, merges the GDS with the SRAMs as the closure does, and writes the slack report and the hand-off views at the late kit's extraction rules.
The script took 80 s on 8 threads, and the whole target about 3 minutes.
The sign-off run of the ECO variant took 47 minutes.

Every one of the 2,585 banned instances was a four-input AOI/OAI cell of drive 1 (1,370 ``o22ai_1``, 854 ``a22oi_1``, 230 ``o211ai_1``, 58 ``a211oi_1``, 51 ``a31oi_1`` and 22 ``o31ai_1``), and each became the drive 2 cell of its family.
No delay cell and no clock buffer below drive 4 was in the layout.
The resized cells were legalized with every other cell locked, and the 6,705 nets on their pins were routed again.
A second round on the routed and filled layout buffered one net and resized three cells.

Results
=======

Closure is timed by sign-off on the installed kit and the ECO on the late kit release, both in every mode and corner with extracted wires.
TNS is 0 in every column.

.. table:: Closure and ECO (slack in ns)

   ==============================  ========  ========
   Figure                          Closure   ECO
   ==============================  ========  ========
   setup, func, ss_100C_1v60       +1.018    +0.652
   setup, func, tt_025C_1v80       +2.687    +2.615
   setup, func, ff_n40C_1v95       +3.164    +3.120
   setup, shift, ss_100C_1v60      +1.378    +1.061
   setup, shift, tt_025C_1v80      +6.400    +6.228
   setup, shift, ff_n40C_1v95      +8.444    +8.334
   hold, ss_100C_1v60              +0.395    +0.404
   hold, tt_025C_1v80              +0.221    +0.220
   hold, ff_n40C_1v95              +0.108    +0.106
   placed cells                    33,593    33,721
   cell area (um2)                 358,040   373,229
   banned instances                2,585     0
   changed instances                         8.03%
   router violations, DRC deck     0, pass   0, pass
   ==============================  ========  ========

Hold is the same in func and shift at each corner.
The changed share counts 118 added, 0 removed and 2,589 resized cells against 33,721 placed cells, with the limit at 10%.
The added cells are 97 ``buf_1`` and 20 inverters that the antenna repair placed as loads with an open output, and one ``buf_4`` from slew repair, and the 10 added antenna diodes are not counted.
Of the resized cells, 1,942 were moved by legalization, and no unchanged cell moved.
The count of banned instances is taken on the ECO netlist with ``flow/count_banned.py`` and the late kit's list.

The closed layout at the late kit's wire capacitance already missed one limit.
Before any change the ECO read +0.504 ns of setup at ss in func and +0.115 ns of hold at ff, and one slew over its limit:

::

    _31925_/Y                               1.49    1.53   -0.04 (VIOLATED)
    _31925_/Y                               0.03    0.03   -0.00 (VIOLATED)

Sign-off report
===============

::

    PASS  frozen       6 of 6 items passed, 763 s
    PASS  slack        45 of 45 items passed, 548 s
    PASS  electrical   19 of 19 items passed, 540 s
    PASS  routing      5 of 5 items passed, 944 s
    PASS  lvs          11 of 11 items passed, 1884 s
    PASS  drc          3 of 3 items passed, 2827 s
    PASS  goals        2 of 2 items passed, 0 s
            pass changed_cells_pct: 8.0276 (at most 10)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for bodensee_acq-eco: run once with --record, and commit it
    SIGNOFF FAIL bodensee_acq-eco (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

The frozen ports, pins, pin order, outline, logic and clock tree show no change.
The ``record`` check fails because the run table of sign-off has no row for the ECO variant yet.
That row comes from a run with ``--record``, which has not been made.

Faults on the way
=================

The first script read the routed wires back under the name of the starting parasitics.
The timer kept the starting values, so the routed ECO reported exactly the slack of the closed layout.
The parasitics are now read into each scene by its corner, and each round's figures change with its wires.

After the first routing the session read +0.104 ns of setup at ss in func, and the separate slack report +0.077 ns on the same layout.
The session had timed the layout before the metal fill went back in, and the fill's coupling cost the difference.
Every round now puts the filler cells and the metal fill back before it extracts, and the two figures agree.
The second round then resized one cell on that path (+0.247 ns) and buffered the one net of about 20 loads whose slew had reached 1.52 ns.
Sign-off reads +0.652 ns at the same corner, so the 0.1 ns setup margin of the script is kept against the more cautious figure.

On the closed layout of commit 90d3385 the hold repair added 167 buffers and resized 21 cells although no end missed hold, because it padded 224 ends against coupling.
No sign-off limit asks for that, so ends that meet the 0.05 ns hold margin are no longer padded, and the ECO adds no hold buffer.

The GDS merge stopped at its first run, because the flow's merge writes its log into a folder that the ECO variant did not have yet.
The folder is now made first.
The merge uses the same copy of the layer map as the closure, which puts the metal fill on the kit's fill layers.

Not run
=======

The project's scan shift simulation passes on the ECO netlist, with all eight chains shifted and no mismatch.
The four-state simulation, the handoff latency check and the floorplan check were not run on the ECO.
Paths into the SRAMs rest on their typical-only timing views and are estimates, as at closure.
