Clock trunk jumper between adjacent tree cells
==============================================

The fifth sign-off run (commit d8b4258) left one clock trunk wire off M5 and
M6, which ``make check-route`` failed. The flow's own remedies, the trunks'
layer range and two rounds of rerouting after detailed routing, had given the
same wire back each time. The cause was found in the placement of the tree.
The tree cells that cause it were moved after the tree is built, and the
layout was built again from the tree (commit cac50f7, ``NUM_CORES=8``).

The wire
--------

.. code-block:: text

   ROUTE FAIL clock: trunk clknet_leaf_46_clk has a wire on M2 at (31.824 37.098) (32.094 37.116)

``clkbuf_leaf_46_clk`` (``BUFx12f``) drives three clock gates of the vector
unit and one buffer. The tree builder set it down abutting one of those gates,
``u_core.u_vector.gen_raw[1].u_icg_g``, in the same row, so that its output
pin (x = 31.144 to 31.788 um) and the gate's clock pin (x = 32.041 to
34.164 um) stood 0.25 um apart, both inside two neighbouring gcells of
0.57 um. The global route gives such a net guides on the lower layers in
every gcell that holds a pin, so the router brought the trunk down on M5 at
x = 31.836 um, between the two pins, and joined both to that one via stack on
M2. The piece towards the gate is 0.27 um long and ends 0.217 um from the
nearer pin box, past the 0.2 um that the check allows for a via stack's
landing. Routing the net again gives the same guides and the same wire, which
is why both rounds of rerouting failed.

How far each lower-layer piece of every trunk reaches beyond the nearest pin
of its net was measured on that layout. The jumper was the only piece past
0.2 um. The three next farthest, 126 to 150 nm, are M4 pieces, which were
not traced further.

.. list-table:: Lower-layer pieces of the 482 trunks, by reach beyond the nearest pin
   :header-rows: 1

   * - Reach
     - Layout of run 5 (commit d8b4258)
     - Layout of commit cac50f7
   * - under 50 nm
     - 9,334
     - 9,397
   * - 50 to 100 nm
     - 262
     - 296
   * - 100 to 150 nm
     - 13
     - 11
   * - 150 to 200 nm
     - 1
     - 1
   * - over 200 nm (a failure)
     - 1 (the jumper, 217 nm)
     - 0

The fix
-------

After the tree is built and the memory clock buffers are placed,
``flow/trunk_spacing.tcl`` finds every pair of a trunk's driver pin and one of
its load pins that stand closer than ``GIU_TRUNK_PIN_GAP_UM`` (1.2 um, two
gcells, so that a gcell with trunk guides only lies between them). Of each
pair it moves the buffer or inverter, the load where both are, since a clock
gate stays beside its registers. The cell goes to the nearest free sites, in
its row or up to four rows away and within 200 sites, where each of its trunk
neighbours (the driver of its input, the loads of its output) is at least the
gap and two sites away. The free sites are read from the placed cells, the
exclusive regions and the hard blockages, with a site on each side for the
neighbours' padding, so that legalization leaves the cell where it was put.
Three rounds of moving and legalizing run, and the count of pairs left is
reported.

A first version shifted the buffer along its row without looking for free
sites, and legalization put many of the cells back beside their neighbours:
146 cells moved and 80 of the pairs stayed. The check-route of that layout
already passed, but by chance rather than by construction.

.. code-block:: text

   [INFO FLW-0984] Trunk pins closer than 1.20 um: 170 pairs, 143 tree cells moved, 10 pairs left.
   [INFO FLW-0962] Round 1: 0 clock trunks with wire off M5-M6.
   clock trunks: 482 nets, 19961.001 um on M5 and M6, 0 wires off those layers
   Route checks passed: clock trunks, reserved tracks and padding.

Ten pairs stay closer than the gap. The repairs of the tree stage that
follow (setup repair and hold buffers in every mode, each legalized) shift a
few cells again, and in the final tree database 19 pairs are closer than
1.2 um, the nearest 0.36 um apart. None of them leaves a trunk wire off M5
and M6 in the routed layout.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 5 (commit d8b4258)
     - Commit cac50f7
   * - Trunk pairs closer than 1.2 um after the tree
     - 170 (counted on the same tree before the move)
     - 10, then 19 after the tree stage's repairs
   * - Trunk wires off M5 and M6 (``make check-route``)
     - 1
     - 0
   * - Sign-off setup, func, SS
     - +3.6 ps
     - +7.1 ps
   * - Sign-off hold, FF, every mode
     - +16.3 ps
     - +18.3 ps
   * - Sign-off clock-pin slew, typical
     - 56.9 ps
     - 45.7 ps
   * - Sign-off clock skew
     - 40.6 ps
     - 39.5 ps
   * - Placed cells
     - 104,955
     - 105,092
   * - First global route's overflow
     - 133 tracks on 127 edges
     - 160 tracks on 155 edges

What was not checked
--------------------

The sign-off figures of commit cac50f7 come from ``make signoff
SIGNOFF_ARGS="-j 10"`` in the main build folder, which was rebuilt from the
tree on (SIGNOFF OPEN, the same four open items as run 5, and every own check
passing). That is an integration run, not one from a clean checkout. What
the move itself costs in skew and latency was not separated from the rest of
the rebuilt tree. A trunk piece that lands more than 0.2 um from a narrow pin is
still possible without any pair of adjacent pins: the farthest on the new
layout reaches 198 nm (``clknet_1_0_0_clk``, an M4 landing on the input pin of
``clkbuf_2_0__f_clk``), and the flow's rerouting rounds remain the only
remedy for such a piece.
