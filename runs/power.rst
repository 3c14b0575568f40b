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
   1.0         91222eb  an earlier layout of release 1.0's RTL (see the note below)           full, on that layout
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
The column 1.0 comes from a sign-off run whose layout is not release 1.0's own (its final.def differs); release 1.0's layout draws 122.99 mW by sign-off (runs/signoff.csv), and the power report below gives it by class and unit.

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
Its insertion delay grew by 0.66 ns at ss and 0.20 ns at ff over release 1.0, which is published as an integration change (review row P4, Bodensee-ACQ integration notes, Clocks).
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

Power report of release 1.0
===========================

The power report was run on the routed layout of release 1.0 (commit 91222eb), a copy of its ``build/flow`` folder, at each of its three stages:

::

    make power POWER_LAYOUT=build/flow_r10 POWER_STAGE=final
    make power POWER_LAYOUT=build/flow_r10 POWER_STAGE=cts
    make power POWER_LAYOUT=build/flow_r10 POWER_STAGE=place

Every run wrote its stage's netlist, ran the testbench's ``workload`` test on it to ``BENCH PASS`` (215,626 cycles, 17,019-cycle sweeps) and found simulated activity on every connected pin of a logic cell (123,537 at final, 123,373 at cts, 121,074 at placement).
At final the build took 7 minutes with 4 threads, the simulation 29 minutes on one thread, and the report 20 seconds.
The SRAMs have typical-only models, and the activity comes from a run without cell delays, so glitch power is left out and every figure is an estimate.

Classes
-------

.. table:: Power in the workload at tt_025C_1v80, mW

   ======================  =========  =========  =========  ====================
   Class                   place      cts        final      Sign-off, same
                                                            layout
   ======================  =========  =========  =========  ====================
   macros                  74.33      74.33      74.29      74.29
   of it assumed           45.00      45.00      45.00      45.00
   of it Liberty           29.33      29.33      29.29      29.29
   sequential              18.56      18.59      18.79      18.58
   combinational           18.75      18.97      19.02      18.68
   clock network           2.15       12.22      11.53      11.44
   total                   113.79     124.10     123.63     122.99
   leakage                 0.094      0.094      0.094      0.094
   internal                48.61      54.02      54.36      54.25
   switching               20.09      24.98      24.18      23.65
   ======================  =========  =========  =========  ====================

The final stage reads 0.5% above sign-off's total, 1.1% on sequential, 1.8% on combinational and 0.8% on the clock network, and most of the gap lies in switching power.
To place it, the final report was run once more on sign-off's own typical SPEF of the same layout in place of its own extraction, with everything else unchanged:

.. table:: Final stage with either set of parasitics, mW

   ====================  ==================  ==================  ========
   Class                 own OpenRCX, nom    sign-off's SPEF     Sign-off
   ====================  ==================  ==================  ========
   sequential            18.79               18.71               18.58
   combinational         19.02               18.83               18.68
   clock network         11.53               11.39               11.44
   total                 123.63              123.22              122.99
   ====================  ==================  ==================  ========

The extraction with the kit's nominal rules accounts for 0.41 mW, and the remaining 0.23 mW (0.2%) lies between the two simulations.
Both trace a two-state Verilator run with unknowns set at random, and the SRAM models drive their outputs unknown for part of every cycle, so the toggle counts of the read data differ a little from run to run.
The gap was not closed further.

The placement figures have no clock tree, so the clock network there is only the switching of the 12 clock gates' output nets, each of which drives its whole branch.
The tree adds about 10 mW at cts.
At cts the wires are still estimated, and the clock network reads 0.7 mW above the extracted figure.

Units
-----

