Global-route overflow at the notch corner
=========================================

The first global route after the clock tree still overflowed by 133 tracks on
127 gcell edges at the flow's own placement, as the record "Global-route
overflow after the read bands" left it. The nets of each spot were traced
again, this time including the cells that sit between them. One cause turned out to
lie in the channel regions themselves, and fixing it takes the overflow to 38
tracks at the flow's seed with better setup slack, and to 30 tracks in the full
flow of the seventh sign-off run. Zero is not reached.

All runs used ``NUM_CORES=4``, the synthesis of commit 2d26a1b and the flow
through the first global route (``5_1_grt.odb``). Overflow and the tightest
area are its GRT-9010 and GRT-9011 lines. Timing is ``make timing-place`` at
the slow corner with placement parasitics. Seed 1 is the flow's own placement.
For seeds 2 and 3, ``-random_seed`` was passed to global placement through
``GLOBAL_PLACEMENT_ARGS`` and nothing else was changed. Gcells are counted from
the congestion report, by place: over the west staging macro (x < 100 um,
y = 95 to 140 um), over the inverse row (y < 87 um), at the notch corner
(x > 230 um, y = 85 to 118 um) and elsewhere.

Cause
-----

The baseline reproduced the earlier figure exactly.

.. code-block:: text

   [INFO GRT-9010] 127 gcell edges exceed the adjusted capacity by 133 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (280.4, 110.6) (282.7, 112.9) um: 101% of what detailed routing can fill; 0.0% of the die is above 100%.

Over the inverse row, 39 of the nets in the hot gcells were the write bus from
the head register. The stage registers of pairs 2 and 3 stood in the top 10 um
of their channels (y = 74 to 85 um, against 40 to 85 um for pairs 0 and 1), so
the bus between the two channels crossed macros 5 and 6 at their tops.

At the notch corner, a cut at x = 281.8 um between y = 104 and 117 um (a strap
column) is crossed by about 880 global-route segments. 301 of them belong to
the copy mask, 219 to other gates of the inverse bank and 155 to the stage
registers of pair 2. That pair's stage lies in its channel, 30 um further south.
Its registers drive the write data pins through inverters from their QN outputs
(128 a pair, with one write enable gate). ``flow/channels.tcl`` fenced the
registers, matched by name, but not these inverters, and since a region keeps
out every cell that is not its own, the inverters could not stand in the
channel. They stood in the row between the macros and the read band and in the
strip north of the band (y = 85 to 109 um). Each write bit then ran from the
channel up across the band and back down, and the inverters and their hold
buffers took room in the 9.5 um strip that also holds the copy state.

.. code-block:: text

   pair 1: 80 netlist loads, y 85 86 109
   pair 2: 48 netlist loads, y 86 108 109
   pair 3: 41 netlist loads, y 85 107 109

Repair at placement had replaced some of them by buffers of its own, and some
of those stood in the channels.

Over the west staging macro the cause is the one of the earlier record. The
report data registers stand between the report pins and the macro and reach
the write pins in the staging channel across it, where M6 is the only
horizontal layer.

Fix
---

Each inverse pair's region now also holds the cells that its stage registers
drive and that drive macro pins alone. The search is a forward walk from the
registers, by connection, as for the read mux. It finds 129 cells a pair, 128
inverters (``INVx1``) and one ``OAI21x1``.

.. code-block:: text

   [INFO FLW-0970] Region inverse_pair_2: 267 cells on 4% of its box.
   [INFO GRT-9010] 38 gcell edges exceed the adjusted capacity by 38 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (230.3, 119.7) (232.6, 122.0) um: 101% of what detailed routing can fill; 0.0% of the die is above 100%.

At seed 1 the inverse row and the core are clear, three gcells stay over the
staging macro and 31 at the notch corner. These lie in the strap columns at
x = 237 to 254 um, in the strip where the copy state stands.

Attempts
--------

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
     - commit 2d26a1b
     - 1
     - 133 on 127 edges
     - 40, 21, 49, 15
     - 101%
     - +17.4
   * - r1
     - copy state (mask, exponent and LMAX registers, the bank's gates of
       their read muxes and their write logic, 3,522 cells) fenced under the
       notch east of pair 2's channel, band 12 um tall there, report data
       registers in the staging channel
     - 1
     - 4,738 on 3,587 edges
     - 89, 654, 1508, 22
     - 121%
     - -124.7 (TNS -2.85 ns)
   * - r2
     - report data registers in the staging channel
     - 1
     - 336 on 304 edges
     - 104, 26, 20, 148
     - 107%
     - -59.2 (TNS -2.76 ns)
   * - r3
     - routability target of global placement 0.9 instead of 1.0
     - 1
     - 44 on 44 edges
     - 16, 0, 24, 1
     - 100%
     - +19.6
   * - r4a (kept)
     - pair regions hold their write-side cells
     - 1
     - 38 on 38 edges
     - 3, 0, 31, 0
     - 101%
     - +24.6
   * - r4b
     - r4a and r3 together
     - 1
     - 110 on 109 edges
     - 11, 1, 86, 2
     - 97%
     - +17.3
   * - r5b
     - r4b, and repair buffers after the tree join the region of the cells
       that they serve
     - 1
     - 114 on 114 edges
     - 12, 0, 90, 1
     - 98%
     - +17.3 (placement of r4b)
   * - r5a
     - r4a and the repair buffers as in r5b
     - 1
     - 43 on 43 edges
     - 7, 0, 29, 3
     - 100%
     - +24.6 (placement of r4a)

