Global-route overflow after the read bands
==========================================

The read bands and channel regions of the run record "Global-route overflow
over the inverse row" left 135 tracks of overflow on 126 gcell edges in the
first global route. The nets in each remaining spot were traced to find its
cause. Three causes are addressed here, two in the power grid's via stacks and
one in the floorplan of the staging pair. The overflow falls to 11 and 15 tracks in two placements
of three, but not to zero, and in the third the core itself overflows by
over 100 tracks.

All runs used ``NUM_CORES=4``, the synthesis of the branch head (the same
netlist as commit dac7816) and the flow through the first global route
(``5_1_grt.odb``). Overflow and the tightest area are its GRT-9010 and
GRT-9011 lines. Timing is ``flow/place_timing.tcl`` on ``3_place.odb``, the
script behind ``make timing-place``, at the slow corner with placement
parasitics. For seeds 2 and 3, ``-random_seed`` was passed to global placement
through ``GLOBAL_PLACEMENT_ARGS`` and nothing else was changed. The flow is
deterministic: the baseline gave the same 135 tracks as the run on commit
dac7816.

The remaining spots
-------------------

The gcells of the baseline's congestion report were sorted by place, and
every net in them was traced back through buffers to its driver, as in the
earlier record.

.. list-table:: Gcells over capacity in the baseline global route
   :header-rows: 1

   * - Place
     - Gcells
     - Nets in them, by driver
   * - Over the west staging macro, y = 110 to 120 um
     - 33
     - 70 of ``u_ingress.beat_data``, 28 of the staging logic
   * - Over the inverse macros, top 20 um
     - 21
     - read data of the macros, the vector unit's capture, the head register
   * - Notch's inner corner: inverse band and the strip above it
     - 49
     - 173 of ``u_inv_bank.copy_mask``, and the decoded enables and muxes of
       the copy state
   * - Elsewhere
     - 21
     - the write queue north of the first inverse pair, the core

117 of the 124 gcells lie in a column under an M9 strap, while such columns
cover about half of the block. Each strap drops a single-cut stack down to
every rail of its net that it crosses, and over a macro down to every M4
supply stripe of the macro. The stacks' pads on M4 and M6 take horizontal
tracks in that column, and every horizontal wire must cross it.

Staging pair. The report pins are placed on the west edge at mid height, half
of them at y = 113 to 119 um, and the pair stood at y = 101 to 135 um. The
report data registers sat between the pins and the west macro, and their
128 wires crossed that macro on M6 to the write pins in the channel
(y = 110.5 to 119.6 um). Over a macro M6 is the only horizontal layer.

Inverse macros. A 256x128 memory has 110 supply stripes of each net, 0.77 um
apart, and two or three straps of each net cross its 16.7 um width. The grid
put a stack on every crossing, about 530 a macro.

Notch corner. The inverse bank's copy state (512 mask, 256 exponent and 128
LMAX flops and three 32-way read muxes), its flip logic and the precoder
acceptance gather at the notch's inner corner, under the precoder request
pins. The read band fills the rows from y = 87 to 107 um and the notch starts
at 117.7 um, so these cells stand in a strip 10.5 um tall at about 60%
density, from x = 240 to 300 um, while the strip east of 310 um stays empty.
Their wires run along the strip and overfill M6 in the strap columns there.

Supply stacks and the static drop
---------------------------------

Before any stack was changed, the static drop was estimated with the kit's
layer and via resistances and the M9 straps held at the supply along their whole
length, as the sign-off run feeds them. With memory power only, at the memory
powers of the last sign-off run (5.1 mW a 256x128 macro, 6.8 mW a staging
macro), the estimate gives 13.5 mV of VSS drop at the staging macro
``u_high``, as that run measured (1.92%). At the specification's estimates
(2.0 mW and 0.8 mW) the whole block stays under 1.6 mV.

.. list-table:: Own estimate of the worst static drop, memory power only (mV)
   :header-rows: 1

   * - Stacks over the 256x128 memories
     - At a 256x128 macro, sign-off powers
     - At a 256x128 macro, specification powers
     - Block worst, sign-off powers
   * - Every crossing (before)
     - 2.3
     - 0.9
     - 13.5 (1.93%), staging ``u_high``
   * - One for each stripe (kept)
     - 5.7
     - 2.2
     - 13.5 (1.93%), unchanged

A stripe of a supply pin is one port of the macro, so one stack a stripe
keeps every stripe joined. The 256x128 macros stay far from the 2.5% limit
(17.5 mV) either way. The staging macros carry the block's worst drop, so
they keep every stack.

