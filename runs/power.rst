===================================
Power in the workload, release 1.1
===================================

Release 1.0 drew 123 mW in the sustained workload at tt_025C_1v80 by the sign-off power check, against a goal of at most 110 mW for release 1.1.
Every figure below comes from the sign-off command's power check on a routed layout: the testbench's ``workload`` run on the routed netlist gives the activity, and each SRAM macro adds the 5 mW that the limits assume to what its typical Liberty states.
All of them are estimates, because the SRAMs have typical-only models.

Runs
====

.. table:: Layouts judged

   ==========  =======  ==================================================================  ==============================
   Run         Commit   Layout                                                              Sign-off run
   ==========  =======  ==================================================================  ==============================
   1.0         91222eb  release 1.0, flow run ``outline-1``                                 ``outline-1 base`` (full)
   power-1     9f094d4  SRAM port gates and gated wrapper registers, tree of release 1.0    ``--only power``
   power-2     a83d43f  all levers: port gates, register gates, operand holding, the tree   full, base and eco
                        built for power
   ==========  =======  ==================================================================  ==============================

power-1 was laid out with the clock-tree script of release 1.0, which moved the port gates to the centre of their loads.
Its layout closed at +0.838 ns of setup at ss in func by the flow's own timing, and it was judged for power only.

By unit
=======

The rows sum the sign-off check's per-instance power (power/instances.tsv) over each top-level instance.
Cells without a hierarchical name are counted apart: the clock tree's buffers (``clkbuf_*``) and the remaining logic that synthesis and repair named flat.
The 45 mW assumed for the nine macros is not in the rows.

.. table:: Power by unit in mW, without the assumed macro power

   ==========================  =======  ========  ========
   Unit                        1.0      power-1   power-2
   ==========================  =======  ========  ========
   banks (6), macro and logic  21.31    14.92     14.84
   flat logic and repair       18.18    18.43     18.25
   clock tree buffers          10.85    9.36      9.37
   lanes (5)                   10.63    10.44     9.26
   ``u_code``                  4.94     1.26      1.26
   ``u_held``                  3.51     0.98      0.98
   ``u_ring``                  3.39     0.08      0.08
   ``u_registers``             1.90     1.90      0.09
   ``u_scheduler``             0.63     0.63      0.57
   ``u_fill``                  0.55     0.53      0.54
   ``u_detect``                0.42     0.42      0.39
   ``u_handoff``               0.37     0.37      0.02
   ``u_capture``               0.37     0.37      0.37
   ``u_register_port``         0.10     0.10      0.05
   sum                         77.15    59.79     56.07
   with 45 mW assumed          122.15   104.79    101.07
   ==========================  =======  ========  ========

By class
========

.. table:: Power by class in mW (sign-off power check)

   =============  =======  ========
   Class          1.0      power-1
   =============  =======  ========
   macros         74.24    59.66
   sequential     18.83    17.09
   combinational  18.18    18.43
   clock network  10.91    9.61
   leakage        0.09     0.09
   total          122.15   104.79
   =============  =======  ========

The macros' class holds the 45 mW assumed.
Release 1.0's record in runs/signoff.csv gives 123.0 mW for the same layout, from the full sign-off run of its release.

Levers
======

SRAM port clocks
----------------

The Liberty of the SRAMs charges every ``clk0`` and ``clk1`` edge the same energy, selected or not, and 1.0 clocked all 18 ports on every edge (29.2 mW from the Liberty).
Each port now has a clock gate in its wrapper that passes the selected edges and the one after each (review row P1).
The wrappers' address, data and write registers load only with a select, and their read registers only on a read.
In power-1 the macros fell from 74.24 to 59.66 mW and the whole block from 122.15 to 104.79 mW, a gain of 17.4 mW.
The ring, whose ports are selected only while a burst is captured and while lane 0 reads it, fell from 3.39 to 0.08 mW.

Register clocks and operands
----------------------------

The butterfly registers of each lane that load in alternate cycles, and its input and operand registers, are grouped under four clock gates, and the multipliers' operands are held between butterflies.
The registers that load rarely outside the lanes (candidate copies, configuration, counts, handoff outputs, the register port's captured request) are grouped under gates of at least 16 flip-flops, and the switch returns read data only to the lane that owns a bank.
From power-1 to power-2 the lanes fell by 1.2 mW, ``u_registers`` by 1.8 mW and ``u_handoff`` by 0.35 mW.
The gain in the lanes is small because the lanes are busy in the workload, and the input and operand gates are open in about 98% of a busy lane's cycles.

Clock tree
----------

.. table:: Clock tree (routed final.def and final_clocks.rpt of each run, flow timing without derates)

   =================================  ================  ================  =================
   Figure                             1.0               power-1           power-2
   =================================  ================  ================  =================
   ``clkbuf_4`` / ``_8`` / ``_16``    95 / 228 / 354    23 / 161 / 299    780 / 306 / 128
   clock gates                        12                49                79
   clock buffers (mW)                 10.85             9.36              9.37
   ``clk`` insertion, ss, mean        4.244             3.945             4.904
   ``clk`` skew, ss                   0.229             0.395             0.549
   ``clk`` insertion, ff, mean        1.539             1.437             1.742
   ``clk`` skew, ff                   0.087             0.148             0.178
   =================================  ================  ================  =================

The tree of power-2 uses ``clkbuf_16`` only above the leaves, hangs at most 8 sinks within 120 um on each ``clkbuf_4`` or ``clkbuf_8`` leaf, and estimates clock wires on met3 and met4.
It places each SRAM port gate beside its clock pin (review row P3).
It did not save power against the tree of release 1.0 on the same gates: the clock buffers draw 9.37 mW in power-2 against 9.36 mW in power-1, because the smaller leaves need 1,214 buffers where power-1 had 483.
Its insertion delay grew by 0.66 ns at ss and 0.20 ns at ff over release 1.0, which is published as an integration change (review row P4, doc/integration.rst).
The tree builder reports that ``clk`` reaches a clock gate about 2 ns before its last register, so much of the depth balances the gated branches against the free ones.

SRAM clock pins
---------------

Each of the 18 port gates stands beside its macro's clock pin, 23.6 to 29.2 um from the pin centre to the gate centre, and none was moved to the centre of its load (final_clocks_srams.rpt of power-2).
Timing repair sized 16 of them up to ``sdlclkp_2`` and two to ``sdlclkp_4``.

.. table:: SRAM clock pins of power-2 (routed, extracted, without derates)

   ======  ==============  ===============  ==================
   Corner  Arrival (ns)    Worst slew (ns)  Skew to the
                                            flip-flops (ns)
   ======  ==============  ===============  ==================
   ss      4.772 to 5.160  0.168            -0.132 to +0.256
   ff      1.686 to 1.822  0.068            -0.057 to +0.079
   ======  ==============  ===============  ==================

::

    corner macro                        pin    arrival     slew     skew driver      dist_um
    ss     g_bank\[3\].u_bank.u_macro   clk0     5.160    0.154    0.256 sdlclkp_2      29.2
    ss     u_code.u_macro               clk1     4.948    0.159    0.044 sdlclkp_2      25.1
    ss     u_ring.u_macro               clk0     4.854    0.160   -0.050 sdlclkp_2      24.1
    ff     g_bank\[3\].u_bank.u_macro   clk0     1.822    0.063    0.079 sdlclkp_2      29.2
