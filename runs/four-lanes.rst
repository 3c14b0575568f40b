=====================================================
Four-lane derivative ``bodensee_acq4``, release 1.3
=====================================================

Release 1.3 builds the four-lane derivative from the five-lane block's RTL, with eight SRAM macros, an outline of its own and release 1.2's synthesis settings, and closes it at 90 MHz.
Its lane count comes from ``rtl/acq_lanes_4.sv`` in ``bodensee_acq4.json``, and its layout settings are ``flow/bodensee_acq4.mk`` over the shared ``flow/config.mk``.
Endpoint figures come from ``make endpoints`` (worst slack at ss in func by class, and the count of ends under 2 ns), the tree from the clock report, and power from the sign-off power check, as in the record of the 90 MHz speed grade (Speed grade 90 MHz, release 1.2).
Flow figures are the flow's own timing, and sign-off figures are named as such.

.. table:: Runs of this record

   ===  ============================================================================================================================
   Run  Layout
   ===  ============================================================================================================================
   a    ring at the head of the north row with a 60 um west gap (``SRAM_ARRANGEMENT = ring_north``), commit eec2560, to global route
   b    ring at the west end of the band, the five-lane arrangement, commit eec2560, to global route
   c1   b as the rule of both products (commit 2d647d2), routed, ECO, sign-off
   ===  ============================================================================================================================

Synthesis
=========

.. table:: Synthesis with release 1.2's settings

   ==========================  ====================  =================
   Figure                      ``bodensee_acq`` 1.2  ``bodensee_acq4``
   ==========================  ====================  =================
   cells (without macros)      27,803                23,389
   registers                   5,172                 4,609
   cell area                   267,937 um2           228,738 um2
   scan flip-flops over plain  32,380 um2            28,855 um2
   banned by the late kit      3,387                 2,789
   macros                      9, 1,810,239 um2      8, 1,619,526 um2
   ==========================  ====================  =================

One lane and one bank take 4,414 cells and 39,199 um2 of cells, so cells and scan come to 257,593 um2, 9,600 um2 above the plan's estimate of 248,000 um2.
The five-lane netlist, synthesized again from its new file list, is byte-identical to release 1.2's (sha256 00850d70f949...), and so are the stage files that guide the equivalence check.

Outline
=======

The outline is fixed from this synthesis (``OUTLINE_CELL_AREA = 257593`` in ``flow/bodensee_acq4.mk``).
Cells, scan and macros come to 1,877,119 um2, which at 46% is a core of 4,080,693 um2 and at 1.4:1 a core of 2,390.2 x 1,707.3 um.
On the site and row grid the core is 2,390.62 x 1,708.16 um and the die 2,410.86 x 1,729.92 um, 4,170,595 um2 against the goal of 4,200,000 um2.
The five-lane block's cell area of 310,574 um2 would have given 44.77% and a die of about 4.28 mm2, and ``make acq4-outline-test`` shows the utilization check and the floorplan check refusing that outline.

Arrangements
============

In arrangement a the north row holds the ring and banks 0 to 2 (channels 130.2 um, the ring 60 um from the west core edge) and the south row ``u_held``, ``u_code`` and banks 3 and 4 (75.9 um).
In b the north row holds banks 0 to 3 (143.5 um), the south row ``u_held``, ``u_code`` and bank 4 (353.7 um), and the ring stands in the band with 142.1 um below and 149.0 um above it.

.. table:: Worst slack by class at placement and at the tree stage, ns, and ends under 2 ns

   ==================  ===============  ===============
   Class               a place / tree   b place / tree
   ==================  ===============  ===============
   ports               1.436 / 0.746    1.489 / 0.916
   butterfly products  1.458 / 1.119    1.450 / 1.222
   butterfly sums      1.689 / 1.121    1.616 / 1.126
   fill products       1.799 / 1.530    1.641 / 1.158
   gate enables        - / 1.380        - / 1.293
   other               1.752 / 1.096    1.584 / 1.198
   ends under 2 ns     226 / 498        282 / 556
   ==================  ===============  ===============

