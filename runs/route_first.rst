First clock tree and routing
============================

The placed block was taken through the clock tree, global and detailed
routing, fill, the final database and the GDS for the first time. The runs
used ``BUILD=build/pnr``, and the last one started from synthesis of the RTL at
commit 2080267 with the flow of commit 8027413. Every stage took under a
minute on seven threads, detailed routing 23 s.

Clock tree
----------

The tree builder built one tree for ``clk`` with a skew bound of 25 ps, and
the tree below ``u_apb_clock_mux`` serves ``pclk`` in func mode. Clock wires
are estimated with M5's values. The memory clock pins are taken off the clock
before the tree and put back after it.

.. code-block:: text

   [INFO CTS-0901]  Latency 233.0 - 251.3 ps, skew 18.3 ps, largest slew at a register 40.7 ps
   [WARNING CTS-0927] clk reaches a clock gate or divider 123.8 ps before its last register.

At first each memory was hung on the leaf net whose driver stood nearest its
clock pin. The inverse row's east end has few leaf buffers, so macros 4 to 7
all landed on one leaf net that then reached 72 um. The clock report at the
typical corner, with placement parasitics, showed 89 clock pins over the 60 ps limit: 268 ps at
``u_inv_bank.gen_macro[7]`` and about 120 ps at the registers
``u_core.u_reduce.wr_data[*]`` that shared the net. The memories were up to
122 ps later than the mean at the fast corner.

Each memory now gets a buffer of its own beside its clock pins, fed from the
input net of the nearest leaf buffer, so it sits at the last level of the tree.
With the leaf buffer's own cell, 10 pins were still over the limit (86.9 ps at
the staging buffers), because a memory clock pin loads 25 fF. BUFx12f of the
leaf buffer's threshold voltage cleared them. ``scan_en`` keeps the buffer tree
that repair built at placement (862 buffers and inverters in the final
layout, 4 to 14 levels, fanout at most 64, only SE pins below it).

Repair after the tree, with the constraints read again, ended at +18.4 ps of
setup under the flow constraints and inserted 8,729 hold buffers (1.8% of the
area) to a hold margin of 20 ps.

.. list-table:: Clock figures of the final layout, func mode, global-route parasitics (ps)
   :header-rows: 1

   * - Corner
     - ``clk`` insertion
     - ``clk`` skew
     - Memories from the mean
     - ``pclk`` insertion
     - ``pclk`` skew
     - Worst clock-pin slew
   * - slow
     - 247.5 to 289.9
     - 42.4
     - -16.1 to +26.3
     - 113.7 to 131.4
     - 17.6
     - 66.2
   * - typical
     - 188.9 to 221.6
     - 32.7
     - -12.5 to +18.5
     - 82.4 to 97.8
     - 15.4
     - 59.9
   * - fast
     - 156.5 to 189.0
     - 32.5
     - -10.9 to +14.1
     - 64.7 to 79.8
     - 15.1
     - 57.2

The skew counts the memories and the gated branches. The typical slew passes
the 60 ps limit by 0.1 ps, at ``u_inv_bank.pc_rsp_data[12]``.

Clock trunks
------------

The router holds the clock nets that reach no register clock pin to the clock
layer range (``set_routing_layers -clock M5-M6``). The first route still had
167 trunk wires off M5 and M6 (71 on M7, 42 on M3, 37 on M4, 17 on M2, the
longest 43 um). All of them were on the 44 nets that drive only clock gates:
the router counts a clock gate's clock pin as a register's, while the specification's
rule and the timer do not. The flow now finds the trunks by a walk from the clock ports
(211 nets in the last run) and gives every one the M5 to M6 range by name as
well. The check then found 0, 4 and 1 pieces off the two layers in three
routes, each a jog under 0.4 um on a lower layer. After detailed routing the
flow now strips the wires of any trunk with such a jog and routes it again.
In the last run one trunk (``clknet_leaf_82_clk``, a 0.32 um jog on M3) was
routed again and came back on M5 and M6.

Global routing
--------------

.. code-block:: text

   [INFO GRT-9010] 1173 gcell edges exceed the adjusted capacity by 1537 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (262.2, 8.0) (264.5, 10.3) um: 108% of what detailed routing can fill

M6 carries 1,512 of the 1,537 tracks, over the inverse row at x 220 to 280 um
and y 0 to 50 um. The bank mux and the vector unit's operand select sit at the
bottom of the second pair's channel (900 cells in 20 x 19 um) and gather read
data from all eight macros at the height of each bit, and over the row M6 is
the only horizontal layer. The same spot overflowed at placement.

Lower adjustments on M6 only moved the count, and the tightest spot grew, so
they were not kept.

.. list-table:: Adjustment trials on the same tree
   :header-rows: 1

   * - Adjustments
     - Overflow (tracks)
     - Tightest area
   * - 0.25 on M2 to M7
     - 1,603
     - 109%
   * - M6 0.10
     - 439
     - 107%
   * - M6 0
     - 68
     - 109%
   * - M6 0, M2 to M5 and M7 0.15
     - 3
     - 115%

The cure is in placement: keep the core's cells out of the inverse row's
channels, or move the second mux level north of the row.

Detailed routing
----------------

973 markers remain, in two places only.

* 300 at the precoder pins. The router counts the notch of the die as an
  obstruction, and every ``pc_*`` pin touches the notch edge (DRT-9950).
* 673 at the M4 pins of the two staging register files, 78 of them shorts to
  the macro's own supply stripes. Those stripes start 0.048 um from the pin
  edge while the macro's M4 obstruction starts at 0.1 um, and a third of the
  pins share a y band with a stripe, so the router has no clean way into them.
  Closing the 0.1 um band gave 1,823 markers, moving ``u_high`` by 8 nm onto
  the M5 tracks as ``u_low`` lies gave 989, vias inside the pins on M4 and M5
  gave 961, and ``finish_route`` left 662.

Extraction refuses a layout with shorts (RCX-0577, 82 nets), so the final
report times the layout with parasitics from global routing.

Timing
------

.. list-table:: Func mode, sign-off constraints, setup and hold slack (ps)
   :header-rows: 1

   * - Stage
     - Parasitics
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - Clock tree
     - placement
     - +17.6
     - +36.4
     - +180.5
     - +16.6
   * - Final
     - global route
     - +18.0
     - +34.9
     - +178.6
     - +19.9

Total negative slack is 0 at both corners in both stages.

Checks
------

``make check-route`` passed: all 211 clock trunks (13,690 um of wire) lie on
M5 and M6, no block metal stands on the 1,380 reserved M7 tracks, and all
21,706 padded cells keep their free site on both sides. Its three broken
copies (``make check-route-bad``) each fail their own part. ``make
clock-report`` passed at all three corners, and its broken copy failed.

Not checked
-----------

Extracted timing, the shift and capture modes, the sign-off run, the decks,
IR drop, the scan shift and equivalence of the routed netlist were not run.
