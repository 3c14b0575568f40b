==============================
Bodensee-ACQ integration notes
==============================

Bodensee-ACQ is the burst-mode ranging acquisition correlator of the laser-crosslink terminal modem.
It takes 8-bit I/Q samples from the front-end's decimator at its west edge, searches 32 code and Doppler hypotheses on each frame, and hands the best correlation peak to the tracking loops at its east edge.
It is delivered as one flat hard block, ``bodensee_acq``, on sky130hd, implemented for 90 MHz at ss_100C_1v60 with five transform lanes (from release 1.2; releases 1.0 and 1.1 are the 80 MHz grade).
Release 1.3 adds a four-lane derivative, ``bodensee_acq4``, with eight macros on a smaller outline, described under Four-lane derivative.
Release 1.4 puts spare cells into the base layers of both products, described under Spare cells, and adds revision B of both products, two registers for the software that reads the candidate list; revision B now also repairs the register port's handling of a core reset, and both products are built as revision B, described under Revision B.
The outline is a rectangle of 2,561.28 x 1,836.00 um.
It contains nine SRAM macros: eight ``sky130_sram_1kbyte_1rw1r_32x256_8`` (the ring, the held spectrum and six banks) and one ``sky130_sram_2kbyte_1rw1r_32x512_8`` (the code memory), placed in a north row, a south row and, for the ring, the west end of the centre band.
The function, ports and registers are given in the Bodensee-ACQ specification and the Bodensee-ACQ interface document.

