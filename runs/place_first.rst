First placement of the full netlist
===================================

The first synthesized netlist of the whole block (LANES = 4, 98,305 cells,
16,953 flops, 13,589 um2 of standard cells) was taken through the floorplan,
the power grid and global and detailed placement. The RTL was the working
tree on top of commit 8cf0de9, before the core units were committed, so the
figures below describe that netlist and will move with the RTL.

Outline
-------

The floorplan step sized the L from the netlist's cell area and the 23,034 um2
of macros at 52% utilization of the core. The L grows in steps of four rows,
so the first size that fits is slightly larger than needed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die (bounding box)
     - 359.64 x 239.76 um
   * - Notch left to the precoder
     - 119.88 x 119.88 um
   * - Core of the L
     - 70,566 um2
   * - Starting utilization
     - 51.9%
   * - Placed utilization (after scan, taps and repair)
     - 55.0%

Both macro rows hold four mirrored pairs with 20 um channels and 2 um
between pair backs, and the channel row ends 17.8 um short of the notch.

Power grid failures
-------------------

Two grid layouts failed before the one in the flow.

With straps on M8 as well as M9, the grid builder stopped with
``[ERROR PDN-0179] Unable to repair all channels`` and listed every stretch
of rail between two M8 straps. It needs the first strap layer above the rails
to cross them, and M8 runs parallel to them. Every M9 strap is a block pin fed
along its whole length, so an M8 mesh would carry next to no current, and M8
was left without straps.

With the reserved M7 tracks closed in the floorplan step, the memory grids
stayed empty (``PDN-0232 ... does not contain any shapes or vias``), and the
core grid took 60 s instead of 3 s. The blockages stop every via stack that
has to pass M7. The tracks are now closed right after the grid, whose stacks
are one cut wide and centred between two reserved tracks, so the floorplan
check can confirm that no supply metal lies on a reserved track.

Timing
------

Functional mode at the slow corner, with ideal clocks, 5% derates, 30 ps of
setup uncertainty and parasitics estimated from placement:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Worst setup slack (clk)
     - -169 ps
   * - Total negative slack (clk)
     - -30.4 ns
   * - Worst setup slack (pclk)
     - +1,123 ps
   * - Worst hold slack
     - -3.2 ps (staging write data)

The worst paths fall in three groups.

* The 40-bit sum in ``u_core.u_reduce`` (``res_dot[38]``, -169 ps) runs
  through about twenty cells, most of them full adders. This is logic depth,
  not wire.
* The write data of the inverse bank (``wd_in`` of every inverse macro,
  -165 ps at macro 7) leaves the write queue as one bus for all eight macros.
  The last buffer drives 94 fF across the 220 um row, which costs 340 ps of
  wire and a 769 ps slew at the far macro. A register stage in each pair's
  channel would cut this wire in four.
* ``u_core.u_seq.bound_t`` (-148 ps) and ``u_core.u_vector.exp_s`` (-126 ps)
  are exponent bound computations.

Congestion
----------

A trial global route of the placed design (signals on M2 to M7, the stock
reduction of 25% on every layer) ended with 2,994 tracks over the reduced
capacity on 2,167 gcell edges, all of which still had free tracks, and 0.2%
of the die above 100%. M6 carries 2,829 of these tracks. The overflow sits over
the inverse row (x 160 to 280 um, y 0 to 80 um) and in the 1 um strip between
the row and the south edge. Over a macro row only M6 runs east to west, since
the macros close M1 to M4 and M8 is closed to signals, so the buses that run
along the inverse row compete for about 1,300 M6 tracks.

Clock tree trial
----------------

The clock tree step was tried once on this placement, outside the Makefile,
to prove the hook that reads the constraints again after the tree. The tree
on ``clk`` has 16,973 sinks, 803 buffers, 229 to 243 ps of latency and 14 ps of
skew. After the constraints were read again, 776 port delays counted from a
reference register, and repair ended at -27 ps and -63 ps of total slack, all
of it on ``rpt_ready`` and a few neighbours. The repair added 4,615 hold
buffers.

Not checked
-----------

Routing, the equivalence of the placed netlist and the sign-off slack were
not run. The early sign-off run on the placed DEF passed its lock,
tap, exception, constraint and SDC checks (SIGNOFF PARTIAL).
