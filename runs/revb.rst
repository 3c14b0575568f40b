=========================================================
Revision B by a metal-only ECO, release 1.4
=========================================================

Revision B (``CAND_STATUS`` and ``REVISION``, the specification's Revision B) is made on each product's late-kit database, the ``eco`` variant of run s11 (five lanes) and run s8 (four lanes) of the spares record (Spare cells in both products, release 1.4), by ``make revb`` and ``make acq4-revb``.
The five-lane figures below are run s11's; its earlier revision B on run s9, which passed all but the power goal of its ``eco`` level, is summed up under Sign-off.
No cell is added, removed, resized or moved: the patch rewires spare cells of the cluster and routes the nets whose pins changed.

The patch
=========

The patch is the hand-written gate list ``eco/revb/patch.txt``, read after each product's list of database nets (``eco/revb/nets_bodensee_acq.txt``, ``eco/revb/nets_bodensee_acq4.txt``), which names each net by a pin on it.
It has 34 cells: 30 gates, 4 buffers and the two flip-flops ``NEW`` (``sdfstp_1``, set by the core reset) and ``MISSED`` (``sdfrtp_1``).
The decodes of 0x09 and 0x0A (16 gates, with two ``o21ai`` as NOR2 and two ``mux2`` as AND2) stand at the register port's address registers, and the OR into the read-data register's D pins and the next state of ``NEW`` and ``MISSED`` (14 gates and the flip-flops) at the read-data register.
The four nets between the two parts (the reads of 0x09 and 0x0A and the two clearing writes) are driven by three ``buf_4`` and a ``buf_2``.

``eco/revb_map.tcl`` takes for each gate the free spare of its kind nearest to the pins of the net that the gate names with ``near=``, in the order of the list, moves the spare's inputs off its tie net, gives its output a new net ``revb_NAME``, and moves the D pins of ``u_registers.rdata[0]`` and ``rdata[1]`` onto the patch.
The used flip-flops keep their chain nets as outputs, so the chains are unchanged.

The five-lane block's write and write-data registers stand at the south edge, 500 um from the cluster, so its net list takes ``write``, ``wdata[0]`` and ``wdata[1]`` where the core's registers read them (``u_registers.code_write`` and ``doppler_base``), behind the buffers that carry them north.
The derivative takes them at the register port, where its decode groups stand.

.. table:: Spares used on the derivative, with their distance in um from the nearest address and read-data register

   ===================  ========  =============  ==========  ============  ===========================================================
   Spare                Cell      x, y um        To address  To read data  Pins
   ===================  ========  =============  ==========  ============  ===========================================================
   spare_c6_o21ai_0     o21ai_2   1678.3, 28.6   21          494           A1=address_7 A2=address_6 B1=high Y=upper_zero_a
   spare_c4_o21ai_0     o21ai_2   1655.3, 31.3   4           488           A1=address_5 A2=address_4 B1=high Y=upper_zero_b
   spare_c6_nand2_1     nand2_2   1686.6, 25.8   30          498           A=upper_zero_a B=upper_zero_b Y=upper_nonzero
   spare_c6_nor2_1      nor2_2    1681.5, 28.6   25          494           A=address_2 B=upper_nonzero Y=base_a
   spare_c6_nand2_0     nand2_2   1678.3, 25.8   22          496           A=base_a B=address_3 Y=base_n
   spare_c6_nor2_0      nor2_2    1680.6, 25.8   24          497           A=base_n B=write Y=read_base
   spare_c4_nand2_1     nand2_2   1654.8, 28.6   6           490           A=read_base B=address_0 Y=read_status_n
   spare_c4_nor2_1      nor2_2    1659.9, 28.6   6           491           A=read_status_n B=address_1 Y=read_status
   spare_c4_nand2_0     nand2_2   1651.2, 28.6   8           490           A=read_base B=address_1 Y=read_revision_n
   spare_c4_nor2_0      nor2_2    1657.2, 28.6   5           491           A=read_revision_n B=address_0 Y=read_revision
   spare_c6_inv_0       inv_2     1687.5, 28.6   30          495           A=write Y=write_n
   spare_c5_nor2_1      nor2_2    1628.6, 28.6   13          488           A=base_n B=write_n Y=write_base
   spare_c5_nand2_1     nand2_2   1625.4, 31.3   15          485           A=write_base B=address_0 Y=write_status_n
   spare_c5_nor2_0      nor2_2    1626.3, 28.6   15          488           A=write_status_n B=address_1 Y=write_status
   spare_c6_mux2_0      mux2_2    1684.8, 28.6   28          495           S=write_status A1=wdata_0 X=write_clear_0
   spare_c4_mux2_0      mux2_2    1668.2, 28.6   12          492           S=write_status A1=wdata_1 X=write_clear_1
   spare_c6_buf4_0      buf_4     1690.5, 28.6   33          496           A=read_status X=read_status_far
   spare_c4_buf4_0      buf_4     1658.3, 31.3   3           488           A=read_revision X=read_revision_far
   spare_c5_buf4_0      buf_4     1633.9, 31.3   11          486           A=write_clear_0 X=write_clear_0_far
   spare_c6_buf_0       buf_2     1688.2, 31.3   31          493           A=write_clear_1 X=write_clear_1_far
   spare_c3_a21oi_0     a21oi_2   1532.5, 564.4  529         11            A1=read_status_far A2=new B1=read_revision_far Y=status_0_n
   spare_c3_inv_0       inv_2     1525.6, 559.0  525         10            A=rdata_0 Y=rdata_0_n
   spare_c3_nand2_0     nand2_2   1524.7, 561.7  528         12            A=rdata_0_n B=status_0_n Y=rdata_0_patched
   spare_c1_a21oi_0     a21oi_2   1534.8, 534.5  499         11            A1=read_status_far A2=missed B1=rdata_1 Y=rdata_1_patched_n
   spare_c3_inv_1       inv_2     1527.0, 559.0  525         8             A=rdata_1_patched_n Y=rdata_1_patched
   spare_c3_nand2_1     nand2_2   1522.4, 561.7  528         14            A=write_clear_0_far B=rdata_load Y=keep_new
   spare_c0_a21oi_0     a21oi_2   1557.8, 537.2  498         8             A1=new A2=keep_new B1=handoff_fire Y=new_next_n
   spare_c1_inv_0       inv_2     1529.3, 537.2  503         6             A=new_next_n Y=new_next
   spare_c1_flop_set    sdfstp_1  1535.7, 539.9  504         6             D=new_next SET_B=core_reset Q=new
   spare_c1_nand2_0     nand2_2   1526.0, 534.5  501         6             A=write_clear_1_far B=rdata_load Y=keep_missed
   spare_c1_nand2_1     nand2_2   1530.7, 534.5  500         8             A=handoff_fire B=new Y=copy_missed_n
   spare_c0_nand2_1     nand2_2   1550.0, 537.2  499         9             A=missed B=keep_missed Y=missed_held_n
   spare_c0_nand2_0     nand2_2   1550.9, 542.6  504         5             A=copy_missed_n B=missed_held_n Y=missed_next
   spare_c3_flop_reset  sdfrtp_1  1533.0, 567.1  531         14            D=missed_next RESET_B=core_reset Q=missed
   ===================  ========  =============  ==========  ============  ===========================================================

.. table:: Spares used on the five-lane block (run s11)

   ===================  ========  =============  ==========  ============  ===========================================================
   Spare                Cell      x, y um        To address  To read data  Pins
   ===================  ========  =============  ==========  ============  ===========================================================
   spare_c4_o21ai_0     o21ai_2   1454.8, 523.6  11          58            A1=address_7 A2=address_6 B1=high Y=upper_zero_a
   spare_c2_o21ai_0     o21ai_2   1430.8, 515.4  6           42            A1=address_5 A2=address_4 B1=high Y=upper_zero_b
   spare_c4_nand2_1     nand2_2   1440.5, 520.9  5           47            A=upper_zero_a B=upper_zero_b Y=upper_nonzero
   spare_c4_nor2_1      nor2_2    1440.5, 523.6  7           45            A=address_2 B=upper_nonzero Y=base_a
   spare_c4_nand2_0     nand2_2   1435.9, 520.9  3           43            A=base_a B=address_3 Y=base_n
   spare_c4_nor2_0      nor2_2    1438.2, 520.9  3           45            A=base_n B=write Y=read_base
   spare_c2_nand2_1     nand2_2   1416.6, 515.4  6           30            A=read_base B=address_0 Y=read_status_n
   spare_c2_nor2_1      nor2_2    1417.0, 518.2  7           29            A=read_status_n B=address_1 Y=read_status
   spare_c2_nand2_0     nand2_2   1414.3, 520.9  10          25            A=read_base B=address_1 Y=read_revision_n
   spare_c2_nor2_0      nor2_2    1415.2, 512.7  8           31            A=read_revision_n B=address_0 Y=read_revision
   spare_c4_inv_0       inv_2     1444.6, 520.9  8           50            A=write Y=write_n
   spare_c1_nor2_1      nor2_2    1388.5, 518.2  35          14            A=base_n B=write_n Y=write_base
   spare_c1_nand2_1     nand2_2   1389.0, 515.4  34          16            A=write_base B=address_0 Y=write_status_n
   spare_c1_nor2_0      nor2_2    1386.2, 520.9  37          10            A=write_status_n B=address_1 Y=write_status
   spare_c4_mux2_0      mux2_2    1449.2, 518.2  7           56            S=write_status A1=wdata_0 X=write_clear_0
   spare_c2_mux2_0      mux2_2    1420.2, 520.9  6           30            S=write_status A1=wdata_1 X=write_clear_1
   spare_c4_buf4_0      buf_4     1436.1, 523.6  5           42            A=read_status X=read_status_far
   spare_c2_buf4_0      buf_4     1415.4, 523.6  11          24            A=read_revision X=read_revision_far
   spare_c1_buf4_0      buf_4     1384.6, 529.0  41          8             A=write_clear_0 X=write_clear_0_far
   spare_c4_buf_0       buf_2     1452.2, 518.2  6           58            A=write_clear_1 X=write_clear_1_far
   spare_c5_a21oi_0     a21oi_2   1347.1, 539.9  80          10            A1=read_status_far A2=new B1=read_revision_far Y=status_0_n
   spare_c5_inv_0       inv_2     1341.6, 542.6  86          8             A=rdata_0 Y=rdata_0_n
   spare_c5_nand2_0     nand2_2   1333.8, 548.1  95          3             A=rdata_0_n B=status_0_n Y=rdata_0_patched
   spare_c3_a21oi_0     a21oi_2   1346.2, 512.7  77          3             A1=read_status_far A2=missed B1=rdata_1 Y=rdata_1_patched_n
   spare_c5_inv_1       inv_2     1342.5, 545.4  86          6             A=rdata_1_patched_n Y=rdata_1_patched
   spare_c5_nand2_1     nand2_2   1340.7, 545.4  88          6             A=write_clear_0_far B=rdata_load Y=keep_new
   spare_c6_a21oi_0     a21oi_2   1376.1, 542.6  54          6             A1=new A2=keep_new B1=handoff_fire Y=new_next_n
   spare_c3_inv_1       inv_2     1340.7, 520.9  83          9             A=new_next_n Y=new_next
   spare_c5_flop_set    sdfstp_1  1355.4, 545.4  74          5             D=new_next SET_B=core_reset Q=new
   spare_c3_nand2_0     nand2_2   1331.0, 520.9  92          7             A=write_clear_1_far B=rdata_load Y=keep_missed
   spare_c3_nand2_1     nand2_2   1333.8, 520.9  89          9             A=handoff_fire B=new Y=copy_missed_n
   spare_c6_nand2_1     nand2_2   1356.8, 542.6  72          8             A=missed B=keep_missed Y=missed_held_n
   spare_c6_nand2_0     nand2_2   1359.1, 542.6  69          9             A=copy_missed_n B=missed_held_n Y=missed_next
   spare_c5_flop_reset  sdfrtp_1  1342.5, 548.1  87          3             D=missed_next RESET_B=core_reset Q=missed
   ===================  ========  =============  ==========  ============  ===========================================================

Patch nets before routing
=========================

Every net of the patch, and every database net that it loads anew, was read at ss on placement estimates with the late kit's wire capacitance, against its driver's capacitance limit in the ss Liberty and the 1.5 ns slew limit (``patch_nets_check.rpt``, by ``eco/revb_nets.py``).
The first mappings failed this check, which stopped them before routing:

- The derivative's first list had no ``near=`` and no buffers, and the nearest-spare rule spread the write decode over both parts of its split cluster.
  Ten nets missed: ``u_register_port.address[1]`` at 0.152 pF against 0.103 pF and 2.22 ns, ``address[2]``, ``write``, ``wdata[0]``, ``wdata[1]``, the ``NEW`` flip-flop's output at 2.11 ns, and four ``nor2_2`` and ``a21oi_2`` outputs of 1.76 to 2.43 ns, each running 500 um between the parts.
- The five-lane block's first mapping of the final list took ``write``, ``wdata[0]`` and ``wdata[1]`` at their registers' outputs, whose ``sdfxtp_1`` drivers then carried 0.142, 0.118 and 0.109 pF against 0.103 pF (2.07, 1.72 and 1.59 ns).

.. list-table:: Patch nets of the final mappings: count and the three nearest their limits
   :header-rows: 1
   :widths: 20 40 40

   * - Figure
     - ``bodensee_acq``
     - ``bodensee_acq4``
   * - nets judged, misses
     - 50, 0
     - 50, 0
   * - nearest the capacitance limit
     - ``_23490_`` (``rdata[1]``'s old D net, ``o21ai_0``), 82%, 1.221 ns
     - ``net3815``, ``handoff_fire`` (``buf_4``), 68%, 1.039 ns
   * - second
     - ``net2473``, ``handoff_fire`` (``inv_6``), 65%, 0.997 ns
     - ``revb_write_clear_1_far`` (``buf_2``), 67%, 1.013 ns
   * - third
     - ``address[0]`` (``sdfxtp_1``), 59%, 0.888 ns
     - ``revb_read_status_far`` (``buf_4``), 41%, 0.630 ns

The proof before routing
========================

The rewired netlist was proved equal to the patched RTL with the proof that CI runs on placed netlists, register by register, with ``scan_en`` held at 0 (``proof.log``).
The proof pairs registers by name, so its copy of the netlist names the two used spare flip-flops after the RTL's ``u_registers.candidate_new`` and ``candidate_missed`` (``eco/revb_proof_names.tcl``, from the ``register=`` of the gate list), and takes out the unused spare flip-flops with their chain links joined.
Both products' proofs ended EQUIVALENT (48 and 42 unused spare flip-flops taken out).
A first proof, before the unused spares were taken out, ended undecided on 42 registers without a partner, and a second, which let the checker accept unread registers, was refused by its job rules.

Routing
=======

``eco/revb_route.tcl`` removes the metal fill, destroys the wires of the nets whose pins changed, routes them again globally and in detail on met1 to met4, mends antennas with bridges alone (no diode may be added), and puts the fill back.
Filler cells and every other cell stay, and the grid's met5 and via4 are not touched, since signals end at met4.

.. table:: Routing of revision B

   ===============================  ================  =================
   Figure                           ``bodensee_acq``  ``bodensee_acq4``
   ===============================  ================  =================
   nets with changed pins           59                60
   nets with changed wires          59                60
   router violations at the end     0                 0
   antenna violations               0                 0
   ===============================  ================  =================

The router moved no neighbouring net on either product in the final routes; on run s9's five-lane database it had moved three, and an earlier route of the derivative's patch, on the same database before the final mapping, moved two.
Their wires are rerouted, not their connections.

Sign-off
========

The ``revb`` level of each product is run with the patched copy's design file (``-D variant=revb -D design=build/revb/design.json``), so its bench, gate simulation, coverage and mutants run revision B's bench on revision B's RTL, and its equivalence and ``rtl`` checks compare the layout with the patched RTL.
Its ``[frozen]`` table starts from the ``eco`` database and keeps ports, pins, pin order, outline, base layers and the clock tree, with met5 and via4 held; the corners are the late kit's.

.. table:: Sign-off of revision B against the ``eco`` level (runs s11 and s8)

   ====================================  =========================  =========================
   Figure                                ``bodensee_acq-revb``      ``bodensee_acq4-revb``
   ====================================  =========================  =========================
   verdict                               PASS, 30 passed            PASS, 30 passed
   setup at ss in func                   +0.615 ns (eco +0.615 ns)  +0.667 ns (eco +0.667 ns)
   setup / recovery at ss in shift       +2.176 / +1.295 ns         +2.325 / +2.137 ns
   hold                                  +0.094 ns                  +0.097 ns
   power in the workload                 109.59 mW (goal 110)       95.64 mW (goal 100)
   cells added, removed, resized, moved  0, 0, 0, 0                 0, 0, 0, 0
   nets rerouted (sign-off)              62                         61
   coverage, lines and branches          100%, 99.78%               100%, 99.78%
   mutants                               27 of 30, 18 of 20         27 of 30, 18 of 20
   worst path through the patch          +6.269 ns                  +6.199 ns
   ====================================  =========================  =========================

``make revb-compare`` holds each ``revb`` level to its floors: every path through the patch keeps at least 1.0 ns of setup at ss, and its worst setup at ss in func loses at most 50 ps against the ``eco`` level's (both products lose 0 ps).
The sign-off counts of rerouted nets are three and one more than the route's own counts (59 and 60), which compare wire lengths and segment counts only.
The five-lane sign-off runs are commit 6b2a2ce's, the derivative's commit d6944b2's on the same layouts as now, all with ``--record``.
In shift the recovery check of ``rst_n`` binds before setup on both products, and the derivative's shift figures come from its ``--release`` run on the same layout (Release 1.4, Release runs).

On run s9, the five-lane block's first attempt with spares, the ``revb`` level failed only its power goal, at the 110.15 mW of the ``eco`` level it was built on, with +0.581 ns at ss in func (0 ps lost), 63 nets rerouted, the patch's worst path at +6.244 ns and the patch adding 0.002 mW; its first run was stopped by the machine's out-of-memory killer with four sign-off runs side by side.
The first ``revb`` runs of both products, on run s8's layouts, failed their gate simulation: the new scan-mode test changed ``scan_mode`` on the falling edge, where the bench's checks sample ``scan_out``, and the stitched netlist showed a chain's value for that instant.
The bench patch now moves ``scan_mode`` a nanosecond after the edge.

What failed on the way
======================

- ``dont_touch`` on the spare gates stopped the first mapping (ODB-0370 at the first disconnect); the mapping lifts the hold while it moves a spare's pins and sets it again.
- The first derivative mapping and the first five-lane mapping broke the patch-net check (above).
- The first two proofs were undecided or refused (above).
