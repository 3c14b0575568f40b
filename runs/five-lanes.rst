================================
First full pass at five lanes
================================

With ``LANES`` at 5 (RTL e04f192) the north SRAM row set the core width at 2,680 um, and the core came out at 2,680 x 1,814 um with 43.5% utilization.
Global route overflowed on two edges, one on met1 and one on met2, both at the mouths of the channels where the placer had packed cells against the halos.
One site of padding on each cell in global placement removed them (run H).

The antenna repair after detailed routing then inserted one ``sky130_fd_sc_hd__clkbuf_2``, which the late kit bans, because that step ran without the flow's dont-use list.
The list is now set before it, and no layout stage adds a banned cell since.

.. table:: Runs (the flow's own timing with extracted wires)

   ===  ========  ===================================  =====  =====  ========  ===  =======  ======
   Run  RTL       Change                               Setup  Hold   Overflow  DRC  Cells    Banned
   ===  ========  ===================================  =====  =====  ========  ===  =======  ======
   G    e04f192   five lanes                           +0.56         2
   H    e04f192   one site of padding in placement     +0.12  +0.14  0         0    31,534   2,638
   I    e04f192   dont-use list before antenna repair  +0.56  +0.10  0         0             2,615
   J    aa2d27e   crossing fix in the register file    +0.82  +0.13  0         0    32,478   2,600
   ===  ========  ===================================  =====  =====  ========  ===  =======  ======

Run J placed at -0.134 ns of setup slack at ss in func, within the -0.625 ns allowed at placement, and ended at +0.705 ns after routing (+0.816 ns with extraction at ss, +0.126 ns hold at ff).
Clock insertion at ss is 3.82 to 4.15 ns, and the skew after routing 0.33 ns at ss and 0.14 ns at ff.
Run J's layout is the one that the first whole sign-off run judged (record ``signoff-first``).

Resizing to 46%
===============

The first sign-off run judged a core of 2,680 x 1,814 um at 43.5% utilization.
The core was then made to keep 46% once the SRAM rows set its width, so it shrank to 2,680 x 1,719 um (run K).
From run ``outline-1`` the outline is set by utilization and aspect ratio alone (Closure at the 1.4:1 outline).
Run K's setup repair then ended at -0.89 ns (TNS -70.3 ns), with every failing path running from ``scan_en`` into the 83 scan flip-flops of the ``reg_clk`` domain.
The layout constraint times ``scan_en`` on ``clk``, so those paths were held to the 12.5 ns crossing bound through the ``scan_en`` buffer tree.
``scan_en`` is constant in both sign-off modes, and both clocks run at 40 ns in shift, so the layout constraint no longer holds them to that bound.
Run L then closed at +0.857 ns of setup and +0.121 ns of hold with 33,593 cells.

::

    final  0.857   0.000   0.121   -   -   399155   33593   2585
    extracted ss: worst slack max 0.77, worst slack min 0.37, tns max 0.00
      worst setup path at ss: g_lane[2].u_lane.u_butterfly.sine_low[0] -> g_lane[2].u_lane.u_butterfly.real_a[13], slack 0.77 ns
    extracted ff: worst slack max 3.08, worst slack min 0.06, tns max 0.00
