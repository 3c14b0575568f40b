============
Power report
============

Release 1.0
===========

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