.. table:: Power by unit (Liberty power, mW)

   ====================  =======  =======  =======  ==========================================
   Unit                  place    cts      final    Final: macro, flip-flops, clock gate, logic
   ====================  =======  =======  =======  ==========================================
   ``u_ring``            3.38     3.38     3.38     3.08, 0.31, -, 0.00
   ``u_held``            3.54     3.54     3.53     3.10, 0.43, -, 0.00
   ``u_code``            4.94     4.94     4.93     4.45, 0.48, -, 0.00
   ``g_bank[0]``         3.75     3.75     3.75     3.12, 0.49, -, 0.15
   ``g_bank[1]``         3.68     3.68     3.68     3.12, 0.47, -, 0.10
   ``g_bank[2]``         3.58     3.58     3.58     3.10, 0.42, -, 0.06
   ``g_bank[3]``         3.60     3.60     3.60     3.11, 0.42, -, 0.07
   ``g_bank[4]``         3.59     3.60     3.60     3.11, 0.43, -, 0.06
   ``g_bank[5]``         3.61     3.61     3.61     3.11, 0.45, -, 0.05
   ``g_lane[0]``         4.86     4.45     4.63     -, 2.45, 0.01, 2.17
   ``g_lane[1]``         4.40     4.06     4.24     -, 2.28, 0.01, 1.95
   ``g_lane[2]``         3.77     3.47     3.63     -, 1.98, 0.01, 1.65
   ``g_lane[3]``         3.72     3.41     3.59     -, 1.93, 0.01, 1.66
   ``g_lane[4]``         3.66     3.36     3.50     -, 1.90, 0.01, 1.60
   ``u_fill``            1.26     1.14     1.18     -, 0.52, 0.01, 0.65
   ``u_detect``          0.69     0.61     0.63     -, 0.42, 0.01, 0.20
   ``u_capture``         0.49     0.37     0.37     -, 0.36, 0.01, 0.00
   ``u_scheduler``       0.63     0.63     0.63     -, 0.63, -, 0.00
   ``u_registers``       1.90     1.90     1.90     -, 1.90, -, 0.00
   ``u_register_port``   0.10     0.10     0.10     -, 0.10, -, 0.00
   ``u_handoff``         0.37     0.37     0.37     -, 0.37, -, 0.00
   reset synchronizers   0.01     0.01     0.01     -, 0.01, -, 0.00
   clock tree            -        12.20    11.51
   hold buffers          -        0.02     0.03
   repair buffers        9.25     9.34     8.64
   total                 68.79    79.10    78.63
   ====================  =======  =======  =======  ==========================================

The unit's clock gate carries the switching of its whole branch at placement, which is why the lanes, fill, detect and capture read higher there than at cts.
Of 21,869 unnamed cells at final, all but 2 went to a unit by the registers that their outputs reach, and those 2 by the registers that drive them.
The repair buffers serve the bank switch above all: 5.5 mW of the 8.6 mW feed the registers of the six banks, 0.7 mW those of the held memory and 2.1 mW those of the lanes.

The SRAM clock pins dominate the macros.
Every ``clk0`` and ``clk1`` of 1.0 runs at the core clock (rate 1.000), at 1.53 mW per port of a 256x32 macro and 2.21 mW per port of the code memory, 28.97 mW together of the macros' 29.29 mW.

Clock network
-------------

.. table:: Clock network at final

   ==========================  =====  ========
   Cell                        Count  mW
   ==========================  =====  ========
   ``clkbuf_4``                95     0.54
   ``clkbuf_8``                228    2.78
   ``clkbuf_16``               354    8.19
   all buffers                 677    11.51
   ``sdlclkp_1``               2      0.004
   ``sdlclkp_2``               1      0.002
   ``sdlclkp_4``               9      0.06
   ==========================  =====  ========

The tree has 677 buffers and no inverter, 354 of them ``clkbuf_16``, which take 71% of the clock network's power.
It drives 5,089 sinks of ``clk`` (the flip-flops and both clock pins of the nine SRAMs) and 83 of ``reg_clk``, with a mean slew of 0.089 ns at the sinks at tt.
The clock report of the same layout gives 4.24 ns of mean insertion delay at ss and 1.54 ns at ff for ``clk``.

Failures seen
-------------

``make power-test`` writes the netlist with ``handoff_valid`` loaded from a tie cell, and the testbench stopped at 1 us with 121 errors, the first ``unexpected handoff at edge 19``, so no report was written.
Once during development, the placed DEF was read with the SAIF of the final netlist, and the report stopped because 1,295 of 121,074 pins (1.07%) had no activity.
The summary was also given the final stage's cell table without its clock buffers, and then cut off in mid-line, and stopped both times without a report (``no clock buffer at stage final``, and ``7 fields, 8 expected``).

