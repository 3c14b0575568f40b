==========================================
Spare cells in both products, release 1.4
==========================================

Release 1.4 puts spare cell groups into the base layers of both products and closes both again, as new base layers of revision A at 90 MHz, then moves them to the late kit by ECO.
The spare plan is the specification's (Spare cells), ``flow/spares.tcl`` places the groups after global placement and ``flow/cts.tcl`` hangs the spare flip-flops on the tree once it is built.
Flow figures are the flow's own timing with extracted wires, endpoint figures come from ``make endpoints`` (worst slack at ss in func by class) and the tree from the clock report; sign-off figures are named as such.

.. table:: Runs of this record

   ====  =====================================================================================================
   Run   Layout
   ====  =====================================================================================================
   s1    spares with their flip-flops in the tree, derivative, commit d5ee2b2, routed
   s2    tree built without the spare flip-flops, each hung on the nearest ungated register's leaf, derivative
   s3    grid groups moved beside ungated sinks, spares on the nearest register or gate leaf, both products
   s4    register leaves within 80 um first (commit cc4307e), both products, ECO, revision B, sign-off started
   s5    s4 with the antenna repair at SRAM pins (commit 295683b), both products, sign-off
   s6    far groups behind a clock buffer of their own, fed from the leaf's input net, both products
   s7    the group buffer a ``clkbuf_4`` beside the nearest sink, fed from its leaf, both products
   s8    the group buffer a ``clkbuf_8`` (commit b006aff), both products, ECO, revision B, sign-off
   s9    five lanes: every spare behind its group's buffer, one buffer at most on a leaf (commit d6944b2),
         ECO and revision B at commit 2cfd0f6, sign-off
   s10   five lanes: spares out of the rows while the clock gates are placed and the tree is built, spare
         flip-flops on register leaves again (two a leaf, 0.19 ns), repair 10% inside the capacitance and
         slew limits; working copy, sign-off power check only
   s11   five lanes: s10 with the spares also out of the rows while the other cells are legalized
         (commit 6b2a2ce), ECO, revision B, sign-off
   ====  =====================================================================================================

The derivative's layout of run s8 was built again at commits 908a371 (the spares' supply pins connected as they go in) and d6944b2, and its final and ECO DEFs came out byte-identical; the GDS files differ in their date fields only.
The five-lane block's layout of release 1.4 is run s11.
In s8 the ECO at the late kit's RC took one register leaf, which carried the twelve flip-flops of the cluster, to 159 ps of clock slew at tt against sign-off's 150 ps, and its ``eco`` and ``revb`` sign-off runs failed their clock checks on 15 pins.
Run s9 put every five-lane spare behind its group's buffer; its closed layout then failed the electrical check on one port net and its ECO the power goal by 0.15 mW (first attempt, below).
Runs s10 and s11 are the second attempt, which passed.

Spares
======

.. table:: Spares placed in run s5

   =============================  ===================  ===================
   Figure                         ``bodensee_acq``     ``bodensee_acq4``
   =============================  ===================  ===================
   groups                         29                   25
   cluster groups                 7, one place         7, four at the read-data register and three at the register port
   grid groups                    22                   18
   cells                          456                  394
   cell area                      4,667.0 um2          4,047.6 um2
   gates (held)                   377                  325
   flip-flops                     50 (7 set to 1)      44 (4 set to 1)
   tie cells                      29                   25
   =============================  ===================  ===================

A group holds two each of ``nand2_2``, ``nor2_2`` and ``inv_2``, one each of ``mux2_2``, ``a21oi_2``, ``o21ai_2``, ``xor2_2``, ``buf_2``, ``buf_4`` and ``dlymetal6s2s_1``, a ``conb_1`` and one or two flip-flops.
The spare area is 1.2% of the standard-cell area in both products.
Repair resized one spare flip-flop of the five-lane block and two of the derivative to ``sdfrtp_2``, since the flip-flops are left free for the tree builder.
The derivative has six flip-flops fewer than the aim of 50, because its register-port part of the cluster holds none and its grid has 18 groups of at most two.

