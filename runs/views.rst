=====================================================
Hand-off timing models against the flat timing
=====================================================

Each level's hand-off views hold a Liberty timing model of the block for ss and ff, written by the router from the routed database on the extraction of the view's SPEF.
``make views-compare`` (with ``eco-views-compare`` and ``revb-views-compare``, all run by ``make signoff``) compares every model with the flat timing of the same database.
The model is read as a cell in a wrapper with the block's ports, and the routed database as it is with the view's SPEF.
Both take the same constraints: the final SDC's port budgets with the clock at the clock port (the flat timing's reference registers have no place in a wrapper), the mode's case analysis, the port drivers of func (``buf_2``) and loads (10 fF), and the derates of 0.95 and 1.05.
For each port, clock, check and data edge, the worst slack of the model is compared with that of the flat timing: setup and hold at the inputs, and the latest and earliest arrival at the outputs (``max`` and ``min``).
The clock insertion that the model carries (its clock pin's arrival plus the clock tree path at the pin's slew, derated) is compared with the flat tree's earliest and latest arrival at the port registers, which are the registers that the inputs reach and that launch the outputs.
A difference is model minus flat, so a positive one means that the model promises more slack than the block has.
A port group (sample, handoff, register port, resets, scan, and the insertion of each clock) fails when its largest difference leaves 20 ps either way, outside the allowances of ``flow/views_compare.toml``, or when an arc stands on one side only.

The databases are those of release 1.4 (run s11 at five lanes, run s8 at four), and the views and comparisons of commit 3cb165f.

Findings in the models of release 1.4
=====================================

The models of release 1.4 missed on three counts, shown here on each product's base level in func.

.. table:: Release 1.4's models against the flat timing in func, base levels (ps)

   ======================  ======  =================  ===============  ======================  ============
   Level                   Corner  ``clk`` insertion  ``rst_n`` setup  Arcs in the model only  Other groups
   ======================  ======  =================  ===============  ======================  ============
   ``bodensee_acq-base``   ss      -1,376 / +1,053    +932             65                      -26 to +23
   ``bodensee_acq-base``   ff      -489 / +357        +327             65                      -11 to +10
   ``bodensee_acq4-base``  ss      -1,063 / +370      +338             65                      -7 to +3
   ``bodensee_acq4-base``  ff      -386 / +137        +182             65                      -2 to +1
   ======================  ======  =================  ===============  ======================  ============

The 65 arcs are those of ``scan_in`` and ``scan_out`` and the falling edge of ``rst_n`` into ``reg_clk``.
The models were written from the flow's constraints, which leave ``scan_en`` and ``scan_mode`` free so that the layout repairs both modes.
A model has no case analysis of its own, so the func model carried the shift arcs of the scan ports and the reset bypass of ``rst_n``, which func does not have.
Each mode is now written in a session of its own with its case analysis: ``bodensee_acq_ss.lib`` and ``bodensee_acq_ff.lib`` describe func, and ``bodensee_acq_shift_ss.lib`` and ``bodensee_acq_shift_ff.lib`` shift.

The model writer takes the clock tree paths over every register, the spare flip-flops and the SRAMs included.
On the five-lane block at ss the earliest was a spare flip-flop at 2.00 ns and the latest another at 4.96 ns, against 3.61 and 4.16 ns at the port registers.
A chip balances its tree against the registers that talk to the block's ports, so the clock tree paths are now taken from a second model, written in the same session with the clock pins of all other flip-flops disabled.
On the five-lane base level at ss in func, disabling them changed only the clock tree paths and the minimum period, so only the clock tree paths are taken from it (``flow/model_splice.py``), and the minimum period stays that of the whole block.

The resets are bounded by a ``set_max_delay`` that ignores clock latency, from the port to the synchronizers.
The model writer still takes their checks against the clock pin with the synchronizers' clock latency subtracted, so the func model promised 0.93 ns more than the block has on ``rst_n``.
The reset pins are now taken from the model written with ideal clocks, at the least slew of the propagated clock at the registers that the resets reach.
At no slew, as first tried, the recovery times grew, and the checks came out 31 to 72 ps pessimistic at ss.

Result
======

All 24 comparisons pass (six levels, two modes, two corners).
The table gives the most negative and the most positive difference of each group in func.

.. table:: Models against the flat timing in func, commit 3cb165f (ps, least / most)

   ======================  ======  ===========  ===========  ===========  ===========  ===========
   Level                   Corner  Sample       Handoff      Register     Resets       Insertion
   ======================  ======  ===========  ===========  ===========  ===========  ===========
   ``bodensee_acq-base``   ss      -26 / +23    -6 / +2      -19 / +16    -2 / -2      +2 / +3
   ``bodensee_acq-base``   ff      -11 / +10    -2 / +1      -8 / +7      -1 / -0      +1 / +1
   ``bodensee_acq-eco``    ss      -30 / +27    -6 / +2      -20 / +17    -2 / -2      +2 / +3
   ``bodensee_acq-eco``    ff      -12 / +11    -2 / +1      -9 / +8      -1 / -0      +1 / +1
   ``bodensee_acq-revb``   ss      -30 / +27    -6 / +2      -20 / +18    -2 / -2      +2 / +3
   ``bodensee_acq-revb``   ff      -12 / +11    -2 / +0      -9 / +8      -1 / -0      +1 / +1
   ``bodensee_acq4-base``  ss      -4 / +3      -7 / +2      -5 / +2      -6 / -1      +2 / +2
   ``bodensee_acq4-base``  ff      -1 / +1      -2 / +0      -2 / +0      -1 / -0      +1 / +1
   ``bodensee_acq4-eco``   ss      -4 / +3      -7 / +2      -5 / +1      -6 / -1      +2 / +3
   ``bodensee_acq4-eco``   ff      -2 / +1      -2 / +0      -1 / +0      -1 / -0      +1 / +1
   ``bodensee_acq4-revb``  ss      -4 / +3      -7 / +2      -5 / +1      -6 / -1      +2 / +3
   ``bodensee_acq4-revb``  ff      -2 / +1      -2 / +0      -1 / +0      -1 / -0      +1 / +1
   ======================  ======  ===========  ===========  ===========  ===========  ===========