The copy state of r1 was meant to give the notch corner a compact block in
place of the 100 um of strip that it spread over. It failed because the
status read mux of the copy state was synthesized into the sequencer's cells
(358 of the copy registers' loads lie outside the bank), so every register
still had a wire to the sequencer in the west, and the block's west edge
overflowed over 40 um. Global placement also moved the lanes and the vector
unit, and timing failed on paths far from the change. The report data
registers in the staging channel (r2) moved the crossing of the staging macro
from the registers' wires to the report pins' wires, and the vector unit moved
beside the staging pair.

The routability target (r3) did not change the placer's own estimate (the top
1% of gcells stayed at 1.27 to 1.28 times capacity in both runs), and with the
write-side fix it gave 110 tracks instead of 38, so it was not kept.

In r5b the hold buffers of the inverse write pins left the strip (1,231 of
them stood there in r4b, 404 after the change, most of them on other nets),
yet the overflow at the corner stayed the same. The same change on the kept
placement (r5a) gave 43 tracks against 38, so it is not kept either. After the
tree it read -9.4 ps of setup at the slow corner (r5a) and -2.1 ps (r5b),
against -36.2 ps for the baseline, before the later repairs.

Results
-------

.. list-table:: Before and after, func mode, slow corner, placement parasitics
   :header-rows: 1

   * - Figure
     - Baseline, seed 1
     - Kept (r4a), seed 1
     - Kept, seed 2
     - Kept, seed 3
   * - Global-route overflow (tracks)
     - 133 on 127 edges
     - 38 on 38 edges
     - 76 on 76 edges
     - 328 on 273 edges
   * - Gcells: staging, inverse row, corner, elsewhere
     - 40, 21, 49, 15
     - 3, 0, 31, 0
     - 37, 0, 31, 5
     - 173, 21, 60, 16
   * - Tightest area
     - 101%
     - 101%
     - 101%
     - 98%
   * - Worst setup slack at placement
     - +17.4 ps
     - +24.6 ps
     - +20.3 ps
     - +6.8 ps
   * - Total negative slack at placement
     - 0
     - 0
     - 0
     - 0
   * - Worst hold slack, ideal clocks
     - +20.3 ps
     - +9.0 ps
     - +19.7 ps
     - +20.9 ps
   * - Setup after the tree, slow corner, before hold repair
     - -36.2 ps
     - not read
     - +3.1 ps
     - +1.6 ps

At seed 2 the kept change gave 76 tracks, against 42 for the baseline of the
earlier record at the same seed (its commit, with 135 tracks at seed 1), and at
seed 3 it gave 328 tracks, 173 gcells of them in the box of the west staging macro,
where nothing was changed. The earlier record has no baseline figure for seed
3. At this point the change was meant to be kept for what it does at the flow's
own placement and for its cause, which holds in every seed, but it does not
make the overflow independent of the placement. The full flow below took that
back.

Full flow on the trunk spacing commit
-------------------------------------

