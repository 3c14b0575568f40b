=====================================
Bodensee-ACQ specification
=====================================

Bodensee-ACQ is the burst-mode ranging acquisition correlator of the laser-crosslink terminal modem.
It captures 8-bit I/Q detector samples in bursts, transforms each frame of 256 samples, multiplies the frame spectrum by the conjugate spectrum of a code segment shifted by a Doppler bin, transforms the product back and searches the correlation for peaks.
After a sweep of 32 hypotheses it hands the best peak to the tracking loops.

The block is one flat level named ``bodensee_acq``, implemented on sky130hd at 90 MHz at ss_100C_1v60 with five lanes and nine SRAM macros.
Releases 1.0 and 1.1 are the 80 MHz grade of the same function (see Speed grade).
From release 1.3 the same RTL also builds a four-lane derivative, ``bodensee_acq4``, with eight SRAM macros and an outline of its own, for terminals whose acquisition budget is the 22,000-cycle sweep (see Products).
Release 1.4 adds revision B of both products, two registers for the software that reads the candidate list, made then by a metal-only ECO. Revision B also repairs how the register port takes a core reset, and both products are laid out from its sources (see Revision B).
Ports and registers are given in the Bodensee-ACQ interface document.
The module structure and the timing contracts between modules are given in the Bodensee-ACQ microarchitecture document.
The bit-exact reference model (``model/acq_model.py``) implements this specification and is the reference for every arithmetic rule below.

Sizing parameter
================

