================================
Speed grade 90 MHz, release 1.2
================================

Release 1.2 runs ``clk`` at 11.111 ns at ss_100C_1v60 in func with release 1.1's RTL.
Every func budget inside the block is 1.389 ns shorter than at 80 MHz, and closure keeps at least 0.6 ns of setup by sign-off (design review P2 and S1).
This record gives the starting point, each lever with its run and its effect by class, the clock trees of 1.0, 1.1 and 1.2, and power by class and unit.

The endpoint figures come from ``make endpoints`` (scripts/endpoint_report.tcl): every endpoint at ss in func with less than 2 ns of setup slack, classed by what it ends or starts on.
At placement the clocks are ideal and wires are estimated, at the tree stage the clocks are propagated, and routed figures use the flow's extraction with the kit's max rules.
They are the flow's own timing, not sign-off's.
Power comes from the sign-off power check (``--only power``, the workload run at 11.111 ns on the routed netlist, tt_025C_1v80, 5 mW assumed per macro).
The power report at placement (``make power``) could not be used for these decisions: its Verilator build stops with an internal error at the testbench's clock loop whenever the design is traced, and the build that passes (``-O0 -finline``) took 30 to 70 minutes and ran the workload for over 50 CPU minutes without finishing (Tools, Power report).
The report runs again from release 1.4, with a clock loop of its own (Power in the workload, release 1.1, Power report of release 1.3).

Runs
====

.. table:: Layouts of this record

   ======  =======================================================================================
   Run     Layout
   ======  =======================================================================================
   11@90   release 1.1's own layout (commit a83d43f), timed with the 90 MHz constraints
   s0      release 1.1's RTL, synthesis and flow at 11.111 ns (commit e3d03ef)
   a3-a7   synthesis trials, laid out to the tree stage with 1.1's tree
   b1      synthesis of a5 and the handoff region, 1.1's tree (commit b192c4f)
   b3      b1 with repair aiming at 0.8 ns and placement density 0.50
   b4      b3 with the tree for depth and skew and the handoff input's hold margin (commit ecc0d5c)
   ======  =======================================================================================

Starting point
==============

Release 1.1's layout, timed at 11.111 ns, misses the clock on 126 routed endpoints by the flow's extraction (worst -0.651 ns, ``g_lane[0]`` ``sine_low[23]``), and 1,322 more are within 2 ns.
Sign-off of that layout at 80 MHz (+0.869 ns) reads -0.52 ns at 90 MHz, so the flow's extraction is about 0.13 ns more pessimistic here and counts more ends than sign-off's 54 failing and 267 near.
Laid out again at 11.111 ns (s0), synthesis alone built faster products, and the layout closed at +0.103 ns routed.

.. table:: Failing and near endpoints (slack under 2 ns) and worst slack by class, ns

   ==================  =========================  =========================  =========================
   Class               11@90 placed / routed      s0 placed / tree / routed  b4 placed / tree / routed
   ==================  =========================  =========================  =========================
   butterfly products  69+177 / 54+191            0+202 / 0+222 / 0+244      0+172 / 0+230 / 0+297
   worst               -0.829 / -0.651            0.544 / 0.401 / 0.180      1.227 / 1.139 / 0.952
   butterfly sums      38+452 / 51+473            0+411 / 0+452 / 0+511      0+144 / 0+227 / 0+399
   worst               -0.603 / -0.486            0.680 / 0.405 / 0.103      1.362 / 1.051 / 0.821
   fill products       8+52 / 13+49               0+50 / 0+54 / 0+57         0+56 / 0+53 / 0+60
   worst               -0.386 / -0.535            0.813 / 0.467 / 0.288      1.059 / 1.259 / 0.976
   detect squarers     6+16 / 5+19                0+25 / 0+25 / 0+27         0+3 / 0+4 / 0+17
   worst               -0.506 / -0.305            0.809 / 0.630 / 0.379      1.825 / 1.825 / 1.202
   clock-gate enables  0+1 / 1+7                  0+0 / 0+4 / 0+4            0+0 / 0+1 / 0+3
   worst               1.216 / -0.543             - / 0.441 / 0.138          - / 1.433 / 1.174
   ports               0+97 / 0+97                0+97 / 0+97 / 0+97         0+97 / 0+97 / 0+97
   worst               0.340 / 0.139              0.749 / 0.571 / 0.300      1.421 / 0.883 / 0.953
   other               0+260 / 2+486              0+48 / 0+187 / 0+368       0+6 / 0+11 / 0+82
   ==================  =========================  =========================  =========================

