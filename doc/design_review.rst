===========================
Bodensee-ACQ design review
===========================

The plan was reviewed before design work by readers who had only the requirements and the plan, in four readings: ordinary operation, limits and mode changes, the budgets, and an open reading.
A second reading of the plan and the requirements added S1 to S4.
A reading of the changed floorplan (the ring in the centre band at five lanes) added F1 to F4, and a reading of the specification's floorplan as built, by a reader with only the requirements and that section, added F5 to F9.
A reading of the power section of release 1.1, for operation, limits and mode changes, and budgets, added P1 to P4.
A reading of the speed-grade section of release 1.2 added G1 to G5, which that reading numbered S1 to S5.
A reading of the four-lane derivative of release 1.3, with the requirements, the plan, the project's records and the derivative's limits, added D1 to D4.
Each row gives the failing case, its severity, the fix now in the specification, and the test or run that covers it.

.. list-table:: Findings
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Register address and data budgeted at 20 ns on ``reg_clk`` but captured on ``clk``: ``reg_wdata`` had about -8.5 ns against the 12.5 ns crossing bound
     - high
     - Request, address and data captured in ``reg_clk`` registers, ``reg_ack`` and ``reg_rdata`` from ``reg_clk`` registers, only the handshake and held data cross
     - ``signoff run --early`` in both modes (sdc, constrained); crossings in the first full run
   * - R2
     - At 5 lanes a row of ring and four banks with 120 um channels needs 2,919 um in a 2,723 um core
     - high
     - Channels sized from the core width, at least 60 um; the outline set by utilization and aspect ratio alone, and at 5 lanes the ring moved into the centre band (F1 to F4)
     - Floorplan check in CI; the floorplan script's fit test (``make floorplan-fit-test``)
   * - R3
     - A back-to-back burst overwrites samples 56 to 127 of a frame before its forward transform reads them
     - high
     - Capture never writes a block of a pending frame or of the frame in forward transform; the sample and the rest of its burst are dropped, counted and flagged
     - Bench run ``test=overrun``
   * - R4
     - Reset synchronizer flops on the chains clear the domain mid-shift
     - high
     - ``acq_reset_sync`` passes the port reset through while ``scan_mode`` is high
     - Scan shift simulation through every chain with 0 and 1 in every flop
   * - R5
     - ``reg_ack`` rises 40 to 80 ns into a core reset for a transfer that the reset undid
     - high
     - Core reset seen by the register port through a synchronizer; no request accepted while the core is in reset; unacknowledged transfers cancelled and served again
     - Bench run ``test=reset_core`` with ``rst_n`` asserted in each cycle of a transfer
   * - R6
     - A lane takes the spare bank 14 cycles before fill finishes it and picks its shift from an incomplete maximum
     - medium
     - A lane takes a bank only after fill's done; schedule carries the waits
     - Workload run's ``FIGURE sweep_cycles``; bench run ``test=fullscale`` with the fillmax case
   * - R7
     - A code load straddles a sweep start, so hypotheses mix old and new code
     - medium
     - Code and Doppler writable only while disabled and idle; other writes acknowledged without effect and flagged
     - Bench run ``test=registers``
   * - R8
     - A capture cycle with ``scan_mode`` high and ``scan_en`` low writes a random word into a macro
     - medium
     - Wrappers hold both chip selects inactive while ``scan_mode`` is high; memories are not covered by scan
     - Scan shift simulation checks every chip select during shift and capture
   * - R9
     - Hold buffers picked by the flow are delay cells that the late kit bans and would spend most of the ECO's 10%
     - medium
     - Banned cells counted at every stage; closure's hold repair uses only cells that both kits keep
     - Banned-cell count in runs/ at each stage
   * - R10
     - Sample and handoff budgets in shift kept in ns rather than 45% and 65% of the 40 ns period
     - medium
     - Shift delays set from the shift period
     - ``signoff run --early`` in shift mode
   * - R11
     - Port 1's address pins lie on the port-0 face, so read addresses ran 460 um round each macro
     - medium
     - Bottom face toward the centre band (north R0, south MX); read data registered in the half cycle after the read
     - Floorplan check of orientation; placed and routed timing of each macro's reads (``make transport``)
   * - R12
     - The growth bound of a decimation-in-frequency stage was given as 1 + sqrt(2)
     - low
     - Text corrected to 2 sqrt(2); the shift rule still bounds outputs at 23,170
     - Bench run ``test=fullscale``; model assertion on every output
   * - S1
     - Two bursts whose true code phases differ by 128 samples report the same code phase, because the phase was segment and lag only
     - high
     - Each frame carries its number ``f``; the code phase is ``128 ((s - f) mod 4) + l``, referred to the burst's first sample
     - Model test of the two bursts; bench runs ``test=workload`` and ``test=rearm``
   * - S2
     - A core reset withdraws ``reg_ack`` during a live handshake and can repeat an acknowledged write at a reset address
     - high
     - The register port holds an acknowledged transfer until ``reg_req`` falls and never reissues it; only unacknowledged transfers are cancelled
     - Bench run ``test=reset_core``; protocol assertions on ``reg_ack``
   * - S3
     - The candidate list is cleared only by a re-arm, so a later sweep hands off an earlier frame's peak
     - high
     - The list is emptied at the start of every sweep
     - Bench run ``test=workload`` (frames with weaker peaks after stronger ones); model test
   * - S4
     - A register-port reset clears the captured address and data while the core samples them, so a wrong register can be written
     - medium
     - Captured write, address and data registers have no reset and load only on acceptance; the ``reg_rst_n`` minimum length covers the core finishing or dropping the request
     - Bench run ``test=reset_port`` with ``reg_rst_n`` at each point of a transfer
   * - F1
     - At 5 lanes there are 18 SRAM clock pins, not 16, and each lane and detect pick among six banks, while the floorplan text placed only lanes 1 to 3
     - medium
     - Counts written from ``LANES``: 2 x (``LANES`` + 4) clock pins, (``LANES`` + 1):1 multiplexers both ways, and a place for every lane
     - Clock report of the built design lists its SRAM clock pins (18, run ``outline-1``); transport report of every macro at placement and after routing
   * - F2
     - With the ring in the band, bank 0 stands in the north-west corner, about 3.0 mm Manhattan from detect at the east edge, against the 2.5 mm budgeted
     - medium
     - Transport budget derived for the chosen arrangement at ss (about 3 mm of buffered wire), checked at placement; the far client's multiplexer and register moved first, a register stage last
     - ``make transport`` at placement and after routing (worst read +6.68 ns over 1,162 um at placement, run ``outline-1``); ECO timing at the late kit's RC
   * - F3
     - Capture was placed both at the west edge and east of the ring, and lane 0 both east of the ring and below it, where the 520 x 220 um gap cannot hold lane 0, capture and the face registers
     - medium
     - Capture's logic and lane 0 east of the ring; the gaps above and below it hold only capture's input registers and the ring's face registers
     - Floorplan check of the ring's place and gaps; placed positions of each unit and the layout picture (run ``outline-1``)
   * - F4
     - The plan put ``csb1`` on the top face, while the LEF has ``addr0[7:1]``, ``csb0`` and ``web0`` on the west face and ``addr1[3:1]`` and ``csb1`` on the east face, so the ring's port 0 faces the core edge
     - low
     - Faces stated from the LEF; the ring in R0 with a 60 um gap at the west edge for capture's address and select registers, so that port 0 faces the sample pins and port 1 lane 0
     - Floorplan check of orientation and west gap; placed timing of the ring's writes (``make transport``)
   * - F5
     - The half-cycle read from ``dout1`` on the top face, which faces away from the band in both rows, was not budgeted, and goes round the macro: 657 um to the band's edge for the worst bit, more to registers in the band
     - high
     - Budget stated (about 5.6 ns for the macro's clock-to-output and up to about 1.6 mm of wire); rows kept, since the routed layout meets it with margin
     - ``make transport`` reports the half-cycle read of every macro (worst +2.794 ns routed, run ``outline-1``); sign-off slack
   * - F6
     - The handoff ports leave about 4 ns inside the block, and the re-arm at the east edge fans out to every lane, lane 0 about 1.7 mm away
     - high
     - No change of logic: the placer pulls the lanes and detect into the middle of the band; the port paths are reported beside the transport
     - ``make transport`` port rows (handoff inputs +1.946 ns, outputs +0.949 ns routed, run ``outline-1``); sign-off slack with the port budgets
   * - F7
     - The floorplan named no pin, tree or place for ``reg_clk`` and ``reg_rst_n``
     - medium
     - Both pins are with the register port in the channel east of ``u_code``; ``reg_clk`` has its own tree of drive 4 and up
     - Floorplan check of pin sides; clock report of ``reg_clk`` at every corner
   * - F8
     - Port 1's address was said to face east and north, while ``addr1[7:4]`` is on the bottom face; the 512x32 macro's faces (``clk0`` on the west face) were not given
     - low
     - Faces of both macros tabled from their LEFs and the text corrected
     - Placed timing of the ring's reads and writes (``make transport``)
   * - F9
     - The 6.9 um top-edge rule puts no pin on a met3 track (0.17 to 0.31 um off)
     - low
     - None: the rule is empirical, from the sign-off command's notes on flow traps, and is stated so; pins are reached off the tracks
     - Router and DRC deck clean at sign-off
   * - P1
     - A port's clock gate closes after the last selected edge, so the macro keeps its registered select and its low-phase access open (detect's last read of a pass against fill's next write to that address, the end of each inverse transform, the code memory's last read before a reload, and ``rst_n``, which would close the gates with an access open)
     - high
     - Each port's gate passes one more edge after the last selected one (a hold-over flop of the select at the macro pins), and the hold-over flop is set by the core reset, so the gate runs while the core is in reset
     - Assertions of ``rtl/acq_sram_port_check.sv`` on every port in every testbench run; ``make port-check-test`` (hold-over removed, hold-over not set by reset, gate always open, each seen to fail)
   * - P2
     - Closure at +0.40 ns leaves the ECO a setup repair whose cells count against the 10% and add power
     - medium
     - Closure keeps at least 0.6 ns of setup at ss in func by sign-off; the ECO budgets changed cells and power from that
     - ECO record (runs/eco.rst): script and sign-off figures, changed share, power of both variants
   * - P3
     - The clock-tree script moves every clock gate to the centre of its loads, so an SRAM port gate lands on the macro and is pushed to a face, often away from its clock pin
     - medium
     - Each SRAM port gate is found by query (a gate whose only load is a macro clock pin), placed beside its pin outside the nearer face and left out of the centring step
     - ``final_clocks_srams.rpt`` of the clock report: arrival, slew and skew of each SRAM clock pin at ss and ff, and the distance of its gate
   * - P4
     - A changed insertion delay moves the launch of the port registers against a chip whose tree was planned for 4.24 ns at ss and 1.54 ns at ff
     - medium
     - The new insertion is published as an integration change with the views, and the ports are checked against it at both corners
     - doc/integration.rst and the README give release 1.0's and 1.1's insertion; the views' timing at the ports