The whole flow, ``make NUM_CORES=8 gds`` with the ECO stage, was then run with
the change of r4a on top of commit cac50f7 (the clock trunk spacing, the
commit of the sixth sign-off run's flow). Figures are the flow's own log lines
(GRT-9010, the tree stage's worst path and FLW-0982 with extracted parasitics,
slow corner, func mode). Sign-off was not run on this layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sixth sign-off run's flow (commit d749efd)
     - With r4a (same flow, seed 1)
   * - First global route overflow
     - 160 tracks on 155 edges
     - 30 tracks on 30 edges
   * - Worst setup slack after the tree, before hold repair
     - not read
     - -53.5 ps (scan_en to a staging register's scan enable)
   * - Setup slack, routed, before the ECO
     - +14.0 ps
     - -2.9 ps
   * - Setup slack after the ECO
     - +13.8 ps
     - +0.5 ps
   * - Hold slack after the ECO, fast corner
     - +20.4 ps
     - +20.0 ps
   * - Router markers after the ECO
     - 300, all at the ``pc_*`` pins on the notch edge
     - 300, the same

On the layout of the sixth sign-off run the sign-off command read setup 6.7 ps
below the flow's own figure (+7.1 against +13.8 ps). With the same gap this
layout would fail setup at the slow corner by about 6 ps, and the change was
first taken back (commit 7aa8ed7).

The gap is not a constant, however. The sixth run's worst sign-off path is
``scan_in[0]`` to the scan input of ``u_apb.apb_prdata[11]``, a crossing into
the APB domain bounded to one core period, in which five hold buffers that the
shift mode needs take 165 ps. A one-off timing run (a script not kept in the
repository) on that run's hand-off views read +7.7 ps on that path, with the
netlist, the SS SPEF of the sign-off command's extraction and the func
constraints, both with ``scan_en`` held at 0 and with it left free as in the
flow. So the gap does not come from ``scan_en`` being free in the flow's
constraints. It lies in the flow's own extraction or timing session; which
path the flow put at +13.8 ps was not traced. In the flow below, the worst path after routing is ``rpt_valid`` to
``u_ingress.ready_q``, an input port path.

The ECO stage then repaired setup to no margin at all (``SETUP_SLACK_MARGIN``
is 0 for every stage). It now repairs setup to 10 ps in the flow's view
(``GIU_ECO_SETUP_MARGIN``), as its hold repair already kept 10 ps of setup.
With that and the write-side change together (commits 2e48db3 and 6bd8863),
the same flow gave:

.. code-block:: text

   [INFO GRT-9010] 30 gcell edges exceed the adjusted capacity by 30 tracks; all have free tracks.
   [INFO FLW-0982] After the ECO, extracted parasitics, scene slow: setup 6.6 ps, hold 42.4 ps
   [INFO FLW-0982] After the ECO, extracted parasitics, scene fast: setup 160.3 ps, hold 20.0 ps

The ECO's setup repair resized 14 gates and reached +1.2 ps on
``u_ingress.ready_q`` before incremental routing, short of its 10 ps. The
sign-off command's slack and electrical checks on this layout (``--only
slack,electrical``) both passed, with setup +28.2 ps at SS (``rpt_valid`` to
``u_ingress.ready_q``) and hold +7.5 ps at FF in shift and capture
(``scan_in[0]`` to the scan input of ``u_apb.apb_prdata[9]``). The whole
sign-off run on a clean checkout of commit 6bd8863 (seventh run, record Closure
sign-off runs) then repeated these figures, and the change is kept.

.. list-table:: Sixth and seventh sign-off runs, sign-off figures unless stated
   :header-rows: 1

   * - Figure
     - Sixth run (commit d749efd)
     - Seventh run (commit 6bd8863)
   * - First global route overflow (flow)
     - 160 tracks on 155 edges
     - 30 tracks on 30 edges
   * - Setup at SS, func
     - +7.1 ps, ``scan_in[0]`` to ``apb_prdata[11]``
     - +28.2 ps, ``rpt_valid`` to ``ready_q``
   * - Hold at FF, every mode
     - +18.3 ps
     - +7.5 ps, ``scan_in[0]`` to ``apb_prdata[9]``, shift and capture
   * - Hold at FF, func
     - +18.3 ps
     - +16.6 ps
   * - Placed cells
     - 105,092
     - 106,074

The hold margin of the scan input fell by 10.8 ps. That path is the same
trade as before between the scan input's hold in shift mode and its setup
into the APB domain in func mode. In this layout it ends at another register
of the chain, and the setup side no longer limits the block.

What failed or went unchecked
-----------------------------

Zero overflow is not reached. What is left at seed 1 lies at the notch corner,
in the strap columns of the strip between the read band and the notch, where
the copy state spreads along 100 um, and over the west staging macro. Both
places moved from run to run with changes far from them, as in the earlier
records, so each figure here holds for its run and seed only.

In the seventh sign-off run the congestion report of the first global route
(after its extra iterations, 30 tracks on 28 edges) puts 20 of the edges in
two clusters of the strip between the inverse read band and the notch, at
x = 236.5 to 237.1 um and x = 246.8 to 253.7 um, y = 105 to 117 um, all
horizontal; 6 lie over the west staging macro and 2 elsewhere. A one-off
measurement on that run's placement (a script not kept in the repository)
found cells on 35.4% and 40.7% of the two cluster boxes, against 43.7% in the
same strip from x = 200 to 230 um, so the clusters are not the densest part of
the strip. Their demand is wires that pass through, and a cap on cell density
there was therefore not tried.

The floorplan check passed on the placements of seeds 2 and 3. The placement
of seed 1 was overwritten before the check was run on it. The hold slack at
placement fell from +20.3 to +9.0 ps with ideal clocks at seed 1. Hold is
repaired after the tree, and the path behind this figure was not traced.
Detailed routing, the clock
tree's own timing beyond the line above and sign-off were not run on the new
placement in the runs of the table above; the full flow and the seventh
sign-off run did run on it. The overflow row in signoff/pending names the
seventh run's 30 tracks.