No path starts at an SRAM's half-cycle read or crosses the switch within 2 ns in any of these runs.
``make transport`` of run s0 gives the worst half-cycle read +2.83 ns (bank 0) and the worst switch transport +4.20 ns, so neither binds at 90 MHz.
The handoff ports bind: routed in s0, ``handoff_rearm`` keeps 0.300 ns and the handoff outputs 0.571 ns, with the registers 850 to 1,000 um from their pins.

The loss from placement to routing on the same ends, measured on release 1.1's layout with these constraints, sets what an end must keep at placement (design review S3).

.. table:: Loss from placement to routing on the same ends in release 1.1, ns

   ==================  ======  ======  ======  ==========================================
   Class               Median  90%     Max     Kept at placement (0.6 + 0.25 + 90% loss)
   ==================  ======  ======  ======  ==========================================
   butterfly products  -0.09   0.11    0.32    0.96
   butterfly sums      0.28    0.64    0.84    1.49
   fill products       0.18    0.75    0.77    1.60
   detect squarers     -0.01   0.40    0.41    1.25
   ports               0.27    0.37    0.47    1.22
   other               0.50    0.58    1.33    1.43
   ==================  ======  ======  ======  ==========================================

b4 keeps these at placement for the products, the squarers and the ports, and misses them for the sums (1.362 ns) and the fill products (1.059 ns).
Judged together with its tree at the tree stage, every class keeps more than 1.0 ns, and routed the worst end is a butterfly sum at +0.821 ns.

Levers
======

Arithmetic
----------

The products and sums are built by synthesis from ``*`` and ``+`` in the RTL, as a tree of adders with one carry network, whose form follows the time that synthesis sees.
Timed with ideal clocks at 11.111 ns it built them for the clock alone, and they lost the tree's skew and the routing on the way to sign-off.
The synthesis script now gives synthesis the room that layout loses: a late derate 5% over the layout's, 1.6 ns of setup uncertainty on ``clk`` (0.375 + 0.6 closure margin + 0.25 skew target + about 0.4 loss), and high effort.
No product is split over the butterfly's two cycles and no multicycle path was added.