.. list-table:: Findings of the speed grade (release 1.2)
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - A closure at +0.3 ns leaves the ECO, whose script reads 0.38 to 0.49 ns less than sign-off after the swaps, a setup repair of the product ends near the limit, with few changes left under the 10% cap and little power under the goal
     - high
     - Closure keeps at least 0.6 ns of setup at ss in func by sign-off, as P2 set for release 1.1
     - ECO record at 90 MHz (runs/eco.rst, release 1.2): script and sign-off figures at each round, changed share, power of both variants
   * - G2
     - No lever saves power, and a tree capped at release 1.0's energy lets the tree draw 1.7 mW more than 1.1's, so closure lands near 110 mW and the ECO near 113 mW
     - high
     - The tree is capped at release 1.1's energy per cycle (10.5 mW at 90 MHz), and the recovery is planned from 108.1 mW to at most 106 mW at closure
     - Power by class and unit of each layout by the sign-off power check (runs/speed.rst, runs s0, b1, b4); power by sign-off at closure and after the ECO
   * - G3
     - Products accepted at +0.3 ns at placement lose the tree's skew and the routed wires and reach sign-off near zero
     - high
     - An end keeps at placement the closure margin, the skew target and the loss from placement to routing measured on the same ends in release 1.1; the tree and the paths are judged together at the tree stage
     - ``make endpoints``: worst ends by class at placement, the tree stage and routed for each run (runs/speed.rst)
   * - G4
     - Func port budgets as shares of the period give the block only 0.6 ns of the decimator's time and 0.878 ns of the loops'
     - high
     - Each mode binds the tighter of the stated delay and its share: func keeps 5.6 ns and 8.1 ns (5.511 ns and 3.011 ns inside), shift 45% and 65%
     - Sign-off port budgets in func and shift; the clock report's port registers against the mean (``final_ports.rpt``)
   * - G5
     - The cell ceiling of 78,000 with the command's size ratio of 1.5 lets synthesis reach three times the requirements' 39,000 cells
     - low
     - Not taken: the ceiling is twice the level's estimate, unchanged since release 1.0, and the macros' presence is held by the macro, layout and equivalence checks rather than by the cell count
     - None for release 1.2