Power report of release 1.3
===========================

``make power`` had not run since release 1.1.
Its traced build stopped with Verilator's internal error ``V3Localize.cpp:210: AstVarRef not under function`` at line 1544 of the testbench, the ``forever`` loop in a ``fork ... join_none`` that toggles ``clk``.
The tree dumped before that stage holds the loop's ``__Vm_traceActivity`` assignments in the scope beside its functions instead of inside one.
An untraced build passes, and so does a traced one with ``-fno-gate`` or with the loop moved out of the fork.
The power build now takes a copy of the testbench with that loop replaced by an empty block, and ``scripts/power_bench.sv`` drives ``clk`` from a loop of its own at the same period and opens the SAIF file.
The cell models' local signals are left out of the trace, which halves the traced signals, and all of Verilator's optimizations stay on (Tools, Power report).

The report was run on the routed five-lane layout of run b4, which the base release run of release 1.3 signed off (``final.def`` with SHA-256 ``bd6a9f66``, kept in release 1.3's build folder)::

    make power POWER_LAYOUT=/var/cache/bodensee_acq/rel13_build/flow POWER_DIR=build/power_work/b4 POWER_THREADS=3

The workload passed (216,959 cycles, 17,019-cycle sweeps), all 126,575 connected pins of the logic cells had simulated activity, and the target took 15 minutes: 5.1 minutes to build, 9.5 minutes for the workload on one thread and about 20 seconds for the report.

.. table:: Run b4 at tt_025C_1v80 in the workload, mW

   ======================  ===========  ====================
   Class                   Report       Sign-off, same
                                        layout
   ======================  ===========  ====================
   macros                  61.41        61.41
   sequential              15.42        14.96
   combinational           20.19        19.89
   clock network           9.10         9.35
   total                   106.12       105.62
   internal                35.83        35.74
   switching               25.20        24.78
   leakage                 0.094        0.094
   ======================  ===========  ====================

The total reads 0.5% above sign-off, as at release 1.0, and most of the gap is switching power (0.42 of 0.50 mW).
The report counts a clock gate's internal power as sequential and its output switching as clock network, so these two classes are compared together: 24.52 mW against 24.31 mW.

Failures seen
-------------

.. table:: Builds tried on the netlist of the five-lane layout

   =====================================  ==========  ========================================
   Build                                  Build       Outcome
   =====================================  ==========  ========================================
   testbench as is, traced                2 min       internal error (V3Localize)
   ``--no-sched-zero-delay``              2 min       same error (passes on the RTL)
   tracing off for the testbench files    3.6 min     runs in 88 s, but traces 1,611 signals
   ``-fno-gate``                          6.0 min     workload not finished after 33 minutes
   the simulator's compiled build         17 s        workload not finished after 52 minutes
   own clock loop, every signal traced    7.3 min     workload not finished after 30 minutes
   own clock loop, cell pins traced       5.1 min     workload 9.5 minutes, ``BENCH PASS``
   =====================================  ==========  ========================================

With tracing off for the testbench's files, the netlist's signals inherit the setting of the ``dut`` instance once they are inlined, so the trace held 1,611 signals only.
The runs that had not finished were stopped there, because with their builds they had taken about 40 minutes or more, the time allowed for the whole target.

``build/flow/final.def`` was replaced by another layout during one run, and its report then stopped because 1,863 of 127,442 pins (1.46%) had no activity: the netlist had been written from one layout and the report read the other.
A run on that other layout, which is not signed off, gave 107.24 mW and took 17 minutes at two threads.
The failing case of ``make power-test`` was run by hand in ``build/power_work``: the netlist with ``handoff_valid`` tied high stopped the workload with 137 errors, the first ``unexpected handoff at edge 21``, and ``make`` exited 2 without a report.
``make power-test`` itself, the stages ``place`` and ``cts``, and the four-lane derivative were not run.
