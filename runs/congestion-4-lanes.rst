===================================
Global-route overflow at four lanes
===================================

The first complete run at four lanes (RTL bafb3fd) placed with setup slack of +0.53 ns at ss and built the tree at +0.67 ns, then stopped at global route with 12 overflowing gcell edges.
The congestion report put all of them on vertical edges of capacity 12 to 14, one track short, between x 1,260 and 1,460 um and y 520 to 890 um.
The nets there were the banks' read data (``p1_rdata``) crossing the centre band upright on met2, and the lanes' butterfly nets.

Spreading the cells did not help, because the read-data buses cross the band wherever the cells sit.
The routing reserve on met1 and met2 was then reduced step by step, which gave those layers the tracks that the crossing needed.

.. table:: Runs (ss func setup and ff hold slack in ns, overflow in gcell edges)

   ===  ===========================================  =====  =====  ========  ====================
   Run  Change                                       Setup  Hold   Overflow  Result
   ===  ===========================================  =====  =====  ========  ====================
   A    reserve 0.45/0.35/0.10/0.10 on met1 to met4  +0.71  +0.15  12        stopped at grt
   B    as A, placement density 0.45                 +0.22         19        reverted
   C    reserve 0.30/0.20/0.10/0.10                  +0.70         3
   D    reserve 0.25/0.15/0.10/0.05                                1         met2, ``p1_rdata``
   E    reserve 0.25/0.10/0.10/0.05                  +0.63  +0.15  0         routed, 0 violations
   ===  ===========================================  =====  =====  ========  ====================

Run E reached GDS with 0 router violations, 26,736 cells, 334,745 um2 of cell area and 1,985 banned cells, all from synthesis.
Its timing is the flow's own, with the kit's extraction rules read back through a SPEF.
An earlier clock report (run F) had read 0.50 ns of skew because the extracted wires never reached the timer, and the two changes made on that reading were withdrawn once the SPEF was read back (0.29 ns).
