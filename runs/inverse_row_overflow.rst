Global-route overflow over the inverse row
==========================================

Global routing of the first routed layouts overflowed by about 1,500 tracks,
nearly all of them on M6 over the inverse row. Over a macro row M6 is the only
horizontal layer open to signals: the macros close M1 to M4, M5 and M7 run
vertically, and M8 and M9 carry power. The fix changes placement only. The
rows, their orientations and the outline are as before, and the routing layers
and their adjustments are untouched.

All runs below used ``NUM_CORES=4``, the synthesis of commit 251c661 and the
flow through ``make place``, ``make timing-place`` and the global route
(``5_1_grt.odb``). Overflow and the tightest area are the first global route's
GRT-9010 and GRT-9011 lines, after the clock tree.

The congested spot
------------------

The baseline was measured again on commit 251c661. It gave the same figures as
the layout in the main build.

.. code-block:: text

   [INFO GRT-9010] 1240 gcell edges exceed the adjusted capacity by 1497 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (269.0, 10.3) (271.3, 12.5) um: 111% of what detailed routing can fill
   M6             1185424        437324           36.89%             2 /  0 / 1406

The overflowing gcells form vertical stripes over inverse macros 2 to 5, from
y = 1 to 50 um. Each stripe lies under an M9 strap, whose via stacks down to
the macro's M4 supply pins take M6 tracks, so these columns are where M6
capacity is lowest. The tightest area is the clump of read-mux cells at the
bottom of the third channel from the west.

The nets of the global route that cross each macro on M6 were counted, and
each was traced back through buffers to its driver.

.. list-table:: Nets crossing the inverse macros on M6, baseline global route
   :header-rows: 1

   * - Driver
     - Over macro 1 (x = 178)
     - Over macro 3 (x = 232)
     - Over macro 5 (x = 288)
   * - Macro read pin
     - 247
     - 123
     - 235
   * - Read mux gate
     - 0
     - 272
     - 0
   * - Pair stage register
     - 119
     - 1
     - 94
   * - Head register (write bus)
     - 0
     - 116
     - 0
   * - Vector unit's capture register
     - 99
     - 59
     - 0
   * - Other
     - 134
     - 76
     - 64
   * - Total
     - 599
     - 647
     - 393

Diagnosis
---------

Three things put these wires over the macros.

The synthesized read mux does not group macros by pair. In 106 of the 128
bits of the precoder mux (101 of the vector unit's operand select) the first
gates combine macros 0, 2 and 3, macros 1, 6 and 7, and macros 4 and 5. Only
the last group lies in one channel, so half the read data had to cross the row
whatever channel the first gates stood in.

The mux's select nets (the decoded macro number and the entry enables, in
buffer trees of 40 to 60 loads) drew the gates of all 128 bits into one clump,
at the bottom of the second and third channels, and not along the read pins,
which span y = 1 to 38 um. The gates of the second level, the capture
registers of the vector unit and the precoder response registers joined the
clumps. The partial results then ran between the two clumps over macros 3 and
4 low in the row, and the capture outputs ran west over the macros towards the
vector unit.

Cells landed in channels that were not theirs. The stage registers of pair 0
stood in the second channel and those of pair 3 in the third, so each drove
its own write pins from one channel away. The first channel held 1,390 cells
of lane 3.

Attempts
--------

Each attempt adds placement regions in ``flow/channels.tcl``, which the macro
placement step sources. A region holds its own cells and no other cell.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Overflow (tracks)
     - Tightest area
     - WNS at placement (ps)
   * - Baseline
     - 1,497 on 1,240 edges
     - 111%, third inverse channel
     - -8.0 (TNS -11.6 ps)
   * - Pair stages fenced to the whole of their channels, the read registers and their last gates in a 10 um band north of the row
     - 2,517 (placement only)
     - 106%, west of the row
     - not run
   * - Pair stages fenced to the write-pin span of their channels, the same band
     - 869 (placement only)
     - 108%, third inverse channel
     - +11.8
   * - Whole read mux and its registers in a 12 um band north of the inverse row
     - 567 (placement only)
     - 101%, channel row
     - +11.3
   * - As above, pair stages fenced to their whole channels again
     - 617
     - 104%, channel row
     - +16.7
   * - As above, with the channel bank's mux in a 12 um band south of the channel row
     - 806
     - 99%, inverse band
     - +24.4
   * - As above, staging channel kept to the staging logic, 12 um inverse band
     - 1,982
     - 99%, inverse band
     - -48.6
   * - As above, 20 um inverse band (kept)
     - 135 on 126 edges
     - 102%, north of the inverse band
     - +17.4

