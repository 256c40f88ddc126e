Overflow after the clock tree
=============================

Release 1.3 left the first global route after the clock tree with 33 tracks
of overflow on 32 gcell edges. Two places held 24 of them: the notch's inner
corner with the strip under the notch, and the corner between the staging
stack and the channel row's read band. We traced the nets through both,
fixed each at its cause in the floorplan or in placement, and then went after
what the first two attempts left. With the four kept changes the route
overflows by 11 and 3 tracks at placement seeds 1 and 2, where release 1.3's
flow gives 33 and 58. Zero is not reached.

Every build below started from a copy of release 1.3's build folder, kept its
synthesis (commit cf3d4d6) and ran the flow with eight threads from the first
changed stage to the first global route after the tree (``5_1_grt``), in 3 to
11 minutes. Overflow is the router's summary line for that route and its
congestion report.
Seed 2 was given to global placement through ``GLOBAL_PLACEMENT_ARGS`` with
nothing else changed. Nets across a cut were counted from the route guides
on M2, M4 and M6.

The notch corner
----------------

A cut across the strap column at the corner (x = 236.8 um, y = 107.1 to
116.7 um) was crossed by 331 nets, about what its gcells can carry. 138 of
them ran between copy state cells alone, and most of the others had a copy
state cell on one end. The copy state (``copy_mask``, ``copy_exp`` and
``copy_lmax``, 896 registers) is read by the precoder, the updater and the
sequencer's status step and written by the sequencer. The placer had spread
it over both sides of the corner: the masks up the neck west of the notch,
the exponents and LMAX values along the strip under it. Each entry's write
enable drives all 28 bits of the entry, and each read port's selects drive
gates on both sides, so these nets all turned the corner. Part of the status
mux was synthesized into the sequencer's cells, which is why a region of the
bank's cells alone had failed (Global-route overflow at the notch corner,
Attempts).

The copy registers now stand in one region, ``copy_state``, west of the
corner between the two read bands, together with every gate that takes at
least a third of its inputs from them (the read muxes, the sequencer's share
included) and every gate whose loads all lie among them (the write logic).
That is 4,015 cells and 694 um2 with padding. The box is as wide as that
area needs at half fill (``GIU_COPY_STATE_FILL``), from x = 184.8 to 232.4 um,
and stops one halo short of the notch edge, so that the precoder request
pins keep their buffers beside them. The strip east of the corner gets a
density limit of 25% during global placement, so that the logic pushed out
of the region does not move there instead.

East of the staging stack and west of the inverse read band
-----------------------------------------------------------

The corner east of the staging stack was no denser than the core around it
(about 58% cells), but every wire of its vector registers and lane logic, and
the staging read data, leave it eastward. A cut through it carried 901 nets
over 36 um, 20 to 40% more than cuts further east. The stretch west of the
inverse read band is where the inverse read data (``inv_capture``, 128 bits)
leave the band toward the lanes and the vector registers, through the reduce
and vector logic. It carried 28 nets a micron against 19 to 22 elsewhere, and
had 6 or 7 overflowing edges in each of the first three builds.

Both get a density limit of 85% of the target density during global
placement (``GIU_STAGING_EAST_DENSITY``, ``GIU_INVERSE_WEST_DENSITY``). The
placer reads a limit as the share of the box that it may fill, and
legalization treats the same blockage as a full one and empties the box, so
``flow/global_place.tcl`` sets the limits and ``flow/global_place_end.tcl``
removes them before legalization. A limit of 75% east of the stack (attempt
1) cut the cut's nets to 619 but pushed vector registers into the channel
between the first two channel macros, whose wires to the lanes then
overflowed M6 over the macros.

Hold buffers west of the inverse row
------------------------------------

In attempt 2, three edges over the first inverse macro overflowed. Hold
buffers on the pair stages' write data are not members of the pair regions,
so legalization had put 74 of them west of the inverse row (36 in release
1.3), and each such wire crossed the macro twice on M6. After each repair of
the tree stage, a buffer chain that runs between members of one region, or
between them and macros, now joins that region (``flow/region_buffers.tcl``).
Legalization then moves it to the nearest free site inside. Attempt 3 also
moved these buffers beside their members. That threw away the hold that
their long detours had given, and the test-mode hold pass kept 727 and 545
buffers. The kept version leaves them where legalization puts them.

