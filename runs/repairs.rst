===================================================================
Reset crossing, port check and the late kit's list, runs s12 to s18
===================================================================

Three faults were repaired together and both products were laid out once more: the register port took the assertion of the core reset asynchronously, the SRAM port check failed in a legal scan capture cycle, and the late kit's list left out two four-input AOI/OAI families.
The layouts of this record are built from revision B's sources (the frozen sources with the patches of ``eco/revb``), with synthesis keeping out every cell of the late kit's list.
Slack and clock figures are sign-off's, from ``signoff run --only slack,electrical,clocks`` on each layout unless named as the whole sign-off run.

.. table:: Runs of this record

   ====  ====================================================================================================
   Run   Layout
   ====  ====================================================================================================
   s12   the repairs in the frozen RTL itself, synthesis without banned cells, both products, ECO (commit
         3c5894f with the working copy)
   s13   s12 with a spare group's clock buffer fed from another group's only within reach (commit e2d32bf)
   s14   both products from revision B's copy with the repairs as patches (commit 6b8adda's build), ECO
   s15   s14 with ``CTS_MAX_SLEW`` at 0.20 ns (five lanes) and 0.19 ns (derivative)
   s16   s15 with the derivative's handoff input held with 0.10 ns of margin at the tree
   s17   s16 with 0.15 ns there
   s18   s17 with a last hold round after global route, setup down to 0.6 ns (commit 294ab80), sign-off
   ====  ====================================================================================================

The faults
==========

The register port learned of a core reset through ``u_bridge_reset``, which ``rst_n`` cleared at once, and which cleared the port's response synchronizer at once.
At a completing ``reg_clk`` edge, ``complete`` (request and synchronized response) fed ``request``, ``reg_ack`` and the 32 bits of ``reg_rdata``, which only ``reg_rst_n`` resets, so a fall of ``rst_n`` inside their setup window let each of the 34 take its own value: an acknowledge with part of the data, a metastable ``reg_ack`` on the pin, or a cancelled request with data loaded.
The same cause stood in the core.
The read-data gate's enable held ``~response``, which the reset's clear could raise while ``request_seen`` was still high, so ``rdata`` could load half-reset registers while the port still took it, and a ``CODE_DATA`` write was acknowledged two edges before the macro took it, so a core reset could undo an acknowledged write in the code memory that the next sweep uses.

The SRAM port check sampled at the falling edge of ``clk`` and was waived by ``scan_en`` at that edge, not by the test enable that the gate latched for the edge just passed.
In a capture cycle whose ``scan_en`` falls in the high phase after the last shift edge, which the shift budgets allow, it failed on both ports of every macro while no macro was accessed.

The generator of the late kit's list matched four-input AOI/OAI names with ``[ao]\d+(oi|ai)_\d+``, which misses ``a2bb2oi`` and ``o2bb2ai``.
Synthesis of release 1.4's RTL gives 112 ``a2bb2oi_1`` and 164 ``o2bb2ai_1`` at five lanes and 95 and 134 at four, which every banned count read as 0.

The testbench and its cases stay as released, and a functional revision is a patch applied to a copy, so the register port and check repairs are patches 40 to 60 of ``eco/revb``, and both products are synthesized from revision B's copy (``make revb-src``).
The metal-only ECO that built revision B in release 1.4 is then not needed; its scripts stay, with their make rules at commit 3c5894f.

The tests
=========

.. table:: Each fault before and after its repair

   ================  ================================================  ============================================
   Fault             Before                                            After
   ================  ================================================  ============================================
   reset crossing    ``make reset-crossings`` on release 1.4's         both products' netlists of the copy: 0
                     five-lane netlist: 36 misses (``reg_ack``,        misses; the read-data gate proved to fall
                     ``request``, 32 bits of ``reg_rdata`` and the     only
                     request capture gate on ``reg_clk``; the
                     read-data gate can rise)
   port check        the capture step of ``registers`` and ``make      both pass
                     port-check-capture-test``: 18 messages of the
                     exact rule, one for each port of the nine macros
   late kit's list   ``make late-kit-list-test`` on the list without   the list of 25 cells: 8 families, 0 misses
                     the two families: 2 misses
   late kit's list   banned count 0 read, with 276 (five lanes) and    0 at every stage, with the two families in
                     229 (four) ``a2bb2oi_1`` and ``o2bb2ai_1`` in     the list
                     the synthesized netlists
   ================  ================================================  ============================================

