=========================
Bodensee-ACQ own checks
=========================

Four targets of the Bodensee-ACQ specification are not measured by the sign-off command, so the project checks them with short scripts of its own.
Each check reads what the flow or the simulator wrote, prints what it compared, and exits non-zero on a miss.
A check that cannot run fails as well, for example on a missing netlist or report, an unparsed line, or a simulation that stops early.
The make targets are kept in the make include under ``tools/``.

.. table:: Checks

   =======================  ==========================================  ===============================================
   Target                   Reads                                       Rule
   =======================  ==========================================  ===============================================
   ``scan-sim``             final netlist of the flow, the flow's       every chain shifts a pattern of its own at its
                            scan stitch report                          stitched length, no chip select is asserted
   ``latency-check``        RTL and final netlist, the ``workload``     at most 9 cycles from the last detector read
                            test case                                   to ``handoff_valid``
   ``utilization-check``    floorplan DEF, technology, cell and SRAM    46% within 0.5 percentage point
                            LEF
   ``banned-check``         the flow's banned-cell count per stage      no layout stage adds a cell that the late kit
                                                                        bans
   ``xcheck-netlist``       final netlist                               no control output unknown after reset, in four
                                                                        states
   =======================  ==========================================  ===============================================

``make checks`` runs all five, and ``make checks-test`` runs the first four on their bad inputs.
``xcheck-netlist`` is the testbench of the RTL X check (``make xcheck``) on the netlist, and ``make xcheck-selftest`` shows that testbench failing on a bad input.

