Clock tree balance
==================

Release 1.2 (sign-off run 8) read the register clock arrivals at SS 66.3 ps
apart, where run 7 had read 45.3 ps and the tree builder is given a bound of
25 ps. About 4,100 hold buffers stood on functional paths. This record follows
the spread through each step of the clock tree stage on the layouts of both
releases, names the steps where it opens, and gives the fixes of release 1.3
and their figures. The staging pair moved in the same release, and its
record follows at the end, since the two changes were tried together.

How the table is made
---------------------

``make clock-balance`` reads each database that the tree stage now writes
after one of its edits (``build/flow/clock_stages``), the routed database
after the trunk reroute, and the final layout. It times them at SS in the
functional mode with SS libraries alone and gives, for the register clock
pins of ``clk``, the least arrival, the 1st and 99th percentile and the most,
separately for the registers behind a clock gate (gated), those reached
through buffers and inverters alone (free) and the memories' clock pins. The
tree stage's databases and the routed one are timed with wire estimates, the
final layout with the sign-off run's SS extraction.

For runs 7 and 8 the tree stage was run again from each release's own placed
database, with the same settings, and the databases were written from it. On
run 8 this repeated the release's tree stage exactly (1,979 and 243 hold
buffers, setup +10.8 ps at the end of the stage). Release 1.1's post-tree
script has no fenced leaf buffers and no restitch, and the databases were
written from a copy of it that was not committed.

All figures below use the wire estimates from the platform's extraction
rules, which the flow uses since this release (see Cause 3). Figures are in
ps, for the 18,256 registers on ``clk``.

.. list-table:: Run 8 (release 1.2)
   :header-rows: 1

   * - Step
     - Least
     - 1st
     - 99th
     - Most
     - Spread
     - Gated
     - Free
     - Memories
   * - Tree as built
     - 345.6
     - 347.9
     - 388.9
     - 391.2
     - 45.7
     - 45.7
     - 44.3
     - not connected
   * - Fenced leaf buffers moved
     - 345.6
     - 347.9
     - 388.8
     - 391.2
     - 45.6
     - 45.6
     - 44.3
     - not connected
   * - Memory buffers
     - 345.4
     - 347.9
     - 398.0
     - 404.6
     - 59.2
     - 45.8
     - 58.1
     - 67.2
   * - Trunk pin spacing
     - 347.4
     - 348.8
     - 398.1
     - 405.3
     - 57.9
     - 44.0
     - 57.9
     - 68.2
   * - Scan restitch
     - 347.3
     - 348.8
     - 397.9
     - 406.5
     - 59.2
     - 44.3
     - 59.2
     - 68.3
   * - Repair
     - 344.8
     - 347.9
     - 397.5
     - 403.5
     - 58.7
     - 43.7
     - 58.7
     - 66.1
   * - Hold in every mode (end of stage)
     - 344.8
     - 347.8
     - 397.4
     - 403.3
     - 58.6
     - 43.7
     - 58.6
     - 66.4
   * - Routed, trunk reroute
     - 352.1
     - 355.5
     - 414.9
     - 422.5
     - 70.4
     - 52.9
     - 70.4
     - 66.5
   * - Final, sign-off extraction
     - 352.6
     - 356.0
     - 416.6
     - 424.1
     - 71.5
     - 55.0
     - 71.5
     - 66.6

