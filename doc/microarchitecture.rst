====================================
Bodensee-ACQ microarchitecture
====================================

This document gives the module structure of ``bodensee_acq`` and the timing contracts between its modules.
What the block does is given in the Bodensee-ACQ specification, and its ports and registers in the Bodensee-ACQ interface.

Modules
=======

.. table:: Modules

   =======================  ==========================================================  ===================
   Module                   Function                                                    Instances
   =======================  ==========================================================  ===================
   ``bodensee_acq``         top, wiring, memory wrappers, reset synchronizers           1
   ``acq_capture``          sample input registers, word packing, ring writes, frame    ``u_capture``
                            queue, protection, overrun
   ``acq_lane``             transform lane: address generation, stage control, block    ``g_lane[k].u_lane``
                            scaling, exponent
   ``acq_butterfly``        radix-2 butterfly for both transforms, rounding and shift   one per lane
   ``acq_twiddle``          quarter-wave twiddle table                                  one per lane
   ``acq_bank_switch``      bank port multiplexers and read-data return multiplexers    ``u_switch``
   ``acq_fill``             spectrum product, code addressing, Doppler shift            ``u_fill``
   ``acq_detect``           magnitude squared, maximum per hypothesis, candidate list   ``u_detect``
   ``acq_scheduler``        sweep control, hypothesis order, bank states, service       ``u_scheduler``
   ``acq_registers``        register file, code memory access, counters, snapshot       ``u_registers``
   ``acq_register_port``    ``reg_clk`` handshake, captured request, response           ``u_register_port``
   ``acq_handoff``          re-arm registers, flush, handoff output registers           ``u_handoff``
   ``acq_sram_256x32``      wrapper of sky130_sram_1kbyte_1rw1r_32x256_8                ``u_ring``, ``u_held``,
                                                                                        ``g_bank[b].u_bank``
   ``acq_sram_512x32``      wrapper of sky130_sram_2kbyte_1rw1r_32x512_8                ``u_code``
   ``acq_clock_gate``       wrapper of sky130_fd_sc_hd__sdlclkp_4                       in lanes, fill,
                                                                                        detect, capture
   ``acq_sync``             two-stage synchronizer                                      register path
   ``acq_reset_sync``       reset synchronizer with scan bypass                         ``u_core_reset``,
                                                                                        ``u_port_reset``
   =======================  ==========================================================  ===================

The macro inside each SRAM wrapper is the instance ``u_macro``.
Multi-lane signals are packed vectors, lane ``k`` at ``[W*k +: W]``.

Memory access contract
======================

Every client drives its memory requests from its own registers.
A request register loaded at edge ``t`` passes through the bank switch (combinational) and is loaded into the wrapper's input register at edge ``t+1``.
The macro samples it at edge ``t+2`` and, for a read, gives its data after the falling edge of that cycle.
The wrapper's output register takes the data at edge ``t+3``.
The data pass the return multiplexer and are loaded into the client's own input register at edge ``t+4``.
A write lands in the array at the falling edge after edge ``t+2``.

The wrapper loads its output register only after a read, so read data stay until the next read of that port.
The wrapper holds both chip selects inactive while ``scan_mode`` is high.
The chip-select registers are reset; addresses and data are not.

.. table:: SRAM wrapper ports (``acq_sram_256x32``; ``acq_sram_512x32`` has 9-bit addresses)

   ================  ====  ====  ===============================================
   Port              Dir   Bits  Function
   ================  ====  ====  ===============================================
   ``clk``           in    1     both macro clocks
   ``rst_n``         in    1     resets the chip-select registers
   ``scan_mode``     in    1     holds both chip selects inactive
   ``p0_select``     in    1     port 0 request
   ``p0_write``      in    1     1 write, 0 read
   ``p0_address``    in    8
   ``p0_wdata``      in    32
   ``p0_rdata``      out   32    port 0 read data (wrapper output register)
   ``p1_select``     in    1     port 1 read request
   ``p1_address``    in    8
   ``p1_rdata``      out   32    port 1 read data (wrapper output register)
   ================  ====  ====  ===============================================