.. table:: The ring's paths and the switch at placement (make transport), slack in ns with the distance between the path's ends

   ======================================  ===============  ===============
   Path                                    a                b
   ======================================  ===============  ===============
   ring half-cycle read                    +2.989 (573)     +3.520 (641)
   ring read transport (lane 0's forward)  +5.386 (1,498)   +6.646 (825)
   ring write transport (capture)          +6.967 (1,087)   +5.549 (1,200)
   worst half-cycle read of any macro      +2.151 (bank 3)  +2.365 (bank 4)
   worst read transport (switch)           +5.386 (ring)    +6.646 (ring)
   worst write transport (switch)          +5.177 (bank 0)  +5.237 (held)
   ======================================  ===============  ===============

.. table:: Tree and global route

   ==================================  ==============  =============================
   Figure                              a               b
   ==================================  ==============  =============================
   insertion at ss (mean), tree stage  3.857 ns        3.608 ns
   skew at ss, tree stage              0.564 ns        0.216 ns
   clock buffers                       456             433
   setup at ss in func, tree stage     +0.746 ns       +0.916 ns
   first global route overflow         5,098 tracks    3 tracks
   final overflow                      0               0
   setup after global route            +0.54 ns        +0.75 ns
   tightest gcell area                 104%, mid band  105%, east edge of ``u_code``
   ==================================  ==============  =============================

In a the tree is late on lane 2's butterfly operands (about 0.3 ns after the bulk, behind two clock gates in series) and on the port-1 clock pins of banks 1 and 2, whose gates stand above the north row, with the root buffer at the ``clk`` pin low on the west edge and 850 um of trunk to the middle.
Every path of the ring keeps more than 2.9 ns either way, and the south channels of b (353.7 um, under soft blockages) carry the register and scan pins without crowding.
Arrangement b is taken: it is better on the tree, on setup at the tree stage and after global route, and on the first global route, and it keeps the five-lane block's rule.
The rule in ``flow/common.tcl`` now keeps the ring in the band at every lane count, which leaves the five-lane layout as it was.
``make acq4-arrangement-test`` places arrangement a and shows the floorplan check refusing it (12 misses).

Closure
=======

Run c1 is b built by the rule, with every other setting shared with the five-lane block.
Its placement and tree equal b's, and it was routed without a change.

.. table:: Run c1 by class, ns (ends under 2 ns)

   ==================  ==========  ===========  ===========
   Class               placed      tree         routed
   ==================  ==========  ===========  ===========
   ports               1.489 (97)  0.916 (97)   0.758 (97)
   butterfly products  1.450 (94)  1.222 (176)  0.827 (217)
   butterfly sums      1.616 (66)  1.126 (222)  0.778 (309)
   fill products       1.641 (15)  1.158 (40)   1.065 (52)
   detect squarers     - (0)       1.953 (2)    1.694 (12)
   gate enables        - (0)       1.293 (2)    1.028 (3)
   other               1.584 (10)  1.198 (17)   0.991 (20)
   ==================  ==========  ===========  ===========

Routed by the flow's extraction, setup is +0.758 ns at ss in func (``u_handoff.rearm_q1``) and +0.967 ns in shift, and hold +0.089 ns at ff.
No end fails, global route ends without overflow and the router with no violation.
28,655 cells are placed, against the plan's about 30,000.

.. table:: Tree of c1, flow's extraction

   ========================  ==========  =======  =========
   Figure                    1.2 routed  c1 tree  c1 routed
   ========================  ==========  =======  =========
   insertion at ss (mean)    3.726       3.608    3.615
   skew at ss                0.478       0.216    0.245
   insertion at ff (mean)    1.332       1.417    1.292
   skew at ff                0.164       0.123    0.099
   clock buffers on ``clk``  529         433      433
   ========================  ==========  =======  =========

The tree meets its targets at the tree stage and routed (3.7 ns, 0.25 ns).
Routed, the handoff input register arrives 0.142 ns before the mean and the macros' clock pins span 3.532 to 3.619 ns, so the spread comes from the registers and not from one group.

Sign-off of c1
==============

``signoff run signoff/bodensee_acq4.toml --record`` gave SIGNOFF PASS for ``bodensee_acq4-base`` (29 passed; frozen, rebuilt, levels and faults not applicable, record written) and, with ``-D variant=eco``, for ``bodensee_acq4-eco`` (30 passed, frozen and the four goals among them).

.. table:: Sign-off runs ``c1 base`` and ``c1 eco``

   =====================================  =============================  ============================
   Figure                                 c1 base                        c1 eco (late kit)
   =====================================  =============================  ============================
   setup at ss in func                    +0.773 ns (``handoff_rearm``)  +0.684 ns (lane 0 product)
   setup and recovery at ss in shift      +0.934 / +0.968 ns             +0.705 / +0.641 ns
   hold, worst (ff, shift)                +0.094 ns                      +0.105 ns
   hold at ss                             +0.462 ns                      +0.494 ns
   IR drop, VDD / VSS                     0.255% / 0.249%                0.260% / 0.255%
   power in the workload, 5 mW per macro  92.16 mW                       94.96 mW
   die area                               4,170,595 um2                  the same
   sweep at four lanes                    19,626 cycles                  the same RTL
   placed cells                           28,655                         28,655
   changed, moved                         --                             9.58% (2,745 resized), 1,967
   DRC deck, LVS, antennas, routing       clean                          clean
   coverage (lines, branches)             100%, 99.78%                   the same
   mutants (all, control)                 26 of 30, 18 of 20             the same
   =====================================  =============================  ============================

Every figure through a macro rests on the SRAMs' typical-only models and is an estimate, power and IR drop included.

Power
=====

Power comes from the sign-off power check of each routed candidate, since the project's power report did not run at release 1.3 (review row D4), and c1 is the only routed candidate.
The report runs again from release 1.4 (Power in the workload, release 1.1, Power report of release 1.3), but it was not run on the derivative.
The classes count repair, hold and port buffers by the repair's instance names (``rebuffer``, ``hold``, ``input``, ``output``, ``max_cap``), so release 1.2's b4 reads 8.73 mW there and 11.17 mW of other logic, against 8.46 and 11.44 in the speed-grade record (Speed grade 90 MHz, release 1.2, Power), with the same sum.

.. table:: Power by class in the workload at 90 MHz, mW (sign-off power check)

   ==============================  ========  ========  ========
   Class                           1.2 b4    c1 base   c1 eco
   ==============================  ========  ========  ========
   macros (Liberty)                16.41     14.32     14.32
   flip-flops                      14.96     12.88     13.22
   other logic                     11.17     9.97      11.34
   clock buffers                   8.93      7.67      8.00
   repair, hold and port buffers   8.73      6.94      7.69
   clock gates                     0.43      0.38      0.39
   sum                             60.62     52.16     54.96
   with 5 mW assumed per macro     105.62    92.16     94.96
   ==============================  ========  ========  ========

.. table:: Power by unit at 90 MHz, mW, without the assumed macro power

   ==========================  ==================  ===============  ===============
   Unit                        1.2 b4 (6 banks,    c1 base (5, 4)   c1 eco
                               5 lanes)
   ==========================  ==================  ===============  ===============
   flat logic and repair       19.89               16.91            19.03
   banks, macro and logic      16.65               14.50            14.54
   clock tree buffers          8.93                7.67             8.00
   lanes                       10.30               8.77             9.04
   ``u_code``                  1.41                1.23             1.23
   ``u_held``                  1.09                0.98             0.98
   ``u_scheduler``             0.64                0.56             0.56
   ``u_fill``                  0.61                0.50             0.50
   ``u_detect``                0.42                0.37             0.37
   ``u_capture``               0.41                0.41             0.41
   other units                 0.27                0.26             0.26
   ==========================  ==================  ===============  ===============

The derivative draws 13.46 mW less than release 1.2 at closure, 5 mW of it the assumed power of the dropped bank.
Of the rest, the lanes draw 1.53 mW less, the banks with their macros 2.15 mW, the flat logic and repair 2.98 mW and the tree 1.26 mW.
The plan estimated 93 to 96 mW at closure and 96 to 99 mW after the ECO, and c1 measures 92.16 and 94.96 mW against the goal of 100 mW.

ECO
===

The ECO script (``make acq4-eco``) swaps the 2,745 banned instances for drive-2 twins and reroutes their nets in one round, with no hold buffer or diode added.

.. table:: ECO of c1 at the late kit's RC, setup and hold at ss and ff in ns (script's own timing, then sign-off)

   ===============================  =============  ==============  ============  =============
   Step                             func ss setup  shift ss setup  func ff hold  shift ff hold
   ===============================  =============  ==============  ============  =============
   closed layout at the late RC     +0.523         +0.645          +0.131        +0.100
   banned cells swapped, old wires  +0.316         +0.645          +0.131        +0.100
   round 1 routed and filled        +0.383         +0.667          +0.131        +0.102
   sign-off ``c1 eco``              +0.684         +0.705          +0.117        +0.105
   ===============================  =============  ==============  ============  =============

The ECO changed 2,745 of 28,655 instances (9.58%, 120 changes under the cap), moved 1,967, and left no banned instance.
As in release 1.2 the script's slack at ss is 0.3 ns below sign-off's.

Five-lane block after the shared change
=======================================

The arrangement rule and the settings files changed shared inputs of every five-lane stage, so the stamps of its stages differ from release 1.2's and the block was rebuilt.
Synthesized from its new file list, its netlist is byte-identical to release 1.2's, and the rebuilt floorplan, placement, tree, routed and final DEFs and the ECO's DEF equal release 1.2's byte for byte.
Its GDS files differ only in the date fields of their library and structure records, and equal release 1.2's with those fields cleared.
The five-lane figures of release 1.2 therefore stand for the same layout, and its ECO keeps 9.62% of instances changed.

Open
====

- The plan's estimate of the derivative's cell and scan area (248,000 um2) was 3.9% low, and its die (4,170,595 um2) lies 0.7% under the goal.
- The ECO changes 9.58% of the instances, 120 changes under the 10% cap.
- Power, IR drop and every path through a macro rest on the SRAMs' typical-only models and are estimates.
- Only one routed candidate was made, so no attempt is compared by power.
