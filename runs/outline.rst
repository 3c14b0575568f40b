===================================
Closure at the 1.4:1 outline
===================================

The earlier layout (run L) kept 46% by widening the core to the five-lane north row, and came out at 1.56:1.
The outline is now set by utilization and aspect ratio alone, and the floorplan stops when a row does not fit.
At five lanes a north row of the ring and banks 0 to 3 needs 2,679 um against 2,541 um, so the ring moved to the west end of the centre band (first attempt, run ``outline-1``).
The north row holds banks 0 to 3 and the south row ``u_held``, ``u_code`` and banks 4 and 5, as the specification's floorplan section gives.

Floorplan and placement
=======================

::

    [INFO FLW-0912] floorplan: cells 278329 um2, scan 32245 um2, SRAMs 1810239 um2, core 2541.04 x 1814.24 um, utilization 46.0%, lanes 5
    [INFO FLW-0931] north row channels 193.7 um
    [INFO FLW-0931] south row channels 126.0 um
    [INFO FLW-0932] ring in the band at x 70.4 um, 197.3 um below and 197.3 um above it

The die is 2,561.28 x 1,836.00 um (4,702,510 um2, against the specification's 4,710,000 um2).
Placement met timing at ss in func with +0.36 ns, so the arrangement was judged there and at global route, which had no overflow.
The project's floorplan check passed 124 items on the placed layout.

.. image:: outline-place.png
   :width: 600

The picture, drawn by flow/picture.tcl from the placed DEF at 1,200 pixels wide (as ``make runs/layout.png`` draws the routed one), shows the placed cells in grey.
The placer puts the logic by its connections, without fences, and gathers most of it in the middle of the band, between about x 800 and 1,800 um.
The east quarter of the band holds almost no logic, so the handoff registers sit about 650 um from their pins.
The median place of each unit's registers in the routed layout:

.. table:: Placed units (final.def of run ``outline-1``, median of the named registers in um)

   ================  ======  ======  =====================================
   Unit              x       y       Place
   ================  ======  ======  =====================================
   ``u_capture``     273     694     below the ring, beside the sample pins
   ``u_ring``        314     704     below and above the ring
   ``g_lane[0]``     1,070   908     east of the ring
   ``u_fill``        972     604     above ``u_code``
   ``u_held``        877     596     above ``u_code``'s west end
   ``g_lane[1..4]``  1,175   919     middle of the band, under banks 1
                     to              and 2
                     1,657   1,183
   ``u_scheduler``   1,344   721     middle of the band
   ``u_detect``      1,656   647     above bank 4
   ``u_handoff``     1,884   568     above bank 4, towards the east pins
   ``u_registers``   1,625   568     above bank 4
   banks 0 to 5      1,255   751
                     to      to      middle of the band
                     1,568   1,126
   ================  ======  ======  =====================================

The banks' read registers gather in the middle of the band, near their many clients, rather than beside their macros.
Their half-cycle read then runs up to 1.6 mm at placement and still meets with +2.6 ns.
``make transport`` gives each macro's half-cycle read, read transport and write transport and the port paths:

::

    memory             macro_ns     um   read_ns     um  write_ns     um      (routed, ss, func)
    g_bank[0].u_bank      2.841   1437     7.522    450     7.780    522
    g_bank[4].u_bank      2.794    896     7.159     44     8.714    577
    g_bank[5].u_bank      2.798   1481     7.815    311     8.136    449
    u_ring                3.993    385     6.520    954     7.849    887
    sample_in             3.799   1145
    handoff_in            1.946    674
    handoff_out           0.949   1107

The handoff ports are the tightest of these paths, as review row F6 expects, and every path meets with margin.

Antennas
========

The stock repairs left cells that serve no function.
After global routing the repair used 87 repeaters in place of diodes, and the router's own cure at the end of detailed routing hung 96 ``buf_1`` on nets as gate area, with their outputs open (names ``antload*``).
The SRAMs' LEF copies give each input 0.06 um2 of gate area, so the nets into them are repaired too.

The repairs now take the kit's diode cell after global routing and bridges then diodes after detailed routing, and the router's own cure is left out.
That left 23 nets over the limit, all on met4:

::

    Net: _00596_
      Pin:   g_bank\[2\].u_bank.u_macro/csb0 (sky130_sram_1kbyte_1rw1r_32x256_8)
        Layer: met4
          Partial area ratio: 6697.87
          Required ratio: 3172.40 (Side area) (VIOLATED)

Met4 is the top signal layer, so no bridge can split a run on it, and each diode raises the allowed side-area ratio by only about 170.
Twenty-one of the nets ran 250 to 300 um of met4 straight into an SRAM input, and two ran about 925 um from the south strip to bank 5's read registers.
These nets are now held to met1 to met3, routed again and repaired once more, after which the router's antenna check finds none, and no cell in the layout has an open output.

.. table:: Antenna repair (run ``outline-1``, routed)

   =================================  ===========  ===========  =======
   Repair                             Violations   Open-output  Diodes
                                                   cells
   =================================  ===========  ===========  =======
   stock repairs                      0            96           --
   diodes and bridges only            23 (met4)    0            1,477
   and met4 violators rerouted        0            0            1,477
   =================================  ===========  ===========  =======

Results
=======

.. table:: Run ``outline-1`` (the flow's timing with extracted wires, ns)

   ==============  ======  ======  ========  ===  =======  ==============
   Stage           Setup   Hold    Overflow  DRC  Cells    Area (um2)
   ==============  ======  ======  ========  ===  =======  ==============
   placement       +0.36
   clock tree      +0.707  +0.150
   global route    +0.93            0
   routed          +0.799  +0.129            0    33,304   2,207,974
   ==============  ======  ======  ========  ===  =======  ==============

Setup is at ss in func and hold at ff; the area holds the macros (1,810,239 um2).
The clock report of the routed layout counts the SRAM clock pins on the tree (review row F1):

::

    clock    mode   corner  sinks srams   min_ns  mean_ns   max_ns  skew_ns flops_ns srams_ns pin_slew tree_slew
    clk      func   ss       5089    18    4.090    4.244    4.319    0.229    4.244    4.205    0.187    0.326
    clk      func   ff       5089    18    1.481    1.539    1.568    0.087    1.539    1.521    0.083    0.143

Clock insertion at ss is 4.09 to 4.32 ns with 0.229 ns of skew, and at ff 1.48 to 1.57 ns with 0.087 ns.
The 18 SRAM clock pins are on the tree, balanced with the flip-flops.

Sign-off
========

``signoff run signoff/bodensee_acq.toml --record`` on this layout (commit 8a76fe3, 47 minutes):

::

    PASS  antenna      1 of 1 items passed, 398 s
    PASS  slack        45 of 45 items passed, 428 s
    PASS  routing      5 of 5 items passed, 975 s
    PASS  ir           2 of 2 items passed, 1201 s
    PASS  lvs          11 of 11 items passed, 1999 s
    PASS  drc          3 of 3 items passed, 2805 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS bodensee_acq-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. table:: Sign-off ``outline-1 base`` (worst slack in ns)

   ======  ================  ================  ================
   Mode    ss_100C_1v60      tt_025C_1v80      ff_n40C_1v95
   ======  ================  ================  ================
   func    +0.937 / +0.394   +2.637 / +0.197   +3.149 / +0.127
   shift   +1.597 / +0.394   +6.629 / +0.197   +8.655 / +0.127
   ======  ================  ================  ================

Each cell gives setup and hold.
The IR drop is 0.29% on each rail (5.27 mV on VDD) at 123 mW in the workload, the die area 4,702,510 um2 against the goal of 4,710,000, and coverage 99.8% of lines and 99.6% of branches.
The power, the IR drop and every path through a macro rest on the SRAMs' typical-only models and are estimates.
Sign-off's setup at ss in func (+0.937 ns) is 0.14 ns better than the flow's own extracted figure (+0.799 ns), which leaves the late kit's 0.19 ns and the ECO's swaps room (ECO to the late kit release, Results).

The first attempt closed, so no second arrangement was tried.
The earlier run against the 1.56:1 outline (run L, records ``five-lanes`` and ``signoff-first``) stays in the run table.