.. table:: Synthesis trials, worst slack at placement / tree stage (1.1's tree), ns

   =====  ================================  ===============  ===============  ===============  ============
   Run    Synthesis                         Products         Sums             Fill             Placed cells
   =====  ================================  ===============  ===============  ===============  ============
   s0     clock alone                       0.544 / 0.180    0.680 / 0.103    0.813 / 0.288    31,185
   a3     derate 1.10, high effort          0.882 / 0.526    0.998 / 0.529    1.008 / 0.613    29,932
   a4     uncertainty 1.2 ns                0.921 / 0.715    0.991 / 0.640    1.030 / 0.810    31,525
   a6     uncertainty 2.0 ns                1.128 / 0.676    1.186 / 0.607    1.278 / 0.788    32,315
   a5     a3 and uncertainty 1.6 ns         1.298 / 1.045    1.373 / 1.094    1.333 / 1.128    31,246
   a7     a3 and uncertainty 2.0 ns         1.555 / 0.898    1.582 / 0.654    1.270 / 0.926    31,911
   =====  ================================  ===============  ===============  ===============  ============

a5 was taken: it keeps the cell count of s0, and a7's gain at placement did not survive the tree.
a5, a6 and a7 were laid out with the handoff region below.

Layout repair and placement density
-----------------------------------

In b1 the butterfly sums of lane 1 lost up to 1.09 ns from the tree stage to routing (``result[30]`` from +1.094 to +0.048 ns), and the first global route of the same netlist with repair at 0.8 ns overflowed by one met3 gcell edge at (1,635, 987) um among that lane's registers and two clock trunk nets.
Placement density 0.50 in place of 0.55 removed the overflow and the detours (b3: sums +0.537 ns routed, no overflow).
Repair after the tree and after global routing now aims at 0.8 ns of setup (``SETUP_SLACK_MARGIN``), the closure margin plus the loss to routing.

Ports
-----

The handoff registers (100 cells of ``u_handoff``) sat beside detect, 850 to 1,000 um from their pins at the east edge, where the port leaves 3.011 ns inside the block.
They are held in a region of 60 x 160 um at the east end of the band (``flow/port_region.tcl``), and the pins follow them.
The handoff outputs went from +0.571 ns (s0, routed) to +0.984 ns (b4, routed).

``handoff_rearm`` then bound at +0.25 to +0.39 ns.
Its register needs 0.25 to 0.35 ns of hold delay at ff against the minimum input delay of 0 ns, and the seven ``buf_1`` that repair added cost 1.1 ns at ss.
No cell on that path is one that the late kit bans, so it keeps the ECO's hold margin of 0.05 ns instead of the flow's 0.15 ns while hold is repaired (``handoff_hold_relief`` in flow/common.tcl).
With the tree below it keeps +0.953 ns routed, and its hold at ff is met by the flow's timing.

The sample inputs keep +2.64 ns routed in b4, and the switch and the SRAM reads keep more than 2 ns.

Clock tree
----------

The tree of 1.1 took 1,214 buffers in clusters of eight sinks on ``clkbuf_4`` and ``clkbuf_8`` and spent skew on data paths, which cost depth at every sink.
The tree of 1.2 is built without looking at the data paths, and each leaf takes as many sinks as a buffer serves within 0.22 ns of slew at ss (up to 64).
Thirteen settings were tried on s0's placement; the chosen one gave 492 buffers, 3.881 ns of insertion and 0.309 ns of skew there, where no setting met all three targets.

.. table:: Clock trees, ``clk`` at ss and ff in func

   ==========  =======  ============  =========  ============  =========  =====================
   Tree        Buffers  Insertion ss  Skew ss    Insertion ff  Skew ff    Clock buffers, mW
   ==========  =======  ============  =========  ============  =========  =====================
   1.0         677      4.244         0.23       1.539         -          10.85 at 80 MHz
   1.1         1,214    4.904         0.549      1.742         0.178      9.37 at 80 MHz
   s0          1,271    5.408         0.523      1.940         0.154      11.17 at 90 MHz
   1.2 (b4)    546      3.726         0.478      1.332         0.164      8.93 at 90 MHz
   ==========  =======  ============  =========  ============  =========  =====================

Insertion and skew of 1.2 are routed figures of the flow (final_clocks.rpt), and the buffers those of both trees in final.def (232 ``clkbuf_16``, 198 ``clkbuf_8``, 116 ``clkbuf_4``), 529 of them on ``clk`` (final_tree.rpt).
At the tree stage b4 has 3.721 ns of insertion and 0.251 ns of skew at ss.
Routed, the skew target of 0.25 ns is missed: the handoff registers in their region at the east edge arrive 0.31 ns before the mean (3.403 ns), and without them the spread is 0.42 ns, from bank 3's port registers (3.459 ns) to lane 2's butterfly results (3.881 ns).
The handoff output registers arriving early gives their port paths time, and ``handoff_rearm``'s register arriving early costs it setup, which its margin covers.

The clock report (``make cts``, ``make final``) now lists every clock gate's enable slack against the gate's own clock arrival, and the port registers' arrival against the mean, at ss and ff.
The worst enable in b4 routed is ``u_detect.g_entry[3].u_entry_gate`` at +1.174 ns (s0: +0.138 ns).

.. table:: Port registers against the mean, b4 routed

   ======  ===============  =========  ===========  ===========  ========
   Corner  Group            Registers  Mean, ns     Against      Slack
   ======  ===============  =========  ===========  ===========  ========
   ss      handoff outputs  96         3.708        -0.018       0.984
   ss      handoff_rearm    1          3.403        -0.324       0.953
   ss      sample           18         3.624        -0.102       2.638
   ff      handoff outputs  96         1.320        -0.012       2.112
   ff      handoff_rearm    1          1.216        -0.115       2.106
   ff      sample           18         1.310        -0.022       4.353
   ======  ===============  =========  ===========  ===========  ========

Bank switch transport
---------------------

Holding addresses and write data still on the long wires when no bank takes them was tried on a branch of the RTL: the lanes' read and write addresses, the butterfly and fill results and detect's read address load only with their request.
In the workload at 11.111 ns the bit changes of these outputs in cycles without a request fell from 349,192 to 8, which is 1.7% of all bit changes on the switch's inputs (18.09 to 17.78 million).
Nearly all toggling of the transport comes with a request, so this change could save little, and it was not merged.
The RTL of release 1.2 is release 1.1's, and no change after freeze was made for the grade.

Power
=====

.. table:: Power by class in the workload at 90 MHz, mW (sign-off power check)

   ==============================  ======  ======  ======
   Class                           s0      b1      b4
   ==============================  ======  ======  ======
   macros (Liberty)                16.39   16.39   16.41
   flip-flops                      14.85   14.98   14.96
   other logic                     10.86   11.24   11.44
   clock buffers                   11.17   10.05   8.93
   repair, hold and port buffers   9.11    8.34    8.46
   clock gates                     0.42    0.41    0.43
   sum                             62.80   61.42   60.62
   with 45 mW assumed              107.80  106.42  105.62
   ==============================  ======  ======  ======

.. table:: Power by unit at 90 MHz, mW, without the assumed macro power

   ==========================  ======  ======  ======
   Unit                        s0      b1      b4
   ==========================  ======  ======  ======
   flat logic and repair       19.97   19.58   19.89
   banks (6), macro and logic  16.70   16.63   16.65
   clock tree buffers          11.17   10.05   8.93
   lanes (5)                   10.12   10.30   10.30
   ``u_code``                  1.40    1.40    1.41
   ``u_held``                  1.10    1.10    1.09
   ``u_scheduler``             0.64    0.64    0.64
   ``u_fill``                  0.59    0.62    0.61
   ``u_detect``                0.43    0.42    0.42
   ``u_capture``               0.41    0.41    0.41
   other units                 0.27    0.27    0.27
   ==========================  ======  ======  ======

.. table:: The plan's power table with measured figures, mW

   ======================================  =================  ===================
   Step                                    Plan (estimate)    Measured
   ======================================  =================  ===================
   1.1 scaled to 90 MHz                    108.1              107.80 (s0)
   faster arithmetic and repair            +0.5 to +1.5       -1.38 (b1, with the handoff region)
   tree at or below 1.1's energy           -1 to -2.5         -1.12 (b1 to b4, clock buffers)
   bank switch transport held still        -1 to -3           not taken (1.7% of toggles)
   closure                                 at most 106        105.62 (b4)
   ======================================  =================  ===================

The faster arithmetic did not cost power: b1's synthesis kept the cell count, and its placement gave a shallower tree (4.49 ns) than s0's, whose clock buffers drew 1.1 mW less.
Every figure rests on the SRAMs' typical-only models and the 5 mW assumed for each macro, so they are estimates.
