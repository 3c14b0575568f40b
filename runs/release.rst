########
Releases
########

===========
Release 1.4
===========

Release 1.4 puts spare cells into both products and makes revision B on each product's late-kit database by a metal-only ECO (runs/spares.rst, runs/revb.rst).
Release 1.4 is commit 28b1de3.
Its layouts are run s11 for the five-lane block (commit 6b2a2ce) and run s8 for the derivative (commit b006aff, rebuilt byte for byte at every later commit up to 6b2a2ce), judged by the sign-off runs with ``--record`` listed in the README; signoff/pending is empty.

Outcome
=======

Release 1.4 puts spare cell groups into the base layers of both products and makes the first change after the base layers are fixed: revision B, which adds the registers ``CAND_STATUS`` (0x09) and ``REVISION`` (0x0A) that the tracking-loop software asked for, made on each product's late-kit database by a metal-only ECO.
Revision A, the function of releases 1.0 to 1.3, stays the frozen design: its RTL, bench and cases are unchanged, its synthesized netlists are byte-identical to release 1.3's, and revision B's RTL, model and bench changes are patches in ``eco/revb`` that make applies to a copy.
Both products were placed, built, routed, judged by sign-off and moved to the late kit again with their spares, as new base layers of revision A at 90 MHz (runs/spares.rst).
Revision B then rewires 34 spares of each product's cluster, proved equal to the patched RTL before routing, and routes the nets whose pins changed, with no cell added, removed, resized or moved (runs/revb.rst).

``signoff run`` with ``--record`` gave SIGNOFF PASS for all six levels, the goals included.
The derivative's ``bodensee_acq4-base``, ``bodensee_acq4-eco`` and ``bodensee_acq4-revb`` passed on its layout of run s8 (commit b006aff, rebuilt byte for byte at commits 908a371, d6944b2, 2cfd0f6 and 6b2a2ce), with +0.884, +0.667 and +0.667 ns of setup at ss in func and 92.81, 95.64 and 95.64 mW.
The five-lane ``bodensee_acq-base``, ``bodensee_acq-eco`` and ``bodensee_acq-revb`` passed on its layout of run s11 (commit 6b2a2ce), with +0.790, +0.615 and +0.615 ns and 106.36, 109.59 and 109.59 mW.
Run s11 is the five-lane block's second attempt with spares: in the first, run s9, the closed layout missed the electrical limits on one port net and the ECO the power goal by 0.15 mW, because the spares had taken the places of clock gates and pushed registers apart, and the tree had grown by 83 buffers and two levels; from s11 the spares leave the rows while the other cells are legalized and while the tree is built (runs/spares.rst).
The figures of release 1.4 in the README come from runs s11 (five lanes) and s8 (four lanes) and their sign-off runs.
All six ``signoff run --release`` runs passed, the lock, the frozen tables and the goals included, and a clean build of commit 6b2a2ce reproduced every netlist and DEF of the six levels byte for byte (Clean build, below).
``make signoff`` in a clean clone of commit 68f7107 (the code of 6b2a2ce with the records of run s11) passed all six levels and every own check, exit 0 in 1 hour 55 minutes.
Release 1.4 is commit 28b1de3, which adds these release records on top of 68f7107; the files that the build reads are those of 6b2a2ce, and later commits change records alone.

Release 1.3 is commit 0cbb9bc: the four-lane derivative ``bodensee_acq4`` beside the five-lane block, from the same RTL, closed at 90 MHz with +0.773 ns of setup at ss in func, 92.16 mW at closure and 94.96 mW after the ECO, on a die of 4,170,595 um2.
``make signoff`` from a clean checkout of it passed all four levels and every own check, and its four ``--release`` runs passed (Release 1.3, below).
Release 1.2 is commit 8585a3b, the 90 MHz grade of release 1.1's RTL, with +0.985 ns of setup at ss in func at closure and 105.6 and 108.8 mW (runs/speed.rst).
Release 1.1 is commit aea733b, which brought the power in the workload from 123 mW to 101.1 mW (runs/power.rst); its base variant's ``--release`` run was not completed.
Release 1.0 is commit 91222eb, closed at 80 MHz and moved to the late kit.
The columns of releases 1.0 to 1.3 are kept below, and the README gives the RTL freeze.

Closed
------

