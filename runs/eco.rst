=============================
ECO to the late kit release
=============================

The ECO starts from the closed layout of run ``outline-1`` (33,304 placed cells at the 1.4:1 outline) and moves it to the late kit release on that routed database.
``make eco`` runs ``eco/eco.tcl`` on copies of the closed database and DEF, merges the GDS with the SRAMs as the closure does, and writes the slack and clock reports and the hand-off views at the late kit's extraction rules.

Every one of the 2,523 banned instances was a four-input AOI/OAI cell of drive 1, and each became the drive 2 cell of its family:

.. table:: Swapped cells (changes.txt of the ECO)

   ===============  =========
   Cell             Instances
   ===============  =========
   ``o22ai_1``      1,371
   ``a22oi_1``      844
   ``o211ai_1``     180
   ``a211oi_1``     56
   ``a31oi_1``      51
   ``o31ai_1``      21
   ===============  =========

No delay cell and no clock buffer below drive 4 was in the layout.
The resized cells were legalized with every other cell locked, and the 6,562 nets on their pins were routed again.
The first round met every margin, so no second round ran.

Antennas
========

The first ECO (on run L) added 97 ``buf_1`` and 20 inverters whose outputs drove nothing.
Its antenna repair after global routing and the router's own cure at the end of each detailed route had hung them on nets for their gate area.
The ECO now routes without that cure and runs the flow's repair after detailed routing: bridges first, then the kit's diode cell, and nets left over on met4 are held to met1 to met3 and routed again.
On this layout the rerouted nets had 27 violations, and 35 bridges on 33 nets cleared them.
No diode and no other cell was added, and no cell in the ECO's layout has an open output.

Results
=======

Closure is timed by sign-off on the installed kit and the ECO on the late kit release, both in every mode and corner with extracted wires (sign-off runs ``outline-1 base`` and ``outline-1 eco``).
TNS is 0 in every column.

.. table:: Closure and ECO (slack in ns)

   ==============================  ========  ========
   Figure                          Closure   ECO
   ==============================  ========  ========
   setup, func, ss_100C_1v60       +0.937    +0.756
   setup, func, tt_025C_1v80       +2.637    +2.564
   setup, func, ff_n40C_1v95       +3.149    +3.102
   setup, shift, ss_100C_1v60      +1.597    +1.331
   setup, shift, tt_025C_1v80      +6.629    +6.483
   setup, shift, ff_n40C_1v95      +8.655    +8.560
   hold, ss_100C_1v60              +0.394    +0.405
   hold, tt_025C_1v80              +0.197    +0.202
   hold, ff_n40C_1v95              +0.127    +0.130
   placed cells                    33,304    33,304
   banned instances                2,523     0
   changed instances                         7.58%
   moved instances                           1,849
   ==============================  ========  ========

Hold is the same in func and shift at each corner.
The changed share counts 0 added, 0 removed and 2,523 resized cells against 33,304 placed cells, with the limit at 10%.
Antenna diodes count as added cells, and none was added.
Of the resized cells, 1,849 were moved by legalization, and no unchanged cell moved.
The count of banned instances is taken on the ECO netlist with ``flow/count_banned.py`` and the late kit's list.

The late kit's wire capacitance cost the closed layout 0.19 ns of setup at ss in func before any change (+0.799 ns in the flow's final report, +0.610 ns in the script's first ECO-11 line), and the swaps another 0.16 ns.
Closure had left +0.937 ns, so no setup repair was needed.

::

    [INFO ECO-0011] func_ss   setup   0.610  hold   0.451  tns     0.000    (closed layout, late RC)
    [INFO ECO-0011] func_ss   setup   0.446  hold   0.451  tns     0.000    (banned cells swapped)
    [INFO ECO-0011] func_ss   setup   0.474  hold   0.453  tns     0.000    (round 1 routed and filled)
    [INFO ECO-0030] changes: added 0 removed 0 resized 2523 moved 1849

The script's own timing is more cautious than sign-off's by about 0.28 ns at ss in func.

Own checks on the ECO
=====================

``make checks-eco`` ran on the ECO's netlist and DEF:

.. table:: Own checks on the ECO

   ======================  ==================================================
   Check                   Result
   ======================  ==================================================
   scan shift              8 chains, SCAN SIM PASS
   handoff latency         8 cycles on the RTL and the ECO's netlist
   X check                 4,400 checks, no unknown control output
   floorplan and scan      124 checks, 0 misses
   banned cells            0
   ======================  ==================================================

The starting utilization is not checked again, because the ECO keeps the floorplan, outline and macros.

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

Paths into the SRAMs rest on their typical-only timing views and are estimates, as at closure.

Release 1.2
===========

The ECO was run again, unchanged, on the closed layout of release 1.2 (run b4, 90 MHz), whose closure keeps +0.985 ns of setup at ss in func by sign-off, above the 0.6 ns of review rows P2 and G1.
The faster products of 1.2's synthesis use more of the four-input cells that the late kit bans, so the ECO swapped 3,337 of them to drive 2 (3,340 resized in all with three buffers of the slew repair) and added two ``buf_4`` in one round.