.. list-table:: Run 7 (release 1.1)
   :header-rows: 1

   * - Step
     - Least
     - 1st
     - 99th
     - Most
     - Spread
     - Gated
     - Free
     - Memories
   * - Tree as built
     - 387.2
     - 392.7
     - 416.7
     - 421.2
     - 34.0
     - 32.4
     - 23.7
     - not connected
   * - Memory buffers
     - 387.4
     - 392.8
     - 420.1
     - 434.1
     - 46.7
     - 45.6
     - 44.9
     - 37.5
   * - Trunk pin spacing
     - 387.9
     - 393.2
     - 422.5
     - 434.4
     - 46.4
     - 45.3
     - 44.6
     - 41.9
   * - Repair
     - 389.0
     - 394.0
     - 423.3
     - 434.3
     - 45.3
     - 45.1
     - 41.4
     - 42.3
   * - End of stage
     - 388.7
     - 393.8
     - 422.9
     - 434.2
     - 45.5
     - 45.0
     - 41.6
     - 41.6
   * - Routed, trunk reroute
     - 400.5
     - 405.7
     - 436.4
     - 446.0
     - 45.4
     - 43.2
     - 43.8
     - 44.0
   * - Final, sign-off extraction
     - 405.2
     - 409.5
     - 439.3
     - 454.6
     - 49.3
     - 46.2
     - 46.8
     - 45.2

The sign-off command's own clock skew (66.3 and 45.3 ps) lies 4 to 5 ps
below the spread in the last row, which counts every register on ``clk``.

Where the spread opens
----------------------

The spread opens in three places.

1. **The tree itself.** Run 8's tree is 45.7 ps wide as the builder leaves
   it, run 7's 34.0 ps. The builder balances with the data paths in view and
   keeps back a reserve for legalizing and routing that is larger than the
   25 ps bound, so the bound does not hold the tree (Tools notes, Clock
   tree). Its options for skew on purpose left run 8's tree exactly as it
   was. Building without the data paths gave 32.6 ps by the builder's own
   measure, and the cluster cap of 30 was not the cause: without it the tree
   was 43.9 ps.
2. **The memory buffers.** Each memory's buffer is fed from the input net of
   the nearest leaf buffer after the tree has been balanced, and its load
   slows every leaf buffer on that net. The free branches' 99th percentile
   rose by 10.9 ps in run 8 and the spread by 13.5 ps; in run 7 the spread
   rose by 12.7 ps. The other edits moved it by less than 1.5 ps.
3. **Routing.** In run 8 the spread grew by another 11.8 ps between the end of
   the tree stage and the routed layout, and by 11.7 ps on trial 9 below,
   where only 18 of the 1,555 clock cells moved (by at most 1.9 um) and one
   was resized. The wire estimates that the tree was balanced with were not
   the extraction's: the router's estimator prices the clock trunks by their
   routing layers and ignores the flow's clock wire setting. On one routed
   layout (trial 4 below) those estimates put the clock pin arrivals 6.7 ps
   (one standard deviation) from the sign-off extraction and 26 ps later on
   average. The estimates from the platform's extraction rules came within
   4.8 ps, with the same mean (393.2 against 393.1 ps).

The fixes
---------

- Every stage estimates wires from the platform's extraction rules (Tools
  notes, Clock tree).
- After its edits the tree stage evens the standing tree out once more, in
  up to four rounds, before setup and hold repair.
- The kit's four hold delay cells are freed for repair, while the other weak
  cells stay barred. A hold buffer of those gives two to four times the delay
  of the smallest plain buffer, so the same hold takes fewer cells.

The trials ran in snapshots of the working tree before commit 6a26b1f, each
from release 1.2's synthesis with the flow at eight threads, and all but
trial 1 on the stacked staging pair. Spread is the final layout's register
spread with the estimates from the rules, which read 27.9 ps on trial 4
where the sign-off extraction read 26.2 ps. Setup and hold are the flow's
figures after the ECO stage.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Overflow after the tree
     - Spread
     - Hold buffers
     - Setup SS / hold FF
   * - 1
     - staging pair stacked, release 1.2 flow
     - 33
     - not measured
     - not measured
     - not run
   * - 2
     - tree evened out after the edits
     - 39
     - 27.7
     - 3,779
     - +22.4 / +12.6
   * - 3
     - as 2, tree built without the data paths
     - 30
     - 36.0
     - 2,599
     - +20.7 / +11.9
   * - 4
     - as 3, evened out again on the routed layout
     - 30
     - 27.9
     - 2,736
     - +22.2 / +11.9
   * - 5
     - as 2, evened out again on the routed layout
     - 39
     - 26.8
     - 3,793
     - +23.8 / +12.5
   * - 6
     - as 3, estimates from the rules
     - 4
     - 39.4
     - 3,063
     - +26.1 / +8.1
   * - 7
     - as 2, estimates from the rules
     - 3
     - 27.1
     - 2,912
     - +22.5 / +12.5
   * - 8
     - as 7, evened out again on the routed layout
     - 3
     - 27.1
     - 2,913
     - +22.5 / +12.5
   * - 9
     - as 7, hold delay cells freed
     - 9
     - 31.9
     - 2,230
     - +21.3 / +11.9
   * - 10
     - as 9, trunk layers set before the tree is evened out
     - 6
     - 45.8
     - 2,230
     - +22.0 / +11.4