``signoff run`` gives SIGNOFF PASS for all six levels of release 1.4: each product's closed layout at 90 MHz (``bodensee_acq-base``, ``bodensee_acq4-base``), its late-kit ECO with ``frozen`` and the goals (``-eco``), and revision B (``-revb``) with the patched bench, coverage, mutants and equivalence on revision B, ``frozen`` from the ``eco`` database and its goals of 0 cells added, removed, resized and moved.
signoff/pending is empty.
Every sign-off run recorded its figures in runs/signoff.csv.
``signoff run --release`` passed on all six levels, the lock and the goals included, and a clean build of commit 6b2a2ce reproduced the netlists and DEFs of all six levels byte for byte (Clean build, below).
The five-lane ECO draws 109.59 mW against its goal of at most 110 mW, after 110.15 mW in the first attempt with spares (run s9).
The project's own checks pass on the databases that each applies to: scan shift through all eight chains with the spare flip-flops in them (0 mismatches), handoff latency 8 cycles on the RTL and each netlist (the patched RTL for revision B), the four-state X check, the floorplan and scan check and the banned-cell count on all six, and starting utilization on the two closed layouts.
On revision B every path through the patch keeps +6.269 ns (five lanes) and +6.199 ns (four lanes) of setup at ss, and neither ``revb`` level loses more than 50 ps of setup against its ``eco`` level (``make revb-compare``).
Before anything was routed, both placements with spares passed the sign-off command's early, equivalence and structure checks and the scan shift simulation, revision B's rewired netlists were proved equal to the patched RTL, and every patch net kept within its driver's capacitance limit and 1.5 ns of slew at ss with the late kit's wire capacitance.
The patched bench adds the runs ``revision`` and ``cand_status`` to the released eight, with the scan-mode test that kills the code memory's ``~scan_mode`` survivor, and passes at both lane counts; the released bench passes unchanged on revision A.
``make power`` runs again (15 minutes at three threads) and gave 106.12 mW on release 1.2's run b4, 0.5% above sign-off's 105.62 mW (runs/power.rst).

Open and weak
-------------

The five-lane ECO's power margin is thin: 109.59 mW against 110 mW, on the SRAMs' typical-only models and the 5 mW assumed for each macro.
The trees miss targets: the derivative's insertion is 3.831 ns at the tree stage and 3.781 ns routed against 3.7 ns, and the five-lane block's routed skew 0.340 ns against 0.25 ns (0.254 ns at the tree stage), below release 1.2's routed 0.478 ns.
The five-lane steps that take the spares out of the rows while the cells are legalized and the tree is built (run s11) gave the derivative a larger tree when tried (571 buffers against 489, 4.016 ns of routed insertion), so the derivative keeps run s8's layout; the tree builder's result follows small placement changes, and the five-lane gain is one measured outcome, not a general cure (Spare cells in both products, release 1.4).
The five-lane closure keeps +0.790 ns of setup at ss in func by sign-off, on the ``handoff_rearm`` input, whose hold buffers take about 0.63 ns at ss; the flow's own timing read 0.613 ns there, 13 ps over the 0.6 ns that closure must keep.
The derivative's hold slack at closure is +0.002 ns by sign-off, after the 50 ps hold uncertainty, on ``handoff_rearm`` into ``u_handoff.rearm_q1`` at ff in both modes; its late-kit database holds +0.097 ns (Spare cells in both products, release 1.4, Worst hold at closure).
The derivative has 44 spare flip-flops against the aim of about 50, as its cluster's three groups at the register port hold gates alone.
The ECOs change 9.35% (derivative) and 9.48% (five lanes) of the instances, close under the 10% cap, because high-effort synthesis uses many of the cells that the late kit bans.
The draw of mutants leaves five survivors on revision B and six on revision A, whose released bench has no scan-mode test: the register port's core-reset synchronizer stuck at 1, the ring's port-0 select register without its reset, a term of fill's output level, ``code_select`` without its reset and capture's ``position[0]`` stuck at 1 in the ring's write select, and on revision A the code memory's ``~scan_mode`` (Testbench, Surviving mutants, gives the reasons).
At four lanes the patched bench's ten runs took about 40 s together on a loaded machine, the sign-off command's guide for the bench.
The power, the IR drop and every path through a macro rest on the SRAMs' typical-only models and are estimates.
The hand-off timing models read up to 30 ps late at ss on the sample, register and scan inputs with the longest wires from the pin, which makes hold at those inputs up to 27 ps optimistic, and the shift models' reset arcs are up to 57 ps pessimistic (Hand-off timing models against the flat timing, What stays).
The base variant's ``--release`` run of release 1.1 was not completed.

Building revision B
-------------------