``LANES`` (a parameter of the top, range 3 to 5, taken from the product's file list, see Products) sets the number of transform lanes.
There are ``LANES + 1`` banks, so the block holds ``LANES + 4`` macros.
The value is chosen at the first synthesis as the one whose placed cell count comes nearest 39,000.

.. table:: First synthesis at each lane count (run ``lane-sizing``)

   =====  ==========  =============  ===================
   Lanes  Macros      Synthesized    Placed (estimate)
   =====  ==========  =============  ===================
   3      7           18,117         about 20,300
   4      8           22,618         25,337 (placed)
   5      9           26,721         about 30,000
   =====  ==========  =============  ===================

``LANES`` is therefore 5 for the block.
The planned size of the block is the five-lane figure of the lane-sizing run: 26,721 synthesized cells, and about 30,000 placed cells at the 12% that placement added at four lanes (repair buffers and the scan gates at the ports).
The clock tree, hold buffers and antenna diodes come on top, so the closed layout holds about 33,000.
The requirements' estimate of about 39,000 was made for the planned four lanes of 4,500 cells each, while a lane synthesizes to about 4,300 and the other units to less than estimated.
No logic is added to reach it.

Products
--------

Each product takes its lane count from a package in its own file list, never from a define.

.. table:: Products

   =================  =====  =====  ======  =========================  ================================
   Product            Lanes  Banks  Macros  Design file, lane count    Layout settings
   =================  =====  =====  ======  =========================  ================================
   ``bodensee_acq``   5      6      9       ``design.json``,           ``flow/bodensee_acq.mk``
                                            ``rtl/acq_lanes_5.sv``
   ``bodensee_acq4``  4      5      8       ``bodensee_acq4.json``,    ``flow/bodensee_acq4.mk``
                                            ``rtl/acq_lanes_4.sv``
   =================  =====  =====  ======  =========================  ================================

The top module is ``bodensee_acq`` in both, with the same clocks, modes and ports, and software tells them apart by the lane count in the identification register.
Both layout settings files include the shared ``flow/config.mk`` and override it, so a value judged on one product's reports changes only that product.
The five-lane block's synthesized netlist is byte-identical to that of release 1.2.
The derivative's requirement is the sweep of 22,000 cycles at four lanes, which it meets with 19,626 cycles measured.

Normal operation
================

A sweep runs on one frame.
The engine starts a sweep when ``CONTROL.ENABLE`` is set, no sweep is running and a frame is pending.
Frames are swept in the order in which they complete.

1. Lane 0 runs the forward transform of the frame.
   Its first stage reads the frame from the ring memory and its last stage writes the held-spectrum memory.
2. For each hypothesis, fill writes a bank with the held spectrum times the conjugate code spectrum, rotated by the Doppler bin.
3. A lane takes a bank once fill has finished it and runs the inverse transform in place.
4. When a lane finishes, its bank passes to detect and to fill, and the lane takes the next finished bank.
5. Detect computes the magnitude squared of the valid lags, keeps the maximum of each hypothesis with its two neighbours and inserts it into a four-entry candidate list.
   After the last hypothesis the best candidate drives the handoff port for one cycle.

Hypotheses
----------

A sweep has 32 hypotheses ``h = 0 .. 31``.
Hypothesis ``h`` uses code segment ``s = h >> 3`` and Doppler index ``i = h & 7``.
Its Doppler bin is ``d = (DOPPLER.BASE + i * DOPPLER.STEP) mod 256``.
Hypotheses are filled in increasing order of ``h``.
The order in which they are transformed and detected follows the lanes and has no effect on the result.

Capture and the ring
====================

Bursts
------

A burst starts with a sample that has ``sample_first`` set and continues with each further cycle in which ``sample_valid`` is high.
Burst sample ``n`` is stored at ring position ``n`` (0 to 511), so every burst starts at position 0.
Two samples share a ring word: word ``w`` holds positions ``2w`` and ``2w + 1``.

.. table:: Ring word

   ========  ====================
   Bits      Content
   ========  ====================
   [7:0]     I of position 2w
   [15:8]    Q of position 2w
   [23:16]   I of position 2w + 1
   [31:24]   Q of position 2w + 1
   ========  ====================

A word is written when its odd sample arrives.
A lone even sample at the end of a burst is never written and belongs to no frame.
Samples are ignored, and not counted, while ``CONTROL.ENABLE`` is clear and until the first ``sample_first`` after the engine is enabled.
Writing 1 to ``ENABLE`` while it is set has no effect.

Frames
------

Frame ``f`` of a burst (``f`` = 0, 1, 2) holds burst samples ``128f`` to ``128f + 255``.
It completes, and becomes pending, when sample ``128f + 255`` is written.
A burst of 512 samples therefore gives three frames.
Each frame carries its number ``f``, which enters the code phase.

The ring is divided into four blocks of 128 positions.
Frame ``f`` covers blocks ``f`` and ``f + 1``.
A frame is protected from the moment it completes until its forward transform has finished, or until a re-arm or a disable discards it.

Overrun
-------

Capture never writes a block that a protected frame covers.
A sample that would be written there is dropped, and so is every later sample of the same burst, so that the burst forms no further frame.
Every dropped sample increments ``DROPPED`` (saturating at 65,535) and sets ``STATUS.OVERRUN``.
Samples beyond the 512th of a burst are dropped and counted in the same way.

The pending queue holds up to three frames.
This is enough, because a burst that finds any block protected loses the rest of its samples.

The burst spacing at which no sample is lost follows from the sweep time ``T`` (the longest sweep, see Schedule) and the forward transform time ``F`` (2,100 cycles at most).
The two spacings below hold only after a burst that found the engine idle, with no sweep running and no frame pending when its first frame completed.
A burst of 512 samples ending at cycle 0 forms frames at cycles -256, -128 and 0, which are swept one after another.
The next burst writes block ``k`` from cycle ``B + 128k``, where ``B`` is the start of that burst.
Block 0 is free after the forward transform of frame 0, block 1 after that of frame 1, and blocks 2 and 3 after that of frame 2, which ends at about ``2T + F``.
The next burst is therefore loss-free when it starts at least ``2T + F - 256`` cycles after the end of the 512-sample burst.
With the measured sweeps this is about 36,000 cycles (400 us at 90 MHz) for the five-lane block and about 41,100 cycles (457 us) for the four-lane derivative.
A burst of 256 samples or fewer forms at most one frame, and the next burst can start ``F + 128`` cycles after its end.

The frames of a burst that does not find the engine idle wait behind the earlier sweeps, and keep their blocks protected while they wait.
Each frame brings one sweep, so a train of bursts is loss-free when each burst starts at least ``3T`` after the start of the burst before it if that burst has 512 samples, and at least ``T`` after it if that burst has 256 samples or fewer.
This is 51,057 and 17,019 cycles (567 us and 189 us) for the five-lane block, and 58,878 and 19,626 cycles (654 us and 218 us) for the four-lane derivative.

Arithmetic
==========

Formats
-------

Samples are signed 8-bit I and Q.
Transform data are signed 16-bit I and Q in one 32-bit word, I in bits [15:0] and Q in bits [31:16].
Code spectra are signed 8-bit I and Q, two bins per word.

.. table:: Code memory word at address ``128 s + m``

   ========  ======================
   Bits      Content
   ========  ======================
   [7:0]     I of bin 2m, segment s
   [15:8]    Q of bin 2m, segment s
   [23:16]   I of bin 2m + 1
   [31:24]   Q of bin 2m + 1
   ========  ======================

Rounding
--------

All rounding is half up on an arithmetic right shift:
``rnd(z, n) = floor((z + 2^(n-1)) / 2^n)`` for ``n >= 1``, and ``rnd(z, 0) = z``.
Every product and sum before a rounding is exact.

Twiddle factors
---------------

The quarter-wave table has 65 entries, ``T[m] = floor(32767 * cos(pi * m / 128) + 0.5)`` for ``m = 0 .. 64``.
For ``k = 0 .. 127`` the cosine and sine are

- ``C[k] = T[k]`` and ``S[k] = T[64 - k]`` for ``k <= 64``,
- ``C[k] = -T[128 - k]`` and ``S[k] = T[k - 64]`` for ``k > 64``.

The forward transform uses ``W[k] = C[k] - j S[k]`` and the inverse ``W[k] = C[k] + j S[k]``.
A complex product ``v * W`` has the exact parts ``Re = vr Wr - vi Wi`` and ``Im = vr Wi + vi Wr``.

Block scaling
-------------

Each stage shifts its outputs right by ``sh`` = 0, 1 or 2 bits.
``sh`` is chosen from ``M``, the largest component magnitude ``max(|I|, |Q|)`` over all 256 inputs of the stage:
``sh = 2`` if ``M >= 16384``, ``sh = 1`` if ``M >= 8192``, and ``sh = 0`` otherwise.
The inputs of a stage other than the first are the outputs of the stage before.
The producer of a transform's input supplies the first stage's ``sh``: capture for the forward transform and fill for the inverse.
The block exponent ``E`` of a transform is the sum of its eight shifts (0 to 16).

A decimation-in-frequency stage grows a component by at most ``2 sqrt(2)`` and a decimation-in-time stage by at most ``1 + sqrt(2)``.
After the shift every input component is at most 8,192, so no output exceeds 23,170 and no butterfly can overflow.

Forward transform
-----------------

The forward transform is a radix-2 decimation-in-frequency FFT of 256 points, natural order in and bit-reversed order out.
Its input is ``x[n] = 128 * (i[n] + j q[n])`` for the frame's samples ``n = 0 .. 255``.
So its first-stage ``M`` is 128 times the largest sample component magnitude of the frame.

Stage ``t`` (0 to 7) has the span ``L = 128 >> t``.
For every address ``a`` with ``(a & L) = 0``, with ``b = a + L`` and the twiddle index ``k = (a mod L) << t``:

- ``u = x[a] + x[b]`` and ``v = x[a] - x[b]``, per component,
- ``y[a] = rnd(u, sh)`` per component,
- ``y[b] = rnd(v * W[k], 15 + sh)`` per component.

After stage 7 the held memory holds ``held[a] = X[bitrev8(a)]`` and the forward exponent ``E_fwd``.

Fill
----

For hypothesis ``(s, d)`` and every address ``a = 0 .. 255``, with ``c = code_s[(bitrev8(a) - d) mod 256]`` and ``h = held[a]``:

- ``P_I = h_I c_I + h_Q c_Q`` and ``P_Q = h_Q c_I - h_I c_Q``,
- ``bank[a] = rnd(P, 8)`` per component.

The result fits 16 bits.
The last forward stage has the span 1 and uses only ``W[0]``, and its inputs stay within the stage bound of 23,170, so a held component is at most 16,383 and a fill output component at most ``rnd(2 * 16,383 * 128, 8) = 16,383``.
Fill reports the first-stage ``sh`` of the inverse transform from the largest component magnitude of the 256 words that it wrote.
That shift is therefore 0 or 1 in operation, and the rule's level for 2 is never reached.

Inverse transform
-----------------

The inverse transform is a radix-2 decimation-in-time FFT of 256 points with the conjugate twiddles, bit-reversed order in and natural order out.
Stage ``t`` (0 to 7) has the span ``L = 1 << t``.
For every address ``a`` with ``(a & L) = 0``, with ``b = a + L`` and ``k = (a mod L) << (7 - t)``:

- ``p = x[b] * W[k]``, exact,
- ``y[a] = rnd(x[a] * 2^15 + p, 15 + sh)`` and ``y[b] = rnd(x[a] * 2^15 - p, 15 + sh)`` per component.

After stage 7 the bank holds the correlation ``r[l]`` at address ``l`` and the inverse exponent ``E_inv``.

Detection
=========

Lags
----

Code segments are 128 samples, zero-padded to 256 and transformed off the block.
The code memory holds, for each segment, the transform ``C[k] = sum c[n] exp(-j 2 pi k n / 256)`` over ``n = 0 .. 127``, unconjugated, in natural bin order, quantized to signed 8 bits with one scale for all four segments.
Fill applies the conjugate.
Doppler bin ``d`` then matches a carrier ``exp(+j 2 pi d n / 256)`` on the frame.
Overlap-save then makes lags 0 to 128 of each inverse transform valid.
Detect reads addresses 0 to 128 and searches lags 0 to 127, so that frames advancing by 128 cover every lag once.
A peak at lag ``l`` of segment ``s`` means that frame sample ``l`` lines up with the first sample of segment ``s``.

Maximum per hypothesis
----------------------

``m2[l] = r_I[l]^2 + r_Q[l]^2`` (unsigned, below 2^30).
The peak lag ``l*`` is the lag in 0 to 127 with the largest ``m2``, the lowest lag on a tie.
Its three values are

- ``early = m2[l* - 1] >> 6``, and 0 when ``l* = 0``, because lag -1 is not valid in the frame,
- ``prompt = m2[l*] >> 6``,
- ``late = m2[l* + 1] >> 6``, where lag 128 is valid.

Each value fits 24 bits.

Candidate list
--------------

Each hypothesis gives one candidate with the score ``m2[l*] * 4^E_inv`` (62 bits).
The list keeps the four best candidates of the sweep, best first.
A higher score ranks first, and on equal scores the lower hypothesis index.
Because this order is total, the list does not depend on the order in which hypotheses are detected.
The list is emptied at the start of every sweep and by a re-arm or disable.
It is copied to the candidate registers when the handoff is raised.

Handoff
-------

When all 32 hypotheses of a sweep are in the list, entry 0 drives the handoff outputs and ``handoff_valid`` is high for one cycle.
The outputs hold their values until the next handoff.

.. table:: Handoff values

   ======================  ==========================================================
   Output                  Value
   ======================  ==========================================================
   ``handoff_code_phase``  ``128 * ((s - f) mod 4) + l*``
   ``handoff_doppler``     ``d``
   ``handoff_early``       ``early``
   ``handoff_prompt``      ``prompt``
   ``handoff_late``        ``late``
   ``handoff_exponent``    ``E_fwd + E_inv``
   ======================  ==========================================================

The code phase refers to the burst's first sample.
Code sample ``128 * code_phase[8:7]`` (of the 512-sample code) lies at burst sample ``code_phase[6:0]``.
The frame number enters because frames start 128 samples apart and re-arm, overrun and short bursts remove frames that the loops can't see.
The magnitude squared of the correlation of the transform input (the samples times 128) with the stored code spectrum is ``value * 2^(6 + 2 * handoff_exponent)``, less 0.05% because the twiddles peak at 32,767 / 32,768 and less the rounding of each stage.
The candidate ``INFO`` register's exponent field is this exponent for its own entry.

The handoff is raised at most 9 cycles after the sweep's last detector read (the edge at which the bank macro samples the address of lag 128 of the last hypothesis).
The implementation takes 8.

Re-arm and disable
==================

``handoff_rearm`` high at a rising edge of ``clk`` is a re-arm.
A re-arm at edge ``n``

- cancels every handoff that would rise at edge ``n + 1`` or later for the sweep in progress,
- aborts the sweep in progress and discards every pending frame, which releases their ring protection,
- empties the candidate list (not the candidate registers).

A frame whose last sample is sampled at or before edge ``n`` is discarded.
A frame whose last sample is sampled at edge ``n + 4`` or later is kept and swept.
For edges ``n + 1`` to ``n + 3`` either outcome is allowed.
The burst in progress continues, and acquisition restarts with the next frame that completes.

Clearing ``CONTROL.ENABLE`` acts as a re-arm that lasts while the bit is clear.
While it is clear, capture ignores samples and no sweep starts.

A re-arm or disable also discards the frame of the sweep that it aborts.
No sample taken at edge ``n + 4`` or later is dropped for a discarded frame, although a burst that has already dropped a sample drops the rest of it (see Overrun).
``STATUS.BUSY`` falls within 8 cycles of a clear of ``ENABLE``, and within 8 cycles of a re-arm unless a kept frame starts a sweep.

Schedule and sweep time
=======================

The sweep time is counted from the later of the edge that samples a frame's 256th sample and the edge that raises the previous handoff, to the edge that raises this sweep's handoff.
The requirement is ``22,000 * 4 / LANES`` cycles.

A lane takes a bank only when fill has finished it, so that the first stage's shift rests on the complete maximum.
Lanes start 256 cycles apart in the first round, because fill writes one bank at a time.
Detect and fill of a returned bank take about 270 cycles, so from the second round the lanes settle 270 cycles apart.
The hypotheses go to lanes in the order in which the lanes become free, so the lanes that start first take the extra hypotheses.

.. table:: Sweep time estimate (cycles)

   ================================================  =======  =======  =======
   Item                                              3 lanes  4 lanes  5 lanes
   ================================================  =======  =======  =======
   Capture, start, forward transform with pipeline   2,100    2,100    2,100
   First fill, behind the last forward stage         30       30       30
   Start offset of the lane that finishes last       270      810      270
   Inverse transforms of that lane, 2,080 each       11       8        7
   Last detect and handoff                           280      280      280
   Total                                             25,560   19,860   17,240
   Requirement                                       29,333   22,000   17,600
   ================================================  =======  =======  =======

The inverse transform rows count 2,080 cycles per transform (22,880, 16,640 and 14,560).
The testbench measures the sweep time and prints it as ``FIGURE sweep_cycles N``.

Bank ownership
==============

Each bank is in one of four states: free, filled (with a hypothesis and its first-stage shift), owned by a lane, or done (holding a correlation).
Fill and detect work on one bank at a time, the service bank.
Detect reads a done bank while fill writes the next hypothesis into the same bank, in the same natural address order, at least four cycles behind detect's reads.
A same-address read and write in one cycle of a 1rw1r macro returns undefined data, which this distance avoids.
In the first round, and whenever no bank is done, fill writes a free bank.
At the end of a sweep detect reads the last done banks with no fill behind it.
One spare bank is enough at every lane count, because a lane that finishes waits for a filled bank (at most 14 cycles in the second round) rather than taking one that fill is still writing.

Speed grade
===========

From release 1.2 the block runs ``clk`` at 90 MHz (11.111 ns) at ss_100C_1v60 in func, which takes a sweep of 17,019 cycles from 213 us to 189 us.
Releases 1.0 and 1.1 are the 80 MHz grade (12.5 ns) of the same RTL function.
The period is one setting, ``func_clk_period`` in ``constraints/grade.sdc``, which the mode constraints, the layout's constraints, the crossing and reset bounds, the testbench runs of the make targets and the power report take, and ``design.json`` repeats it for sign-off.

The port delays are the neighbours' own, so they stay in ns, and each mode binds the tighter of the stated delay and its share of the period.
The uncertainty (375 ps setup, 50 ps hold) and the derates (5%, 10% on the SRAMs) are absolute, so every func budget inside the block shrinks by the same 1.389 ns.

.. table:: Port budgets in func at ss

   ==================  =============  =================  ==================
   Port                Stated delay   Inside at 90 MHz   Inside at 80 MHz
   ==================  =============  =================  ==================
   sample inputs       5.6 ns         5.511 ns           6.9 ns
   handoff inputs      8.1 ns         3.011 ns           4.4 ns
   handoff outputs     8.1 ns         3.011 ns           4.4 ns
   register port       20 ns          20 ns on reg_clk   20 ns on reg_clk
   ==================  =============  =================  ==================

In shift the sample port keeps 45% and the handoff port 65% of the 40 ns period, as before.
A layout closed at 90 MHz also meets 80 MHz with the budgets of release 1.0, because every internal path and every port path gains the same 1.389 ns there, and hold does not depend on the period.

Clocks and resets
=================

.. table:: Clocks

   ===========  =======  ==========  ========
   Clock        Port     func        shift
   ===========  =======  ==========  ========
   ``clk``      west     11.111 ns   40 ns
   ``reg_clk``  south    40 ns       40 ns
   ===========  =======  ==========  ========

The clocks are asynchronous to each other.
The register-port domain holds only the port's handshake and its captured request and response registers.
The register file, the memories and the whole engine are in the ``clk`` domain.

``rst_n`` resets the ``clk`` domain and ``reg_rst_n`` the register-port domain.
Each asserts asynchronously and is released through a two-stage synchronizer in its own domain.
The register port learns of a core reset through a two-stage synchronizer on ``reg_clk``, for its assertion as for its release, so the assertion of ``rst_n`` changes no input of a register on ``reg_clk`` but the synchronizer's first stage.

.. table:: Resets

   ===============  ============  ======================================================================
   Reset            Minimum low   What it does alone
   ===============  ============  ======================================================================
   ``rst_n``        200 ns        Clears the engine, the register file, the memories' control, the
                                  handoff outputs and the candidate registers. The code memory keeps
                                  its contents, and the next sweep uses them. The engine does not use
                                  the contents of the other memories again. A register transfer that
                                  is not acknowledged by the third ``reg_clk`` edge after ``rst_n``
                                  falls is cancelled and served again after the reset. One
                                  acknowledged by then completes its handshake unchanged.
   ``reg_rst_n``    320 ns        Clears the register port's handshake. ``reg_ack`` falls. A transfer
                                  is either done once in full or not at all. The engine runs on.
   ===============  ============  ======================================================================

The minimum lengths are set by what each reset must clear.
``rst_n`` must reach the register port through its synchronizer on ``reg_clk`` (three ``reg_clk`` periods, 120 ns) and then let the port drop its request (one more period).
200 ns gives five ``reg_clk`` periods and 16 ``clk`` periods.
``reg_rst_n`` must hold until the core has seen the request fall and dropped its response, which takes at most 12 ``clk`` periods (150 ns), and until that response has passed the port's synchronizer (two ``reg_clk`` periods, 80 ns).
320 ns gives eight ``reg_clk`` periods.

While ``rst_n`` is low, or within two ``clk`` edges after it rises, the sample and re-arm inputs are ignored.
``CONTROL.ENABLE`` is clear after a core reset, so no sample is taken until software sets it.
While either reset is low the register port accepts no request.
A request held across a reset is served after both resets are high.

Modes and scan
==============

.. table:: Modes

   ======  ===========  =============  ==========  ==============
   Mode    ``scan_en``  ``scan_mode``  ``clk``     ``reg_clk``
   ======  ===========  =============  ==========  ==============
   func    0            0              11.111 ns   40 ns
   shift   1            1              40 ns       40 ns
   ======  ===========  =============  ==========  ==============

Full scan uses eight chains.
Chains 0 to 6 are clocked by ``clk`` and chain 7 by ``reg_clk``, so no chain changes clock and no lockup latch is needed.
``scan_in`` and ``scan_out`` are gated by ``scan_mode`` at the ports, so functional mode sees constants there.
The reset synchronizers pass the port reset straight through while ``scan_mode`` is high, so shifting never resets a chain.
The SRAM wrappers hold both chip selects inactive while ``scan_mode`` is high, so neither shift nor capture writes a macro.
The memories are therefore not covered by scan.
Clock gates (``sky130_fd_sc_hd__sdlclkp``) stop idle lanes, fill, detect and capture, with ``scan_en`` as their test enable.

Floorplan
=========

The outline is a rectangle of 1.4:1, wider than tall, sized at RTL freeze so that the synthesized cells with scan plus the macros fill 46% of the core.
Utilization and aspect ratio alone set it, and the macro arrangement must fit inside.
The floorplan script stops with an error when a row of macros or the centre band does not fit, rather than change the outline.

.. table:: Outline at RTL freeze (five lanes, synthesis of commit aa2d27e)

   ===========================================  ==========================
   Item                                         Value
   ===========================================  ==========================
   Synthesized cells                            278,329 um2
   Scan flip-flops over plain ones              32,245 um2
   Macros (8 x 256x32, 1 x 512x32)              1,810,239 um2
   Core area at 46%                             4,610,463 um2
   Core (1.4:1, on the site and row grid)       2,541.04 x 1,814.24 um
   Die (10 um margin)                           2,561.28 x 1,836.00 um
   Die area                                     4,702,510 um2
   Utilization                                  46.0%
   Aspect ratio of the core                     1.40:1
   ===========================================  ==========================

The four-lane derivative's outline is fixed the same way from its own synthesis with release 1.2's settings (``OUTLINE_CELL_AREA`` in ``flow/bodensee_acq4.mk``), not from the five-lane block's cell area, which would give it a die of about 4.28 mm2.

.. table:: Outline of the derivative (four lanes, synthesis of release 1.3)

   ===========================================  ==========================
   Item                                         Value
   ===========================================  ==========================
   Synthesized cells                            228,738 um2
   Scan flip-flops over plain ones              28,855 um2
   Macros (7 x 256x32, 1 x 512x32)              1,619,526 um2
   Core area at 46%                             4,080,698 um2
   Core (1.4:1, on the site and row grid)       2,390.62 x 1,708.16 um
   Die (10 um margin)                           2,410.86 x 1,729.92 um
   Die area                                     4,170,595 um2
   Utilization                                  46.0%
   Aspect ratio of the core                     1.40:1
   ===========================================  ==========================

Macros
------

The macros stand in two rows along the north and south edges, with a strip of 60 um between each row and the core edge, and a halo of 20 um round every macro.
The faces of the macros carry these pins (from their LEFs, unrotated):

.. table:: SRAM pin faces

   ======  ==================================================================  ==============================================================
   Face    256x32                                                              512x32
   ======  ==================================================================  ==============================================================
   bottom  ``clk0``, ``din0``, ``dout0``, ``wmask0``, ``addr0[0]``,             ``din0``, ``dout0``, ``wmask0``, ``addr0[1:0]``, ``addr1[8:7]``
           ``addr1[7:4]``
   west    ``addr0[7:1]``, ``csb0``, ``web0``                                  ``clk0``, ``addr0[8:2]``, ``csb0``, ``web0``
   east    ``addr1[3:1]``, ``csb1``                                            ``addr1[6:2]``, ``csb1``
   top     ``clk1``, ``dout1``, ``addr1[0]``                                   ``clk1``, ``dout1``, ``addr1[1:0]``
   ======  ==================================================================  ==============================================================

The north row is unrotated (R0) and the south row mirrored (MX), so that every bottom face looks into the centre band, where the write and read-address registers sit.
Read data leave at the top face and are registered in the half cycle after the read, which costs them the way round the macro, since met1 to met4 are blocked over it.
The half cycle (5.556 ns less uncertainty and derates, about 4.9 ns) must hold the macro's clock-to-output and up to about 1.6 mm of wire, and ``make transport`` reports it for every macro.
Each top edge is set 0.8 um above a multiple of 6.9 um.
The rule is empirical and comes from the sign-off command's notes on flow traps (``signoff help closing``, section sky130hd at size), where this alignment routed and offsets of 2.5 and 3.6 um overflowed.
It places no pin on a track, and the router reaches the pins off the tracks.

The arrangement rule is the same for both products.
The ring stands at the west end of the centre band, unrotated, beside the sample pins.
The north row holds the first four banks (one bank fewer than there are, below five banks), and the south row ``u_held``, ``u_code`` and the other banks.
Channels are sized from the core width and must be at least 60 um.
The ring's clients are capture, which writes port 0, and lane 0's forward pass, which reads port 1.
In R0 port 0's address and selects face west and its write data south, towards the sample pins.
Port 1's address lies on the east face and at the east end of the bottom face, and its read data on the top face, on the side of lane 0.
A gap of 60 um between the core's west edge and the ring (its halo and 40 um of rows) holds capture's address and select registers beside the west face.
The rule is written once, in ``flow/common.tcl``, which the macro placement, the pin plan and the floorplan check share.

Up to release 1.2 the ring headed the north row while that row still fit the core width, which it did not at five lanes (five 256x32 macros with their channels and halos need 2,679 um against 2,541 um).
At four lanes it fits again (2,179 um with the 60 um gap against 2,391 um), so both arrangements were placed and built to global route (runs/four-lanes.rst).
With the ring in the band the derivative's tree had 0.216 ns of skew and 3.608 ns of insertion at ss, against 0.564 ns and 3.857 ns with the ring in the north row, setup at global route was 0.2 ns better and the first global route overflowed 3 tracks against 5,098.
The ring's own paths kept more than 2.9 ns of slack either way.
The rule therefore keeps the ring in the band at every lane count, which leaves the five-lane arrangement as it was.
``SRAM_ARRANGEMENT = ring_north`` rebuilds the other arrangement for comparison.

.. table:: Arrangement at five lanes (flow run ``outline-1``)

   ============  ==========================================  ===========  ==========
   Place         Macros, west to east                        Orientation  Channels
   ============  ==========================================  ===========  ==========
   north row     banks 0, 1, 2, 3                            R0           193.7 um
   south row     ``u_held``, ``u_code``, banks 4, 5          MX           126.0 um
   centre band   ``u_ring``, 60 um from the west core edge   R0           --
   ============  ==========================================  ===========  ==========

.. table:: Arrangement at four lanes (derivative, flow run ``c1``)

   ============  ==========================================  ===========  ==========
   Place         Macros, west to east                        Orientation  Channels
   ============  ==========================================  ===========  ==========
   north row     banks 0, 1, 2, 3                            R0           143.5 um
   south row     ``u_held``, ``u_code``, bank 4              MX           353.7 um
   centre band   ``u_ring``, 60 um from the west core edge   R0           --
   ============  ==========================================  ===========  ==========

The centre band is 832 um tall between the rows' halos at five lanes and 729 um at four.
The ring and its halo take 438 um of it, centred, which leaves 197 um above and below at five lanes and 142 um below and 149 um above at four.

Pins and logic
--------------

The sample pins sit on the west edge below the ring, beside its write data face, and ``clk`` and ``rst_n`` on the west edge above it.
The register port pins, ``reg_clk`` and ``reg_rst_n`` among them, are on the south edge in the channel east of ``u_code`` (towards bank 4), beside the register port and its synchronizers.
The handoff pins sit on the east edge within the band.
The scan pins are in the channel between ``u_held`` and ``u_code``.
Pins are on met2 to met4.

The placer puts the logic in the band by its connections, without fences.
Capture's registers and the ring's write registers sit in the gap below the ring, and the ring's read registers above it.
Lane 0 lies east of the ring, fill above the code memory, lanes 1 to 4 in the middle of the band under banks 1 and 2, and detect, handoff and the registers above bank 4.
The banks' own registers gather in the middle of the band too, near their many clients, and not beside their macros.
The run record of the outline gives the placed position of each unit.
The soft blockages over the row channels keep the placer out of their mouths.

Transport
---------

A macro's read register has one cycle to reach its client through the (``LANES + 1``):1 multiplexer, and a client has one cycle to reach a macro's write and address registers.
At 11.111 ns less 0.375 ns of uncertainty and 5% derates this allows about 2.5 mm of buffered wire at ss, with about 1 ns of logic, and the late kit adds 8 to 12% to the wire capacitance.
The longest path is therefore checked at placement and after routing by ``make transport``, which reports the worst slack at ss in func of each macro's half-cycle read, read transport and write transport, and of the port paths, with the distance between the path's ends.

.. table:: Transport at ss in func (flow run ``outline-1``; slack in ns, distance between the path's ends in um)

   =========================  ===============  =============
   Path                       At placement     Routed
   =========================  ===============  =============
   half-cycle read, worst     +2.613 (1,625)   +2.794 (896)
   read transport, worst      +6.676 (1,162)   +6.520 (954)
   write transport, worst     +7.582 (887)     +7.360 (617)
   sample inputs              +4.099 (1,145)   +3.799 (1,145)
   handoff inputs             +2.753 (674)     +1.946 (674)
   handoff outputs            +1.466 (922)     +0.949 (1,107)
   =========================  ===============  =============

The worst half-cycle read is bank 5's, whose read registers sit in the middle of the band, and the worst read transport the ring's to lane 0.
The handoff ports leave about 4 ns inside the block and carry the clock's insertion delay, so they are the tightest of these paths.
The placer keeps every client within about 1.2 mm of its macro, so no transport path sets the clock.

Power and clock
---------------

Signals route on met1 to met4, and met5 carries power only.
The grid is met1 rails, met4 vertical straps and met5 horizontal straps that cross the macros and join their rings.
The block is fed at the ends of its met5 straps on the west and east edges, and the IR analysis uses those points as sources.
Each macro is taken at 5 mW, and the limit is a 3% drop on each rail.

``clk`` enters at the west.
Its tree reaches every flop and both clock pins of every macro, 2 x (``LANES`` + 4) pins or 18 at five lanes and 16 at four, balanced together, and uses clock buffers of drive 4 or more only.
``reg_clk`` enters at the south with the register port and has a tree of its own, of the same buffers, to the 83 registers of its domain.

RTL freeze
==========

The RTL is frozen from commit aa2d27e, the last RTL change, after the first whole pass through sign-off (coverage 99.8% of lines and 99.6% of branches, 28 of 30 and 18 of 20 mutants caught).
A later RTL change needs a reason from a report, a review or a failing test, and is recorded in runs/ or the review table.

Changes after freeze
--------------------

Each change after freeze gives the line of the report that asked for it.
Release 1.2 (90 MHz) changed no RTL: its levers are synthesis settings, the layout and the clock tree (runs/speed.rst).
Release 1.3 changed only where the top's ``LANES`` comes from (the package ``acq_lanes`` in each product's file list), as the four-lane derivative needs its own lane count from the same RTL, and the five-lane netlist stayed byte-identical.
The power lines come from the sign-off power check of release 1.0 in the workload run at tt_025C_1v80 (lanes and banks counted together).
Every change keeps the function, the cycle timing at the ports, the sweep time and the handoff latency.
The clock gates are instances of ``acq_clock_gate`` with ``scan_en`` as test enable, and a register moved under a gate loses its enable, which the gate's enable replaces exactly.

.. list-table:: Changes after freeze
   :header-rows: 1
   :widths: 40 35 25

   * - Change
     - Reason (report line)
     - Cover
   * - A clock gate (``sdlclkp_1``) for each SRAM port in its wrapper, enabled by the port's select at the macro pins or by the select of the edge before, and set open by the core reset
     - SRAM macros: 29.3 mW from their Liberty, which charges every ``clk0`` and ``clk1`` edge the same energy, selected or not
     - Port clock assertions in every bench run on the RTL (``rtl/acq_sram_port_check.sv``) and ``make port-check-test``
   * - SRAM wrapper address, data and write registers gated by either port's select, and read data gated by the read
     - ``g_bank[*].u_bank``: 312 plain flip-flops 1.45 mW, 192 enable flip-flops 1.25 mW
     - Locked bench in both simulators, X check, mutants
   * - Butterfly input registers ``in_data`` and ``first_data`` (64 flip-flops a lane) clocked by a gate enabled by ``request_delay[3]``, so the pre-adder holds still between butterflies
     - ``u_butterfly``: 1,390 plain scan flip-flops, 6.89 mW
     - Locked bench in both simulators, X check, mutants
   * - Multiplier operands ``cosine_operand``, ``sine_operand`` and ``cosine_factor`` (50 flip-flops a lane) clocked by a gate enabled by ``request_delay[5]``, so the multipliers hold still between butterflies
     - The multipliers between butterflies switch on every edge
     - Locked bench in both simulators, X check, mutants
   * - Even-cycle registers ``addend_i``, ``addend_q``, ``sine_factor``, ``real_a`` and ``real_b`` (81 flip-flops a lane) clocked by a gate enabled by ``!phase`` in place of their enables
     - ``u_butterfly``: 485 enable flip-flops (``sedfxtp``), 2.23 mW
     - Locked bench in both simulators, X check, mutants
   * - Odd-cycle registers ``imag_b`` and ``cosine_held`` (31 flip-flops a lane) clocked by a gate enabled by ``phase``, and ``cosine_held`` loaded only in the odd cycles whose value the next even cycle reads
     - ``u_butterfly``: 485 enable flip-flops (``sedfxtp``), 2.23 mW
     - Locked bench in both simulators, X check, mutants
   * - ``u_registers`` candidate copies with valid bits (384 flops) gated by ``handoff_fire``
     - ``u_registers``: 413 enable flip-flops 1.63 mW, result registers written rarely
     - bench runs ``workload``, ``registers``, ``rearm``
   * - ``u_registers`` read data (32 flops) gated by ``access | code_read_wait[3]``
     - ``u_registers``: 413 enable flip-flops 1.63 mW
     - bench run ``registers``
   * - ``u_registers`` Doppler configuration (16 flops) gated by a write to ``DOPPLER``
     - ``u_registers``: 70 plain 0.26 mW, configuration written rarely
     - bench runs ``registers``, ``workload``
   * - ``u_registers`` dropped-sample count (16 flops) gated by a count or a clear
     - ``u_registers``: 70 plain 0.26 mW
     - bench runs ``overrun``, ``registers``
   * - ``u_registers`` sweep count (16 flops) gated by ``handoff_fire`` or a clear
     - ``u_registers``: 70 plain 0.26 mW
     - bench runs ``workload``, ``registers``
   * - ``u_scheduler`` service registers (16 flops) gated by ``service_select``
     - ``u_scheduler``: 97 enable flip-flops 0.38 mW
     - bench runs ``workload``, ``fullscale``, FIGURE sweep_cycles
   * - ``u_detect`` hypothesis values (19 flops) gated by ``start``
     - ``u_detect``: 87 enable 0.09 mW
     - bench runs ``workload``, ``fullscale``
   * - ``u_detect`` late neighbour (24 flops) gated by ``in_flight[5] & late_due``
     - ``u_detect``: 87 enable 0.09 mW
     - bench runs ``workload``, ``fullscale``
   * - ``u_handoff`` output registers (95 flops) gated by ``handoff_fire``, reset unchanged
     - ``u_handoff``: 99 plain 0.37 mW
     - bench runs ``workload``, ``rearm``, ``reset_core``, X check
   * - ``u_register_port`` captured request (41 flops) gated by ``accept`` on ``reg_clk``
     - ``u_register_port``: 41 enable 0.05 mW
     - bench runs ``registers``, ``reset_port``
   * - ``u_switch`` returns read data only to an owning lane, and to detect while no lane owns the bank
     - the switch's multiplexers switch when no client reads
     - bench runs ``workload``, ``fullscale``

Revision B
==========

Revision B adds two registers that revision A leaves unused, ``CAND_STATUS`` (0x09) and ``REVISION`` (0x0A).
``CAND_STATUS.NEW`` is set at every candidate copy and by a core reset, and ``CAND_STATUS.MISSED`` at a copy while ``NEW`` is still set, so that software can tell whether the candidate list changed while it read it.
``REVISION`` reads 1.
Their exact behaviour is given in the Bodensee-ACQ interface document.
``IDENT``, the handoff, the sweep, the handoff latency, the write path of the read-data register and every other register behave as in revision A.

Revision B also repairs two faults of revision A at the register port.
The port learns of a core reset through its synchronizer for the assertion as for the release, and an access in the core needs a flip-flop (``idle``) that the reset clears, so the assertion of ``rst_n`` changes no input of a register on ``reg_clk`` and can stop a load of the read data but never start one.
A write to ``CODE_DATA`` is acknowledged after the edge that closes it at the macro, so a core reset can disturb only a code write whose transfer it then cancels.
Its SRAM port check is waived for an edge by the test enable that the port's gate latched for that edge, so a scan capture cycle in which ``scan_en`` falls in the high phase of the last shift cycle passes.

Revision A stays the frozen design.
Its RTL, testbench, cases and model are not edited.
Revision B's RTL, model and testbench changes are patches in ``eco/revb``, which make applies in name order to a copy of each product's frozen sources, with a design file of its own for the copy (``make revb-src`` and ``make acq4-revb-src``).
Both products are synthesized and laid out from that copy.

Release 1.4 made the two registers on the late-kit database of each product (the ``eco`` variant) by a metal-only ECO, which added, removed, resized or moved no cell and built the new logic from spare cells already placed in the base layers.
Its equivalence was checked register by register between the patched RTL's netlist and the patched layout, so the RTL of the two registers is written in the form that the metal patch takes:

- ``NEW`` and ``MISSED`` are two flip-flops on the ungated ``clk`` with the core reset, ``NEW`` set by it and ``MISSED`` cleared.
  They hold by feedback (the next state is ``set | (q & ~clear)``) and have no clock gate or enable, because only the D, Q and reset or set pins of a spare flip-flop can be rewired.
- The clears are built from nets that exist in the layout: the read-data clock gate's enable (``rdata_load``, that is ``access | code_read_wait[3]``), ``write``, ``address`` and ``wdata``.
  ``NEW`` is cleared by ``rdata_load & write & (address == 0x09) & wdata[0]``, and ``MISSED`` in the same way by ``wdata[1]``.
  In every reachable state this equals a write access to 0x09.
- The status and revision bits are ORed into the read-data register's input after its write and code-data selection, gated by a read of their number.
  Bit 0 adds ``~write & ((address == 0x09) & NEW | (address == 0x0A))`` and bit 1 adds ``~write & (address == 0x09) & MISSED``.

The OR sits after the selection because the patch can reach only the read-data register's D pins, not the inside of its multiplexer, and a register-by-register proof compares next states in every state, reachable or not.
Written as new cases of the read multiplexer, the RTL would load plain ``code_rdata`` at a code-data load with 0x09 on ``address``, where the layout adds the status bits.
Without the gating by a read, the layout would also load ``wdata | 1`` on a write to 0x09 or 0x0A, where the RTL loads ``wdata``, and the read-data register carries the code memory's write data.
With the OR after the selection and gated by a read, a write still loads plain ``wdata``, a code read is unchanged, and every register has the same next state in the patched RTL and the patched layout.

The change comes to 30 two-input gates (three of them inverters) and two flip-flops, one reset to 1 and one to 0.
The address decodes take 11 gates, the clear strobes 4, the next-state terms 7, the read terms 6 and the OR into the read-data register 2.
The gate list that the metal-only ECO maps, ``eco/revb/patch.txt``, builds the same function from 30 spare gates and 4 spare buffers in the cluster (see Spare cells), in the forms that the spares offer.

Spare cells
===========

Both products carry spare cells in their base layers from release 1.4, so that a later change can be made in the metal layers alone.
They go in after global placement (``flow/spares.tcl``), as groups of 16 cells:

.. list-table:: A spare group
   :header-rows: 1
   :widths: 40 20 40

   * - Cell
     - Count
     - Use
   * - ``nand2_2``, ``nor2_2``, ``inv_2``
     - 2 each
     - logic
   * - ``mux2_2``, ``a21oi_2``, ``o21ai_2``, ``xor2_2``, ``buf_2``
     - 1 each
     - logic; a ``mux2`` with A0 low is an AND2, an ``o21ai`` with B1 high a NOR2
   * - ``buf_4``
     - 1
     - drives a long patch net
   * - ``dlymetal6s2s_1``
     - 1
     - hold
   * - ``sdfrtp_1``
     - 1 or 2
     - register reset to 0; in the cluster one ``sdfrtp_1`` and one ``sdfstp_1`` (set to 1)
   * - ``conb_1``
     - 1
     - ties every input of the group low, and the flip-flops' reset or set pin high

Every master is kept by the late kit release, and the combinational cells are at drive 2 or more, because a patch net can run 300 to 600 um and no driver can be resized or buffered once the base layers are fixed.

Groups stand on a grid of 300 um (``SPARE_PITCH``) centred on the core across and on the centre band up and down, wherever the standard-cell area is clear of the SRAMs by twice their halo, of the channel blockages and of the handoff region.
Each grid group moves to the nearest free place beside an ungated ``clk`` register or clock gate within 150 um of its point, so that its flip-flops join a leaf of the tree nearby.
A cluster of seven groups stands beside the control logic, at the read-data register of ``u_registers`` and the register port's address and write registers.
Where those lie more than 200 um apart, as on the derivative, whose register port is at the south edge, four groups stand at the read-data register and three, without flip-flops, at the register port.
The cluster holds at least twice revision B's patch.

The spare flip-flops are links of the ``clk`` scan chains, each after the nearest ``clk`` register whose output goes straight to the next link, and clock sinks on an ungated leaf of ``clk``.
The tree is built without them (``flow/cts.tcl``), and each then joins the leaf of the nearest ungated register within 80 um, or else of the nearest ungated clock gate, so the spares change neither the tree nor its balance.
Their reset or set pins are tied high, so that using one changes neither the tree nor a chain.
The gates and tie cells are held with ``dont_touch`` against repair and the late-kit ECO, while the flip-flops stay free, since a held sink stops the tree builder.
The equivalence proofs take unused spare flip-flops out of their copy of the netlist and join their links, because scan is held off there and nothing reads them.

An ECO uses spares by name (``spare_<group>_<cell>_<copy>``): its gate list names the kind of each gate and the nets of its pins, and the mapping takes the free spare of that kind nearest to a named net of the database (``eco/revb_map.tcl``).
An input leaves the group's tie net, an output drives a new net, and a used flip-flop keeps its chain net as its output, so its link stays.
Every patch net is read at ss with the late kit's wire capacitance before routing, against its driver's limit and the 1.5 ns slew limit (``eco/revb_nets.py``).