.. table:: Memory ports and their clients

   =============  =====================================  ===================================
   Memory         Port 0 (read/write)                    Port 1 (read)
   =============  =====================================  ===================================
   ``u_ring``     capture writes                         lane 0, forward first stage
   ``u_held``     lane 0 writes, forward last stage      fill
   ``u_code``     register file (code load, read-back)   fill
   bank ``b``     owning lane, or fill on the service    owning lane, or detect on the
                  bank                                   service bank
   =============  =====================================  ===================================

Bank switch
-----------

``acq_bank_switch`` has no registers.
``lane_bank[3k +: 3]`` names the bank that lane ``k`` owns while ``lane_owns[k]`` is high, and ``service_bank`` names the bank of fill and detect.
The scheduler never gives one bank to two owners.
A lane's read data come from the port 1 output of its own bank, and detect's from the service bank's.

.. table:: ``acq_bank_switch`` ports (B = LANES + 1)

   ==========================  ====  ==============  =========================================
   Port                        Dir   Bits            Function
   ==========================  ====  ==============  =========================================
   ``lane_owns``               in    LANES
   ``lane_bank``               in    3 LANES
   ``service_bank``            in    3
   ``lane_read_select``        in    LANES
   ``lane_read_address``       in    8 LANES
   ``lane_read_data``          out   32 LANES
   ``lane_write_select``       in    LANES
   ``lane_write_address``      in    8 LANES
   ``lane_write_data``         in    32 LANES
   ``fill_write_select``       in    1
   ``fill_write_address``      in    8
   ``fill_write_data``         in    32
   ``detect_read_select``      in    1
   ``detect_read_address``     in    8
   ``detect_read_data``        out   32
   ``bank_p0_select``          out   B               port 0 is write-only for banks
   ``bank_p0_address``         out   8 B
   ``bank_p0_wdata``           out   32 B
   ``bank_p1_select``          out   B
   ``bank_p1_address``         out   8 B
   ``bank_p1_rdata``           in    32 B
   ==========================  ====  ==============  =========================================

Lane
====

A lane runs one transform after a ``start`` pulse and raises ``done`` for one cycle when its last write request has been issued.
``forward`` selects the forward transform, which only lane 0 runs.
In it the first stage reads the ring (``read_ring`` high, ``read_address`` is a ring word address) and the last stage writes the held memory (``write_held`` high).
Frame sample ``n`` lies in ring word ``(ring_base + (n >> 1)) mod 256``, low half for even ``n``, and the lane expands it to ``128 * (i + j q)``.
``first_shift`` is the first stage's shift.
``exponent`` is valid from ``done`` until the next ``start``.

Each butterfly takes two cycles.
Its two reads go out in consecutive cycles on the read port and its two writes in consecutive cycles on the write port.
The lane may leave at most one idle butterfly slot between stages.
A transform takes at most 2,080 cycles from ``start`` to ``done``, forward or inverse.
In the last forward stage the write of held address ``a`` is issued exactly ``a`` cycles after the write of address 0, which raises ``held_start`` for one cycle.
The pipeline from a read request to the matching write request stays under 120 cycles, because a butterfly of one stage depends on butterflies of the stage before that ran at least 128 cycles earlier.
A stage's shift is taken from the maximum of all outputs of the stage before, so the maximum must be complete when the first output of the next stage is rounded.

.. table:: ``acq_lane`` ports

   ===================  ====  ====  =====================================================
   Port                 Dir   Bits  Function
   ===================  ====  ====  =====================================================
   ``clk``              in    1     ungated clock; the lane gates its own
   ``rst_n``            in    1
   ``scan_en``          in    1     clock gate test enable
   ``flush``            in    1     abort: return to idle, issue no further request
   ``start``            in    1     pulse
   ``forward``          in    1     with ``start``
   ``first_shift``      in    2     with ``start``
   ``ring_base``        in    8     with ``start``, ring word of frame sample 0
   ``busy``             out   1
   ``done``             out   1     pulse
   ``exponent``         out   5
   ``held_start``       out   1     pulse, first write to the held memory
   ``read_select``      out   1
   ``read_ring``        out   1
   ``read_address``     out   8
   ``bank_read_data``   in    32    from the bank switch
   ``ring_read_data``   in    32    from ``u_ring`` port 1
   ``write_select``     out   1
   ``write_held``       out   1
   ``write_address``    out   8
   ``write_data``       out   32
   ===================  ====  ====  =====================================================

