===========================
Bodensee-ACQ design review
===========================

The plan was reviewed before design work by readers who had only the requirements and the plan, in four readings: ordinary operation, limits and mode changes, the budgets, and an open reading.
A second reading of the plan and the requirements added S1 to S4.
Each row gives the failing case, its severity, the fix now in the specification, and the test or run that covers it.

.. table:: Findings

   ====  ==================================================================  ========  ================================================================  ===================================================
   ID    Failing case                                                        Severity  Fix                                                               Covered by
   ====  ==================================================================  ========  ================================================================  ===================================================
   R1    Register address and data budgeted at 20 ns on ``reg_clk`` but      high      Request, address and data captured in ``reg_clk`` registers,      ``signoff run --early`` in both modes (sdc,
         captured on ``clk``: ``reg_wdata`` had about -8.5 ns against the              ``reg_ack`` and ``reg_rdata`` from ``reg_clk`` registers, only     constrained); crossings in the first full run
         12.5 ns crossing bound                                                        the handshake and held data cross
   R2    At 5 lanes a row of ring and four banks with 120 um channels        high      Channels sized from the core width, at least 60 um; core width    Floorplan check in CI at the chosen ``LANES``;
         needs 2,919 um in a 2,723 um core                                             the larger of the utilization width and the longest row; 5-lane   floorplan runs at the other lane counts in runs/
                                                                                       row split stated
   R3    A back-to-back burst overwrites samples 56 to 127 of a frame        high      Capture never writes a block of a pending frame or of the frame   Bench run ``test=overrun``
         before its forward transform reads them                                       in forward transform; the sample and the rest of its burst are
                                                                                       dropped, counted and flagged
   R4    Reset synchronizer flops on the chains clear the domain mid-shift   high      ``acq_reset_sync`` passes the port reset through while            Scan shift simulation through every chain with
                                                                                       ``scan_mode`` is high                                            0 and 1 in every flop
   R5    ``reg_ack`` rises 40 to 80 ns into a core reset for a transfer      high      Core reset seen by the register port through a synchronizer; no   Bench run ``test=resets`` with ``rst_n`` asserted
         that the reset undid                                                          request accepted while the core is in reset; unacknowledged       in each cycle of a transfer
                                                                                       transfers cancelled and served again
   R6    A lane takes the spare bank 14 cycles before fill finishes it and   medium    A lane takes a bank only after fill's done; schedule carries the  Workload run's ``FIGURE sweep_cycles``; bench run
         picks its shift from an incomplete maximum                                    waits                                                             ``test=fullscale`` with the fillmax case
   R7    A code load straddles a sweep start, so hypotheses mix old and      medium    Code and Doppler writable only while disabled and idle; other     Bench run ``test=registers``
         new code                                                                      writes acknowledged without effect and flagged
   R8    A capture cycle with ``scan_mode`` high and ``scan_en`` low writes  medium    Wrappers hold both chip selects inactive while ``scan_mode`` is   Scan shift simulation checks every chip select
         a random word into a macro                                                    high; memories are not covered by scan                            during shift and capture
   R9    Hold buffers picked by the flow are delay cells that the late kit   medium    Banned cells counted at every stage; closure's hold repair uses   Banned-cell count in runs/ at each stage
         bans and would spend most of the ECO's 10%                                    only cells that both kits keep
   R10   Sample and handoff budgets in shift kept in ns rather than 45%      medium    Shift delays set from the shift period                            ``signoff run --early`` in shift mode
         and 65% of the 40 ns period
   R11   Port 1's address pins lie on the port-0 face, so read addresses     medium    Bottom face toward the centre band (north R0, south MX); read     Floorplan check of orientation; placed timing of
         ran 460 um round each macro                                                   data registered in the outer strip                                read paths in the trial netlist run
   R12   The growth bound of a decimation-in-frequency stage was given as    low       Text corrected to 2 sqrt(2); the shift rule still bounds outputs  Bench run ``test=fullscale``; model assertion on
         1 + sqrt(2)                                                                   at 23,170                                                         every output
   S1    Two bursts whose true code phases differ by 128 samples report      high      Each frame carries its number ``f``; the code phase is            Model test of the two bursts; bench runs
         the same code phase, because the phase was segment and lag only              ``128 ((s - f) mod 4) + l``, referred to the burst's first        ``test=workload`` and ``test=rearm``
                                                                                       sample
   S2    A core reset withdraws ``reg_ack`` during a live handshake and      high      The register port holds an acknowledged transfer until            Bench run ``test=resets``; protocol assertions on
         can repeat an acknowledged write at a reset address                           ``reg_req`` falls and never reissues it; only unacknowledged      ``reg_ack``
                                                                                       transfers are cancelled
   S3    The candidate list is cleared only by a re-arm, so a later sweep    high      The list is emptied at the start of every sweep                   Bench run ``test=workload`` (frames with weaker
         hands off an earlier frame's peak                                                                                                               peaks after stronger ones); model test
   S4    A register-port reset clears the captured address and data while   medium    Captured write, address and data registers have no reset and      Bench run ``test=resets`` with ``reg_rst_n`` at each
         the core samples them, so a wrong register can be written                     load only on acceptance; ``reg_rst_n`` minimum length covers      point of a transfer
                                                                                       the core finishing or dropping the request
   ====  ==================================================================  ========  ================================================================  ===================================================

The reviewers found sound: macro area and the 4-lane outline, pin counts per edge, the half-cycle SRAM read (5.875 ns available), the handoff port budget (about 3.5 ns after uncertainty, setup and skew), the in-place dependency distance (128 slots or more in both orders), overlap-save lags and code addressing, bank ownership without deadlock, the handoff latency, and the IR estimate (under 10 mV at 110 mA against 54 mV).