.. list-table:: Findings of the four-lane derivative (release 1.3)
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - Shared synthesis, tree, repair and density settings re-judged on the derivative would change inputs of every five-lane stage and rerun a layout whose ECO has 130 changes left under the cap, and the five-lane outline area of 310,574 um2 inherited by the derivative gives a die of about 4.28 mm2, over the 4.2 mm2 goal
     - high
     - Each product has its own settings file (``flow/bodensee_acq.mk``, ``flow/bodensee_acq4.mk``) over the shared ``flow/config.mk``, its own build folder and make targets. The derivative's outline comes from its own synthesis (257,593 um2 of cells and scan). The lane count comes from each product's file list, and the five-lane netlist stays byte-identical to release 1.2's. The arrangement rule changed in a shared script, so both products were rebuilt; the five-lane layout came out byte-identical to release 1.2's
     - Netlist and layout comparison against release 1.2 (runs/four-lanes.rst); ``make acq4-outline-test`` (the five-lane outline area fails the utilization and floorplan checks); clean ``make signoff`` of release 1.3 for both products
   * - D2
     - At four lanes the ring heads the north row again under the specification's rule, with its port-0 face against the core edge, an arrangement that the plan had not described and whose paths were not compared with the five-lane one
     - high
     - Both arrangements were placed and built to global route. The ring in the centre band (the five-lane arrangement) gave the better tree (0.216 against 0.564 ns skew at ss), setup and first global route, so it is the rule for both products, written once in ``flow/common.tcl`` for the macro placement, the pin plan and the floorplan check, and in the specification (Floorplan). The other arrangement keeps the 60 um west gap and can be rebuilt with ``SRAM_ARRANGEMENT = ring_north``
     - runs/four-lanes.rst (both placements by class, tree, transport and congestion); floorplan check of the derivative's arrangement and ``make acq4-arrangement-test`` (the other arrangement fails it)
   * - D3
     - CI for one product took 24 minutes, and a second synthesis, flow, proof, early run and a second coverage and mutant draw would take it to about 45; four sign-off runs side by side were stopped by the out-of-memory killer in release 1.1
     - medium
     - Coverage and mutants run once, on the five-lane configuration; the derivative adds lock, design and bench, its flow through placement with the proof, the floorplan check and the early run, beside the five-lane flow at four threads each. ``make signoff`` runs two sign-off runs at a time, one product after the other
     - Measured CI time in the README; the clean ``make signoff`` of release 1.3
   * - D4
     - Power judged at placement by the project's own report, which does not run, would show the derivative's few mW of margin under 100 mW only at the end
     - medium
     - Power is judged by the sign-off power check on each routed candidate of the derivative
     - Power by class and unit of each routed candidate in runs/four-lanes.rst; power of both variants by sign-off