Revision A is the frozen design: ``make gds eco`` builds its closed layout and its late-kit ECO.
Revision B is built from it: ``make revb-src`` copies the frozen RTL, bench, model and cases to ``build/revb/src`` and applies the patches of ``eco/revb`` with a design file of its own (``build/revb/design.json``), ``make revb-synth`` synthesizes the patched RTL, and ``make revb revb-views`` maps revision B onto the spares of the ECO's database, proves it, routes it and writes its views in ``build/revb/layout``.
The derivative's are ``make acq4-revb-src``, ``acq4-revb`` and ``acq4-revb-views``, in ``build/bodensee_acq4/revb``.

Clean build
===========

A fresh clone of commit 6b2a2ce, whose files equal the release commit's but for the records and the README, with ``build`` linked to an empty folder, ran ``make layouts`` (both products' synthesis, layout to GDS, late-kit ECO, revision B and hand-off views, side by side at eight threads) in 14 minutes 7 seconds, beside three sign-off runs.
The synthesized netlists of revision A and revision B of both products, the final, ECO and revision B DEFs of both products are byte-identical to those of the working checkout that the sign-off and release runs judged; the GDS files differ in their date records only (compared record by record with the dates left out).

``make signoff`` in that clone (the six sign-off runs two at a time beside the own checks of both products) first ran at commit 6b2a2ce, whose runs/signoff.csv still held run s9's figures: the five-lane ``base`` and ``eco`` runs failed their ``record`` check alone (28 and 29 checks passed), and the run was stopped.
The clone was then brought to commit 68f7107, which holds the records of run s11 and no other change to the files that the build reads, and ``make signoff`` was started again at 17:45, with the layouts already built; it ended with exit 0 after 1 hour 55 minutes, the five-lane release run of ``revb`` beside it for the first 43 minutes.
All six levels gave SIGNOFF PASS (the lock not applicable, as the clone has no locked limits beside it; the working checkout's release runs compared the lock), every own check of both products passed (scan shift, handoff latency, X check, floorplan and scan targets with 0 misses, banned cells), and ``revb-compare`` held both products (0 ps lost, patch paths at +6.269 and +6.199 ns).

Release runs
============

``signoff run --release`` was run for each level of each product in the working checkout at commit 6b2a2ce (the derivative's base run from 0e5163f, as below), where the locked limits lie beside it, on the layouts above, one at a time for each product with the other product's run and other work beside it.

::

    signoff run signoff/bodensee_acq4.toml --release
    PASS  lock         3 of 3 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS bodensee_acq4-base: 30 passed; not applicable: frozen, rebuilt, levels, faults

    signoff run signoff/bodensee_acq4.toml -D variant=eco --release
    PASS  lock         3 of 3 items passed, 1 s
    PASS  frozen       6 of 6 items passed, 476 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS bodensee_acq4-eco: 31 passed; not applicable: rebuilt, levels, faults

    signoff run signoff/bodensee_acq4.toml -D variant=revb -D design=build/bodensee_acq4/revb/design.json --release
    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       8 of 8 items passed, 465 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS bodensee_acq4-revb: 31 passed; not applicable: rebuilt, levels, faults

The derivative's runs took 40, 43 and 39 minutes; the base run started at commit 0e5163f, whose derivative files equal 6b2a2ce's in effect (the derivative's tree stage writes the same database, checked on its placement).

::

    signoff run signoff/bodensee_acq.toml --release
    PASS  lock         3 of 3 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS bodensee_acq-base: 30 passed; not applicable: frozen, rebuilt, levels, faults

    signoff run signoff/bodensee_acq.toml -D variant=eco --release
    PASS  lock         3 of 3 items passed, 1 s
    PASS  frozen       6 of 6 items passed, 879 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS bodensee_acq-eco: 31 passed; not applicable: rebuilt, levels, faults

    signoff run signoff/bodensee_acq.toml -D variant=revb -D design=build/revb/design.json --release
    PASS  lock         3 of 3 items passed, 1 s
    PASS  frozen       8 of 8 items passed, 759 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS bodensee_acq-revb: 31 passed; not applicable: rebuilt, levels, faults

The five-lane runs took 48, 52 and 48 minutes.
All six release runs of release 1.4 passed, the lock, the frozen tables and the goals included, the power goals among them.

CI
==

``.ci/run`` in a fresh clone of commit 6b2a2ce with an empty ``HOME`` passed all 16 steps in 11 minutes 19 seconds, with three sign-off runs beside it on the same machine (five-lane function with coverage and mutants 272 s, revision B's 261 s, the five-lane flow 218 s and the derivative's 187 s, each chain beside the other).
A clone of commit ab05ca3 took 9 minutes 48 seconds with one sign-off run beside it.

Hand-off views after the release
================================

The commits after 28b1de3 change no RTL, layout or limit.
From commit 3cb165f each level's views hold a timing model for func and one for shift, with their clock tree paths at the port registers and the resets' arcs without the synchronizers' clock latency, and ``make signoff`` compares each with the flat timing of its database (Hand-off timing models against the flat timing).
The layouts, the sign-off figures and runs/signoff.csv stay those of release 1.4.
``make revb-bench-four-state`` and ``make acq4-revb-bench-four-state`` ran revision B's ten bench runs with four-state values, and all passed at both lane counts (Testbench, Revision B).

``make signoff`` in a fresh clone of commit a3cf048 with ``build`` linked to an empty folder exited 0 after 1 hour 58 minutes, with CI's run beside it for 18 minutes.
It rebuilt both products, and all six levels gave SIGNOFF PASS (the lock not applicable in a clone), every own check passed, ``revb-compare`` held both products (0 ps lost, patch paths at +6.269 and +6.199 ns), all 24 comparisons of the models with the flat timing passed, and ``views-compare-test`` failed the model made 100 ps short on each product, as it must (100.6 and 100.3 ps).
The 36 Liberty and SPEF files of its six view sets are byte-identical to those of the working checkout that the comparison record reports (Hand-off timing models against the flat timing).

``.ci/run`` in a fresh clone of commit 64908bc with an empty ``HOME`` passed all 17 steps in 17 minutes 35 seconds, beside that ``make signoff``.

Revision B laid out after the release
=====================================

From commit 6b8adda both products are synthesized and laid out from revision B's copy, which also repairs the register port's view of a core reset, the acknowledge of a ``CODE_DATA`` write and the SRAM port check in a scan capture cycle, with synthesis mapping to none of the late kit's banned cells (Reset crossing, port check and the late kit's list, runs s12 to s18).
The levels are each product's ``base`` and ``eco`` of run s18; the ``revb`` levels and their metal-only ECO stay as release 1.4 built them, at commit 3c5894f.
No release run was made on run s18.

===========
Release 1.3
===========

Release 1.3 is commit 0cbb9bc.
It adds the four-lane derivative ``bodensee_acq4`` beside the five-lane block, from the same RTL (runs/four-lanes.rst).
The derivative closes ``clk`` at 11.111 ns with +0.773 ns of setup at ss in func by sign-off, and draws 92.16 mW in the workload at closure and 94.96 mW after the ECO, against its goal of 100 mW.
Later commits change the run records, the README and the documents.

make signoff from a clean checkout
==================================

``make signoff`` was run once in a fresh clone of commit 0cbb9bc with an empty build folder, with nothing else running.
It built both products' layouts, ECOs and views side by side (14 minutes), then judged the five-lane block's two variants side by side with its own checks, and then the derivative's.
It exited with 0 after 87 minutes 8 seconds, and its sign-off verdicts were:

::

    SIGNOFF PASS bodensee_acq-base: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS bodensee_acq-eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS bodensee_acq4-base: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS bodensee_acq4-eco: 30 passed; not applicable: lock, rebuilt, levels, faults

The clone has no locked copy of the limits beside it, so ``lock`` was not applicable there.
``goals``, ``record`` and, for the ECOs, ``frozen`` passed in all four, so every figure lies within 2% of runs/signoff.csv.

.. table:: Sign-off figures of the clean run

   ========================  ===============  ===============  ===============  ===============
   Figure                    5 lanes base     5 lanes eco      4 lanes base     4 lanes eco
   ========================  ===============  ===============  ===============  ===============
   setup at ss in func, ns   +0.985           +0.617           +0.773           +0.641
   setup at ss in shift, ns  +1.991           +1.777           +0.934           +0.705
   hold, worst, ns           +0.080           +0.072           +0.094           +0.105
   hold at ss, ns            +0.454           +0.438           +0.462           +0.494
   IR drop, worst            0.27%            0.27%            0.26%            0.26%
   power, mW                 105.62           108.84           92.16            94.96
   changed, moved            --               9.62%, 2,409     --               9.58%, 1,967
   ========================  ===============  ===============  ===============  ===============

The ECO's ``setup_slack_ns`` of the derivative (+0.641 ns) is the recovery check of ``rst_n`` in shift; setup at ss in func is +0.684 ns there.
DRC, LVS, antennas and routing were clean in all four, coverage was 100% of lines and 99.78% of branches, and 26 of 30 and 18 of 20 mutants were caught at either lane count.

The own checks passed on all four databases in the same run: scan shift through the eight chains (0 mismatches), handoff latency 8 cycles on the RTL and both netlists, the X check of the RTL and each netlist (4,400 checks each), starting utilization 45.78% and 45.97%, the floorplan and scan check (125 checks and 117 checks, 0 misses) and the banned count (0 in the ECOs, 3,337 and 2,745 in the closed layouts).

The clean build reproduced the working layouts: the synthesized netlists and the final and ECO DEFs of both products equal those of runs c1 and b4 byte for byte, and the five-lane final DEF equals release 1.2's clean build.

Release runs
============

``signoff run --release`` was run for each variant of each product in the working checkout, where the locked limits lie beside it, on the layouts that ``make`` had built there (runs c1 and b4 with their ECOs, equal byte for byte to the clean build), one at a time with nothing else running.

::

    signoff run signoff/bodensee_acq4.toml --release
    PASS  lock         3 of 3 items passed, 2 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS bodensee_acq4-base: 30 passed; not applicable: frozen, rebuilt, levels, faults

The derivative's base run took 33 minutes 24 seconds.

::

    signoff run signoff/bodensee_acq4.toml -D variant=eco --release
    PASS  lock         3 of 3 items passed, 3 s
    PASS  frozen       6 of 6 items passed, 396 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS bodensee_acq4-eco: 31 passed; not applicable: rebuilt, levels, faults

The derivative's eco run took 31 minutes 26 seconds. Both of the derivative's release runs passed, the lock and the power goal included.

The five-lane block's stage stamps differ from release 1.2's (the shared arrangement rule and the settings files changed), so its release runs were run again on the rebuilt layout, which equals release 1.2's.

::

    signoff run signoff/bodensee_acq.toml --release
    PASS  lock         3 of 3 items passed, 2 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS bodensee_acq-base: 30 passed; not applicable: frozen, rebuilt, levels, faults

The five-lane base run took 39 minutes 20 seconds.
::

    signoff run signoff/bodensee_acq.toml -D variant=eco --release
    PASS  lock         3 of 3 items passed, 3 s
    PASS  frozen       6 of 6 items passed, 472 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS bodensee_acq-eco: 31 passed; not applicable: rebuilt, levels, faults

The five-lane eco run took 33 minutes 16 seconds. All four release runs of release 1.3 passed, the lock and the power goals included.

CI
==

``.ci/run`` in a fresh clone of commit 06e7a16 (whose files equal the release commit's but for the README) with an empty ``HOME`` passed all ten steps in 5 minutes 52 seconds, with nothing else running.


Results of release 1.3
======================

.. list-table:: Targets and measured results of releases 1.2 and 1.3, as the README of release 1.3 gave them
   :header-rows: 1
   :widths: 14 14 14 14 14 14 10

   * - Target
     - Required
     - 1.2 closure
     - 1.2 ECO
     - 1.3 ``bodensee_acq4`` closure
     - 1.3 ``bodensee_acq4`` ECO
     - Run
   * - Core clock at ss_100C_1v60
     - 11.111 ns from release 1.2 (12.5 ns before), setup slack >= 0, and 0.6 ns at closure
     - +0.985 ns func, +1.991 ns shift
     - +0.617 ns func, +1.777 ns shift
     - +0.773 ns func, +0.934 ns shift
     - +0.684 ns func, +0.705 ns shift
     - sign-off ``b4``, ``c1``
   * - Hold at ss and ff, both modes
     - slack >= 0 with 50 ps uncertainty
     - +0.080 ns at ff, +0.454 ns at ss
     - +0.072 ns at ff, +0.438 ns at ss
     - +0.094 ns at ff, +0.462 ns at ss
     - +0.105 ns at ff, +0.494 ns at ss
     - sign-off ``b4``, ``c1``
   * - Setup uncertainty, OCV
     - 375 ps, 5% (10% on the SRAMs)
     - the same SDC
     - the same SDC
     - the same SDC
     - the same SDC
     - sign-off ``b4``, ``c1``
   * - Sample, handoff and register port budgets
     - 5.6 ns, 8.1 ns, 20 ns in func (45% and 65% in shift)
     - slack check passes
     - slack check passes
     - slack check passes
     - slack check passes
     - sign-off ``b4``, ``c1``
   * - Sweep time
     - 22,000 x 4 / LANES: 17,600 cycles at 5 lanes, 22,000 at 4
     - 17,019 cycles, 189 us at 90 MHz
     - the same RTL
     - 19,626 cycles, 218 us at 90 MHz
     - the same RTL
     - bench ``test=workload``
   * - Handoff after the last detector read
     - at most 9 cycles
     - 8 cycles, RTL and routed netlist
     - 8 cycles, ECO netlist
     - 8 cycles, RTL and routed netlist
     - 8 cycles, ECO netlist
     - ``make latency-check``, ``make checks-eco``
   * - Starting utilization
     - 46%
     - 45.78% in the outline of 1.0
     - floorplan kept
     - 45.97% in its own outline
     - floorplan kept
     - ``make utilization-check``
   * - Outline
     - about 1.4:1, wider than tall; die at most 4,710,000 um2 (5 lanes), 4,200,000 um2 (4 lanes)
     - unchanged from 1.0
     - unchanged (frozen check)
     - 2,410.86 x 1,729.92 um, 4,170,595 um2, core 1.40:1
     - unchanged (frozen check)
     - flow run sign-off goals
   * - Placed cells
     - about 39,000 (the requirements' estimate for four lanes); about 30,000 planned at 4 lanes
     - 34,721
     - 34,723
     - 28,655
     - 28,655
     - flow runs ``b4``, ``c1``
   * - Static IR drop per rail, 5 mW per SRAM
     - at most 3%
     - 0.27% (4.79 mV), 105.6 mW (estimates)
     - 0.27% (4.93 mV), 108.8 mW (estimates)
     - 0.26% (4.60 mV), 92.2 mW (estimates)
     - 0.26% (4.68 mV), 95.0 mW (estimates)
     - sign-off ``b4``, ``c1``
   * - Signals on met1 to met4, met5 power only
     - no signal above met4
     - routing check passes
     - routing check passes
     - routing check passes
     - routing check passes
     - sign-off ``b4``, ``c1``
   * - DRC, LVS and antennas
     - clean
     - DRC deck 0, LVS clean, no antenna violation, router 0
     - the same
     - DRC deck 0, LVS clean, no antenna violation, router 0
     - the same
     - sign-off ``b4``, ``c1``
   * - Coverage and mutants
     - 90% lines and branches; 85% and 70% of mutants
     - 100% lines, 99.78% branches; 26 of 30 and 18 of 20 mutants
     - the same RTL
     - 100% lines, 99.78% branches; 26 of 30 and 18 of 20 mutants
     - the same RTL
     - sign-off ``b4``, ``c1``
   * - Late kit ECO
     - no banned cell, every target at the new RC, at most 10% of instances changed
     - 3,337 banned cells left for the ECO
     - 0 banned, 9.62% changed (3,340 resized, 2 added), 2,409 moved
     - 2,745 banned cells left for the ECO
     - 0 banned, 9.58% changed (2,745 resized), 1,967 moved
     - sign-off ``b4 eco``, ``c1 eco``
   * - Power in the sustained workload at tt, 5 mW assumed per macro
     - at most 110 mW (5 lanes, from release 1.1) and 100 mW (4 lanes), in the workload at 90 MHz
     - 105.6 mW
     - 108.8 mW
     - 92.2 mW
     - 95.0 mW
     - sign-off ``b4``, ``c1``

===========
Release 1.2
===========

Release 1.2 is commit 8585a3b, the 90 MHz grade of release 1.1's RTL (runs/speed.rst).
It closes ``clk`` at 11.111 ns with +0.985 ns of setup at ss in func by sign-off, and draws 105.62 mW in the workload at closure and 108.84 mW after the ECO, against the goal of 110 mW.
Later commits change the run records, the README files, the figures of the integration notes and the power report's build options (``tools/power.mk``, not part of ``make`` or ``make signoff``).

make signoff from a clean checkout
==================================

``make signoff`` was run once in a fresh clone of commit 8585a3b with an empty build folder, beside a CI run.
It rebuilt synthesis, the layout through GDS, the hand-off views, the ECO and its views, judged both variants and ran the project's own checks on both databases.

It took 62 minutes 20 seconds. The wrapper that timed it kept no exit code, but make reported no failed target, and its last lines are the two sign-off verdicts below.

::

    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS bodensee_acq-base: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    PASS  frozen       6 of 6 items passed, 903 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS bodensee_acq-eco: 30 passed; not applicable: lock, rebuilt, levels, faults

The clone has no locked copy of the limits beside it, so ``lock`` was not applicable there.
The power goal passed for both variants (105.62 and 108.84 mW), and every figure equalled runs/signoff.csv (setup +0.985 and +0.617 ns, hold +0.080 and +0.072 ns, 9.62% changed, 2,409 moved), so the clean rebuild reproduced the recorded layouts of run b4.
Setup in shift at ss was +1.991 and +1.777 ns, hold at ss +0.454 and +0.438 ns, the worst drop 0.27% (4.79 and 4.93 mV), and DRC, LVS, antennas and routing were clean in both.
Coverage was 100% of lines and 99.78% of branches, and 26 of 30 and 18 of 20 mutants were caught.

The own checks passed on both databases in the same run: scan shift through the eight chains (727 flip-flops on each of seven, 83 on the ``reg_clk`` chain, 0 mismatches), handoff latency 8 cycles on the RTL and both netlists, the X check of the RTL and both netlists (4,400 checks each), starting utilization 45.78%, the floorplan and scan check (124 checks, 0 misses) and the banned count (0 in the ECO, 3,337 in the closed layout).

Two earlier clean runs of the release candidates were stopped, because the project's own checks refused the layout: repair had remapped the scan port gate of ``scan_in[5]`` into a ``nor2b_2`` fed with an inverted ``scan_mode``, which the scan chain trace and the floorplan check did not take as an AND.
Both checks now take any two-input AND form, and the scan chain trace still fails when that gate is fed with ``scan_mode`` uninverted (doc/checks.rst).
The bad constraint cases of the layout check had kept the period of 12.5 ns without the grade's setting, which CI's ``ci-flow-test`` found.

Release runs
============

``signoff run signoff/bodensee_acq.toml --release`` was run for each variant in the working checkout, where the locked limits lie beside it, on the layouts that ``make`` had built there from the same flow inputs (run b4 and its ECO), one at a time with nothing else running.

::

    signoff run signoff/bodensee_acq.toml --release
    PASS  lock         3 of 3 items passed, 2 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS bodensee_acq-base: 30 passed; not applicable: frozen, rebuilt, levels, faults

The base run took 39 minutes 30 seconds.

::

    signoff run signoff/bodensee_acq.toml -D variant=eco --release
    PASS  lock         3 of 3 items passed, 3 s
    PASS  frozen       6 of 6 items passed, 579 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS bodensee_acq-eco: 31 passed; not applicable: rebuilt, levels, faults

The eco run took 45 minutes 18 seconds. Both release runs passed, the lock and the power goal included.

CI
==

``.ci/run`` in a fresh clone of commit 8585a3b with an empty ``HOME`` and a minimal ``PATH`` passed all six steps in 24 minutes, beside the clean ``make signoff``.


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

Figures of release 1.1
======================

The README gives releases 1.2 and 1.3; release 1.1's figures moved here, from the layout of commit a83d43f judged by the sign-off runs ``power-2 base`` and ``power-2 eco``.

.. list-table:: Targets and measured results of release 1.1
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Target
     - Required
     - 1.1 closure
     - 1.1 ECO
     - Run
   * - Core clock at ss_100C_1v60
     - 11.111 ns from release 1.2 (12.5 ns before), setup slack >= 0, and 0.6 ns at closure
     - +0.869 ns func, +1.655 ns shift
     - +0.781 ns func, +1.354 ns shift
     - sign-off ``power-2``
   * - Hold at ss and ff, both modes
     - slack >= 0 with 50 ps uncertainty
     - +0.115 ns at ff, +0.425 ns at ss
     - +0.119 ns at ff, +0.443 ns at ss
     - sign-off ``power-2``
   * - Setup uncertainty, OCV
     - 375 ps, 5% (10% on the SRAMs)
     - the same SDC
     - the same SDC
     - sign-off ``power-2``
   * - Sample, handoff and register port budgets
     - 5.6 ns, 8.1 ns, 20 ns in func (45% and 65% in shift)
     - slack check passes
     - slack check passes
     - sign-off ``power-2``
   * - Sweep time at 5 lanes
     - 22,000 x 4 / LANES = 17,600 cycles
     - 17,019 cycles
     - the same RTL
     - bench ``test=workload``
   * - Handoff after the last detector read
     - at most 9 cycles
     - 8 cycles, RTL and routed netlist
     - 8 cycles, ECO netlist
     - ``make latency-check``, ``make checks-eco``
   * - Starting utilization
     - 46%
     - 45.72% in the outline of 1.0
     - floorplan kept
     - ``make utilization-check``
   * - Outline
     - about 1.4:1, wider than tall
     - unchanged from 1.0
     - unchanged (frozen check)
     - flow run sign-off goals
   * - Placed cells
     - about 39,000 (the requirements' estimate for four lanes); about 30,000 planned at five lanes
     - 34,418
     - 34,420
     - flow runs ``power-2``
   * - Static IR drop per rail, 5 mW per SRAM
     - at most 3%
     - 0.25% (4.45 mV), 101 mW (estimates)
     - 0.26% (4.66 mV), 104 mW (estimates)
     - sign-off ``power-2``
   * - Signals on met1 to met4, met5 power only
     - no signal above met4
     - routing check passes
     - routing check passes
     - sign-off ``power-2``
   * - DRC, LVS and antennas
     - clean
     - LVS clean, no antenna violation, router 0; DRC deck see status
     - the same; DRC deck see status
     - sign-off ``power-2``
   * - Coverage and mutants
     - 90% lines and branches; 85% and 70% of mutants
     - 26 of 30 and 18 of 20 mutants; coverage check passes
     - the same RTL
     - sign-off ``power-2``
   * - Late kit ECO
     - no banned cell, every target at the new RC, at most 10% of instances changed
     - 2,649 banned cells left for the ECO
     - 0 banned, 7.71% changed (2,652 resized, 2 added), 1,904 moved
     - sign-off ``power-2 eco``
   * - Power in the sustained workload at tt, 5 mW assumed per macro
     - at most 110 mW (from release 1.1), in the workload at the grade's period
     - 101.1 mW
     - 103.7 mW
     - sign-off ``power-2``

Figures of release 1.0
======================

Release 1.0's figures moved here with release 1.2.

.. list-table:: Targets and measured results of release 1.0
   :header-rows: 1
   :widths: 20 20 22 22 16

   * - Target
     - Required in 1.0
     - 1.0 closure
     - 1.0 ECO
     - Run
   * - Core clock at ss_100C_1v60
     - 12.5 ns, setup slack >= 0
     - +0.937 ns func, +1.597 ns shift
     - +0.756 ns func, +1.331 ns shift
     - sign-off ``outline-1``
   * - Hold at ss and ff, both modes
     - slack >= 0 with 50 ps uncertainty
     - +0.127 ns at ff, +0.394 ns at ss
     - +0.130 ns at ff, +0.405 ns at ss
     - sign-off ``outline-1``
   * - Setup uncertainty, OCV
     - 375 ps, 5% (10% on the SRAMs)
     - in the SDC, sdc check passes
     - the same SDC
     - sign-off ``outline-1``
   * - Sample, handoff and register port budgets
     - 5.6 ns, 8.1 ns, 20 ns (45% and 65% in shift)
     - slack check passes
     - slack check passes
     - sign-off ``outline-1``
   * - Sweep time at 5 lanes
     - 22,000 x 4 / LANES = 17,600 cycles
     - 17,019 cycles (goal value 21,274 against 22,000)
     - the same RTL
     - bench ``test=workload``
   * - Handoff after the last detector read
     - at most 9 cycles
     - 8 cycles, RTL and routed netlist
     - 8 cycles, ECO netlist
     - ``make latency-check``, ``make checks-eco``
   * - Starting utilization
     - 46%
     - 46.00%
     - floorplan kept
     - ``make utilization-check``
   * - Outline
     - about 1.4:1, wider than tall
     - core 2,541.04 x 1,814.24 um (1.40:1), die area 4,702,510 um2 (at most 4,710,000)
     - unchanged (frozen check)
     - flow run ``outline-1``, sign-off goals
   * - Placed cells
     - about 39,000 (the requirements' estimate for four lanes); about 30,000 planned at five lanes
     - 33,304, with clock tree, hold buffers and antenna diodes
     - 33,304
     - flow run ``outline-1``
   * - Static IR drop per rail, 5 mW per SRAM
     - at most 3%
     - 0.29% (5.27 mV), 123 mW in the workload (estimates)
     - 0.30% (5.48 mV), 126 mW (estimates)
     - sign-off ``outline-1``
   * - Signals on met1 to met4, met5 power only
     - no signal above met4
     - routing check passes
     - routing check passes
     - sign-off ``outline-1``
   * - DRC, LVS and antennas
     - clean
     - DRC deck and router 0, LVS clean, no antenna violation
     - the same
     - sign-off ``outline-1``
   * - Coverage and mutants
     - 90% lines and branches; 85% and 70% of mutants
     - 99.8% lines, 99.6% branches; 28 of 30 and 18 of 20
     - the same RTL
     - sign-off ``outline-1``
   * - Late kit ECO
     - no banned cell, every target at the new RC, at most 10% of instances changed
     - 2,523 banned cells left for the ECO
     - 0 banned, 7.58% changed (2,523 resized), 1,849 moved
     - sign-off ``outline-1 eco``
   * - Power in the sustained workload at tt, 5 mW assumed per macro
     - at most 110 mW (goal of release 1.1)
     - 123.0 mW
     - 125.6 mW
     - sign-off ``outline-1``