Each figure below names its source.
The current layouts of both products are flow run ``s18`` (commit 294ab80), built from revision B's sources with no cell of the late kit's list in synthesis (Reset crossing, port check and the late kit's list, runs s12 to s18).
Sign-off runs ``s18 base`` and ``s18 eco`` are the sign-off command's runs of each product's layout and of its late-kit ECO.
The closed layouts of release 1.4 were flow run ``s11`` of the five-lane block (commit 6b2a2ce) and flow run ``s8`` of the derivative (commit b006aff), with sign-off runs ``s11 base``, ``s11 eco``, ``s8 base`` and ``s8 eco`` (Releases, section Release 1.4, and Spare cells in both products, release 1.4).
Figures of release 1.4 and of earlier releases appear only where releases are compared, and name their own runs.

Outline and pins
================

.. table:: Outline (flow run ``s18``)

   ============  =================================================  =====================================
   Item          Value                                              Source
   ============  =================================================  =====================================
   Die           (0, 0) to (2,561.28, 1,836.00) um, 4,702,510 um2   ``DIEAREA`` of final.def
   Core          2,541.04 x 1,814.24 um, from (10.12, 10.88) um     floorplan_size.rpt, rows of final.def
   Aspect ratio  1.40:1, wider than tall                            floorplan_size.rpt
   Utilization   45.9% of the core at the floorplan                 floorplan_size.rpt
   ============  =================================================  =====================================

Signal pins are placed by group on three edges, and the supply pins on the west and east edges.

.. table:: Pins and the span of their shapes along the edge (final.def of flow run ``s18``)

   =============  =====  =============  ======================  =========================
   Group          Pins   Edge           Layers                  Span (um)
   =============  =====  =============  ======================  =========================
   ``sample_*``   18     west           met3                    y 677.47 to 707.69
   ``rst_n``      1      west           met3                    y 1,146.67 to 1,146.97
   ``clk``        1      west           met3                    y 1,241.87 to 1,242.17
   ``handoff_*``  97     east           met3                    y 840.67 to 971.53
   ``reg_*``      77     south          met2 (52), met4 (25)    x 1,319.44 to 1,445.01
   ``scan_*``     18     south          met2 (11), met4 (7)     x 579.91 to 636.02
   ``VDD``        132    west and east  met5                    y 37.28 to 1,806.88
   ``VSS``        134    west and east  met5                    y 23.68 to 1,820.48
   =============  =====  =============  ======================  =========================

The ``reg_*`` group includes ``reg_clk`` (met2, centred at x 1,345.27) and ``reg_rst_n`` (met4, centred at x 1,378.62).
The sample pins sit below the ring, beside its write data face, and ``clk`` and ``rst_n`` above it.
The handoff pins lie within the centre band, the register port pins in the channel between ``u_code`` and bank 4, and the scan pins in the channel between ``u_held`` and ``u_code``.
A met3 pin is 0.30 um wide and reaches 0.80 um into the die, a met2 pin 0.14 um wide and 0.485 um deep, and a met4 pin 0.30 um wide and 0.80 um deep.

Signals route on met1 to met4, and met5 carries power only.
The routed final.def of flow run ``s18`` holds no signal wire on met5, and the routing check of sign-off run ``s18 base`` passes with no net above met4.
The abstract obstructs every layer from li1 to met5 over the whole outline, so the chip routes no wire across the block and reaches each signal pin at the edge on its own layer.

Power hook-up
=============

The block has no ring of its own.
Its grid is built of met1 rails on the cell rows, met4 straps of 1.6 um at a pitch of 27.14 um, and met5 straps of 1.6 um at a pitch of 27.2 um for each net.
The met5 straps are offset by 13.6 um, so VDD and VSS alternate every 13.6 um, and they run across the whole width and over the macros, where they drop vias onto the macros' own met4 straps.
Each met5 strap ends in a pin shape on the west edge and another on the east edge, 10 um long and as wide as the strap.
The chip's rings must join the block at these shapes on met5, on both edges, because the block takes its supply nowhere else.

.. table:: Supply pins (final.def of flow run ``s18``)

   =====  ===========  ========  =====  ==============  ============================================
   Net    Pin shapes   Per edge  Layer  Size (um)       Strap centres (y, um)
   =====  ===========  ========  =====  ==============  ============================================
   VDD    132          66        met5   10.00 x 1.60    38.08 to 1,806.08, every 27.2
   VSS    134          67        met5   10.00 x 1.60    24.48 to 1,819.68, every 27.2
   =====  ===========  ========  =====  ==============  ============================================

The power and the static IR drop are taken at tt_025C_1v80 with the activity of the testbench's sustained workload.
Every macro is taken at 5 mW, the assumption of the sign-off limits, on top of what its typical Liberty states.
Both figures are estimates, because the SRAMs have typical-only models and the activity comes from a run without cell delays, which leaves out glitch power.

.. table:: Power and IR drop at 90 MHz (sign-off runs ``b4 base`` and ``b4 eco`` of release 1.2, ``s11 base`` and ``s11 eco`` of release 1.4, ``s18 base`` and ``s18 eco``)

   =====================  ====================  ====================  =====================  =====================  =====================  =====================  ==========================
   Figure                 1.2 closure           1.2 ECO               1.4 closure            1.4 ECO                s18 closure            s18 ECO                Source
   =====================  ====================  ====================  =====================  =====================  =====================  =====================  ==========================
   Power in the workload  105.6 mW (estimate)   108.8 mW (estimate)   106.36 mW (estimate)   109.59 mW (estimate)   107.01 mW (estimate)   108.70 mW (estimate)   power/instances.tsv
                                                                                                                                                                  and the assumed power
   Assumed macro power    45 mW (9 x 5 mW)      45 mW                 45 mW                  45 mW                  45 mW                  45 mW                  ``[power]`` of the limits
   Current on each rail   about 59 mA at 1.8 V  about 60 mA           about 59 mA            about 61 mA            about 59 mA            about 60 mA            power over the supply
   Worst drop, VDD        4.68 mV, 0.26%        4.93 mV, 0.27%        4.76 mV, 0.264%        5.02 mV, 0.279%        4.86 mV, 0.270%        4.98 mV, 0.277%        ir/VDD.log
   Worst drop, VSS        4.79 mV, 0.27%        4.92 mV, 0.27%        4.82 mV, 0.268%        5.08 mV, 0.282%        4.86 mV, 0.270%        4.99 mV, 0.277%        ir/VSS.log
   Limit                  3% on each rail       3% on each rail       3% on each rail        3% on each rail        3% on each rail        3% on each rail        sign-off limits
   =====================  ====================  ====================  =====================  =====================  =====================  =====================  ==========================

The workload runs at the grade's period of 11.111 ns.
Release 1.4 drew 0.74 mW more than release 1.2 at closure (106.36 against 105.62 mW by sign-off), 0.44 mW of it in the clock network, which also drives the spare flip-flops and the spare groups' clock buffers (Spare cells in both products, release 1.4, section Power).
Flow run ``s18`` draws 0.65 mW more than release 1.4 at closure (107.01 mW), and its clock network draws 1.05 mW more (10.84 against 9.79 mW by sign-off), with 779 clock buffers against 574.
Its ECO changes no cell, so only the late kit's wire capacitance adds to the power, and it keeps 1.30 mW under the power goal of 110 mW, where release 1.4 kept 0.41 mW.
The margin is still small for estimated figures.
Release 1.1 drew 101.1 mW at 80 MHz (103.7 mW after its ECO) with a worst drop of 0.26%, and the same RTL at 90 MHz on release 1.1's flow drew 107.8 mW (Speed grade 90 MHz, release 1.2).
Release 1.0 drew 123 mW (126 mW after its ECO) with a worst drop of 0.29%.
The gain of each change since then is given in Power in the workload, release 1.1.

The drop is computed with ideal supplies at the 132 VDD and 134 VSS pin shapes.
The drop in the chip's rings and grid up to these shapes adds to it, so the chip's IR budget must hold both.

Clocks
======

.. table:: Clocks

   ===========  =====================  ==================  ================
   Clock        Pin                    func                shift
   ===========  =====================  ==================  ================
   ``clk``      west, met3             11.111 ns, 90 MHz   40 ns, 25 MHz
   ``reg_clk``  south, met2            40 ns, 25 MHz       40 ns, 25 MHz
   ===========  =====================  ==================  ================

The two clocks are asynchronous to each other.
In flow run ``s18`` the tree of ``clk`` balances 5,113 sinks, the 5,095 flip-flops of its domain and the 18 clock pins (``clk0`` and ``clk1``) of the nine macros.
The 50 spare flip-flops are not among them, because the tree is built without them and each is hung on it afterwards.
Twenty-one of them hang on 11 register leaves beside them, and the other 29 behind the clock buffers (``clkbuf_8``) of 16 spare groups.
Fifteen of these buffers are fed from a register leaf and one from a neighbouring group's buffer (Spare cells in both products, release 1.4, section The tree).
With them, sign-off run ``s18 base`` counts 5,244 clock pins on the two trees.
Each SRAM port has a clock gate of its own (``sdlclkp``) beside its clock pin, which passes only the selected edges and the edge after each, and runs while the core is in reset.
With the unit and register gates, ``clk`` has 78 clock gates, each with ``scan_en`` as test enable, so every register is clocked in shift.
``reg_clk`` has a tree of its own to the 81 flip-flops of the register port, and one more clock gate, which holds the captured request.
Both trees use only the clock buffers ``clkbuf_4``, ``clkbuf_8`` and ``clkbuf_16``, which the late kit release keeps.
The routed final.def of flow run ``s18`` holds 289, 216 and 274 of them, 16 of the ``clkbuf_8`` being the spare groups' buffers.
Release 1.4 held 140, 200 and 234 (flow run ``s11``), release 1.2 116, 198 and 232, release 1.1 780, 306 and 128, and release 1.0 95, 228 and 354.

.. table:: Insertion delay and skew in ns (final_clocks.rpt, routed, extracted with the kit's max rules at ss and min rules at ff, without derates)

   ===========  =======  ======  ======  ======  ======  ======  ===========  =========
   Clock        Release  Corner  Min     Mean    Max     Skew    SRAM pins,   Sink slew,
                                                                 mean         worst
   ===========  =======  ======  ======  ======  ======  ======  ===========  =========
   ``clk``      1.0      ss      4.090   4.244   4.319   0.229   4.205        0.187
   ``clk``      1.1      ss      4.611   4.904   5.160   0.549   4.900        0.185
   ``clk``      1.0      ff      1.481   1.539   1.568   0.087   1.521        0.083
   ``clk``      1.1      ff      1.644   1.742   1.822   0.178   1.730        0.080
   ``clk``      1.2      ss      3.403   3.726   3.881   0.478   3.625        0.246
   ``clk``      1.2      ff      1.216   1.332   1.381   0.164   1.280        0.113
   ``clk``      1.4      ss      3.737   3.952   4.077   0.340   3.914        0.246
   ``clk``      1.4      ff      1.334   1.407   1.458   0.124   1.373        0.108
   ``clk``      s18      ss      4.131   4.387   4.526   0.395   4.308        0.217
   ``clk``      s18      ff      1.459   1.556   1.623   0.164   1.514        0.103
   ``reg_clk``  1.0      ss      0.797   0.814   0.827   0.030                0.143
   ``reg_clk``  1.1      ss      1.187   1.201   1.212   0.025                0.097
   ``reg_clk``  1.0      ff      0.297   0.306   0.313   0.016                0.066
   ``reg_clk``  1.1      ff      0.423   0.430   0.439   0.016                0.043
   ``reg_clk``  1.2      ss      1.461   1.471   1.484   0.023                0.083
   ``reg_clk``  1.2      ff      0.512   0.523   0.530   0.018                0.039
   ``reg_clk``  1.4      ss      1.610   1.620   1.631   0.021                0.101
   ``reg_clk``  1.4      ff      0.556   0.565   0.573   0.016                0.047
   ``reg_clk``  s18      ss      1.137   1.151   1.162   0.025                0.107
   ``reg_clk``  s18      ff      0.413   0.417   0.421   0.008                0.050
   ===========  =======  ======  ======  ======  ======  ======  ===========  =========

The report gives the same figures in func and in shift, because both modes use the same trees.
Release 1.0 is from flow run ``outline-1``, release 1.1 from the layout of commit a83d43f, release 1.2 from flow run ``b4`` (Speed grade 90 MHz, release 1.2), release 1.4 from flow run ``s11``, and the rows ``s18`` from flow run ``s18``.
The report leaves the spare flip-flops out, so its figures are those of the balanced sinks.
The port budgets below are taken against the clock at the block's mean insertion delay.
They hold when the chip's tree delivers the edge to the block's clock pin one mean insertion delay ahead of the neighbouring registers, as for a macro with that insertion delay on its clock pin.

.. important::

   The insertion delay changed from release 1.0 to 1.1: ``clk`` by +0.660 ns at ss (4.244 to 4.904 ns) and +0.203 ns at ff (1.539 to 1.742 ns), ``reg_clk`` by +0.387 ns at ss and +0.124 ns at ff.
   A chip tree planned for release 1.0 must deliver the clocks that much earlier, or its neighbouring registers see the block's port registers launch later by the difference.
   The sample, handoff and register ports were checked at both corners against the new mean insertion by the sign-off run of release 1.1, and the hand-off views carry it.
   Release 1.2 changes it again: ``clk`` by -1.178 ns at ss (4.904 to 3.726 ns) and -0.410 ns at ff (1.742 to 1.332 ns) against release 1.1, and by -0.518 ns and -0.207 ns against release 1.0.
   ``reg_clk`` moves by +0.270 ns at ss and +0.093 ns at ff against release 1.1.
   Release 1.4 (flow run ``s11``) changes it once more against release 1.2: ``clk`` by +0.226 ns at ss (3.726 to 3.952 ns) and +0.075 ns at ff (1.332 to 1.407 ns), and ``reg_clk`` by +0.149 ns at ss (1.471 to 1.620 ns) and +0.042 ns at ff (0.523 to 0.565 ns).
   A chip tree planned for release 1.2 must therefore deliver both clocks that much earlier.
   Flow run ``s18`` changes it against release 1.4: ``clk`` by +0.435 ns at ss (3.952 to 4.387 ns) and +0.149 ns at ff (1.407 to 1.556 ns), and ``reg_clk`` by -0.469 ns at ss (1.620 to 1.151 ns) and -0.148 ns at ff (0.565 to 0.417 ns).
   A chip tree planned for release 1.4 must therefore deliver ``clk`` that much earlier and ``reg_clk`` that much later.
   Sign-off runs ``s18 base`` and ``s18 eco`` check the sample, handoff and register ports at both corners against the new mean insertion, and the hand-off views of flow run ``s18`` carry it.
   In func, sign-off run ``s18 base`` finds every port register of ``clk`` clocked within 0.137 ns of the mean at ss and within 0.055 ns at ff, the farthest being ``u_handoff.rearm_q1`` near the east edge, which is clocked before the mean.

The timing models start their arcs at the clock pins, so they contain this delay, and their clock tree paths give the earliest and latest insertion at the port registers (Hand-off views, Timing models).

Resets
======

.. list-table:: Resets (Bodensee-ACQ specification, section Clocks and resets)
   :header-rows: 1
   :widths: 14 12 48 26

   * - Reset
     - Minimum low
     - What it clears
     - Synchronizers
   * - ``rst_n``
     - 200 ns
     - The ``clk`` domain, which holds the engine, the register file, the memories' control, the handoff outputs and the candidate registers.
       The code memory keeps its contents.
       A register transfer that is not acknowledged by the third ``reg_clk`` edge after ``rst_n`` falls is cancelled and served again after the reset.
     - two stages on ``clk`` (``u_core_reset``), and two on ``reg_clk`` for the register port (``u_register_port.u_core_sync``)
   * - ``reg_rst_n``
     - 320 ns
     - The register port's handshake.
       ``reg_ack`` falls, and a transfer in flight is done once in full or not at all.
       The engine runs on.
     - two stages on ``reg_clk`` (``u_port_reset``)

Both resets are active low, assert asynchronously and are released through the block's own synchronizers, so the chip needs no synchronizer in front of them.
Each can be applied alone or together with the other.
The minimum lengths cover every clock, pipeline and handshake that each reset must clear.
While ``rst_n`` is low, and for two ``clk`` edges after it rises, the sample and re-arm inputs are ignored.
While either reset is low the register port accepts no request, and a request held across a reset is served after both have risen.
While ``scan_mode`` is high the synchronizers pass the reset pins straight through, so the resets must stay high while the chains shift.
Each reset pin is bounded to 11.111 ns to its synchronizers and has no hold check.

Modes
=====

.. table:: Modes and how they are set

   ======  ===========  =============  ==========  ===========  ======================
   Mode    ``scan_en``  ``scan_mode``  ``clk``     ``reg_clk``  Constraints
   ======  ===========  =============  ==========  ===========  ======================
   func    0            0              11.111 ns   40 ns        constraints/func.sdc
   shift   1            1              40 ns       40 ns        constraints/shift.sdc
   ======  ===========  =============  ==========  ===========  ======================

Each mode file sets the clocks, holds ``scan_en`` and ``scan_mode`` by case analysis and sources the shared parts (clocks.sdc, interfaces.sdc and crossings.sdc).
The layout's own file, constraints/flow.sdc, times both modes' budgets at once without case analysis, and the hand-off SDC is written from it.
No path from ``scan_mode`` is timed, so the chip must change it only while both clocks are stopped.
A capture cycle (``scan_en`` low with ``scan_mode`` high) has no constraint file of its own.

The budgets are external delays against the clock at the block's mean insertion delay, with a minimum of 0 ns.
For an input they are the time that the chip takes after the edge, and for an output the time that the chip needs before the next edge.
In func they are the neighbours' own delays in ns, so at 90 MHz the block keeps 5.511 ns of the sample port's period and 3.011 ns of the handoff port's, 1.389 ns less than at 80 MHz.
A block closed at 90 MHz meets 80 MHz with release 1.0's budgets, since every path gains the same 1.389 ns there.

.. list-table:: Port budgets (constraints/interfaces.sdc with each mode's values)
   :header-rows: 1
   :widths: 46 14 20 20

   * - Ports
     - Clock
     - func
     - shift
   * - ``sample_*`` in
     - ``clk``
     - 5.6 ns, 5.511 ns inside
     - 18.0 ns (45%)
   * - ``handoff_rearm`` in, the other ``handoff_*`` out
     - ``clk``
     - 8.1 ns, 3.011 ns inside
     - 26.0 ns (65%)
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata`` in, ``reg_ack``, ``reg_rdata`` out
     - ``reg_clk``
     - 20 ns
     - 20 ns
   * - ``scan_in[6:0]``, ``scan_en``, ``scan_mode`` in, ``scan_out[6:0]`` out
     - ``clk``
     - none, gated
     - 20 ns (50%)
   * - ``scan_in[7]`` in, ``scan_out[7]`` out
     - ``reg_clk``
     - none, gated
     - 20 ns (50%)
   * - ``rst_n``, ``reg_rst_n`` in
     - own clock
     - 0 ns, and 11.111 ns to the synchronizers
     - 0 ns, and 11.111 ns to the synchronizers

Every input is driven by a ``sky130_fd_sc_hd__buf_2`` and every output loaded with 10 fF, and the slew limit is 1.5 ns throughout.
The uncertainty is 375 ps for setup and 50 ps for hold on both clocks in both modes.
Cell and wire delays carry a derate of 5% (0.95 early and 1.05 late), and the SRAM timing arcs 10% (0.90 and 1.10).
Every path between ``clk`` and ``reg_clk`` is bounded to 11.111 ns, one func period, in both modes, and has no hold check.
The shared interfaces.sdc, which both mode files source, reads the sign-off command's SDC helper to find the register whose clock arrives nearest the mean.
The hand-off SDC names that register's clock pin and needs no helper.

Scan
====

Full scan uses eight chains.
Chain ``k`` runs from ``scan_in[k]`` to ``scan_out[k]``.
Chains 0 to 6 take ``clk`` in slices from west to east, and chain 7 takes ``reg_clk``, so no chain changes clock and none needs a lockup latch.
Each scan port passes through a two-input AND gate with ``scan_mode``, so in func the block ignores ``scan_in`` and drives ``scan_out`` low.
The RTL ties ``scan_out`` to 0 and leaves ``scan_in`` open, because the scan flip-flops, the chains and the port gates are inserted by the layout flow.
The chains therefore exist in the netlist views and not in an RTL simulation of the chip.
The clock gates (``sky130_fd_sc_hd__sdlclkp``) take ``scan_en`` as their test enable.

.. table:: Scan chains (scan_chains.rpt of flow run ``s18``)

   =====  ===========  ===========  ===========
   Chain  Clock        Flip-flops   Wire (um)
   =====  ===========  ===========  ===========
   0      ``clk``      747          30,466
   1      ``clk``      728          25,903
   2      ``clk``      734          19,131
   3      ``clk``      738          20,435
   4      ``clk``      728          22,253
   5      ``clk``      730          18,778
   6      ``clk``      740          21,912
   7      ``reg_clk``  81           1,510
   =====  ===========  ===========  ===========

The ``clk`` chains include the 50 spare flip-flops (Spare cells).

The SRAM wrappers hold both chip selects inactive while ``scan_mode`` is high, so neither shift nor capture writes a macro.
The memories are therefore not covered by scan.

Hand-off views
==============

``make views`` writes the views of the closed layout to ``build/views``, and ``make eco`` those of the late-kit ECO to ``build/eco/views``.
Both are part of ``make signoff``.
A set holds the files below, named after ``bodensee_acq``.

.. list-table:: Views
   :header-rows: 1
   :widths: 16 44 40

   * - View
     - Closure (``build/views``)
     - ECO (``build/eco/views``)
   * - GDS (``.gds``)
     - the flow's GDS, merged by the layout tool from the final DEF with the SRAM GDS and the metal fill on the kit's fill layers
     - merged in the same way from the ECO's DEF
   * - LEF (``.lef``)
     - abstract written by the router from the final database, with every occupied layer obstructed over the outline
     - the same from the ECO's database
   * - Liberty, func (``_ss.lib``, ``_ff.lib``)
     - timing models of func written by the router, each corner in a session that holds only that corner's libraries, from the final SDC without its ``set_driving_cell`` lines and with func's case analysis, on wires extracted with the kit's max (ss) and min (ff) rules
     - the same on the ECO's database with the closed layout's final SDC, on wires extracted with the late kit's max and min rules
   * - Liberty, shift (``_shift_ss.lib``, ``_shift_ff.lib``)
     - the same with shift's case analysis
     - the same with shift's case analysis
   * - Netlist (``.v``)
     - the final netlist, written by the router at the flow's finish step
     - written by the router at the end of the ECO, without physical-only cells
   * - SPEF (``_ss.spef``, ``_ff.spef``)
     - the extraction behind the Liberty of each corner
     - the extraction behind the Liberty of each corner
   * - SDC (``.sdc``)
     - the final SDC, written by the router from constraints/flow.sdc
     - the closed layout's final SDC

The ss libraries are ``sky130_fd_sc_hd__ss_100C_1v60`` and the SRAMs' slow copies, and the ff libraries ``sky130_fd_sc_hd__ff_n40C_1v95`` and their fast copies.
The copies are the SRAMs' typical Liberty under a name for each corner, without the pin slew limits that no cell of the kit meets.
The driving cells are left out of the models because they name the slow library and would enter every arc at the fast corner.
Each model is written with a timing report of its mode and corner beside it (``timing_ss.rpt``, ``timing_shift_ss.rpt`` and so on).

Timing models
-------------

The func models describe the block with ``scan_en`` and ``scan_mode`` low, and the shift models with both high.
Each carries the setup and hold arcs of every data input against its clock pin, the clock-to-output arcs of every output, the clock pins' minimum period and pulse widths, and the clock tree paths.
The clock tree paths are the earliest and latest arrival at the port registers, the registers that the inputs reach and that launch the outputs.
The chip's tree is balanced against them.
The other registers, the spare flip-flops and the SRAMs do not enter them, and the minimum period stands for every internal path.

The models agree with the block's flat timing when the chip times them with sign-off's derates of 0.95 early and 1.05 late.
Their clock-to-output arcs and clock tree paths are nominal and take the chip's derates, and their setup and hold arcs already hold the block's.
``make views-compare`` compares each model with the flat timing of its database (Hand-off timing models against the flat timing).
In func the largest differences in the models of release 1.4 (flow runs ``s11`` and ``s8``) are 7.2 ps on the handoff port and 3.5 ps on the clock insertion, and 30 ps at ss on the sample and register inputs with the longest wires from the pin (``sample_first`` and ``reg_addr[0]`` on the five-lane block, 12 ps at ff).
These read late in the model because a Liberty pin holds the port wire as a lumped capacitance.
Setup is then pessimistic and hold optimistic, so the chip must keep 30 ps of hold margin at ss on these inputs, or time them on the netlist view with its SPEF.

The models leave out the following:

- the scan ports in func, whose inputs ``scan_mode`` gates off and whose outputs it holds, and ``scan_en`` and ``scan_mode`` themselves in both modes, which are held by case analysis,
- any hold check on ``rst_n`` and ``reg_rst_n``, which are asynchronous,
- the internal paths, among them every path between ``clk`` and ``reg_clk``, since no port path crosses the clocks.

The arcs of ``rst_n`` and ``reg_rst_n`` are their recovery checks at the synchronizers, written as setup arcs without the block's clock latency.
They hold when the chip bounds the reset from its source to the block pin with a ``set_max_delay`` that ignores clock latency, as the block's own constraints do (constraints/crossings.sdc), and not when the chip times the reset as a clocked input.
The shift models' reset arcs of release 1.4 are up to 57 ps pessimistic at ss (Hand-off timing models against the flat timing).

No port arc of either mode passes through a macro, so the models' arcs and clock tree paths do not rest on the SRAMs' typical views.
Their minimum period does, since it is taken over the internal paths, those through the macros included.

Estimates
=========

The SRAMs have a typical view only, which serves at both corners.
The figures that rest on it are estimates:

- the slack of every path that touches a macro, whose SRAM arcs carry a derate of 10% in place of 5%,
- the minimum period of the timing models, which includes the paths through the macros,
- the power and the static IR drop, which also assume 5 mW for each macro,
- the half-cycle read and transport slacks of the Bodensee-ACQ specification, section Transport.

The clock insertion delays, the pin and outline figures and the scan chains do not depend on the SRAM views.

Late-kit ECO
============

The kit's late release bans the smallest-drive four-input AOI and OAI cells, every delay cell but the shortest and clock buffers below drive 4, and raises the wire capacitance by 12% on met1 and met2 and by 8% on met3 and met4.
The ECO takes it on the closed database, so the outline, the pins, the macros, the logic, the clock tree and the spare cells stay as they are.

- Every banned instance becomes the next drive of its family that the late kit keeps.
- Slew, capacitance and fanout are repaired, setup is repaired to a margin of 0.1 ns, and hold only at ends that miss its margin of 0.05 ns.
- The changed cells are legalized with every other cell locked, and their nets are routed again.
- Antennas are repaired after detailed routing with bridges and the kit's diode cell, and nets left over on met4 are routed again below it, so that no gate with an open output is added.
- The filler cells and metal fill are put back before each round is timed.

In flow run ``s18`` synthesis keeps every cell of the late kit's list out of both products, so the first step finds no banned instance and the ECO changes only what the repairs need.

.. table:: Closure and ECO, slack in ns (sign-off runs ``outline-1`` of release 1.0, ``power-2`` of release 1.1 at 80 MHz, ``b4`` of release 1.2, ``s11`` of release 1.4 and ``s18`` at 90 MHz)

   ==========================  =========  =========  =========  =========  =========  =========  =========  =========  =========  =========
   Figure                      1.0        1.0 ECO    1.1        1.1 ECO    1.2        1.2 ECO    1.4        1.4 ECO    s18        s18 ECO
   ==========================  =========  =========  =========  =========  =========  =========  =========  =========  =========  =========
   setup, func, ss_100C_1v60   +0.937     +0.756     +0.869     +0.781     +0.985     +0.617     +0.790     +0.615     +0.707     +0.686
   setup, func, ff_n40C_1v95   +3.149     +3.102     +3.239     +3.195     +2.129     +2.130     +2.059     +2.060     +2.028     +2.019
   setup, shift, ss_100C_1v60  +1.597     +1.331     +1.655     +1.354     +1.991     +1.777     +1.669     +1.317     +1.284     +0.944
   setup, shift, ff_n40C_1v95  +8.655     +8.560     +8.599     +8.464     +7.832     +7.754     +7.643     +7.530     +7.566     +7.459
   hold, ss_100C_1v60          +0.394     +0.405     +0.425     +0.443     +0.454     +0.438     +0.436     +0.441     +0.411     +0.420
   hold, ff_n40C_1v95          +0.127     +0.130     +0.115     +0.119     +0.080     +0.072     +0.105     +0.095     +0.097     +0.098
   power in the workload (mW)  123        126        101.1      103.7      105.6      108.8      106.36     109.59     107.01     108.70
   IR drop, worst rail         0.29%      0.30%      0.25%      0.26%      0.27%      0.27%      0.27%      0.28%      0.27%      0.28%
   placed cells                33,304     33,304     34,418     34,420     34,721     34,723     35,206     35,208     35,651     35,651
   changed instances                      7.58%                 7.71%                 9.62%                 9.48%                 0.00%
   moved instances                        1,849                 1,904                 2,409                 2,339                 0
   banned instances            2,523      0          2,649      0          3,337      0          3,335      0          0          0
   ==========================  =========  =========  =========  =========  =========  =========  =========  =========  =========  =========

Closure is timed on the installed kit and the ECO at the late kit's wire capacitance, both by sign-off with extracted wires.
Hold at ff is the same in func and shift.
Where hold at ss differs between the modes, the table gives the lower.
In release 1.4 it was +0.436 ns in func and +0.451 ns in shift at closure, and in flow run ``s18`` it is +0.411 and +0.430 ns at closure and +0.420 and +0.431 ns after the ECO.
The func figure of flow run ``s18`` at ss is the removal check of the register port's reset at ``reg_rdata``.
The setup figure of shift at ss is the recovery check of ``rst_n`` in release 1.4 and in flow run ``s18``, where that of shift at ff is one too, because ``rst_n`` reaches the registers through the synchronizers' bypass while ``scan_mode`` is high (see Resets).
The slacks of paths that touch a macro, the power and the IR drop are estimates.
The changed share counts added, removed and resized cells, antenna diodes included, against the placed cells, and its limit is 10%.
In release 1.1 the ECO resized the 2,649 banned cells and three others and added two buffers, and its antenna repair used 39 bridges and no diode.
In release 1.2 it resized the 3,337 banned cells and three buffers and added two buffers, 9.62% of the instances against the 10% cap, and its antenna repair needed no diode.
In release 1.4 (sign-off run ``s11 eco``) it resized the 3,335 banned cells and two buffers and added two buffers, 9.48% of the instances, and its antenna repair added no diode.
In flow run ``s18`` (sign-off run ``s18 eco``) it found no banned cell to swap and nothing to repair at the late kit's RC, so it added, removed, resized and moved no instance, and its antenna repair added no diode.
The ECOs of release 1.4 and flow run ``s18`` changed no spare cell.
The derivative's figures are given under Four-lane derivative.

After the ECO, at the late kit's rules (eco_clocks.rpt), the insertion of ``clk`` in flow run ``s18`` is 4.230 to 4.642 ns at ss (mean 4.505 ns, skew 0.411 ns) and 1.492 to 1.662 ns at ff (mean 1.596 ns, skew 0.170 ns), and that of ``reg_clk`` has a mean of 1.168 ns at ss and 0.422 ns at ff.
The ECO of release 1.4 gave 3.870 to 4.214 ns at ss (mean 4.080 ns, skew 0.344 ns) and 1.376 to 1.501 ns at ff (mean 1.448 ns, skew 0.125 ns), with a mean of 1.669 ns and 0.581 ns for ``reg_clk``.
That of release 1.2 gave 3.533 to 3.989 ns (skew 0.455 ns) and 1.260 to 1.421 ns (skew 0.160 ns), that of release 1.1 4.789 to 5.372 ns (skew 0.582 ns) and 1.705 to 1.891 ns (skew 0.187 ns), and that of release 1.0 4.199 to 4.455 ns and 1.519 to 1.608 ns.

Four-lane derivative
====================

``bodensee_acq4`` is the same block at four lanes, for terminals whose acquisition budget is the 22,000-cycle sweep.
Its module name, ports, pin groups, registers, clocks, modes, scan chains and port timing are those of ``bodensee_acq``, and ``IDENT`` reads 4 lanes.
It contains eight SRAM macros: seven ``sky130_sram_1kbyte_1rw1r_32x256_8`` (the ring, the held spectrum and five banks) and one ``sky130_sram_2kbyte_1rw1r_32x512_8`` (the code memory).
The figures below come from its current layout, flow run ``s18`` of the derivative, and its sign-off runs ``s18 base`` and ``s18 eco``.
Release 1.3's layout, flow run ``c1`` (Four-lane derivative ``bodensee_acq4``, release 1.3), and release 1.4's, flow run ``s8`` (commit b006aff) with sign-off runs ``s8 base`` and ``s8 eco`` (Spare cells in both products, release 1.4), appear only where the releases are compared.

.. table:: Outline and arrangement of the derivative (flow run ``s18``)

   ================  ==================================================================
   Item              Value
   ================  ==================================================================
   Die               (0, 0) to (2,410.86, 1,729.92) um, 4,170,595 um2
   Core              2,390.62 x 1,708.16 um, 1.40:1, 46.1% starting utilization
   North row         banks 0 to 3, R0, channels of 143.5 um
   South row         ``u_held``, ``u_code``, bank 4, MX, channels of 353.7 um
   Centre band       ``u_ring``, R0, 60 um from the west core edge, band 729 um tall
   Placed cells      29,834 (sign-off run ``s18 base``)
   ================  ==================================================================

.. table:: Pins of the derivative, centres of their shapes along the edge (final.def of flow run ``s18``)

   =============  =====  =============  ======================  =========================
   Group          Pins   Edge           Layers                  Span (um)
   =============  =====  =============  ======================  =========================
   ``sample_*``   18     west           met3                    y 621.86 to 651.78
   ``rst_n``      1      west           met3                    y 1,091.06
   ``clk``        1      west           met3                    y 1,092.42
   ``handoff_*``  97     east           met3                    y 786.42 to 937.38
   ``reg_*``      77     south          met2 (52), met4 (25)    x 1,547.67 to 1,658.30
   ``scan_*``     18     south          met2 (12), met4 (6)     x 853.07 to 863.42
   ``VDD``        124    west and east  met5                    y 38.08 to 1,697.28
   ``VSS``        126    west and east  met5                    y 24.48 to 1,710.88
   =============  =====  =============  ======================  =========================

The pins follow the five-lane plan: the sample pins below the ring and ``clk`` and ``rst_n`` above it on the west edge, the handoff pins on the east edge within the band, the register port in the channel east of ``u_code`` and scan in the channel between ``u_held`` and ``u_code``.

.. table:: Clock of the derivative at the ports (mean insertion of ``clk`` and skew in ns, routed)

   ========================  ===========  ===========  ===========  ===========  ===========  ===========  ===============
   Corner                    1.3 closure  1.3 ECO      1.4 closure  1.4 ECO      s18 closure  s18 ECO      five lanes, s18
   ========================  ===========  ===========  ===========  ===========  ===========  ===========  ===============
   ss_100C_1v60 insertion    3.615        3.728        3.781        3.895        3.879        3.999        4.387
   ss_100C_1v60 skew         0.245        0.241        0.307        0.291        0.280        0.264        0.395
   ff_n40C_1v95 insertion    1.292        1.329        1.352        1.390        1.396        1.436        1.556
   ff_n40C_1v95 skew         0.099        0.093        0.115        0.110        0.098        0.094        0.164
   ========================  ===========  ===========  ===========  ===========  ===========  ===========  ===============

Closure figures are the flow's extraction (final_clocks.rpt of flow runs ``c1``, ``s8`` and ``s18`` of the derivative, and of flow run ``s18`` of the five-lane block), and the ECO's are taken at the late kit's rules (eco_clocks.rpt).
The port budgets count from these means, as at five lanes.
Release 1.4 grew the mean insertion of ``clk`` against release 1.3 by 0.166 ns at ss and 0.060 ns at ff, and flow run ``s18`` grows it against release 1.4 by 0.098 ns at ss and 0.044 ns at ff.
A chip tree planned for release 1.3 must therefore deliver the clock 0.264 ns earlier at ss and 0.104 ns earlier at ff.
``reg_clk`` has a mean insertion of 1.409 ns at ss and 0.508 ns at ff in flow run ``s18`` (1.428 and 0.514 ns after the ECO), against 1.291 and 0.464 ns in flow run ``s8``.
The tree of ``clk`` balances 4,548 sinks, the flip-flops of the domain and the 16 clock pins of the eight macros.
Of the 44 spare flip-flops, 28 hang on 12 register leaves and 16 behind the buffers of eight spare groups, each fed from a register leaf.

.. table:: Closure and ECO of the derivative, slack in ns (sign-off runs ``s18 base`` and ``s18 eco``)

   ==========================  =========  =========
   Figure                      Closure    ECO
   ==========================  =========  =========
   setup, func, ss_100C_1v60   +0.705     +0.700
   setup, func, ff_n40C_1v95   +2.048     +2.046
   setup, shift, ss_100C_1v60  +1.381     +0.851
   setup, shift, ff_n40C_1v95  +7.581     +7.442
   hold, ss_100C_1v60          +0.489     +0.479
   hold, ff_n40C_1v95          +0.097     +0.091
   placed cells                29,834     29,836
   changed instances                      0.01%
   moved instances                        0
   banned instances            0          0
   ==========================  =========  =========

The ECO found no banned cell to swap.
At the late kit's RC it resized two buffers on the core reset's buffer tree (``buf_4`` to ``buf_1`` and ``buf_6`` to ``buf_2``) and added two more there (``buf_6`` and ``buf_8``), four instances in all, and moved none (changes.txt).
It changed no spare cell.

In the workload at 90 MHz and tt_025C_1v80 with 5 mW assumed per macro, the derivative draws 93.14 mW at closure and 94.59 mW after the ECO (goal at most 100 mW), and the static IR drop is 0.255% on VDD and 0.250% on VSS at closure, and 0.258% and 0.252% after the ECO (sign-off runs ``s18 base`` and ``s18 eco``).
Release 1.4 drew 92.81 mW and 95.64 mW (sign-off runs ``s8 base`` and ``s8 eco``), and release 1.3 92.16 mW and 94.96 mW (sign-off runs ``c1 base`` and ``c1 eco``).
These are estimates on the SRAMs' typical-only models.
The supply pins, the grid and the feed points are built as at five lanes.

``make acq4-views`` writes its views to ``build/bodensee_acq4/views`` and ``make acq4-eco`` those of its ECO to ``build/bodensee_acq4/eco/views``, in the same form as the five-lane block's.
Both products are named ``bodensee_acq`` in their views, so a chip that uses both must tell them apart by folder.

Revision B
==========

Revision B adds the registers ``CAND_STATUS`` (0x09) and ``REVISION`` (0x0A) to both products and leaves the ports, the handoff, the sweep and every other register as they are.
The Bodensee-ACQ interface document gives their exact behaviour.

The candidate registers are copied at every handoff, and a core reset clears their valid bits, so a list read over several register accesses can mix two sweeps, or a sweep and the empty list after a reset.
Software reads a consistent list as follows:

1. Read ``CAND_STATUS``, whose ``MISSED`` tells whether a list was skipped, and write the value read back to it.
2. Read the candidate registers that it needs (0x10 to 0x1F).
3. Read ``CAND_STATUS``.
   If ``NEW`` is 0, every read of step 2 came from the same copy.
   If ``NEW`` is 1, a handoff or a core reset fell within the procedure, and software starts again at step 1.

``NEW`` is 1 after a core reset because the reset replaces the list, so a core reset during any step is caught in the same way as a handoff.
``MISSED`` reports that at least one list was replaced before software cleared its ``NEW``, which tells software that it skipped a sweep's result.
Writing back only the bits that were read keeps a ``MISSED`` that a copy sets between the read and the write, and the next pass reads it.

``IDENT`` reads the same on both revisions, so software tells them apart by ``REVISION``, which reads 1 on revision B.
On revision A the number 0x0A is unused and reads 0, and ``CAND_STATUS`` reads 0 too.
Software must therefore read ``REVISION`` before it relies on ``NEW``, because on revision A the procedure above would accept every list.

Both products are synthesized and laid out from revision B's sources, a copy of the frozen sources of revision A with the patches of ``eco/revb`` applied, so the closed layout (``base``) and its late-kit ECO (``eco``) are revision B, and their views are those described above.
Release 1.4 made revision B on each product's late-kit layout by a metal-only ECO on spare cells instead; that layout, its scripts and its views build at commit 3c5894f.

Revision B also differs from revision A at the register port in two ways that the interface document gives in full.
A core reset cancels a transfer that is not acknowledged by the third rising edge of ``reg_clk`` after ``rst_n`` falls, where revision A cancelled every transfer not acknowledged when ``rst_n`` fell but could take the fall inside the setup window of its handshake registers and acknowledge with part of the data.
A write to ``CODE_DATA`` is acknowledged three ``clk`` cycles later than on revision A, once the code memory has closed it, so that a core reset cannot undo an acknowledged code write.

Spare cells
===========

From release 1.4 both products carry spare cell groups in their base layers for later metal-only changes: 29 groups on the five-lane block and 25 on the derivative, with 50 and 44 spare flip-flops (Bodensee-ACQ specification, section Spare cells).
The spares draw no switching power but at the spare flip-flops' clock pins (about 0.35 mW at 90 MHz by the plan's estimate) and at the clock buffers of the groups that found no register leaf near, and add 4,664 um2 and 4,046 um2 of cells inside the same outline (final.def of flow run ``s18``, group buffers left out).
By the power check of sign-off runs ``s18 base`` the spare flip-flops draw 0.21 and 0.18 mW and the group clock buffers (16 and 8) 0.26 and 0.14 mW, five lanes and four.
The spare flip-flops are links of the ``clk`` scan chains, so chains 0 to 6 are longer by their count (728 to 747 flip-flops on the five-lane block and 649 to 662 on the derivative in flow run ``s18``), and the test program's chain lengths come from the netlist views.
A change that uses spares keeps the chains: a used flip-flop stays in its place in the chain.

Open items
==========

Nothing stands in signoff/pending.
The power, the IR drop and every path through a macro rest on the SRAMs' typical-only models and are estimates.
The five-lane block places 35,651 cells (sign-off run ``s18 base``) against the requirements' estimate of about 39,000, which was made for four lanes.
The specification's planned size at five lanes is about 30,000 before the clock tree, hold buffers, antenna diodes and the 472 spare cells and group buffers of flow run ``s18``.
The five-lane ECO keeps 1.30 mW under its power goal of 110 mW, a small margin on estimated figures (Power hook-up).
In flow run ``s18`` the flow's own tree targets are missed on routed skew (0.395 ns at five lanes and 0.280 ns on the derivative, against 0.25 ns), on insertion (4.387 ns against 4.2 ns and 3.879 ns against 3.7 ns) and on the five-lane block's buffer count (767 against 677), while sign-off passes the clock checks of both products.