Evening the tree out on the routed layout (trials 4, 5 and 8) judges its
rounds by the flow's own extraction, which reads the register arrivals of a
routed layout far wider than sign-off does (45.7 against 26.9 ps on trial 4,
mean 227 against 399 ps), and on trial 8 it undid its only round. It is
not kept. Holding the trunks to their layers before the tree is evened out
(trial 10) made the final spread wider, and is not kept either. Commit
ac39b02 carries trial 9's settings. Built from an empty folder, it frees the
hold delay cells from the floorplan on, where trial 9 took the earlier stages
from trial 7, so its layout differs (Release 1.3 below).

Release 1.3
-----------

Release 1.3 is commit cf3d4d6 (sign-off run 9), built from a fresh clone
with an empty build folder. Its first build, of commit ac39b02, failed the
sign-off electrical check: hold repair had turned the scan_out port buffers
into hold delay cells, the scan restitch after the tree did not take these
for buffers, wired each scan_out port straight to its chain's last flop and
removed the cells. Commit cf3d4d6 lets the restitch pass a hold delay cell
as it passes a buffer. ``make clock-balance`` on the release layout:

.. list-table:: Release 1.3 (sign-off run 9)
   :header-rows: 1

   * - Step
     - Least
     - 1st
     - 99th
     - Most
     - Spread
     - Gated
     - Free
     - Memories
   * - Tree as built
     - 340.2
     - 345.2
     - 358.4
     - 363.9
     - 23.8
     - 19.5
     - 18.3
     - not connected
   * - Fenced leaf buffers moved
     - 340.0
     - 345.1
     - 358.5
     - 361.5
     - 21.5
     - 13.5
     - 18.3
     - not connected
   * - Memory buffers
     - 345.3
     - 347.3
     - 365.3
     - 372.2
     - 27.0
     - 23.9
     - 26.2
     - 35.0
   * - Trunk pin spacing
     - 345.1
     - 347.0
     - 365.8
     - 370.3
     - 25.2
     - 22.3
     - 24.5
     - 36.2
   * - Scan restitch
     - 344.2
     - 346.6
     - 366.0
     - 370.2
     - 26.0
     - 22.1
     - 24.8
     - 37.2
   * - Evened out again
     - 344.2
     - 346.6
     - 366.0
     - 370.2
     - 26.0
     - 22.1
     - 24.8
     - 37.2
   * - Repair
     - 345.5
     - 347.4
     - 366.5
     - 372.5
     - 27.0
     - 22.7
     - 24.6
     - 36.3
   * - End of stage
     - 345.8
     - 347.8
     - 366.6
     - 373.5
     - 27.7
     - 23.4
     - 25.4
     - 36.1
   * - Routed, trunk reroute
     - 354.5
     - 355.6
     - 378.0
     - 380.2
     - 25.8
     - 25.8
     - 22.8
     - 37.0
   * - Final, sign-off extraction
     - 354.9
     - 358.2
     - 381.2
     - 385.1
     - 30.2
     - 26.5
     - 30.2
     - 41.2