.. code-block:: text

   [INFO FLW-0970] Region copy_state: 4015 cells on 46% of its box.
   [INFO FLW-0976] Density limit notch_strip: 25% over (235.44 107.10) (352.08 116.64) um.
   [INFO FLW-0976] Density limit staging_east: 85% over (15.44 100.73) (73.24 136.31) um.
   [INFO FLW-0976] Density limit inverse_west: 85% over (78.88 87.10) (187.76 107.10) um.
   [INFO FLW-0977] Density limits taken out after global placement: 3.
   [INFO FLW-0978] Repair buffers joined to the region of the cells that they serve: 984.
   [INFO FLW-0978] Repair buffers joined to the region of the cells that they serve: 210.

Results
-------

Attempt 1 added the copy state region, the strip limit and a limit of 75%
east of the stack. Attempt 2 raised that limit to 85%. Attempt 3 added the
limit west of the inverse read band and the region buffers that are moved
beside their members. The kept commits (d865be4, cf1f255, 815dde2, dda010f)
are attempt 3 with the buffers left where legalization puts them. Places are
boxes in um: notch corner and strip x > 215, y = 100 to 120 (outside the copy
state region), east of the stack x < 75, y = 100 to 137, west of the band
x = 78 to 188, y = 70 to 112, and the copy state region's own box. Setup and
hold are the worst slacks in the ``5_1_grt`` log before and after that
stage's own repair. Elsewhere is mostly the inverse read band. Cells exclude
taps and macros, and the test-mode hold buffers are those that the tree
stage keeps (FLW-0983).

.. list-table:: First global route after the tree
   :header-rows: 1

   * - Build
     - Seed
     - Overflow (tracks on edges)
     - Corner and strip
     - East of stack
     - West of band
     - Copy region
     - Over macros
     - Elsewhere
     - Setup (ps)
     - Hold (ps)
     - Test-mode hold buffers
     - Cells
   * - Release 1.3 flow
     - 1
     - 33 on 32
     - 13
     - 12
     - 6
     - 
     - 0
     - 2
     - -12.7 / +1.2
     - +3.7 / +10.1
     - 46
     - 87,953
   * - Release 1.3 flow
     - 2
     - 58 on 57
     - 43
     - 2
     - 1
     - 
     - 2
     - 10
     - -1.0 / +5.8
     - -17.2 / +10.2
     - 183
     - 88,897
   * - Attempt 1
     - 1
     - 13 on 13
     - 0
     - 0
     - 6
     - 2
     - 4
     - 1
     - +8.1 / +8.3
     - -7.9 / +10.2
     - 339
     - 89,749
   * - Attempt 2
     - 1
     - 12 on 12
     - 0
     - 0
     - 7
     - 2
     - 3
     - 0
     - +9.6 / +9.6
     - +2.6 / +10.1
     - 202
     - 88,288
   * - Attempt 3
     - 1
     - 1 on 1
     - 0
     - 1
     - 0
     - 0
     - 0
     - 0
     - +15.1 / +15.1
     - +2.4 / +10.2
     - 727
     - 89,602
   * - Attempt 3
     - 2
     - 6 on 6
     - 0
     - 1
     - 3
     - 1
     - 0
     - 1
     - -0.3 / +12.0
     - -17.0 / +10.3
     - 545
     - 89,911
   * - Kept commits
     - 1
     - 11 on 11
     - 0
     - 0
     - 1
     - 2
     - 5
     - 3
     - +15.1 / +15.1
     - +5.7 / +10.4
     - 540
     - 89,280
   * - Kept commits
     - 2
     - 3 on 3
     - 0
     - 1
     - 0
     - 2
     - 0
     - 0
     - +0.7 / +21.3
     - -30.4 / +10.2
     - 283
     - 89,483