On the derivative the read-data register (1,554, 537 um) and the register port's address and write registers (1,660, 28 um, at the south edge) lie 520 um apart, so the cluster is split.
Its three groups at the register port stand in the 60 um strip below the south SRAM row, between the code memory and bank 4.
On the five-lane block the address registers stand at (1,440, 510 um), beside the read-data register, and the cluster is one place at (1,345 to 1,445, 521 to 546 um).

.. image:: spares.png
   :width: 600

.. image:: spares4.png
   :width: 560

The pictures mark the grid groups in yellow and the cluster in red (``make spares-picture``, ``make acq4-spares-picture``).

The chains take the spare flip-flops as links, each after the nearest ``clk`` register whose output goes straight to the next link.
The five-lane chains 0 to 6 hold 727 to 740 flip-flops and the derivative's 647 to 661.

The spares at placement
=======================

Before anything was routed, the first placement with spares was judged by ``make spares-check`` and ``make acq4-spares-check``: the sign-off command's early checks on the placed DEF, its equivalence and structure checks on the placed netlist, and the scan shift simulation through every chain.

.. table:: Checks on the placed layouts of release 1.4 (the placement of run s11 at five lanes and of run s8 at four)

   ====================================  =====================================  =====================================
   Check                                 ``bodensee_acq``                       ``bodensee_acq4``
   ====================================  =====================================  =====================================
   ``--early``: lock, sdc, constrained,  PASS, 5 passed                         PASS, 5 passed
   exceptions, placement
   ``--only equiv,structure``            PASS, 6 and 6 items                    PASS, 6 and 6 items
   scan shift simulation                 SCAN SIM PASS, 8 chains, 5,222         SCAN SIM PASS, 8 chains, 4,653
                                         flip-flops, 0 mismatches               flip-flops, 0 mismatches
   ====================================  =====================================  =====================================

The five-lane placement of run s11, whose spares go into free sites after the other cells are legalized, was checked again in the same way, with the same results (``make spares-check`` at commit 6b2a2ce).
The sign-off equivalence check accepts the spare flip-flops without an entry, and so does its structure check.
The project's own proof pairs registers by name, so its copy of the netlist takes out the spare flip-flops that no change has used and joins their links (``flow/proof_netlist.tcl``); with scan held off nothing reads them.
Without that, the proof of the derivative's rewired netlist stopped undecided on 42 registers without a partner.

The tree
========