For the rails, cell power from the timer was added, at a switching activity
that gives about three times the cell power of the sign-off run. Keeping every other rail stack across the whole block
raised the worst VDD drop of the cells by two thirds (15.8 to 26.3 mV on the
baseline), which at the 11.1 mV that sign-off measured at the cells would
pass the limit, so that was not done. Thinning them only in the box of the
notch corner, on the clock tree of run s1, left the block's worst drop where it was (25.2 mV VDD and
22.2 mV VSS in this estimate), and raised the worst VSS drop inside the box
from 13.9 to 19.4 mV.

Attempts
--------

e3 to f3 all keep one stack a memory stripe. Tracks are GRT-9010's figure.
The gcells are counted from the congestion report.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Seed
     - Overflow (tracks)
     - Gcells: staging, inverse row, corner, elsewhere
     - Tightest area
     - WNS at placement (ps)
   * - Baseline
     - branch head, as commit dac7816
     - 1
     - 135 on 126 edges
     - 33, 21, 49, 21
     - 102%
     - +17.4
   * - Baseline
     - as above
     - 2
     - 42 on 42 edges
     - 4, 1, 24, 11
     - 96%
     - +24.1
   * - e1
     - copy state into the inverse band, report data registers and the logic
       that they feed into the staging channel
     - 1
     - 311 on 307 edges
     - 43, 26, 192, 20
     - 102%
     - not run
   * - e3
     - one stack a stripe over the 256x128 memories
     - 1
     - 77 on 76 edges
     - 18, 0, 53, 3
     - 102%
     - +26.2
   * - e2
     - e3, staging pair under the report pins, report data registers and the
       logic that they feed in its channel
     - 1
     - 30 on 30 edges
     - 0, 0, 23, 7
     - 96%
     - -33.3 (TNS -158 ps)
   * - e2
     - as above
     - 2
     - 34 on 34 edges
     - 0, 0, 31, 2
     - 107%
     - -123.3 (TNS -5.97 ns)
   * - s1
     - e3, staging pair under the report pins
     - 1
     - 25 on 25 edges
     - 10, 0, 10, 5
     - 101%
     - +27.6
   * - s1
     - as above
     - 2
     - 41 on 41 edges
     - 0, 0, 29, 11
     - 101%
     - +16.5
   * - s1
     - as above
     - 3
     - 85 on 85 edges
     - 0, 0, 69, 11
     - 98%
     - +23.5
   * - p1
     - s1, a site of padding on each side of the inverse bank's cells
       outside the regions
     - 1
     - 116 on 113 edges
     - 3, 3, 45, 59
     - 97%
     - +16.5
   * - q1
     - s1, the report data registers alone in the staging channel
     - 1
     - 162 on 157 edges
     - 4, 7, 39, 103
     - 98%
     - +17.5
   * - q1
     - as above
     - 2
     - 20 on 20 edges
     - 0, 0, 12, 8
     - 98%
     - +25.9
   * - q1
     - as above
     - 3
     - 150 on 146 edges
     - 1, 0, 115, 6
     - 98%
     - +15.7
   * - f1 (kept, commit d64fb05)
     - q1, rail stacks thinned at the notch corner
     - 1
     - 135 on 134 edges
     - 0, 8, 10, 113
     - 104%
     - -15.9 (TNS -30 ps)
   * - f2 (kept)
     - as above
     - 2
     - 11 on 11 edges
     - 0, 0, 5, 6
     - 101%
     - +16.3
   * - f3 (kept)
     - as above
     - 3
     - 15 on 15 edges
     - 2, 0, 12, 1
     - 101%
     - +7.3
   * - g1
     - f1 without the report data registers in the staging channel
     - 1
     - 8 on 7 edges
     - 2, 0, 1, 4
     - 105%
     - -43.7 (TNS -1.03 ns)
   * - g2
     - as above
     - 2
     - 114 on 110 edges
     - 11, 0, 16, 81
     - 107%
     - +23.6
   * - g3
     - as above
     - 3
     - 12 on 11 edges
     - 0, 0, 4, 7
     - 105%
     - +18.4, floorplan check failed

One stack a memory stripe cleared the inverse row in all but three runs, and
those kept 3 to 8 gcells there. The staging pair under the report
pins cleared the staging macro in two seeds of three. In the third the report
data registers stood west of the macro at the height of its write pins, and
33 of their wires crossed it lower down. With the registers in the channel
the staging macro kept at most 4 gcells in every seed. Fencing them together with the
logic that they feed (e2) did the same, but timing-driven placement then lost
50 to 150 ps in the reciprocal, reduce, sequencer and lane paths in both
seeds. The reason was not found, and the registers alone kept timing.

The notch corner moved from 10 to 115 gcells between seeds without any change
made there, and the corner's rail stacks cut it to 10 to 12 gcells in f1 to
f3 and 1 to 16 in g1 to g3. Padding the inverse bank's control cells spread them, but the overflow
rose in the west half. A region for the copy state in the neck west of the
notch would have held 4,262 cells at 75% of its box, so that run was stopped
at the floorplan. The copy state in the inverse band (e1) overfilled the band.