``acq_butterfly`` and ``acq_twiddle`` are the lane's own sub-modules, and their ports are the lane's choice.

Fill
====

Fill writes one bank after a ``start`` pulse, address ``a`` = 0 to 255 in order, one address a cycle.
It issues the held read of address ``a`` (port 1 of ``u_held``) and the code read (port 1 of ``u_code``) at ``start + 1 + a`` and the write of address ``a`` no earlier than ``start + 7 + a``.
``done`` is a one-cycle pulse in the cycle after the last write request was issued, and ``first_shift`` is valid from then until the next ``start``.

.. table:: ``acq_fill`` ports

   ========================  ====  ====  ===================================
   Port                      Dir   Bits  Function
   ========================  ====  ====  ===================================
   ``clk``, ``rst_n``,       in    1     as for the lane
   ``scan_en``, ``flush``
   ``start``                 in    1     pulse
   ``segment``               in    2     with ``start``
   ``doppler``               in    8     with ``start``
   ``busy``                  out   1
   ``done``                  out   1     pulse
   ``first_shift``           out   2
   ``held_read_select``      out   1
   ``held_read_address``     out   8
   ``held_read_data``        in    32
   ``code_read_select``      out   1
   ``code_read_address``     out   9
   ``code_read_data``        in    32
   ``write_select``          out   1
   ``write_address``         out   8
   ``write_data``            out   32
   ========================  ====  ====  ===================================

Detect
======

Detect reads the service bank, addresses 0 to 128, one a cycle from ``start + 1``.
It takes the hypothesis's values with ``start`` and raises ``done`` for one cycle once the hypothesis's candidate is in the list.
``sweep_start`` empties the list and takes the sweep's frame number and forward exponent.
When the hypothesis marked ``last`` is in the list, ``handoff_load`` is high for one cycle and the list holds the sweep's result.
The pipeline after the read is: wrapper output register, detect input register, two squaring stages, the hypothesis maximum, the score, and the insertion, whose register raises ``handoff_load``.
The handoff register follows, eight edges after the macro sampled the last address.

.. table:: ``acq_detect`` ports

   =======================  ====  ====  ============================================
   Port                     Dir   Bits  Function
   =======================  ====  ====  ============================================
   ``clk``, ``rst_n``,      in    1     as for the lane
   ``scan_en``, ``flush``
   ``sweep_start``          in    1     pulse
   ``sweep_frame``          in    2     with ``sweep_start``
   ``sweep_exponent``       in    5     ``E_fwd``, with ``sweep_start``
   ``start``                in    1     pulse
   ``hypothesis``           in    5     with ``start``
   ``doppler``              in    8     with ``start``
   ``exponent``             in    5     ``E_inv``, with ``start``
   ``last``                 in    1     with ``start``
   ``busy``                 out   1
   ``done``                 out   1     pulse
   ``read_select``          out   1
   ``read_address``         out   8
   ``read_data``            in    32
   ``handoff_load``         out   1     pulse
   ``cand_valid``           out   4
   ``cand_code_phase``      out   36    9 bits an entry, entry 0 best
   ``cand_doppler``         out   32
   ``cand_exponent``        out   24
   ``cand_early``           out   96
   ``cand_prompt``          out   96
   ``cand_late``            out   96
   =======================  ====  ====  ============================================

Capture
=======

Capture registers the sample port at the west edge and writes complete ring words through port 0 of ``u_ring``.
It keeps the pending queue (up to three frames, each with its number and first-stage shift) and the frame in forward transform, which ``frame_take`` moves out of the queue and ``forward_done`` releases.
``flush`` empties the queue and releases the frame in forward transform.
``dropped`` is high for one cycle per dropped sample.