.. list-table:: Nets across the cuts, release 1.3 against the kept commits and attempt 3
   :header-rows: 1

   * - Cut
     - Release 1.3
     - After
   * - Strap column at the notch corner (x = 236.8, y = 107.1 to 116.7)
     - 331
     - 100 to 103
   * - East of the stack (x = 40 and 60, y = 100 to 136.3)
     - 901 and 921
     - 666 to 669 and 684
   * - West of the band (x = 116, y = 96 to 108)
     - 341
     - 285 to 289
   * - Over channel macros 1 and 2 (x = 46, y = 150.5 to 160)
     - 55
     - 86 to 88

The floorplan check now holds the copy registers to their region west of the
corner and the three limited places to their limits (limit times the target
density, plus two points for repair and legalization). It passed on both
seeds of the kept commits, and ``make check-floorplan-bad`` fails the new
case ``copy_state_split`` (copy registers moved into the strip, 900 vector
registers packed into each of the other two places) on all four new messages.

.. figure:: ../doc/img/overflow_rel13_seed1.png

   First global route after the tree of release 1.3, drawn by
   ``scripts/congestion_picture.py``: inverse bank red, vector unit orange,
   lanes purple, other cells green, macros blue, gcells over capacity black.

.. figure:: ../doc/img/overflow_final_seed1.png

   The same for the kept commits at seed 1. The other builds are drawn in
   ``overflow_rel13_seed2.png``, ``overflow_attempt1.png`` to
   ``overflow_attempt3.png``, ``overflow_attempt3_seed2.png`` and
   ``overflow_final_seed2.png``.

With the gated RTL
------------------

The changes were then built with the gated RTL of release 1.4, from
synthesis to the final layout at eight threads, once without them (the
release 1.3 floorplan and placement scripts) and once with them. Without
them the first global route after the tree overflowed by 51 tracks, almost
all at the notch corner. With them it overflowed by 2 tracks on 2 edges, one
in the inverse read band and one west of it, each by one track. Both layouts
routed to the end with no router violation, in 11 minutes each.

.. list-table:: Gated RTL, first global route after the tree and the flow's own figures after the ECO
   :header-rows: 1

   * - Build
     - Overflow (tracks)
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Test-mode hold buffers
   * - Release 1.3 floorplan
     - 51
     - +22.0
     - +12.2
     - 453
   * - Kept commits
     - 2
     - +22.3
     - +11.4
     - 537

.. figure:: ../doc/img/overflow_gated_before.png

   First global route after the tree of the gated RTL with release 1.3's
   floorplan, colours as above.

.. figure:: ../doc/img/overflow_gated_after.png

   The same with the kept commits: the copy state stands in one block west of
   the notch's inner corner, and two single-track edges remain.

What stays open
---------------

Zero overflow is not reached. With the changes, the notch corner and the
strip stayed clear in all seven builds. What remains is 1 to 13 edges of one
track each, all with free tracks, spread over places that change from build
to build. The same placement gave 1 track with attempt 3's buffer step and 11
with the kept one, so a single build says little below about ten tracks.
The remaining places are these:

- Over channel macros 1 and 2 (4 and 5 edges in two builds). The limit east
  of the stack pushes vector registers into the channel between the first
  two channel macros, and their wires to the lanes cross the macros on M6,
  where a gcell has 5 to 7 tracks. The nets across that cut rose from 55 to
  86 to 88.
- The lowest 5 um of the copy state region (1 or 2 edges in five of six
  builds), among the wires of its own read muxes.
- West of the inverse read band (0 to 3 edges with the limit), where the
  inverse read data still pass.

A smaller limit east of the stack, or room for the vector registers outside
the channel row, is the next thing to try. The register file walk picks the
copy state by connection, so it follows the RTL as long as the registers
keep their names.

Not checked: detailed routing, the ECO stage and sign-off did not run on the
six builds of release 1.3's netlist; the two builds of the gated RTL ran to
the final layout, and release 1.4 gives the sign-off figures of the kept
commits. Placement timing (``make timing-place``) was not read.
