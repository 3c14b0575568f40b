====
Runs
====

Each row is a run that decided something.
Setup is the worst slack at ss in func and hold the worst at ff, in ns, from the flow's own timing with extracted wires unless the row names a sign-off run.
Overflow counts gcell edges of global route, and DRC the router's violations.

.. list-table:: Runs
   :header-rows: 1
   :widths: 12 10 12 9 9 8 9 7 12 22

   * - Run
     - Commit
     - Stage reached
     - Setup
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area um2
     - Record
   * - lane sizing
     - 39b9d84
     - synthesis
     -
     -
     -
     -
     -
     -
     - lane-sizing.rst
   * - A (4 lanes)
     - bafb3fd
     - global route
     - +0.71
     - 0
     - +0.15
     - 12
     -
     -
     - congestion-4-lanes.rst
   * - E (4 lanes)
     - bafb3fd
     - GDS
     - +0.63
     - 0
     - +0.15
     - 0
     - 0
     - 334,745
     - congestion-4-lanes.rst
   * - G (5 lanes)
     - e04f192
     - global route
     - +0.56
     - 0
     -
     - 2
     -
     -
     - five-lanes.rst
   * - J (5 lanes)
     - aa2d27e
     - GDS
     - +0.82
     - 0
     - +0.13
     - 0
     - 0
     - 394,734
     - five-lanes.rst
   * - sign-off full1
     - aa2d27e
     - sign-off
     - pass
     -
     - pass
     -
     -
     -
     - signoff-first.rst
   * - K (46%)
     - 6666658
     - GDS
     - -0.89
     - -70.3
     - +0.14
     - 0
     - 0
     - 397,731
     - five-lanes.rst
   * - L (46%)
     - f9158fe
     - GDS
     - +0.86
     - 0
     - +0.12
     - 0
     - 0
     - 399,155
     - five-lanes.rst
   * - sign-off base
     - 9a17e59
     - sign-off
     - +1.018
     - 0
     - +0.108
     - 0
     - 0
     - 358,040
     - signoff-first.rst (SIGNOFF PASS)
   * - ECO
     - 28fde30
     - sign-off
     - +0.652
     - 0
     - +0.106
     - 0
     - 0
     - 373,229
     - eco.rst (the first ECO, section Antennas)
   * - clean make signoff
     - 9f858f4
     - sign-off, both variants
     - +1.018
     - 0
     - +0.108
     - 0
     - 0
     - 358,040
     - clean-signoff.rst
   * - outline-1 (1.4:1)
     - 8a76fe3
     - GDS
     - +0.80
     - 0
     - +0.13
     - 0
     - 0
     - 397,735
     - outline.rst
   * - sign-off outline-1 base
     - 8a76fe3
     - sign-off
     - +0.937
     - 0
     - +0.127
     - 0
     - 0
     - 356,254
     - outline.rst (SIGNOFF PASS)
   * - sign-off outline-1 eco
     - 8a76fe3
     - sign-off
     - +0.756
     - 0
     - +0.129
     - 0
     - 0
     - 370,660
     - eco.rst
   * - release make signoff
     - 91222eb
     - sign-off, both variants
     - +0.937
     - 0
     - +0.127
     - 0
     - 0
     - 356,254
     - release.rst (SIGNOFF PASS, both)
   * - power-1
     - 9f094d4
     - route (SRAM port gates alone)
     - +0.84
     - 0
     - +0.12
     - 1
     - 0
     -
     - power.rst (sign-off power only, 104.8 mW)
   * - power-2 first
     - 46132a2
     - global route
     - +0.26 at the tree stage
     - 0
     -
     - 2
     -
     -
     - the switch's owner terms crowd met2 in the band; density 0.55 and met2 reserve 0.05
   * - power-2
     - a83d43f
     - route
     - +0.74
     - 0
     - +0.13
     - 0
     - 0
     -
     - power.rst
   * - sign-off power-2 base
     - a83d43f
     - sign-off
     - +0.869
     - 0
     - +0.115
     - 0
     - 0
     - 346,746
     - power.rst (101.1 mW)
   * - sign-off power-2 eco
     - a83d43f
     - sign-off
     - +0.781
     - 0
     - +0.119
     - 0
     - 0
     - 361,702
     - eco.rst (103.7 mW)
   * - s0 (90 MHz start)
     - e3d03ef
     - route
     - +0.10
     - 0
     - +0.13
     - 0
     - 0
     -
     - speed.rst: 1.1's RTL and flow at 11.111 ns; 107.8 mW
   * - a3 to a7
     - 68e695e
     - tree stage
     - +0.53 to +1.05 at the tree stage
     - 0
     -
     -
     -
     -
     - speed.rst: synthesis margins, a5 taken
   * - b1
     - b192c4f
     - route
     - +0.05
     - 0
     - +0.13
     - 0
     - 0
     -
     - speed.rst: a lane's sums lost 1.09 ns to detours; 106.4 mW
   * - b2
     - b192c4f with repair at 0.8 ns
     - global route
     - +1.01 at the tree stage
     - 0
     -
     - 1
     -
     -
     - repair at 0.8 ns; one met3 edge over in lane 1
   * - b3
     - da7cd6a without the port hold margin
     - route
     - +0.26
     - 0
     - +0.10
     - 0
     - 0
     -
     - speed.rst: density 0.50; handoff_rearm binds
   * - b4
     - ecc0d5c
     - route
     - +0.82
     - 0
     - +0.11
     - 0
     - 0
     -
     - speed.rst: tree for depth and skew, port hold margin
   * - sign-off b4 base
     - ecc0d5c
     - sign-off (record)
     - +0.985
     - 0
     - +0.080
     - 0
     -
     - 338,240
     - speed.rst (105.62 mW)
   * - sign-off b4 eco
     - ecc0d5c
     - sign-off (record)
     - +0.617
     - 0
     - +0.072
     - 0
     -
     - 356,920
     - eco.rst (108.84 mW)
   * - acq4 synthesis
     - eec2560
     - synthesis
     -
     -
     -
     -
     -
     - 1,848,264
     - four-lanes.rst: 23,389 cells at four lanes, outline fixed from it
   * - acq4 a (ring north)
     - eec2560
     - global route
     - +0.54
     - 0
     -
     - 0
     -
     -
     - four-lanes.rst: tree skew 0.564 ns, first route 5,098 tracks over; not taken
   * - acq4 b (ring in band)
     - eec2560
     - global route
     - +0.75
     - 0
     - +0.15
     - 0
     -
     -
     - four-lanes.rst: tree skew 0.216 ns; taken as the rule
   * - acq4 c1
     - 2d647d2
     - route
     - +0.69
     - 0
     - +0.09
     - 0
     - 0
     - 324,349
     - four-lanes.rst: routed skew 0.245 ns, insertion 3.615 ns
   * - sign-off acq4 c1 base
     - 2d647d2
     - sign-off (record)
     - +0.773
     - 0
     - +0.094
     - 0
     -
     - 288,070
     - four-lanes.rst (92.16 mW)
   * - sign-off acq4 c1 eco
     - 2d647d2
     - sign-off (record)
     - +0.684
     - 0
     - +0.105
     - 0
     -
     - 303,460
     - eco.rst (94.96 mW, 9.58% changed)
   * - s1 (4 lanes, spares)
     - d5ee2b2
     - GDS
     - +0.69
     - 0
     - +0.08
     - 0
     - 0
     - 328,400
     - spares.rst: spare flip-flops in the tree, 637 buffers, 0.384 ns skew at the tree stage
   * - sign-off s5 acq4 base
     - 295683b
     - sign-off
     -
     -
     -
     - 0
     -
     -
     - spares.rst: clock check failed at four spare flip-flops, 225 ps at tt
   * - s8 (5 lanes)
     - b006aff
     - GDS
     - +0.78
     - 0
     - +0.14
     - 0
     - 0
     - 384,670
     - spares.rst: routed skew 0.333 ns; its ECO failed the clock check at late RC
   * - s8 (4 lanes)
     - b006aff
     - GDS
     - +0.63
     - 0
     - +0.00
     - 0
     - 0
     - 330,891
     - spares.rst: routed skew 0.307 ns, insertion 3.781 ns
   * - sign-off acq4 s8 base
     - b006aff
     - sign-off (record)
     - +0.884
     - 0
     - +0.002
     - 0
     -
     - 294,614
     - spares.rst: PASS, 92.81 mW
   * - sign-off acq4 s8 eco
     - b006aff
     - sign-off (record)
     - +0.667
     - 0
     - +0.097
     - 0
     -
     - 310,014
     - spares.rst: PASS, 95.64 mW, 9.35% changed
   * - sign-off acq4 s8 revb
     - d6944b2
     - sign-off (record)
     - +0.667
     - 0
     - +0.097
     - 0
     -
     -
     - revb.rst: PASS, 0 cells changed, 61 nets rerouted
   * - s9 (5 lanes)
     - d6944b2
     - GDS
     - +0.90
     - 0
     - +0.10
     - 0
     - 0
     - 387,577
     - spares.rst: routed skew 0.309 ns, insertion 4.182 ns
   * - sign-off s9 base
     - d6944b2
     - sign-off (record)
     - +0.857
     - 0
     - +0.104
     - 0
     -
     - 346,096
     - spares.rst: FAIL, electrical on one port net
   * - sign-off s9 eco
     - d6944b2
     - sign-off (record)
     - +0.581
     - 0
     - +0.107
     - 0
     -
     - 364,780
     - spares.rst: FAIL, 110.15 mW against 110
   * - sign-off s9 revb
     - d6944b2
     - sign-off (record)
     - +0.581
     - 0
     - +0.107
     - 0
     -
     -
     - revb.rst: FAIL, power goal as eco; 0 cells changed, 63 nets rerouted
   * - s10 (5 lanes)
     - working copy
     - sign-off power check
     -
     -
     -
     - 0
     -
     -
     - spares.rst: spares out of the rows for the tree; 106.51 mW at closure
   * - s11 (5 lanes)
     - 6b2a2ce
     - GDS
     - +0.61
     - 0
     - +0.10
     - 0
     - 0
     -
     - spares.rst: spares also out of the rows for legalization; 537 tree buffers, routed skew 0.340 ns, insertion 3.952 ns
   * - sign-off s11 base
     - 6b2a2ce
     - sign-off (record)
     - +0.790
     - 0
     - +0.105
     - 0
     -
     - 344,754
     - spares.rst: PASS, 106.36 mW
   * - sign-off s11 eco
     - 6b2a2ce
     - sign-off (record)
     - +0.615
     - 0
     - +0.095
     - 0
     -
     - 363,424
     - spares.rst: PASS, 109.59 mW, 9.48% changed
   * - sign-off s11 revb
     - 6b2a2ce
     - sign-off (record)
     - +0.615
     - 0
     - +0.094
     - 0
     -
     -
     - revb.rst: PASS, 0 cells changed, 62 nets rerouted
   * - acq4 with the five-lane spare steps
     - be4f22f
     - routed (experiment)
     - +0.74
     - 0
     - +0.07
     - 0
     - 0
     -
     - spares.rst: tree 571 buffers against 489, routed insertion 4.016 ns; derivative keeps s8
   * - release runs 1.4
     - 6b2a2ce (derivative base from 0e5163f)
     - sign-off (release)
     -
     -
     -
     -
     -
     -
     - release.rst: all six levels PASS
   * - views of release 1.4
     - 3cb165f
     - hand-off views
     -
     -
     -
     -
     -
     -
     - views.rst: 24 model comparisons pass; release 1.4's models missed on the scan arcs, the clock insertion and the resets
   * - clean make signoff
     - a3cf048
     - sign-off (clean clone)
     - +0.790
     - 0
     - +0.105
     - 0
     -
     -
     - release.rst: six levels PASS, own checks and 24 model comparisons pass, exit 0 in 1 h 58 min
   * - s12 (5 lanes)
     - e2d32bf's parent, working copy
     - GDS, ECO
     - +0.910
     - 0
     - +0.049
     - 0
     - 0
     -
     - repairs.rst: repairs in the frozen RTL; clock slew 266 ps at tt on two spare flip-flops (sign-off)
   * - s12 (4 lanes)
     - e2d32bf's parent, working copy
     - GDS, ECO
     - +0.650
     - 0
     - +0.129
     - 0
     - 0
     -
     - repairs.rst: slack and clock checks pass (sign-off)
   * - s13 (5 lanes)
     - e2d32bf
     - GDS, ECO
     - +0.835
     - 0
     - +0.082
     - 0
     - 0
     -
     - repairs.rst: group buffers share only within reach; passes (sign-off)
   * - s14
     - 6b8adda
     - GDS, ECO
     - +0.711
     - 0
     - +0.015
     - 0
     - 0
     -
     - repairs.rst: both products from revision B's copy, worst of four levels; clock slew 151, 159 and 167 ps at tt (sign-off)
   * - s15
     - 6b8adda with CTS_MAX_SLEW
     - GDS, ECO
     - +0.685
     - 0
     - -0.013
     - 0
     - 0
     -
     - repairs.rst: worst of four levels; clocks pass; derivative hold -0.013 ns at ff on handoff_rearm (sign-off)
   * - s16, s17 (4 lanes)
     - 6b8adda with hold margins
     - GDS, ECO
     - +0.955
     - 0
     - -0.001
     - 0
     - 0
     -
     - repairs.rst: 0.10 and 0.15 ns at the tree leave -0.001 ns (sign-off)
   * - s18
     - 294ab80
     - GDS, ECO
     - +0.686
     - 0
     - +0.091
     - 0
     - 0
     -
     - repairs.rst: a last hold round after global route; worst of four levels, slack and clock checks pass on all four (sign-off)
   * - clean make signoff s18
     - f8efad8
     - sign-off (clean clone)
     - +0.686
     - 0
     - +0.091
     - 0
     - 0
     -
     - repairs.rst: four levels PASS, record compared, own checks pass, netlists and DEF byte-identical, exit 0 in 55 min