``make checks-eco`` runs the scan shift simulation, the handoff latency and the X check on the ECO's netlist, the floorplan and scan check on the ECO's DEF, and requires the ECO's count of banned instances to be 0.
The starting utilization is not checked again there, because it is a figure of the floorplan, which the ECO keeps with the outline and every macro (sign-off's ``frozen`` check).
Both databases of each product are revision B's, synthesized from the patched copy of the frozen sources, and the checks that read RTL read that copy.
``make signoff`` runs the checks of both databases of both products, the reset-crossing, late-kit list and port-check capture tests with their bad inputs, and the comparison of their timing models with the flat timing (Timing models against the flat timing).

Reset-domain crossings
======================

``make reset-crossings`` reads the synthesized netlist and, for each reset pin, finds the registers that the pin clears or sets through its synchronizer and then every flip-flop, clock gate and macro pin that it does not clear but whose input it can change at its asynchronous assertion.
Such an element on another clock must be the first stage of a synchronizer, a flip-flop whose output feeds only flip-flops of its own clock.
One on the reset's own clock must match an entry of ``flow/reset_crossings.toml``, which gives the reason, and a clock gate that gates only registers that the reset clears is passed.
For the entry of the read-data gate in ``u_registers`` the check also proves, by evaluating every input combination of the gate's enable, that no register moving to its reset value can raise the enable, so the assertion of ``rst_n`` can stop a load of ``rdata`` but never start one.
An entry that matches nothing, a netlist cell without a Liberty view, an enable of more than 16 inputs and an assign statement in the netlist fail.
Reset-domain crossings are not judged by the sign-off command, whose crossing check covers clock domains.
``make reset-crossings-test`` runs the check on a small netlist of a register port whose response synchronizer the core reset clears at once (``tests/cases/reset_crossings/register_port_async_clear.v``), and passes only when it fails on ``reg_ack`` on ``reg_clk`` and on a read-data gate whose enable rises as the reset clears ``response``.

Late kit's list
===============

``make late-kit-list-test`` holds ``flow/late_kit_banned.txt`` to the kit's typical Liberty: every four-input cell whose family name starts with ``a`` or ``o`` and ends in ``oi`` or ``ai``, and whose output is low with every input asserted and high with every input released, must have its smallest drive in the list, and no other cell may stand there as a four-input AOI/OAI.
It also runs on the list as generated before ``a2bb2oi`` and ``o2bb2ai`` were matched (``tests/cases/late_kit/banned_without_bb.txt``), and passes only when that list fails on both families.

Revision B's metal-only ECO
===========================

Release 1.4 made revision B by a metal-only ECO on each product's late-kit database.
Its own checks (the patch-net check ``eco/revb_nets.py``, the proof of the rewired netlist, the patch paths of ``eco/revb_paths.tcl`` against ``eco/revb_compare.py``'s floors, and ``make revb-checks-test`` on ``tests/cases/revb``) are kept with the ECO's scripts and run at commit 3c5894f, and are not run on layouts synthesized from revision B's copy.

Spares at placement
===================

``make spares-check`` judges the first placement with spares before anything is routed: the sign-off command's early checks on the placed DEF, its equivalence and structure checks on the placed netlist, and the scan shift simulation above through every chain with the spare flip-flops in it.

Scan shift simulation
=====================

The check first traces the chains in the final netlist.
It follows every ``SCD`` pin back to the ``Q`` that drives it, through buffers and inverters, and each chain end to its port.
The port gates are found by their function, a two-input AND, NAND, OR or NOR (with or without one inverted input) that ANDs ``scan_mode``, not its complement, with the chain's data once every inversion is counted, because repair may remap them under other names.
In the layout of release 1.2, repair remapped the gate of ``scan_in[5]`` into a ``nor2b_2`` fed with the inverted ``scan_mode``, which the check first refused.
With ``scan_mode`` itself on that gate's inverted input (a gate that passes data only outside scan mode), the check fails with four misses, chain 5 among them.
Chain ``k`` must run from ``scan_in[k]`` to ``scan_out[k]``, and every scan flip-flop must lie on exactly one chain.
Chains 0 to 6 must be clocked by ``clk`` alone and chain 7 by ``reg_clk`` alone, with clock gates passed through.
Each traced length must equal the stitch report, and the positions of the reset synchronizer flip-flops are printed.

The simulation then runs the final netlist with the PDK's functional cell models at zero delay and the SRAM models, with four-state values from an unknown start.
Both clocks run at 40 ns, ``reg_clk`` 10 ns after ``clk``.
``rst_n`` and ``reg_rst_n`` stay high and ``scan_mode`` stays 1 throughout.

1. With ``scan_en`` at 1, each chain is fed its own 16-bit LFSR stream for the longest chain plus 64 cycles.
2. ``scan_en`` is 0 for one rising edge of each clock, the capture cycle.
3. With ``scan_en`` at 1 again, each chain is fed the complement of its stream for the same number of cycles.

From the cycle that equals a chain's length on, ``scan_out[k]`` must equal the bit that entered that many cycles earlier, with the chain's traced inversion applied.
The lengths are taken from the stitch report, so a netlist that differs from it fails the simulation as well as the trace.
Every flip-flop therefore holds the 64 compared bits in both polarities, and a reset during shift corrupts them (review finding R4).
A repeating pattern such as 0011 is avoided because it would hide a length error of a multiple of its period, and the streams differ between chains so that crossed chains are seen.

A monitor is bound into every SRAM macro model.
At each falling edge of each macro clock it samples ``csb0`` and ``csb1`` and the values that the model took at the rising edge before, and all of them must be 1 during shift and capture (review findings R4 and R8).
The number of monitored macros must equal the number of macros in the netlist.

The simulation runs at zero delay, so it shows the connections and the logic of shift and capture, while hold on the shift paths is left to the timing sign-off of the shift mode.
In a two-state Verilator build of a routed netlist of this flow, flip-flops on deeper clock branches took the new value of the flip-flop before them, which made chains 0 to 4 shift 5 to 23 flip-flops short.
The check therefore runs in the simulator with four-state values, in which every chain shifts at its stitched length.

Handoff latency
===============

The specification (Handoff) bounds the handoff at 9 cycles after the sweep's last detector read, which is the edge at which the bank macro samples the address of lag 128 of the last hypothesis.
The testbench holds each reset low for its minimum length, loads the code memory and ``DOPPLER`` of the ``workload`` case through the register port, and sets ``CONTROL.ENABLE``.
It then drives the case's first 256 samples as one burst, so that one sweep runs.
The SRAM monitor records the last rising edge of ``clk`` at which a bank macro has ``csb1`` low and ``addr1`` at 128.
The latency is the number of ``clk`` edges from that edge to the edge that raises ``handoff_valid``.
The handoff outputs must also equal candidate 0 of the reference model for that frame, so that the latency is measured on a correct sweep.

The check runs on the RTL and on the final netlist and prints ``latency N cycles`` for each.
It fails above ``LATENCY_LIMIT``, which holds that bound.

Starting utilization
====================

The floorplan DEF is read after the scan swap and macro placement.
The cell area is that of every standard cell in it except taps, fill, decap and antenna cells, from the LEF sizes, so it includes the scan flip-flops and the scan port gates.
The macro area is that of every block in it.
The core is the bounding box of the rows.

The utilization is the sum of both areas over the core area, and must be 46% within 0.5 percentage point.
The target is given to a whole percent, which is what the tolerance allows.
Snapping the core to the site and row grid moves the figure by less than 0.1 point, and the scan area is measured after the swap rather than estimated, so any larger difference means that the outline was not sized from the target.

Banned cells
============

The per-stage report gives the instance count and the number of instances that the late kit bans, at synthesis and after floorplan, placement, clock tree, routing and finishing.
Closure's repair may use only cells that both kits keep (review finding R9).
Every layout stage must therefore have no more banned instances than synthesis and no more than the stage before it.
A missing stage or an unparsed line fails.

Floorplan and scan
==================

``make check-floorplan`` holds the placed layout (``place.def`` of the flow) and the product's layout settings (``flow/bodensee_acq.mk`` or ``flow/bodensee_acq4.mk`` with the shared ``flow/config.mk`` that it includes) to the floorplan and scan targets of the specification.
It runs in CI after placement for both products, and its target is kept in the Makefile.
It prints one ``ok`` or ``MISS`` line per item and exits with 1 on a miss and with 2 when it cannot run.

The SRAMs are found by master and instance name.
The rows and the band come from the arrangement rule in ``flow/common.tcl``, the procedure that the macro placement and the pin plan use, so the check holds the layout to the same rule.
The ring stands at the west end of the centre band, the north row holds the first four banks (one fewer than there are, below five banks) and the south row ``u_held``, ``u_code`` and the other banks.
With ``SRAM_ARRANGEMENT = ring_north`` in the settings the ring heads the north row, 60 um from the west core edge, and the check then holds that gap.
The band lies between the halos of the two rows.

.. table:: Floorplan check

   ===============  ====================================================================================
   Item             Rule
   ===============  ====================================================================================
   settings         ``FLOORPLAN_UTILIZATION`` 46, ``FLOORPLAN_ASPECT`` 1.4, ``MACRO_HALO`` at least 20 um,
                    ``MACRO_CHANNEL`` and ``MACRO_STRIP`` at least 60 um, routing, clock routing and pin
                    layers met4 or below
   SRAMs            every macro is a known SRAM, with ring, held, code and 4 to 6 banks
   row macros       north R0 and south MX, inside the core, 60 to 66.9 um from the core edge, top edge
                    0.8 um above a multiple of 6.9 um, halo of at least 20 um on every side
   channels         at least 60 um and within one site of the even share that the core width leaves,
                    with a soft blockage across each
   ring in band     R0, top edge and halo as in the rows, halo inside the band, ``RING_WEST_GAP`` up to
                    ``RING_WEST_GAP + MACRO_CHANNEL`` from the west core edge, and at least
                    ``MACRO_CHANNEL`` clear between its halo and those of either row
   keep-out         no placed standard cell within 20 um of an SRAM
   outline          core wider than tall, aspect ratio within 5% of 1.4
   utilization      45.5% to 52%
   pin edges        ``clk``, ``rst_n`` and ``sample_*`` west, ``handoff_*`` east, ``reg_*`` and ``scan_*``
                    south, every west and east pin inside the band
   pins at ring     with the ring in the band, ``sample_*`` below its halo and ``clk`` and ``rst_n`` above
   south channels   ``reg_*`` between ``u_code`` and the next bank, ``scan_*`` between ``u_held`` and
                    ``u_code``
   pin layers       supply ports on met5 at both the west and the east edge, signal pins met4 or below
   wires            no signal wire or via above met4, read from the DEF's nets
   scan             every flip-flop a scan flip-flop, chain ``k`` from ``scan_in[k]`` to ``scan_out[k]``
                    with both ports gated by ``scan_mode``, chains 0 to 6 on ``clk`` and chain 7 on
                    ``reg_clk``, no chain ending on a synchronizer stage, every scan flip-flop on a
                    chain, ``scan_en`` through a buffer tree with at most 64 loads on the port net
   ===============  ====================================================================================

The same check runs on the routed ECO's DEF in ``make checks-eco``, where the wires item has routes to read.
Antenna diodes on a net are passed over when the scan chains and port gates are traced.

The utilization counts the placed standard cells without taps, fill and decap, plus the SRAMs, over the core.
Placement adds port buffers and repair to the floorplan's 46%, so the figure may rise to about 52%.
The floorplan's own figure is held to 46% by ``utilization-check``.

The floorplan hook also refuses an arrangement that does not fit.
It stops with FLW-0910 when an SRAM row is wider than the core that the utilization and aspect ratio give, and with FLW-0911 when the centre band is not tall enough for the ring and its channels.

SRAM port clocks
================

Every SRAM port has a clock gate of its own in its wrapper.
The macro registers its select at the rising edge of the port clock and accesses the array in the low phase after it, so an access stays open until the port clock rises with the select inactive.
The gate therefore passes each selected edge and the edge after it, and it is held open while the core is in reset (review row P1).

``rtl/acq_sram_port_check.sv`` holds two concurrent assertions and no logic, and each wrapper has one instance of it for each port, so every port of every macro is checked in every testbench run on the RTL.
Synthesis leaves no cell of it, and gate-level runs therefore carry no check.
The check is written in the RTL rather than bound from the testbench, because the sign-off command refuses a testbench that reaches inside the design.
It samples at the falling edge of ``clk``, where the port clock shows whether the gate passed the rising edge just before, and the select at the macro pins is the one that the macro takes at the next rising edge.

.. table:: Port clock rules

   ===========  ==========================================================  ==========================================
   Rule         Requirement                                                 Not applied
   ===========  ==========================================================  ==========================================
   closing      the ``clk`` edge after a selected port edge is also a       never, also in reset and scan
                port edge
   exact        a port edge with the select inactive follows a selected     the edge's test enable high, or ``rst_n``
                port edge                                                   low then or at one of the two falling
                                                                            edges before
   ===========  ==========================================================  ==========================================

The wrapper's ``rst_n`` is the core reset after its synchronizer.
The gates latch their test enable while ``clk`` is low, so the exact rule is waived for an edge by the value of ``scan_en`` before that rising edge, not at the falling edge where the rule is sampled: ``scan_en`` may fall in the high phase of the last shift cycle before a capture edge.
The hold-over flops are set while it is low, so the first edge after its release passes as well and is exempt from the exact rule.
A failure is reported with ``$error``, naming the instance, which fails the run in both simulators.
The assertions count no edges, so a run in which no port is selected is not told apart; every run of the testbench reads the code memory or the banks.

``make port-check-test`` runs the unchanged RTL in the four-state simulator (``workload``, ``reset_core`` and ``registers``), and then copies of it with one change each.
Every copy must fail with the expected message and without the other rule's message.
``make port-check-capture-test`` runs ``registers``, whose last step has such a capture cycle, on the RTL and on a copy of the check that is waived by ``scan_en`` at the falling edge, which must fail with the exact rule's message.

Timing models against the flat timing
=====================================

``make views-compare`` holds each hand-off timing model to the flat timing of its database, for func and shift at ss and ff, and ``eco-views-compare`` does the same for the ECO.
``make signoff`` runs both for both products.
The model is read as a cell in a wrapper with the block's ports, and the routed database as it is with the view's SPEF.
Both take the final SDC's port budgets with the clock at the clock port, the mode's case analysis, the port drivers and loads of func and the derates.
For each port, clock, check (setup and hold at an input, latest and earliest arrival at an output) and edge of the data, the worst slack of the model is compared with that of the flat timing.
The model's clock insertion is its clock pin's arrival plus the clock tree path at the pin's slew, derated as the constraints derate every delay, and it is compared with the flat tree's earliest and latest arrival at the registers that the ports reach.

A port group (sample, handoff, register port, resets, scan, and the insertion of each clock) fails when its largest difference leaves 20 ps either way, outside the range that ``flow/views_compare.toml`` allows it with a written reason.
An arc that stands on one side only fails, and so does a group that the mode times and that has no arc.
A missing table or model, an unread line or a model without clock tree paths fails the comparison as well.

Bad inputs
==========

Each test target passes only when its check fails on the bad input, and each was run and seen to fail there.
The outcomes are those of each target's last run.
``check-floorplan-test`` was run again on the checker of release 1.4, which judges 117 items of the bad floorplan.
``power-test`` as a whole last ran before the power build took a clock loop of its own (Power in the workload, release 1.1, Power report of release 1.3).
With that build its failing case was run by hand and stopped the workload at 1 us with 137 errors, but the target itself was not run again.

.. table:: Bad inputs

   ===========================  =================================================================  ==========================
   Target                       Bad input                                                          Outcome
   ===========================  =================================================================  ==========================
   ``scan-sim-test``            a copy of the final netlist in which a sed script, written at      trace and simulation fail
                                test time, swaps the ``SCD`` nets of two flip-flops (the 100th
                                and 500th plainly named ``SCD`` nets)
   ``latency-check-test``       a copy of the RTL with ``tests/cases/latency/delayed_handoff.      latency 10 cycles, fails
                                patch``, which raises ``handoff_valid`` two cycles later
   ``utilization-check-test``   ``tests/cases/utilization/wide_core.def`` (42.23%), beside         the first fails, the
                                ``on_target.def`` (46.00%), which must pass                        second passes
   ``banned-check-test``        ``tests/cases/banned/hold_repair.rpt``, in which the clock tree    fails
                                stage adds 1,704 banned delay cells
   ``check-floorplan-test``     ``tests/cases/floorplan/bad_place.def`` with ``bad_config.mk``,    52 misses, fails
                                a 5-lane floorplan at 1.56:1 with bank 0 and the ring mirrored,
                                the ring too far east and into the south row's halo, a 50.2 um
                                channel, pins on wrong edges or sides of the ring, a plain
                                flip-flop and no chains
   ``floorplan-fit-test``       ``tests/cases/floorplan/six_lanes.v``, the SRAMs of 6 lanes and    FLW-0910, the south row
                                a few cells, through the flow's floorplan hook at the flow's       needs 2,883.7 um of a
                                settings                                                           2,467.8 um core
   ``views-compare-test``       the five-lane base level's func model at ss with every value of    100.6 and 100.9 ps on
                                ``handoff_rearm``'s setup arc moved by -100 ps                     ``handoff_rearm``, fails
   ``views-compare-cases``      ``tests/cases/views``: a model table 100 ps optimistic on one      both fail, the matching
                                arc, and one without the arcs of ``reg_ack``, beside the           tables pass
                                matching tables
   ``acq4-arrangement-test``    the derivative placed with ``SRAM_ARRANGEMENT=ring_north`` on      12 misses, fails
                                the command line (the ring heading the north row), judged by
                                the derivative's own settings
   ``acq4-outline-test``        the derivative placed with ``OUTLINE_CELL_AREA=310574``, the       44.77% and 45.1%, both
                                five-lane block's cell area                                        fail
   ``port-check-test``          copies of ``acq_sram_256x32.sv`` with the hold-over term removed   closing rule fails in
                                from port 1's gate enable (``workload``), with the hold-over       ``workload`` and
                                flops reset to 0 (``reset_core``), and with port 0's enable tied   ``reset_core``, exact rule
                                to 1 (``registers``)                                               in ``registers``
   ``port-check-capture-test``  a copy of ``acq_sram_port_check.sv`` waived by ``scan_en`` at      exact rule fails in
                                the falling edge, in the capture cycle of ``registers``            ``registers`` on every
                                                                                                   port
   ``reset-crossings-test``     ``tests/cases/reset_crossings/register_port_async_clear.v``,       ``reg_ack`` on
                                a register port whose response synchronizer the core reset         ``reg_clk`` and the
                                clears at once                                                     read-data gate fail
   ``late-kit-list-test``       ``tests/cases/late_kit/banned_without_bb.txt``, the list           both families named,
                                without ``a2bb2oi_1`` and ``o2bb2ai_1``                            fails
   ``eco-banned-test``          ``tests/cases/banned/netlist_with_banned.v``, a netlist with       2 banned, fails
                                one ``a2bb2oi_1`` and one ``o2bb2ai_1``
   ``power-test``               the stage's netlist with ``handoff_valid`` loaded from a tie       the workload fails at
                                cell (``tests/cases/power/valid_stuck_high.tcl``)                  1 us, no report
   ===========================  =================================================================  ==========================

Power report
============

``make power`` reports the power of one layout stage in the testbench's sustained workload at tt_025C_1v80, so that a change to the RTL or the flow can be judged by its own gain, at placement first.
``POWER_LAYOUT`` names a layout folder laid out like ``build/flow`` (default the flow's own), and ``POWER_STAGE`` is ``place``, ``cts`` or ``final`` (default ``final``).
The stage's DEF is read as it is, and the target never runs the flow.
The report is ``build/power/STAGE/power.rpt``, and ``instances.tsv`` beside it holds every cell's power, kind and nets.

The netlist is written from the stage's DEF without taps, fill and antenna diodes.
The testbench runs its ``workload`` test on it at the period of ``constraints/grade.sdc`` with the PDK's functional cell models and the SRAM models, and traces every cell pin of the netlist into a SAIF file.
The run must end with ``BENCH PASS``.
The layout is then read with the typical cell Liberty and the SRAMs' typical Liberty, the functional-mode constraints and the workload's activity.
The scan ports are held at 0.

.. table:: Wires by stage

   =========  ===================================================================================
   Stage      Wires
   =========  ===================================================================================
   place      estimated from placement with the platform's layer RC (signals on met1, clocks on
              met3), as the flow estimates them
   cts        the same
   final      extracted by OpenRCX with the kit's nominal rules
   =========  ===================================================================================

The timer gives every pin that a clock reaches the full rate of that clock, whatever a clock gate does.
The clocks are therefore removed once the constraints are read, and every pin, clock pins included, takes the rate that the simulation saw.
Placement has no clock tree, so each clock sink is given a slew of 0.09 ns, the mean at the sinks of release 1.0's tree at tt.
The net from the clock port to the sinks has no driving cell at placement, and its switching power is not counted.

Classes
-------

The classes follow those of the sign-off power check, and add up to the total.

.. table:: Classes

   ==================  ================================================================================
   Class               Cells
   ==================  ================================================================================
   macros              every SRAM macro with its Liberty power, plus 5 mW assumed for each macro, as the
                       sign-off limits assume; the report gives both parts
   clock network       every buffer and inverter reached from ``clk`` or ``reg_clk`` before a sink, and
                       the switching power of each clock gate's output net
   sequential          flip-flops, and the internal and leakage power of the clock gates
   combinational       every other cell, hold and repair buffers included
   ==================  ================================================================================

Leakage is given as a figure of its own and is also contained in the classes.
The cells' internal, switching and leakage power must add up to the timer's own total within 0.2%.

Units
-----

A cell whose name carries a hierarchy belongs to that top-level instance (``u_detect``, ``g_lane[2].u_lane``, ``g_bank[0].u_bank``), and the unit's power is split into macro, flip-flops, clock gates and logic.
Synthesis flattens the names of combinational cells (``_28574_``), so such a cell is given to a unit by its connections.
Its outputs are followed through other unnamed cells and buffers to the flip-flops, clock gates and macros that they reach, and the cell goes to the unit that owns most of these.
A cell that reaches none goes to the unit that owns most of the registers that drive it, found the same way backwards.
The report states how many cells were placed each way.

Clock tree buffers, hold buffers (``hold*``), repair buffers (``rebuffer*``, ``load_slew*``, ``max_cap*``, ``input*``, ``output*`` and the like), the scan port gates and the antenna diodes have rows of their own.
A second table gives the hold and repair buffers again by the unit that they serve, found by connection.
The RTL's bank switch has no named register of its own, so its multiplexers go to the banks and clients whose registers they feed.

Clock network and SRAM clock pins
---------------------------------

The clock network is listed by cell type with count and power, the clock gates by cell type with count, and the sinks of each clock are counted.
The mean slew at the sinks is given as well.

For each SRAM macro the report gives the rate of ``clk0`` and ``clk1`` as edges per core clock cycle, and the power of those edges from the SRAM Liberty.
The Liberty charges every edge of a port clock the same energy, whether the port is selected or not (9.59 pJ on a 256x32 macro and 13.81 pJ on the 512x32 macro), so a port clock that runs at the core clock costs 1.53 mW and 2.21 mW.
A gated port clock shows as a rate below 1.

Failures
--------

The target stops with an error, and writes no report, on any of these:

- a missing DEF, Liberty or LEF file, or a cell without a Liberty cell,
- a testbench run that does not end in ``BENCH PASS``,
- more than 1% of the logic cells' connected pins without activity from the simulation,
- a core clock in the simulation more than 1% away from the period of the constraints,
- a class, the macros' Liberty part or the leakage at zero, no clock gate, no clock sink, or no clock buffer at ``cts`` or ``final``,
- an SRAM clock pin without simulated activity,
- a power line that cannot be read, or cells whose power does not add up to the timer's total.

``make power-test`` runs the target on a netlist whose ``handoff_valid`` register loads 1 on every edge from a tie cell (``tests/cases/power/valid_stuck_high.tcl``, applied when the netlist is written), and passes only when the workload simulation fails and no report is written.
The testbench checks its error count once a microsecond and stops once it has 30 errors, so the run ends at 1 us, and the test takes about as long as the Verilator build.