No scan arc exists in func on either side.
In shift the sample, handoff and register groups read as in func, and the other groups as below.

.. table:: Models against the flat timing in shift, commit 3cb165f (ps, least / most)

   ======================  ======  ===========  ===========  ===========
   Level                   Corner  Resets       Scan         Insertion
   ======================  ======  ===========  ===========  ===========
   ``bodensee_acq-base``   ss      -54 / -1     -18 / +16    +2 / +3
   ``bodensee_acq-base``   ff      -7 / -0      -8 / +7      +1 / +1
   ``bodensee_acq-eco``    ss      -57 / -1     -20 / +17    +2 / +3
   ``bodensee_acq-eco``    ff      -8 / -0      -9 / +8      +1 / +1
   ``bodensee_acq-revb``   ss      -43 / -1     -20 / +17    +2 / +3
   ``bodensee_acq-revb``   ff      -8 / -1      -9 / +8      +1 / +1
   ``bodensee_acq4-base``  ss      -7 / -2      -22 / +19    +2 / +2
   ``bodensee_acq4-base``  ff      -1 / +0      -10 / +9     +1 / +1
   ``bodensee_acq4-eco``   ss      -7 / -2      -23 / +21    +2 / +3
   ``bodensee_acq4-eco``   ff      -1 / -0      -10 / +9     +1 / +1
   ``bodensee_acq4-revb``  ss      -7 / -2      -23 / +21    +2 / +3
   ``bodensee_acq4-revb``  ff      -1 / +0      -10 / +9     +1 / +1
   ======================  ======  ===========  ===========  ===========

.. code-block:: text

   views-compare bodensee_acq-base func ss: model minus flat, largest difference of each port group and check (ps)
   group      check               diff       range  status    worst arc (flat / model ns)
   sample     hold                23.4   -20..40    allowed   sample_first clk hold rise (-2.3454 / -2.3220)
   sample     setup              -26.4   -40..20    allowed   sample_first clk setup rise (6.7975 / 6.7711)
   handoff    setup                0.9   -20..20    ok        handoff_rearm clk setup fall (4.8471 / 4.8480)
   resets     setup               -2.1   -20..20    ok        reg_rst_n reg_clk setup rise (11.1841 / 11.1820)
   insertion  clk_max              2.4   -20..20    ok        u_handoff.rearm_q1$_DFF_PP0_/CLK clk max rise (4.1646 / 4.1670)
   insertion  clk_min              2.1   -20..20    ok        u_core_reset.meta$_DFF_PN0_/CLK clk min rise (3.6125 / 3.6146)

What stays
==========

The sample, register and scan inputs with long wires between the pin and the first cell read late in the model, by up to 30 ps at ss and 12 ps at ff on the five-lane block (``sample_first`` and ``reg_addr[0]``, 0.085 and 0.088 pF), and by up to 23 ps on the derivative's scan inputs.
A Liberty pin carries the port wire as one lumped capacitance, and the model's arcs already hold the wire's own delay.
The driver outside then sees the whole capacitance, without the shielding of the wire's resistance.
With the resistance of ``sample_first``'s wire set to zero in the flat timing, the flat setup slack rose by 15 ps and moved away from the model, so the model does not stand for a wire without resistance either.
This makes setup pessimistic and hold optimistic.
The differences follow the pin capacitance, and ``flow/views_compare.toml`` allows -40 ps for setup and +40 ps for hold on these three groups, with this reason.
Only a layout with a buffer at each such pin would remove them, and the layouts of release 1.4 stay as they are.

The resets in shift read up to 57 ps pessimistic at ss.
In shift the reset bypass reaches most registers, whose clocks arrive with different slews, while an ideal clock has one transition, and the least slew was taken.
The allowance for shift is -80 ps.

Checks
======

``make views-compare-test`` moves every value of the setup arc of ``handoff_rearm`` in the five-lane base level's func model at ss by -100 ps, so that the model promises 100 ps too much, and the comparison fails as it must:

.. code-block:: text

   MISS  handoff setup: 100.6 ps at handoff_rearm clk setup rise, outside -20 to 20 ps
   MISS  handoff setup: 100.9 ps at handoff_rearm clk setup fall, outside -20 to 20 ps

``make views-compare-cases``, which CI runs, checks the comparison itself on the hand-written tables of ``tests/cases/views``: the matching model passes, and a model whose setup arc is 100 ps short and one without the arcs of ``reg_ack`` fail.

Both sides are timed by the same timer, so an error that it makes in both would not show.
The models' pin capacitances, slew and capacitance limits, minimum pulse widths and minimum period are not compared, and neither is tt, for which no model is written.
The comparison reads the models in a wrapper with ideal wires, not at a chip's pins.
