==============================
Lane sizing at first synthesis
==============================

The first synthesis of the complete RTL was run at each permitted lane count with the project's synthesis script at ss_100C_1v60 and 12.5 ns (``make synth LANES=N``, commit 39b9d84).
The 4-lane netlist was then placed on its computed floorplan.

.. table:: Cell counts

   =====  ======  ===========  ======================  ====================
   Lanes  Macros  Synthesized  Banned by the late kit  Placed
   =====  ======  ===========  ======================  ====================
   3      7       18,117       1,490                   not placed
   4      8       22,618       2,009                   25,337
   5      9       26,721       2,740                   not placed
   =====  ======  ===========  ======================  ====================

Placement added 12% at four lanes (repair buffers and the scan AND cells).
With the same share, five lanes give about 30,000 placed cells, four lanes 25,337 and three about 20,300.
Five lanes come nearest the planned 39,000, so ``LANES`` was set to 5.

The block stays about a quarter under the plan.
A lane synthesizes to about 4,300 cells against the plan's 4,500, and capture, fill, detect, the switch and the registers came in at 264, 1,633, 2,678, 1,738 and 1,523 cells against 400, 2,500, 3,000, 2,500 and 1,500.
The miss is reported as it is, and no logic was added.

At five lanes the sweep must finish within 17,600 cycles.
A whole-top simulation measured 17,018.