The sign-off clock check reads a clock skew of 27.9 ps (66.3 in run 8). The
tree as built was 23.8 ps wide with the estimates from the rules, and the
final layout at sign-off reads 30.2 ps over every register, so the builder's
tree and the routed one now agree within 6.4 ps, where run 8's widened from
45.7 to 71.5 ps. The builder's own figure for its tree was 22.0 ps (62.1 in
run 8). In this build the memory buffers widened the tree by 5.5 ps only, and
the one round of evening out was undone, because by the command's own
measure it made the tree wider (49.0 to 51.4 ps). Routing changed the spread
by less than 3 ps before the ECO.

The memories against the registers' mean arrival at SS, at sign-off:

.. list-table::
   :header-rows: 1

   * - Memories
     - Run 8
     - Release 1.3
   * - Channel row (eight)
     - -10.8 to +32.6 ps
     - -15.2 to +11.7 ps
   * - Inverse row, macros 0 to 3
     - -7.3 to +11.6 ps
     - -18.9 to -2.2 ps
   * - Inverse row, far macros 4 to 7
     - +47.6 to +55.8 ps
     - -2.8 to +9.2 ps
   * - Staging pair (both clock pins)
     - +47.8 to +52.3 ps
     - +22.2 to +22.3 ps

The staging files now stand at the far west end of the tree and are the
latest clock pins, 22 ps after the mean. At SS the edge at their read clock
pins is 60.7 ps (the 60 ps limit holds at TT, where it is 42.1 ps; ``make
clock-report``).

.. list-table:: Figures of the item
   :header-rows: 1

   * - Figure
     - Target
     - Run 8
     - Release 1.3
   * - Sign-off clock skew at SS
     - at most 35 ps
     - 66.3 ps
     - 27.9 ps
   * - Hold buffers outside the scan paths (``make cell-classes``)
     - at most 2,500
     - 4,093
     - 1,613
   * - Hold buffers in all
     - 
     - 4,236
     - 1,819
   * - Scan-path buffers and inverters
     - at most 2,000
     - 340
     - 224
   * - Placed cells
     - at most 95,000
     - 92,298
     - 88,283
   * - Setup, func at SS
     - at least +20 ps
     - +40.4 ps
     - +26.9 ps
   * - Hold at FF, func / shift / capture
     - above 0
     - +10.5 ps each
     - +12.0 ps each
   * - Removal at FF
     - above 0
     - +32.4 ps
     - +31.9 ps
   * - Clock-pin slew at TT
     - at most 60 ps
     - 34.6 ps
     - 37.2 ps
   * - Workload power
     - at most 129.3 mW
     - 130.6 mW
     - 129.5 mW, missed
   * - Global-route overflow after the tree
     - none
     - 85 tracks
     - 33 tracks, missed

Setup fell from +40.4 to +26.9 ps. The ECO repairs setup to a 22 ps margin
and stops there, and run 8 had come out of the tree stage with more slack to
spare. The clock network draws 5.6 mW (6.2 in run 8) and the cells outside
the memories 34.2 mW (35.3), with cell area 14,332 um2 (14,782). Of the 1,613
hold buffers outside the scan paths, 923 guard memory inputs (counted past
inverters) and 619 register D pins, where run 8 had about 2,100 on memory
inputs. The memories hold their inputs for 50 ps after the clock in their
Liberty views, so most of the rest follows from those views.

Staging pair
------------

The two staging register files stood side by side near the west edge at mid
height, with their pins facing each other across a 20 um channel. All 128
write-data bits from the report registers at the west edge crossed the west
file to reach the channel, and all 128 read-data bits crossed the east file
on their way to the vector registers, on M6, the only horizontal layer over
a file. In run 8, 67 of the 85 overflowing tracks of the first global route
after the tree lay there.