The bench's ``reset_core`` run ends each of its 210 core-reset transfers one of three ways, and the run prints the counts.
On the testbench patch's first run (seed 1, five lanes), 107 of the 150 transfers of the first sweep were acknowledged before ``rst_n``, 18 in the window and 25 cancelled and served again, and 17, 24 and 19 of the 60 of the second, with ``scan_mode`` high.

Synthesis without the late kit's cells
======================================

With the two families in the list, the ECO's swaps alone would change about 3,615 of 35,208 instances at five lanes (10.3%) and 2,976 of 29,366 at four (10.1%), over the 10% cap.
Keeping only ``a2bb2oi_1`` and ``o2bb2ai_1`` out of synthesis did not help: synthesis chose 190 more ``a22oi_1`` (3,627 banned cells left for the ECO at five lanes, against 3,335 swapped in release 1.4).
Synthesis therefore maps to no cell of the list, as repair already did.

.. table:: Synthesis at five lanes and four

   ======================================================  =============  =============
   Netlist, cells and banned cells by the corrected list   Five lanes     Four lanes
   ======================================================  =============  =============
   release 1.4's RTL (commit 3c5894f)                      27,803, 3,663  23,389, 3,018
   revision B's copy, no banned cell (runs s14 to s18)     28,549, 0      23,883, 0
   ======================================================  =============  =============

Layouts
=======

Run s12 put the repairs into the frozen RTL.
The five-lane block failed sign-off's clock check: 266 ps of slew at tt on two spare flip-flops of group ``spare_g00`` against 150 ps, because the group buffer of ``spare_g14`` had taken ``spare_g00``'s buffer output, 860 um away, as its source (both groups' nearest sinks lay on one clock gate's leaf, which spans the die).
Run s13 shares a group buffer only within ``SPARE_LEAF_REACH`` and passed; the derivative's databases stayed byte for byte the same.

Run s14 is the first build from revision B's copy.
The tree builder fills a leaf to ``CTS_MAX_SLEW`` on the placement's estimate, and routing around the banks added to it: a leaf of the derivative's bank 4 read 159 ps at tt at closure and 167 ps after the ECO, and a five-lane butterfly leaf 151 ps after the ECO.
Run s15 lowered the bound to 0.20 ns (five lanes) and 0.19 ns (four), and passed the clock checks on all four levels.

The derivative's hold at ff on ``handoff_rearm`` to ``u_handoff.rearm_q1`` then read -0.013 ns.
The path is also the input's worst setup path, and the flow holds it with 0.05 ns of margin at the tree; with 0.10 and 0.15 ns there (runs s16 and s17) it read -0.001 ns, because the repair after global route stopped short of its hold margin (0.124 of 0.15 ns) rather than take setup under the 0.8 ns that it keeps.
Run s18 repairs hold once more after global route, spending setup down to the 0.6 ns that closure must keep, and passed.

.. table:: Sign-off slack and clock checks, ns (setup at ss in func, worst hold)

   ====  ======================  ======================  ======================  ======================
   Run   five lanes base         five lanes eco          four lanes base         four lanes eco
   ====  ======================  ======================  ======================  ======================
   s12   +0.910, +0.049, clocks  not judged              +0.650, +0.129          +0.635, +0.130
         fail (266 ps)
   s13   +0.835, +0.082          +0.772, +0.071          as s12                  as s12
   s14   +0.738, +0.015          +0.711, +0.056, clocks  +0.812, +0.094, clocks  +0.778, +0.098, clocks
                                 fail (151 ps)           fail (159 ps)           fail (167 ps)
   s15   +0.707, +0.098          +0.685, +0.099          +1.002, -0.013          +0.847, +0.078
   s16   as s15                  as s15                  +1.045, -0.001          +0.868, +0.043
   s17   as s15                  as s15                  +0.955, -0.001          not judged
   s18   +0.707, +0.097          +0.686, +0.098          +0.705, +0.097          +0.700, +0.091
   ====  ======================  ======================  ======================  ======================