.. table:: ``acq_capture`` ports

   =======================  ====  ====  ============================================
   Port                     Dir   Bits  Function
   =======================  ====  ====  ============================================
   ``clk``, ``rst_n``,      in    1     as for the lane
   ``scan_en``, ``flush``
   ``enable``               in    1     ``CONTROL.ENABLE``
   ``sample_valid``         in    1     port
   ``sample_first``         in    1     port
   ``sample_i``             in    8     port
   ``sample_q``             in    8     port
   ``ring_write_select``    out   1
   ``ring_write_address``   out   8
   ``ring_write_data``      out   32
   ``frame_pending``        out   1     the queue is not empty
   ``pending_count``        out   2
   ``frame_index``          out   2     head of the queue
   ``frame_shift``          out   2     head of the queue
   ``frame_take``           in    1     pulse
   ``forward_done``         in    1     pulse
   ``dropped``              out   1     pulse
   =======================  ====  ====  ============================================

Scheduler
=========

The scheduler starts a sweep when ``enable`` is high, ``flush`` low, it is idle and a frame is pending.
It takes the frame, starts lane 0's forward transform with bank 0 as its scratch bank, and pulses detect's ``sweep_start``.
Fill of hypothesis 0 starts four cycles after lane 0's ``held_start``.
On the forward ``done`` it pulses capture's ``forward_done`` and records ``E_fwd``.

It keeps the state of every bank (free, filled with hypothesis and shift, owned by lane ``k``, done with hypothesis and exponent) and hands filled banks to idle lanes in the order in which they were filled, the idle lane with the lowest index first.
The service (fill and detect on ``service_bank``) takes a done bank first, else a free bank while hypotheses remain to be filled.
Fill and detect start in the same cycle when both run, and the service ends when every unit that it started has raised ``done``.
The sweep ends when detect's ``done`` for the 32nd hypothesis arrives.
``flush`` returns every state to idle at once.

.. table:: ``acq_scheduler`` ports

   ==========================  ====  =========  ========================================
   Port                        Dir   Bits       Function
   ==========================  ====  =========  ========================================
   ``clk``, ``rst_n``          in    1
   ``flush``                   in    1
   ``enable``                  in    1
   ``doppler_base``            in    8
   ``doppler_step``            in    8
   ``busy``                    out   1          a sweep is running
   ``frame_pending``           in    1
   ``frame_index``             in    2
   ``frame_shift``             in    2
   ``frame_take``              out   1          pulse
   ``forward_done``            out   1          pulse
   ``lane_start``              out   LANES      pulses
   ``lane_forward``            out   1          with lane 0's start
   ``lane_first_shift``        out   2          with any start
   ``ring_base``               out   8          ``64 * frame_index``
   ``lane_done``               in    LANES
   ``lane_exponent``           in    5 LANES
   ``lane_held_start``         in    1          lane 0's
   ``lane_owns``               out   LANES
   ``lane_bank``               out   3 LANES
   ``service_bank``            out   3
   ``fill_start``              out   1
   ``fill_segment``            out   2
   ``fill_doppler``            out   8
   ``fill_done``               in    1
   ``fill_shift``              in    2
   ``detect_sweep_start``      out   1
   ``detect_sweep_frame``      out   2
   ``detect_sweep_exponent``   out   5
   ``detect_start``            out   1
   ``detect_hypothesis``       out   5
   ``detect_doppler``          out   8
   ``detect_exponent``         out   5
   ``detect_last``             out   1
   ``detect_done``             in    1
   ==========================  ====  =========  ========================================

``detect_sweep_start`` comes with lane 0's forward ``done`` (when ``E_fwd`` is known), before the first ``detect_start``.

Register path
=============

``acq_register_port`` runs on ``reg_clk``.
It accepts a request only in its idle state, with ``reg_req`` high, the core out of reset (``core_rst_n`` through an ``acq_sync`` on ``reg_clk``) and the synchronized response low.
It then captures ``reg_write``, ``reg_addr`` and ``reg_wdata`` into registers that have no reset, and raises ``request``.
When the synchronized ``response`` rises it loads ``reg_rdata`` from ``rdata`` (held data, stable while ``response`` is high), raises ``reg_ack`` and drops ``request``.
It holds ``reg_ack`` and ``reg_rdata`` until ``reg_req`` falls, whatever the core does, then clears them and waits for ``response`` to fall before it accepts again.
If the synchronized core reset falls before ``response`` is seen, it drops ``request``, waits for the core to leave reset and then accepts the held request again.
Its own state, ``request``, ``reg_ack``, ``reg_rdata`` and both synchronizers are reset by the synchronized ``reg_rst_n`` alone, so the core reset reaches the port only through ``u_core_sync``.