q1 and f1 with seed 1, and g2 with seed 2, put the vector unit and the reduce unit in the
middle of the lower arm, and 80 to 113 gcells overflowed there, none of them
near a spot that was changed. Both f and g keep timing in two seeds of three. Variant f was kept, because its miss
is smaller (-15.9 against -43.7 ps) and it passes the floorplan check in all
three. In g3 the scan
chain check stopped at a ``CKINVDCx16`` that repair at placement had put on a
chain, which the check does not count as a buffer.

The worst setup slack at placement moves by about 30 ps between seeds in
every variant, on the lane multipliers, the sequencer and the reciprocal, as
in the earlier record. f1 ends at -15.9 ps on ``gen_lane[1].u_lane.prod_im``,
which repair after the clock tree has to take.

The fix
-------

* Each supply stripe of a 256x128 memory keeps one via stack, on its straps in
  turn from the bottom up. The staging register files keep all of theirs.
* In the box from the inverse band's west end to the east edge, between the
  inverse row and the channel row's band, each rail piece keeps the stacks at
  its ends and every other stack between, offset from rail to rail.
* Both run after the power grid and the reserved tracks
  (``flow/supply_stacks.tcl``).
* The staging pair stands with its top 2 um under the report pins' span, at
  y = 52.1 to 85.7 um, so the report wires reach its channel from the north
  end.
* The staging channel also holds the 128 report data registers
  (``u_ingress.beat_data``).

.. code-block:: text

   [INFO FLW-0905] 3504 memory supply stripes keep one stack each; 40304 shapes of the others taken out.
   [INFO FLW-0906] Rails at the notch corner keep 1797 stacks; 16704 shapes of the others taken out.
   [INFO FLW-0970] Region staging: 390 cells on 11% of its box.
   [INFO GRT-9010] 11 gcell edges exceed the adjusted capacity by 11 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (234.8, 112.9) (237.1, 115.1) um: 101% of what detailed routing can fill; 0.0% of the die is above 100%.

The last two lines are from f2.

.. list-table:: Before and after, func mode, slow corner, placement parasitics
   :header-rows: 1

   * - Figure
     - Baseline, seed 1
     - Baseline, seed 2
     - f1, seed 1
     - f2, seed 2
     - f3, seed 3
   * - Global-route overflow (tracks)
     - 135 on 126 edges
     - 42 on 42 edges
     - 135 on 134 edges
     - 11 on 11 edges
     - 15 on 15 edges
   * - Worst setup slack at placement
     - +17.4 ps
     - +24.1 ps
     - -15.9 ps
     - +16.3 ps
     - +7.3
   * - Total negative slack at placement
     - 0
     - 0
     - -30.2 ps
     - 0
     - 0
   * - Worst hold slack, ideal clocks
     - +20.3 ps
     - +19.9 ps
     - +19.8 ps
     - +18.7 ps
     - +19.5 ps
   * - Floorplan check
     - passed
     - not run
     - passed
     - passed
     - passed

What stays open
---------------

Zero overflow is not reached. What is left is within the 25% layer reserve
of global routing on every edge ("all have free tracks"), at the notch corner
and, in one placement of three, in the core under the vector unit. The corner depends on where global placement puts the copy
state, so a compact place for it that does not crowd the lanes out of the
neck is the next step, or a lower band under the notch from the third pair
east. The variance between seeds is as large as any of the changes tried here, so every
figure here should be read with the seed beside it.

The IR figures above are the project's own estimate, not a sign-off run, and the rail
thinning at the notch corner must be confirmed by the sign-off IR check on a
routed layout. The clock tree timing, detailed routing and sign-off were not
run on the new floorplan. The flow's make rule for the power grid lists
``flow/pdn.tcl`` and ``flow/tracks.tcl`` but not ``flow/supply_stacks.tcl``,
so a change to that file alone does not rebuild the grid. The floorplan table
of the plan still places the staging pair at mid height.

Not kept in the flow
--------------------

The flow keeps the read bands and channel regions of the earlier record, and
none of the changes above. With the flow's own placement (seed 1) variant f
gives the same 135 tracks as before and a setup miss of -15.9 ps at placement,
so it is no better where the layout is built, and the IR drop of the thinned
stacks was only estimated, never checked by sign-off. The changes stay in the
history of this record (commits 16d6cd7 to a42e99e) and were taken out of the
flow in the commit that follows them.

The overflow therefore stays open. The layouts behind the sign-off runs start
detailed routing from a global route with 128 to 135 tracks of overflow, all
within the router's layer reserve, and route without a marker that sign-off
counts. It is listed in signoff/pending.