.. table:: ECO of release 1.2 (eco_run.log, and the sign-off runs of b4)

   ==============================  ==============  ==============  ==============
   Figure                          ECO script      Sign-off,       Sign-off,
                                   round 1         closure         ECO
   ==============================  ==============  ==============  ==============
   setup, func, ss_100C_1v60       +0.320          +0.985          +0.617
   setup, shift, ss_100C_1v60      +0.913          +1.991          +1.777
   hold, ff_n40C_1v95              +0.101          +0.080          +0.072
   hold, ss_100C_1v60              +0.458          +0.454          +0.438
   power in the workload (mW)                      105.62          108.84
   cells changed                   3,342                           3,342
   changed share                                                   9.62%
   moved instances                                                 2,409
   banned instances                                3,337           0
   ==============================  ==============  ==============  ==============

The script timed the closed layout at the late kit's RC at +0.522 ns, the swapped layout on the old wires at +0.363 ns and the routed round at +0.320 ns, 0.30 ns below sign-off, and it kept its margin without a setup repair.
The antenna repair after the reroute found 35 violations and cleared them without a diode.
The changed share of 9.62% is near the cap of 10%, with 130 changes left, because synthesis at high effort chose 3,337 banned cells where release 1.1 had 2,649 (a22oi_1 1,559, o22ai_1 1,476, o211ai_1 99, a31oi_1 95, a211oi_1 95, o31ai_1 13).
The swaps add 3.2 mW, and the ECO stays at 108.84 mW against the goal of 110 mW.

Release 1.1
===========

The ECO was run again, unchanged, on the closed layout of release 1.1 (commit a83d43f), whose closure keeps +0.869 ns of setup at ss in func by sign-off, above the 0.6 ns that the plan asks for so that the swaps need no setup repair (review row P2).
It swapped the 2,649 banned cells of that layout to drive 2 (2,652 resized in all) and added 2 cells, in two rounds.

.. table:: ECO of release 1.1 (eco_run.log, and sign-off runs ``power-2 base`` and ``power-2 eco``)

   ==============================  ==============  ==============  ==============
   Figure                          ECO script      Sign-off,       Sign-off,
                                   round 1 and 2   closure         ECO
   ==============================  ==============  ==============  ==============
   setup, func, ss_100C_1v60       +0.488          +0.869          +0.781
   setup, shift, ss_100C_1v60      +1.255          +1.655          +1.354
   hold, ff_n40C_1v95              +0.132          +0.115          +0.119
   hold, ss_100C_1v60              +0.444          +0.425          +0.443
   power in the workload (mW)                      101.1           103.7
   cells changed                   2,651 and 3                     2,654
   changed share                                                   7.71%
   moved instances                                                 1,904
   banned instances                                2,649           0
   ==============================  ==============  ==============  ==============

The ECO script times the swapped layout 0.29 ns below sign-off at ss in func, and it kept its 0.1 ns margin without a setup repair, so the changes are the 2,649 swaps, three cells resized and two buffers added by the slew repair; the antenna repair used 39 bridges on 35 nets and no diode.
The swaps added 2.6 mW, and the ECO stays at 103.7 mW against the goal of 110 mW.

Four-lane derivative, release 1.3
=================================

The ECO ran unchanged (``make acq4-eco``) on the closed layout of the derivative's run c1 (Four-lane derivative bodensee_acq4, release 1.3, Closure), which keeps +0.773 ns of setup at ss in func by sign-off.
It swapped the 2,745 banned instances to drive 2 in one round (1,259 ``a22oi_1``, 1,243 ``o22ai_1``, 88 ``a211oi_1``, 78 ``a31oi_1``, 62 ``o211ai_1``, 15 ``o31ai_1``) and added no cell.
Global routing found 34 antenna violations on the rerouted nets, which the repair cleared before detailed routing.

.. table:: ECO of the derivative (eco_run.log, and sign-off runs ``c1 base`` and ``c1 eco``)

   ==============================  ==============  ==============  ==============
   Figure                          ECO script      Sign-off,       Sign-off,
                                   round 1         closure         ECO
   ==============================  ==============  ==============  ==============
   setup, func, ss_100C_1v60       +0.383          +0.773          +0.684
   setup, shift, ss_100C_1v60      +0.667          +0.934          +0.705
   hold, ff_n40C_1v95              +0.102          +0.094          +0.105
   hold, ss_100C_1v60              +0.522          +0.462          +0.494
   power in the workload (mW)                      92.16           94.96
   cells changed                   2,745                           2,745
   changed share                                                   9.58%
   moved instances                                                 1,967
   banned instances                                2,745           0
   ==============================  ==============  ==============  ==============

The script reads 0.3 ns below sign-off at ss in func, as in release 1.2, and the swaps add 2.8 mW.
The changed share is 9.58%, 120 changes under the 10% cap, because release 1.2's high-effort synthesis uses as many of the banned cells in proportion at four lanes.