The first attempt shows that a fence keeps out every other cell: the first
level of the mux could no longer enter the channels and moved north-west of the
row, with its wires across macros 0 to 3. Figures marked "placement only" are
global routes of the placed database without a clock tree, which read about
two thirds of the full figure on the baseline (1,059 tracks). The two runs with
a 12 um band north of the inverse row put 448 and 1,186 tracks into that band,
whose few rows the mux wiring filled. The 20 um band left 67 there.

The fix
-------

* Each bank's read mux, from the gates on the macros' read pins up to the
  registers that they feed, stands in a band on the core side of its row: 20 um
  north of the inverse row from the second pair east, and 12 um south of the
  channel row along its length. Read data leaves every channel on the vertical
  layers, and the data of different pairs meet above the row, where M2, M4 and
  M6 are all free.
* Each inverse channel holds its own pair's stage registers and nothing else.
* The staging pair's channel holds the staging logic and nothing else.

The regions are found by query: the macros by name and place, the mux as the
forward cone of the macros' read pins up to the first registers, and the pair
stages and the staging logic by their module names. The band heights are the
flow settings ``GIU_INVERSE_BAND_UM`` and ``GIU_CHANNEL_BAND_UM``.

.. code-block:: text

   [INFO FLW-0970] Region inverse_read: 1329 cells on 7% of its box.
   [INFO FLW-0970] Region channel_read: 640 cells on 4% of its box.
   [INFO GRT-9010] 126 gcell edges exceed the adjusted capacity by 135 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (277.0, 110.6) (279.3, 112.9) um: 102% of what detailed routing can fill
   M6             1185424        402569           33.96%             2 /  0 / 131

.. list-table:: Before and after, func mode, slow corner, placement parasitics
   :header-rows: 1

   * - Figure
     - Baseline (251c661)
     - Bands and channel regions (dac7816)
   * - Global-route overflow
     - 1,497 tracks on 1,240 edges
     - 135 tracks on 126 edges
   * - Of it over the inverse row
     - 1,280
     - 23
   * - Tightest area
     - 111%
     - 102%
   * - Overflow after the repairs of the global-route stage
     - 1,317
     - not read
   * - Worst setup slack at placement
     - -8.0 ps
     - +17.4 ps
   * - Total negative slack at placement
     - -11.6 ps
     - 0
   * - Worst hold slack, ideal clocks
     - +23.5 ps
     - +20.3 ps
   * - Floorplan check
     - passed
     - passed

The baseline's worst paths were the multipliers of lane 0 (``ad_high[22]``),
and the fix's worst path is the report ingress (``u_ingress.ready_q``,
+17.4 ps). The read paths into the capture and response registers had 120 ps
of slack before and were not among the worst after.

.. figure:: ../doc/img/congestion_before.png

   Baseline global route (commit 251c661), drawn by
   ``scripts/congestion_picture.py``: inverse bank red, vector unit orange,
   lanes purple, other cells green, macros blue, gcells over capacity black.

.. figure:: ../doc/img/congestion_after.png

   The same after the fix (commit dac7816).

What stays open
---------------

The global route still overflows by 135 tracks, all on M6: 67 in the inverse
band and above it towards the notch, 30 over the west staging macro, where the
report ingress reaches the staging write pins, and 23 over the inverse row.
The goal of zero was not reached. A run with a 28 um inverse band was started
and not read in time.

The runs differ widely from one placement to the next. The 12 um band gave 806
and 1,982 tracks and -48.6 ps in two runs that differed only in the staging
region, so the kept figures rest on one run, and they were not repeated with
other seeds. Detailed routing, the clock-tree timing and sign-off were not run
on the new placement.
