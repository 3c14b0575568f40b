=============================
First whole sign-off run
=============================

The first whole run of the sign-off command judged the layout of run J (five lanes, RTL aa2d27e, core 2,680 x 1,814 um) in both modes at ss and ff with extracted parasitics.
Every check passed but two, and the DRC deck ran for over an hour.

::

    FAIL  sdc          22 of 23 items passed, 386 s
            fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 4 more: no [[timing.port]]
            gives input_ns (the SDC has [0, 6.25] ns against the mean clock arrival at ss_100C_1v60)
    FAIL  lvs          10 of 11 items passed, 1605 s
            fail gds/wires: 5 shapes of the database are missing from the GDS: met1 fill, which
            belongs on layer 36/28, met2 fill, ...
    PASS  ir           2 of 2 items passed, 727 s
            note: static, with ideal supplies: VDD over its 132 pin shapes on met5

The functional-mode SDC gave the scan inputs a delay, although the specification gives them a budget in shift only and ``scan_mode`` gates them off in func.
The delay was removed, and the layout check now accepts the inputs that a mode names as gated.

The flow streamed metal fill with the platform's layer map, which has no entry for the fill layers, so the GDS lacked every fill shape that the database holds.
The GDS is now streamed with a copy of the map that puts the fill of met1 to met5 on 36/28, 41/28, 34/28, 51/28 and 59/28.

The same run measured 0.36% of static drop on VDD (6.6 mV), against the 3% limit, with the SRAMs at 5 mW each, and passed gatesim on the synthesized and the routed netlist, crossings, equivalence, the RTL comparison (892 of 16,094 points on random cycles) and the clock checks.
The core was then resized to 46% (record ``five-lanes``), so the next run judged a new layout.

Second and third runs
=====================

The layout of run L (core at 46%, commit f9158fe), streamed again with the fill layers of commit 9a17e59, then passed every check of the command.
Its only miss was ``record``, for want of a row in runs/signoff.csv, which a run with ``--record`` wrote, after which ``make signoff`` gave:

::

    PASS  slack        45 of 45 items passed
    PASS  drc          3 of 3 items passed, 2162 s
    PASS  lvs          11 of 11 items passed, 1376 s
    SIGNOFF PASS bodensee_acq-base: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. table:: Sign-off figures of the closed layout

   ==========================  ===========
   Figure                      Value
   ==========================  ===========
   setup slack, func, ss       +1.018 ns
   setup slack, shift, ss      +1.378 ns
   hold slack, ff              +0.108 ns
   clock skew, ss              0.379 ns
   clock-pin slew, typical     102 ps
   port skew                   0.275 ns
   IR drop, VDD                0.37%
   power, workload             122.2 mW
   placed cells                33,593
   ==========================  ===========
