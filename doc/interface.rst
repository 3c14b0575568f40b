=============================
Bodensee-ACQ interface
=============================

This document gives what is seen at the ports and registers of ``bodensee_acq``, fully enough to verify the block from them.
The five-lane block and the four-lane derivative ``bodensee_acq4`` have the same ports, registers and timing at the ports, and differ only in the lane count that ``IDENT`` reads (5 or 4) and in the sweep time that follows from it (17,019 and 19,626 cycles in the testbench's workload).
Revision B adds two registers on both products, ``CAND_STATUS`` and ``REVISION``, and differs from revision A in two more points at the register port: the core reset (Resets and the handshake) and the acknowledge of a ``CODE_DATA`` write, which comes three ``clk`` cycles later.
Both products are built as revision B.
The processing behind them is given in the Bodensee-ACQ specification.

Ports
=====

.. table:: Ports

   =========================  =====  ====  ===========  ==================================================
   Port                       Dir    Bits  Clock        Function
   =========================  =====  ====  ===========  ==================================================
   ``clk``                    in     1                  core clock, 90 MHz (80 MHz before release 1.2)
   ``rst_n``                  in     1     async        core reset, active low
   ``sample_valid``           in     1     ``clk``      a sample is present
   ``sample_first``           in     1     ``clk``      the sample is the first of a burst
   ``sample_i``               in     8     ``clk``      sample I, two's complement
   ``sample_q``               in     8     ``clk``      sample Q, two's complement
   ``handoff_rearm``          in     1     ``clk``      re-arm from the tracking loops
   ``handoff_valid``          out    1     ``clk``      one-cycle pulse, handoff values are new
   ``handoff_code_phase``     out    9     ``clk``      code phase referred to the burst's first sample
   ``handoff_doppler``        out    8     ``clk``      Doppler bin
   ``handoff_early``          out    24    ``clk``      magnitude squared at the lag before the peak
   ``handoff_prompt``         out    24    ``clk``      magnitude squared at the peak
   ``handoff_late``           out    24    ``clk``      magnitude squared at the lag after the peak
   ``handoff_exponent``       out    6     ``clk``      block exponent of the three values
   ``reg_clk``                in     1                  register-port clock, 25 MHz
   ``reg_rst_n``              in     1     async        register-port reset, active low
   ``reg_req``                in     1     ``reg_clk``  request, four-phase handshake
   ``reg_write``              in     1     ``reg_clk``  1 for a write, 0 for a read
   ``reg_addr``               in     8     ``reg_clk``  register number
   ``reg_wdata``              in     32    ``reg_clk``  write data
   ``reg_ack``                out    1     ``reg_clk``  acknowledge
   ``reg_rdata``              out    32    ``reg_clk``  read data, valid while ``reg_ack`` is high
   ``scan_en``                in     1                  scan shift enable, 0 in func
   ``scan_mode``              in     1                  scan mode, 0 in func
   ``scan_in``                in     8     ``clk``      chain inputs (chain 7 on ``reg_clk``)
   ``scan_out``               out    8     ``clk``      chain outputs (chain 7 on ``reg_clk``)
   =========================  =====  ====  ===========  ==================================================

Every input is sampled on the rising edge of its clock, and every output comes from a register clocked on the rising edge.
Handoff outputs and ``reg_ack`` and ``reg_rdata`` are reset to 0.

Sample port
===========

A sample is taken at a rising edge of ``clk`` with ``sample_valid`` high.
``sample_first`` marks the first sample of a burst and is ignored while ``sample_valid`` is low.
There is no backpressure.
Samples are dropped, counted and flagged as the specification's Overrun section states.

Handoff port
============

``handoff_valid`` is high for exactly one cycle per completed sweep.
The other handoff outputs change only at the edge that raises ``handoff_valid``, and hold their values until the next handoff.
``handoff_rearm`` is sampled at every rising edge of ``clk``; a high sample is a re-arm, with the effects and windows given in the specification's Re-arm and disable section.
A re-arm held high for several cycles acts as one long re-arm.

Register port
=============

Handshake
---------

The port is a four-phase request and acknowledge handshake on ``reg_clk``.

1. The requester drives ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``.
   It holds all four until it sees ``reg_ack`` high.
2. The block performs the access and raises ``reg_ack``.
   For a read, ``reg_rdata`` is valid from the edge that raises ``reg_ack`` until ``reg_ack`` falls.
   For a write, ``reg_rdata`` stays 0.
3. The requester drops ``reg_req``.
4. The block drops ``reg_ack``, and ``reg_rdata`` returns to 0, at the first ``reg_clk`` edge that samples ``reg_req`` low.
   The requester may raise ``reg_req`` again once it sees ``reg_ack`` low.

The block captures ``reg_write``, ``reg_addr`` and ``reg_wdata`` at the edge that accepts the request.
An access takes at most 16 ``reg_clk`` cycles from ``reg_req`` to ``reg_ack``, because the request and the response each cross a two-stage synchronizer.
For a request raised or held while a reset is low, the 16 cycles count from the rise of the later reset.
A read of an unused register number returns 0, and a write to one has no effect.

Resets and the handshake
------------------------

While ``reg_rst_n`` is low, or while the core is in reset as seen through the port's synchronizer, the port accepts no request and ``reg_ack`` stays low.

- A core reset (``rst_n`` alone) cancels a transfer that the block has not acknowledged by the third rising edge of ``reg_clk`` after ``rst_n`` falls.
  The requester still holds ``reg_req``, and the transfer is served again, on the reset state, after the core leaves reset.
  A write that was performed before the reset is then performed again.
- A core reset leaves a transfer acknowledged by that edge alone.
  It was performed before the reset, so a read returns the value from before the reset, and a write to ``CODE_DATA`` is in the code memory.
  ``reg_ack`` and ``reg_rdata`` stay as they are until ``reg_req`` falls, and the transfer is never served again.
- A register-port reset (``reg_rst_n`` alone) drops ``reg_ack``.
  A transfer in flight is either performed once in full or not performed at all, never in part.
  The requester must drop ``reg_req``, or hold it to have the transfer served again after the reset.
  A held request is then performed a second time when the first one was performed.

Registers
=========

Registers are 32 bits wide and addressed by register number.
Bits not listed read 0 and ignore writes.

.. table:: Register map

   ======  =================  ======  ===========================================================
   Number  Name               Access  Fields
   ======  =================  ======  ===========================================================
   0x00    ``IDENT``          RO      [31:16] 0xAC01, [7:0] ``LANES``
   0x01    ``CONTROL``        RW      [0] ``ENABLE``
   0x02    ``STATUS``         mixed   [0] ``BUSY`` RO, [1] ``PENDING`` RO, [2] ``OVERRUN`` W1C,
                                      [3] ``CONFIG_ERROR`` W1C, [5:4] ``PENDING_COUNT`` RO
   0x03    ``DOPPLER``        RW, C   [7:0] ``BASE``, [15:8] ``STEP``
   0x04    ``CODE_ADDR``      RW, C   [8:0] code memory word address
   0x05    ``CODE_DATA``      RW, C   [31:0] code memory word, see below
   0x06    ``DROPPED``        RO, WC  [15:0] dropped samples, saturating
   0x07    ``SWEEPS``         RO, WC  [15:0] handoffs raised, wrapping
   0x09    ``CAND_STATUS``    mixed   [0] ``NEW`` W1C, [1] ``MISSED`` W1C
   0x0A    ``REVISION``       RO      [7:0] revision, 1 on revision B and 0 on revision A
   0x10    ``CAND0_INFO``     RO      [8:0] code phase, [23:16] Doppler bin, [29:24] exponent,
                                      [31] valid
   0x11    ``CAND0_EARLY``    RO      [23:0] early
   0x12    ``CAND0_PROMPT``   RO      [23:0] prompt
   0x13    ``CAND0_LATE``     RO      [23:0] late
   0x14    ``CAND1_*``        RO      candidate 1, as candidate 0 (0x14 to 0x17)
   0x18    ``CAND2_*``        RO      candidate 2 (0x18 to 0x1B)
   0x1C    ``CAND3_*``        RO      candidate 3 (0x1C to 0x1F)
   ======  =================  ======  ===========================================================

Access C marks a configuration register.
A write to it while ``CONTROL.ENABLE`` is set or ``STATUS.BUSY`` is high is acknowledged, has no effect, and sets ``STATUS.CONFIG_ERROR``.
Reads of configuration registers are always served.
WC marks a counter that any write clears, and W1C a bit that a write of 1 clears.
All registers are 0 after a core reset, except the constants ``IDENT`` and ``REVISION`` and ``CAND_STATUS.NEW``, which is 1.

When an event and a register write meet in one cycle, a setting event wins over a write of 1 to ``OVERRUN``, ``CONFIG_ERROR``, ``NEW`` or ``MISSED``, and a clearing write wins over an increment of ``DROPPED`` or ``SWEEPS``.
The status registers take their events at these ``clk`` edges:

- A dropped sample sets ``OVERRUN`` and increments ``DROPPED`` at the second edge after the edge that samples it.
- ``SWEEPS`` increments at the edge that raises ``handoff_valid``.
- A frame counts in ``PENDING`` and ``PENDING_COUNT`` from the edge after the one that samples its last sample.
- An idle engine starts the sweep of a pending frame, and raises ``BUSY``, one edge after the frame becomes pending.

``STATUS.BUSY`` is high while a sweep runs or a lane, fill or detect has work in flight.
It falls within 8 cycles of a re-arm or of a clear of ``ENABLE``, unless a frame that a re-arm keeps starts a sweep.
``STATUS.PENDING`` is high while at least one frame is pending, and ``PENDING_COUNT`` gives their number (0 to 3).
A frame leaves the queue one edge after its sweep starts, although its ring blocks stay protected until its forward transform has finished.

``CODE_DATA`` writes go to the code memory at ``CODE_ADDR``, and reads return the word at ``CODE_ADDR``.
Both then increment ``CODE_ADDR``, wrapping from 511 to 0, so the memory is loaded with one write of ``CODE_ADDR`` and 512 writes of ``CODE_DATA``.
A refused write (access C above) does not increment ``CODE_ADDR``.
The code memory is not reset, and the next sweep after a core reset uses its contents.

The candidate registers hold the candidate list of the last completed sweep, best first, copied at the edge that raises ``handoff_valid``.
Entry 0 equals the handoff outputs.
The valid bit is set for each entry that the copy filled.

``CAND_STATUS`` tells software whether the candidate registers changed while it read them.

- ``NEW`` is set at every edge that raises ``handoff_valid``, and is 1 after a core reset, because the reset clears the valid bits and so replaces the list.
- ``MISSED`` is set at an edge that raises ``handoff_valid`` when ``NEW`` was 1 before that edge, that is when a copy replaced a list before software cleared its ``NEW``.
  It is 0 after a core reset.
- A write of 1 clears the bit, and a write of 0 leaves it unchanged.

``REVISION`` reads 1 on revision B.
On revision A both numbers are unused, so ``CAND_STATUS`` and ``REVISION`` read 0 there and writes to them have no effect.
A write to ``CAND_STATUS`` or ``REVISION`` is acknowledged with ``reg_rdata`` at 0, as every write.
A read of ``CAND_STATUS`` returns the flags as they stood before the edge that performs the read, which is also the edge at which a candidate read samples the candidate registers.

Requests that meet
==================

.. table:: Outcomes where requests meet on one address or resource

   ===========================================================  ===================================================================
   Case                                                         Outcome
   ===========================================================  ===================================================================
   Write to ``DOPPLER``, ``CODE_ADDR`` or ``CODE_DATA`` during  No effect, ``CONFIG_ERROR`` set, acknowledged as usual. The sweep
   a sweep or while enabled                                     and the code memory are unchanged.
   Register request during a core reset                         Not accepted until the core leaves reset. An unacknowledged
                                                                transfer is cancelled and served again after it.
   Register request during a register-port reset                Not accepted. ``reg_ack`` low. A transfer in flight is done
                                                                once in full or not at all.
   Samples during ``rst_n``, or while ``ENABLE`` is clear       Ignored, not counted.
   Sample into a protected block                                Dropped with the rest of its burst, counted, ``OVERRUN`` set.
   Re-arm during a sweep                                        Sweep aborted, pending frames discarded, no handoff for them.
   Re-arm in the cycles around a handoff                        A handoff raised at or before the re-arm's edge stands. No
                                                                handoff rises after the re-arm's edge for that sweep.
   Re-arm around a frame's last sample                          Discarded at or before the re-arm's edge, kept from 4 edges
                                                                after it, either in between.
   Candidate read while detect updates the list                 Reads return the registers of the last completed sweep. A read
                                                                at the edge of a handoff returns the old or the new entry, and
                                                                the four words of an entry may come from different sweeps when
                                                                a handoff falls between their reads.
   Write of 1 to ``NEW`` or ``MISSED`` at an edge that raises   The copy wins. ``NEW`` stays 1. ``MISSED`` is set when ``NEW`` was
   ``handoff_valid``                                            1 before that edge, and otherwise takes the write.
   Read of ``CAND_STATUS`` around a copy or a core reset        Returns the flags from before or after it. ``NEW`` reads 0 only
                                                                when a write of 1 to it was performed after the last copy and
                                                                the last core reset, so every candidate read performed after
                                                                that write and before the status read returned the same copy.
   ``ENABLE`` cleared during a sweep                            As a re-arm. ``BUSY`` falls within 8 cycles.
   Code memory read (``CODE_DATA``) during a sweep              Served. Fill reads the other port, so the sweep is unaffected.
   ===========================================================  ===================================================================