Sign-off
========

``make signoff SIGNOFF_ARGS=--record`` at commit 067fc14 rebuilt nothing (the layouts of run s18 were current), ran the four levels two at a time and the project's checks of both products beside them, and exited 0 after 51 minutes (13:46 to 14:37).
Its first start, at commit f3938b0, was stopped after six minutes: the crossing check failed on both five-lane levels because the entry of ``rst_n`` also named ``u_register_port.u_core_sync.q``, which ``rst_n`` does not reach; the entry names the first stage alone from commit 067fc14.

.. code-block:: text

   bodensee_acq-base: SIGNOFF PASS bodensee_acq-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   bodensee_acq-eco: SIGNOFF PASS bodensee_acq-eco: 30 passed; not applicable: rebuilt, levels, faults, record
   bodensee_acq4-base: SIGNOFF PASS bodensee_acq4-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   bodensee_acq4-eco: SIGNOFF PASS bodensee_acq4-eco: 30 passed; not applicable: rebuilt, levels, faults, record

.. table:: Sign-off of run s18 (power and IR are estimates on the SRAMs' typical-only models)

   ===============================  ==========  ==========  ==========  ==========
   Figure                           5 base      5 eco       4 base      4 eco
   ===============================  ==========  ==========  ==========  ==========
   setup at ss, func, ns            +0.707      +0.686      +0.705      +0.700
   setup at ss, shift, ns           +1.284      +0.944      +1.381      +0.851
   worst hold, ns                   +0.097      +0.098      +0.097      +0.091
   placed cells                     35,651      35,651      29,834      29,836
   utilization, %                   47.73       47.73       47.86       47.86
   power, mW (goal 110 and 100)     107.01      108.70      93.14       94.59
   clock network, mW                10.84       11.23       8.90        9.23
   IR drop, %                       0.27        0.28        0.26        0.26
   ECO: added, resized, moved       \-          0, 0, 0     \-          2, 2, 0
   mutants caught (30, 20 drawn)    26, 18      26, 18      26, 18      26, 18
   ===============================  ==========  ==========  ==========  ==========

The five-lane ECO changed no cell: the closed layout holds no banned cell and keeps its slack at the late kit's RC.
Against release 1.4 (sign-off run ``s11 eco``), the five-lane ECO draws 0.89 mW less (108.70 against 109.59 mW), since no cell is resized to drive 2, and the derivative's 1.05 mW less (94.59 against 95.64 mW).
The project's checks passed on all four databases: the scan shift through every chain, the handoff latency (8 cycles on RTL and netlist), the X check, the floorplan check, the banned counts, the reset crossings (0 misses on both products), the comparison of the hand-off models with the flat timing, and each bad-input test.

The six mutants that survive the draws on both products are the register port's ``u_core_sync.q`` stuck at 1, the ring's ``p0_select_q`` not reset, ``u_core_reset.meta`` stuck at 1, the fill's shift-2 level, ``code_select`` not reset and ``position[0]`` stuck at 1 (Testbench, Surviving mutants).
The tree targets of the flow (final_tree.rpt) are missed further than in release 1.4: routed skew at ss 0.395 ns on the five-lane block (0.340 ns in run s11) and 0.280 ns on the derivative against 0.25 ns, insertion 4.387 ns against 4.2 ns and 3.879 ns against 3.7 ns (3.952 and 3.781 ns in runs s11 and s8), and 767 five-lane tree buffers against 677, with the leaves' lower slew bound of run s15.
Nothing was run at tt for timing beyond sign-off's own corners, and no ``--release`` run was made on run s18.

``make signoff`` in a clean clone of commit f8efad8, with ``build`` linked to an empty folder, exited 0 after 55 minutes 18 seconds.
Its synthesized netlists and its closed and ECO DEF files of both products equal the working build's byte for byte, all four levels gave SIGNOFF PASS with the record check comparing every figure with runs/signoff.csv (the lock not applicable in a clone), and every project check passed.
``.ci/run`` in a clean clone of the same commit with an empty ``HOME`` passed all 13 steps in 4 minutes 56 seconds, beside it.