``acq_registers`` runs on ``clk``.
It synchronizes ``request`` with an ``acq_sync``, and on its rise performs the access with the held ``write``, ``address`` and ``wdata``, loads ``rdata`` (a register with no reset) and raises ``response``.
It drops ``response`` when the synchronized ``request`` falls.
Code memory reads and writes go through port 0 of ``u_code``.
A read of ``CODE_DATA`` raises ``response`` four cycles after the access, with the word in ``rdata``, and a write three cycles after it, once the edge that closes the write at the macro has passed.
An access needs ``idle``, a flip-flop that holds "no response and no code access waiting" and that the core reset clears, so the assertion of ``rst_n`` can stop a load of ``rdata`` but never start one.
This is revision B, from which both products are built.
Revision A's frozen RTL clears the response synchronizer with a third reset synchronizer (``u_bridge_reset``, asserted by ``rst_n`` at once), answers a code write at the access and has no ``idle`` (Bodensee-ACQ specification, Revision B).

.. table:: ``acq_register_port`` ports

   ================  ====  ====  ===================================
   Port              Dir   Bits  Function
   ================  ====  ====  ===================================
   ``reg_clk``       in    1
   ``rst_n``         in    1     synchronized ``reg_rst_n``
   ``core_rst_n``    in    1     raw ``rst_n`` port
   ``reg_req``       in    1
   ``reg_write``     in    1
   ``reg_addr``      in    8
   ``reg_wdata``     in    32
   ``reg_ack``       out   1
   ``reg_rdata``     out   32
   ``request``       out   1     to ``clk``
   ``write``         out   1     held
   ``address``       out   8     held
   ``wdata``         out   32    held
   ``response``      in    1     from ``clk``
   ``rdata``         in    32    from ``clk``, held
   ================  ====  ====  ===================================

.. table:: ``acq_registers`` ports

   ======================  ====  =====  ===================================
   Port                    Dir   Bits   Function
   ======================  ====  =====  ===================================
   ``clk``, ``rst_n``      in    1
   ``request``             in    1      from ``reg_clk``
   ``write``               in    1
   ``address``             in    8
   ``wdata``               in    32
   ``response``            out   1
   ``rdata``               out   32
   ``code_select``         out   1      port 0 of ``u_code``
   ``code_write``          out   1
   ``code_address``        out   9
   ``code_wdata``          out   32
   ``code_rdata``          in    32
   ``enable``              out   1
   ``doppler_base``        out   8
   ``doppler_step``        out   8
   ``busy``                in    1      OR of every unit's busy
   ``pending_count``       in    2
   ``dropped``             in    1      pulse
   ``handoff_fire``        in    1      pulse, copy the list now
   ``cand_*``              in           as detect's outputs
   ======================  ====  =====  ===================================

Handoff and flush
=================

``acq_handoff`` registers ``handoff_rearm`` at the east edge (``rearm_q1``), passes it through ``rearm_q2``, and drives ``flush`` from a third register, ``flush = rearm_q2 | ~enable``.
``flush`` fans out to capture, the lanes, fill, detect and the scheduler, which act on it at the next edge.
``handoff_fire = handoff_load & ~rearm_q1 & ~rearm_q2 & ~flush``.
On ``handoff_fire`` the handoff output registers load entry 0 of the list and ``handoff_valid`` rises for one cycle, and the register file copies the list.

Clock gating
============

Each lane, fill, detect and capture gates its own clock with an ``acq_clock_gate``, enabled while it has work in flight or a ``start``, ``flush`` or ``sweep_start`` is present, with ``scan_en`` as the test enable.
The scheduler, switch, register file, register port, handoff and the memory wrappers run on the free clock.