The reviewers found sound: macro area and the 4-lane outline, pin counts per edge, the half-cycle SRAM read (5.875 ns available), the handoff port budget (about 3.5 ns after uncertainty, setup and skew), the in-place dependency distance (128 slots or more in both orders), overlap-save lags and code addressing, bank ownership without deadlock, the handoff latency, and the IR estimate (under 10 mV at 110 mA against 54 mV).

For the power section the reader found sound: the Liberty charging every SRAM clock edge the same energy, 110 mW reachable from the idle port cycles with about 4 mW from the tree and registers, enable timing at the gates, scan with the gates' test enable, the half-cycle read, latency and sweep time, the late kit's list against the gates and clock buffers, and IR.

.. list-table:: Findings of spare cells and revision B (release 1.4)
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Each product's configuration fixes its design file, which names the frozen RTL and the locked bench, and an included file cannot override it. The ``revb`` level would then compare the revision-B netlist with revision A's RTL (the ``rtl`` check fails on ``rdata[0]`` at a read of 0x0A), and its bench, gate simulation, coverage and mutants would run the locked bench, which never touches 0x09 or 0x0A
     - high
     - The design file is a variable of each product's configuration (``design``), defaulting to the frozen one. ``make revb-src`` copies the frozen RTL, bench, model and cases, applies the patches of ``eco/revb`` and writes the copy's design file, and the ``revb`` level is run with ``-D design=`` that file in ``make signoff``, the release runs and CI
     - The sign-off reports of every level, whose design, bench, coverage and mutant checks run on the patched copy from which both products are now built; the CI steps ``function`` and ``acq4-function``
   * - E2
     - About 25 two-input gates of patch over two to five grid groups give patch nets of 300 to 600 um, on which drive-1 NOR2, AOI21, OAI21 and XOR2 spares pass their capacitance limit or the 1.5 ns slew limit at ss with the late kit's wire capacitance, and no driver may be resized or buffered afterwards
     - high
     - Combinational spares are drive 2 or more, each group has a ``buf_4``, and a cluster of seven groups stands at the read-data and register-port registers (split between them where they lie apart, as on the derivative). The patch's nets are read at ss with the late kit's capacitance before routing, against each driver's limit and 1.5 ns, and the check fails on a miss
     - ``patch_nets_check.rpt`` of each product's ECO in release 1.4 (runs/revb.rst, which also records the first mapping that failed it); the ``revb`` electrical check of release 1.4, at commit 3c5894f
   * - E3
     - The patch taken as the difference between two syntheses is thousands of cells, and an OR written as a new case of the read multiplexer loads ``wdata | 1`` on a write to 0x09 or 0x0A in the layout against ``wdata`` in the RTL
     - high
     - The patch is the hand-written gate list ``eco/revb/patch.txt`` against named nets of the eco database. The patched RTL ORs the status and revision bits into the read-data register's input after its write and code-data selection, gated by a read of their number, and the rewired netlist is proved equal to the patched RTL before routing
     - The proof of the rewired netlist and the ``revb`` equivalence and ``rtl`` checks of release 1.4 (runs/revb.rst, at commit 3c5894f); the bench run ``revision``, which writes 0x09 and 0x0A with ``NEW`` set and reads the code memory back
   * - E4
     - A core reset during the software's read procedure cleared ``NEW`` in the first draft, so the software took entry 0 of the old sweep and three empty entries as one list
     - high
     - ``NEW`` is 1 after a core reset, the interface says so, and the cluster holds flip-flops of both reset values
     - The bench run ``cand_status`` with ``rst_n`` falling during each read of the procedure