The files now stand one above the other against the west edge, just below
the channel row's read band, both with their pins on the east side. The
report registers and the vector registers both reach the channel east of the
stack, so no data bit crosses a file. The upper file is turned upside down,
so the shared enable and clock pins meet at the middle of the stack (5.5 um
apart, where the address pins lie 26 um apart), and a 4 um strip along the
pin edge holds the write mask ties and the write-data inverters. The report
pins moved to the 30 um of the west edge below the stack. Their wires are 1.3
to 6.3 um long, and the worst report path, ``rpt_valid`` into
``u_ingress.ready_q``, keeps +26.9 ps of its 500 ps budget at SS (+51.5 ps in
run 8), limited by its eleven logic stages and its capture clock, while the
``rpt_data`` paths went from +40.4 to +65.8 ps. V4 stays blocked over
the files' pins, so every pin is still entered on M4 from the channel. The
floorplan check holds the stack to this arrangement: its orientations, its
place at the west edge one halo below the read band, and the report pins in
their 30 um. It fails on an upper file turned with its pins to the west, and
on a stack with its orientations swapped, raised to the band and with report
pins beside it and far below it (``make check-floorplan-bad``; the second
case came from a review of the change, below).

With the release 1.2 flow otherwise unchanged (trial 1) the first global
route after the tree overflowed by 33 tracks, 25 of them on M6, none over
the files. The tightest area moved to the notch's inner corner.

.. figure:: ../doc/img/congestion_staging_before.png

   First global route after the tree of release 1.2 (sign-off run 8), drawn
   by ``scripts/congestion_picture.py``: inverse bank red, vector unit
   orange, lanes purple, other cells green, macros blue, gcells over
   capacity black.

.. figure:: ../doc/img/congestion_staging_after.png

   The same for release 1.3.

Remaining overflow
------------------

The first global route after the tree of release 1.3 overflows by 33 tracks
on 32 gcell edges, all horizontal and all with free tracks, where run 8 had
85. By place, from its congestion report:

.. list-table::
   :header-rows: 1

   * - Place
     - Edges
     - Nets through them
   * - Notch corner and the strip under the notch (x > 222 um, y = 104 to 118 um)
     - 12
     - repair-buffered nets, inverse-bank copy state, sequencer
   * - East of the staging stack, below the channel row's read band (x < 70 um, y = 117 to 136 um)
     - 12
     - lane 3 and the vector unit
   * - Inverse read band
     - 2
     - inverse bank read mux
   * - Elsewhere
     - 6
     - core logic

At the notch corner the inverse bank's copy state (``copy_mask``,
``copy_exp``) stands on both sides of the corner, west of it near the
request pins and east of it in the 10.6 um strip between the inverse read
band and the notch, and the nets between the two halves cross the strap
column at the corner on the horizontal layers. East of the stack the lanes
and the vector unit now fill the corner between the stack and the channel
row's read band, which the staging pair's channel used to occupy. The
count is not stable between builds that differ in little: trials 6 to 9
overflowed by 3 to 9 tracks, and a first build of commit ac39b02 by 38. No
change aimed at either place was tried in this release, so the target of no
overflow is missed and the row ``global_route_overflow`` stays, with these
figures. The detailed router leaves no marker that sign-off counts.

What was not checked
--------------------

- The routed row of each table comes from wire estimates, not from an
  extraction. The flow's own extraction reads the clock spread of a routed
  layout far wider than the sign-off extraction does (trial 4), so it was not
  used, and only the final row is timed with the sign-off run's parasitics.
- The run 7 and run 8 tables come from the tree stage run again from each
  release's placement. Run 8's repeated the release's own stage figures;
  run 7's was not compared with release 1.1's log beyond the tree builder's
  own skew (31.8 ps in both).
- The trials' spread was read with estimates on their final layouts. Only
  trial 4 was also timed with a sign-off extraction (its clock check did not
  finish, but its SS extraction did).
- No change aimed at the remaining overflow was tried, and no change of
  power beyond the clock tree and the hold buffers.