Built with the spare flip-flops among its sinks (run s1), the derivative's tree took 637 buffers, 3.607 to 3.991 ns and 0.384 ns of skew at ss, against 433 buffers and 0.216 ns in release 1.3: the scattered spares deepened the whole tree.
From s2 the tree is built without them, and each spare joins it afterwards (``flow/cts.tcl``).
Hung on the nearest ungated register's leaf (s2), the spares took 140 to 530 um of extra wire, since only 200 of the derivative's 4,600 registers are ungated.
With the groups moved beside ungated registers or clock gates (s3), a gate's net, which can stand high in the tree, clocked 22 spares about 1.5 ns early.
Taking register leaves within 80 um first (s4, s5), the rest beside a gate, left four spare flip-flops of the derivative at 225 ps of clock slew at tt, against sign-off's 150 ps, which failed its clock check; the other 29 checks passed.
A clock buffer of the group's own, fed from the leaf's input net (s6), kept the slew but added its long wire to a trunk, and the skew grew to 0.50 ns (derivative) and 0.62 ns (five lanes).
Placed beside the nearest sink and fed from its leaf, so that the leaf takes one more pin and the long wire hangs on the buffer's output, a ``clkbuf_4`` (s7) left far spares at 176 ps at tt, and a ``clkbuf_8`` (s8) brought them under 150 ps.
In s8, 22 of the derivative's 44 spare flip-flops hang on register leaves within 65 um and the others sit behind 11 group buffers.
On the five-lane block, whose cluster put twelve flip-flops on one leaf, every spare stood behind its group's buffer in s9 (29 buffers), and a leaf fed one such buffer at most, a second group near it taking the first buffer's output.
That tree drew 0.69 mW more than release 1.2's (Power, below), and the cause was looked for on s9's placement at the tree stage.
With the spare step left out of the flow, the tree of ``clk`` took 529 buffers, and both clocks' trees 546 with 232 ``clkbuf_16``, as in release 1.2; with s9's spares it took 612, with two levels more (path depth 9 to 13 against 8 to 11) and 0.5 ns more insertion (3.94 to 4.30 ns against 3.43 to 3.82 ns by the tree builder's estimate).
Taking the spare cells out of the rows while the clock gates are placed at the centres of their branches and while the tree is built, and putting them back afterwards, brought the same placement to 537 buffers: the spares had stood where the legalizer put the gates.
The rest, 267 ``clkbuf_16`` against 232, came from the registers, which the legalizer had moved round the spares by up to 21 um (median 1.4 um, 90% within 6.9 um) from their places without spares.
From run s11 the five-lane spares therefore also leave the rows while the other cells are legalized, and are then put into the free sites nearest their places with every other cell held (``flow/spares_lift.tcl``, ``flow/spares_drop.tcl``); s11's tree of ``clk`` has 537 buffers, 234 of them ``clkbuf_16``.
The spare flip-flops take register leaves within 80 um again, at most two a leaf and only while the worst slew at the leaf's sinks at ss by the placement estimate stays at or under 0.19 ns; a leaf at 0.218 ns by this estimate read 147 ps at tt with the late kit's RC in s9's ``eco`` sign-off.
In s11, 14 of the 50 spare flip-flops stand on 8 register leaves within 33 um and 22 groups have a buffer of their own; the worst clock slew at tt is 132 ps at closure and 138 ps after the ECO (limit 150 ps).
The settings are the five-lane block's (``flow/bodensee_acq.mk``); the derivative's leave the new steps off, and its tree stage writes the same database as in s8.
The clock report leaves the spares out of the registers' arrival figures, and revision B's two flip-flops hang on register leaves (runs/revb.rst).

.. table:: Tree of ``clk`` at ss in func, runs s11 and s9 (five lanes) and s8 (four lanes), spare flip-flops left out

   ===========================  ====================  ====================  ========================  =====================  =====================
   Figure                       ``bodensee_acq`` s11  ``bodensee_acq`` s9   ``bodensee_acq4`` s8      ``bodensee_acq`` 1.2   ``bodensee_acq4`` 1.3
   ===========================  ====================  ====================  ========================  =====================  =====================
   buffers (group buffers)      559 (22)              641 (29)              500 (11)                  546                    433
   insertion, tree stage        3.978 ns              4.236 ns              3.831 ns                  3.726 ns               3.608 ns
   skew, tree stage             0.254 ns              0.312 ns              0.238 ns                  0.251 ns               0.216 ns
   insertion, routed            3.952 ns              4.182 ns              3.781 ns                                         3.615 ns
   skew, routed                 0.340 ns              0.309 ns              0.307 ns                  0.478 ns               0.245 ns
   insertion, ECO at late RC    4.080 ns              4.309 ns              3.895 ns
   skew, ECO at late RC         0.344 ns              0.314 ns              0.291 ns
   targets                      4.2 ns, 0.25 ns, 677  4.2 ns, 0.25 ns, 677  3.7 ns, 0.25 ns, 546
   ===========================  ====================  ====================  ========================  =====================  =====================

The derivative's insertion misses its target of 3.7 ns at every stage, and its skew meets 0.25 ns at the tree stage only; the five-lane block of s11 meets the insertion target at every stage and misses the skew target after routing (0.340 ns, 0.254 ns at the tree stage).
The spares are not in the tree when it is built, so the cause is the placement that they changed: on the derivative, 489 buffers without the group buffers against 433 in release 1.3.
The five-lane runs above show how: the spares took the clock gates' places and pushed the registers apart.
The same steps were tried on the derivative as an experiment (its flow to the routed layout with the five-lane settings of the spares given on the command line, commit be4f22f, not kept): its tree of ``clk`` grew to 571 buffers against s8's 489, with 4.016 ns of routed insertion and 0.393 ns of skew against 3.781 and 0.307 ns, and 0.743 ns of setup at ss in func by the flow's timing.
So the tree builder's result follows small changes of the placement more than it follows the spares' rule, and the five-lane gain is one measured outcome, not a cure that carries over.
The derivative keeps run s8's layout, which passed sign-off, and its insertion miss stands.
On the five-lane block the routed arrivals at ss of run s5 (extracted, spares left out) ran from 4.208 ns at bank 0's port registers, at the west end of the north row, to 4.630 ns at ``u_handoff.flush`` in the handoff region at the east edge; 1% to 99% of the registers lay within 4.281 and 4.552 ns.
The latest are the handoff registers, lane 3's butterfly and ``u_registers.code_address``, the earliest bank 0's port registers, so the spread follows the distance from the ``clk`` pin on the west edge.
The routed skew of run s11, 0.340 ns, is less than release 1.2's 0.478 ns and still over the target of 0.25 ns.
The insertion figures are integration figures: the hand-off views carry them, and the port budgets are judged against them by sign-off.

Closure by class
================

.. table:: Worst slack by class at ss in func, ns, run s8, at placement, the tree stage and routed (flow timing, ``make endpoints``)

   ==================  =====================  =====================
   Class               ``bodensee_acq``       ``bodensee_acq4``
   ==================  =====================  =====================
   ports               0.998 / 0.888 / 0.802  1.489 / 0.859 / 0.595
   clock gate enables  - / 1.561 / 1.143      - / 1.332 / 1.054
   SRAM reads          1.543 / - / -          - / - / -
   butterfly products  1.251 / 1.111 / 0.807  1.434 / 1.208 / 0.923
   butterfly sums      1.343 / 1.134 / 0.710  1.627 / 1.142 / 0.743
   fill products       1.049 / 1.306 / 1.163  1.659 / 1.538 / 1.206
   detect squares      1.838 / 1.894 / 1.638  - / 1.939 / 1.673
   other               1.788 / 1.568 / 1.340  1.591 / 1.227 / 1.331
   ==================  =====================  =====================

A dash is a class with no end under 2 ns.
At placement and at the tree stage every class kept more than 0.85 ns, and both products were routed from a global route without overflow.
Routed, the derivative's handoff ports keep 0.595 ns by the flow's timing, and sign-off reads +0.884 ns for the worst setup at ss in func.
The table was not made again for s11; there the flow's worst setup at ss in func is 0.613 ns and sign-off's +0.790 ns, both on the ``handoff_rearm`` input, whose four hold buffers take about 0.63 ns at ss.

The layouts were routed with no global route overflow and no router violation.
The five-lane block's first route left two address nets of the code memory breaking the antenna rule at its pins on met3 (ratio 959 against 400, at the end of runs of 180 and 400 um down the channel west of the memory), where no diode can stand; sign-off's antenna check failed on them.
The routing hook now routes such nets again on met1 and met2 (commit 295683b), and the route came out clean; the derivative's route, which had no such net, came out byte-identical.

.. table:: Sign-off of the closed layouts and the ECOs of runs s11 and s9 (five lanes) and s8 (four lanes)

   ====================  =======================  =======================  ============================  ============================  ======================  =====================
   Figure                ``bodensee_acq-base``    ``bodensee_acq-eco``     ``bodensee_acq-base`` s9      ``bodensee_acq-eco`` s9       ``bodensee_acq4-base``  ``bodensee_acq4-eco``
                         s11                      s11                                                                                  s8                      s8
   ====================  =======================  =======================  ============================  ============================  ======================  =====================
   verdict               PASS, 29 passed          PASS, 30 passed          FAIL (electrical), 28 passed  FAIL (power goal), 29 passed  PASS, 29 passed         PASS, 30 passed
   setup at ss in func   +0.790 ns                +0.615 ns                +0.857 ns                     +0.581 ns                     +0.884 ns               +0.667 ns
   setup at ss in shift  +1.669 ns                +1.317 ns                +1.268 ns                     +0.887 ns                     +2.468 ns               +2.139 ns
   hold                  +0.105 ns                +0.095 ns                +0.104 ns                     +0.107 ns                     +0.002 ns               +0.097 ns
   placed cells          35,206                   35,208                   35,695                        35,696                        29,364                  29,366
   IR drop               0.27%                    0.28%                    0.27%                         0.28%                         0.26%                   0.26%
   ====================  =======================  =======================  ============================  ============================  ======================  =====================

The five-lane closed layout of run s9 failed the electrical check on one net: ``input172``, the port buffer of ``reg_wdata[25]``, drove 82.29 fF against its 81.49 fF limit and 1.518 ns against 1.5 ns at ss once extracted, where the flow's estimate met both.
From s10 repair keeps 10% inside the capacitance and slew limits on the five-lane block (``CAP_MARGIN`` and ``SLEW_MARGIN``); in s11 that net carries 68.5 fF by the flow's extraction, and the closed layout passes the electrical check.
The shift figures are sign-off's setup figure, which includes the recovery checks of the resets through the synchronizer bypass, and these bind on the five-lane block (its pure setup checks keep +2.413 and +2.182 ns).
The derivative's hold at closure is +0.002 ns, on top of the 50 ps hold uncertainty, and +0.097 ns after the ECO.
The sign-off runs of s11 are commit 6b2a2ce's, with ``--record`` (runs/signoff.csv).

Worst hold at closure
=====================

At every level the worst hold is the ``handoff_rearm`` input into ``u_handoff.rearm_q1`` at ff.
Func and shift give it the same slack, because both modes take the same minimum input delay of 0 ns against the same reference register.
The figures are those of the release runs of release 1.4 (Release 1.4, Release runs), on the layouts of run s11 (five lanes) and run s8 (four lanes).

The input delay of ``handoff_rearm`` is referenced to the clock pin of the register nearest the mean clock arrival (``at_mean_arrival`` in ``constraints/interfaces.sdc``).
The hold check therefore launches the port at that register's early clock arrival and captures it at the late arrival of ``rearm_q1``.
On the derivative's closed layout (s8) the reference is ``u_handoff.handoff_late[17]`` at 1.3005 ns at ff, and ``rearm_q1`` is clocked behind ``clkbuf_leaf_42_clk`` at 1.3775 ns, 77 ps later.
Without the derates of 0.95 and 1.05 these arrivals are 1.369 ns (the mean clock arrival in the sign-off report) and 1.312 ns, so the capture register is clocked 57 ps before the mean and the derates alone move it after the launch.
The timer credits no reconvergence pessimism to a launch at a reference pin, although both clock paths share the tree down to ``clkbuf_leaf_19_clk``.
The data path is the port and its input buffer ``input132`` (78 ps) with no hold buffer, and the 50 ps of hold uncertainty leaves +0.002 ns.
After the tree the flow's timing read +0.07 ns on this path at ff, above the 0.05 ns that repair keeps on the handoff input (``handoff_hold_relief`` in ``flow/common.tcl``), so no buffer was added.
Routed, the flow's timing reads 0.00 ns.
The same path is also the worst hold at ss (+0.217 ns) and at tt (+0.052 ns).

::

    timing/shift/ff_n40C_1v95/hold.rpt, run s8, base
    Startpoint: handoff_rearm (input port clocked by clk)
    Endpoint: u_handoff.rearm_q1$_DFF_PP0_
                        0.0748    0.0012    1.3005 ^ u_handoff.handoff_late[17]$_DFF_PP0_/CLK (sky130_fd_sc_hd__sdfrtp_1)
                                  0.0000    1.3005 ^ input external delay
       1    9.9179    0.0426    0.0271    1.3276 ^ handoff_rearm (in)
       1    2.7774    0.0321    0.0512    1.3788 ^ input132/X (sky130_fd_sc_hd__buf_1)
                        0.0321    0.0001    1.3789 ^ u_handoff.rearm_q1$_DFF_PP0_/D (sky130_fd_sc_hd__sdfrtp_1)
       2   10.4966    0.0370    0.1279    1.3773 ^ clkbuf_leaf_42_clk/X (sky130_fd_sc_hd__clkbuf_4)
                        0.0370    0.0003    1.3775 ^ u_handoff.rearm_q1$_DFF_PP0_/CLK (sky130_fd_sc_hd__sdfrtp_1)
                                  0.0500    1.4275   clock uncertainty
                                  0.0000    1.4275   clock reconvergence pessimism
                                 -0.0508    1.3767   library hold time
                                            0.0022   slack (MET)

    report.json, slack
    hold/func/ff_n40C_1v95   0.002246 ns (at least 0), handoff_rearm to u_handoff.rearm_q1$_DFF_PP0_/D
    hold/shift/ff_n40C_1v95  0.002246 ns (at least 0), handoff_rearm to u_handoff.rearm_q1$_DFF_PP0_/D

No layout change follows, for three reasons.
The slack is taken after the 50 ps of hold uncertainty that the limits ask for, and the level passes sign-off (SIGNOFF PASS, every hold item at least 0 ns).
The base database is not the one that goes to manufacture: the late-kit ECO's hold repair, at its margin of 0.05 ns, added two ``buf_1`` on this path (``hold5833`` and ``hold5834``, 96 ps at ff), so the derivative's late-kit database and revision B keep +0.097 ns.
Release 1.4 keeps the closed layout of run s8 as it was signed off, and a change to it would also change the ECO and revision B built on it.
In shift the D pin captures nothing, because case analysis holds ``scan_en`` high and the flip-flop's scan enable, which ``scan_en`` drives, selects its scan input.
The library's hold check on D carries no condition, however, so the timer reports the path in both modes, and in func at ff, where D is captured, the same path keeps the same +0.002 ns.

.. table:: Worst hold at closure, release runs of release 1.4 (runs s11 and s8)

   ======================  ===========  ======  =========  ==============================================  ========================================================================
   Level                   Mode         Corner  Slack      Startpoint → endpoint                           Cause
   ======================  ===========  ======  =========  ==============================================  ========================================================================
   ``bodensee_acq-base``   func, shift  ff      +0.105 ns  ``handoff_rearm`` → ``u_handoff.rearm_q1`` (D)  four hold buffers (0.19 ns) against a capture clock 0.190 ns after the reference
   ``bodensee_acq-eco``    func, shift  ff      +0.095 ns  ``handoff_rearm`` → ``u_handoff.rearm_q1`` (D)  the same buffers at the late kit's RC, capture clock 0.205 ns after
   ``bodensee_acq-revb``   func, shift  ff      +0.094 ns  ``handoff_rearm`` → ``u_handoff.rearm_q1`` (D)  as at ``eco``, no cell of the path changed
   ``bodensee_acq4-base``  func, shift  ff      +0.002 ns  ``handoff_rearm`` → ``u_handoff.rearm_q1`` (D)  no hold buffer, capture clock 77 ps after the reference
   ``bodensee_acq4-eco``   func, shift  ff      +0.097 ns  ``handoff_rearm`` → ``u_handoff.rearm_q1`` (D)  two hold buffers from the ECO's repair (96 ps)
   ``bodensee_acq4-revb``  func, shift  ff      +0.097 ns  ``handoff_rearm`` → ``u_handoff.rearm_q1`` (D)  as at ``eco``, no cell of the path changed
   ======================  ===========  ======  =========  ==============================================  ========================================================================


Power
=====

Power in the workload at tt by the sign-off power check, by class (estimates, on the SRAMs' typical-only models):

.. table:: Power by class, mW

   =============  ===========  ==========  ==============  ===========  ===============  ============  ===========  ===============
   Class          ``acq`` 1.2  ``acq`` s9  ``acq`` s9 eco  ``acq`` s11  ``acq`` s11 eco  ``acq4`` 1.3  ``acq4`` s8  ``acq4`` s8 eco
   =============  ===========  ==========  ==============  ===========  ===============  ============  ===========  ===============
   macros         61.41        61.40       61.41           61.41        61.42                          54.32        54.32
   sequential     14.96        15.17       15.61           15.22        15.65                          13.10        13.44
   combinational  19.89        19.89       22.29           19.94        22.33                          16.99        19.12
   clock network  9.35         10.44       10.84           9.79         10.19                          8.41         8.76
   total          105.62       106.90      110.15          106.36       109.59           92.16         92.81        95.64
   =============  ===========  ==========  ==============  ===========  ===============  ============  ===========  ===============

The classes are the sign-off power check's; release 1.2's come from its run b4 and release 1.3's total from run c1.
The spares and the new placement add 1.28 mW on the five-lane block and 0.65 mW on the derivative at closure, most of it in the clock network, with 95 and 67 more tree buffers (group buffers included) and the spare flip-flops' clock pins.
The derivative keeps its goal of 100 mW in all three variants.
In run s9 the five-lane ECO drew 110.15 mW against its goal of at most 110 mW: the late kit's drive-2 swaps added 3.25 mW to 106.90 mW, as they added 3.22 mW in release 1.2, on a closure that the spares' clock network had raised by 1.09 mW.
Run s10, with the spares out of the rows for the tree and on register leaves again, drew 106.51 mW at closure (sign-off power check alone).
Run s11, with the spares also out of the rows while the other cells are legalized, draws 106.36 mW at closure and 109.59 mW after the ECO, 0.41 mW under the goal: its clock network is 0.65 mW below s9's and 0.44 mW above release 1.2's, the rest of that being the 22 group buffers (0.36 mW by the flow's estimate) and the spare flip-flops' clock pins.
The margin to the goal is thin, and the figures rest on the SRAMs' typical-only models and the 5 mW assumed for each macro.


Late-kit ECO
============

The late-kit ECO (``eco/eco.tcl``) swaps every banned cell and repairs at the late kit's RC, as in releases 1.2 and 1.3, and touches no spare: the gates and ties are held, and no spare flip-flop is a banned cell.
The closed five-lane layout of s9 left one antenna diode abutting a tie cell, against the tie cell's padding, which stopped the ECO's placement check; such diodes now stay free while the changed cells are legalized (one on the five-lane block, none on the derivative, whose ECO came out byte-identical).

.. table:: Late-kit ECO

   ====================  ==============================  ==============================  ==============================
   Figure                ``bodensee_acq`` s11            ``bodensee_acq`` s9             ``bodensee_acq4`` s8
   ====================  ==============================  ==============================  ==============================
   banned cells swapped  3,335                           3,340                           2,745
   changed instances     9.48% (3,337 resized, 2 added)  9.36% (3,340 resized, 1 added)  9.35% (2,745 resized, 2 added)
   moved cells           2,339                           2,423                           1,960
   spares changed        0                               0                               0
   nets rerouted         8,233                           8,703                           7,199
   ====================  ==============================  ==============================  ==============================

