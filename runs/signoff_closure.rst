Closure sign-off runs
=====================

After the staging pin access, the read-mux bands, the hold repair in every
mode and the ECO stage were merged, the block went through the whole sign-off
run twice more. The fourth run was an integration run on the main build, and
the fifth is the run that ``make signoff`` makes from a clean checkout.

Fourth run
----------

The fourth run read the layout of commit 94cda1b, built with ``make gds`` on
six threads. Its bench, coverage and mutant checks ran while the testbench
vectors changed underneath, so only its layout checks count. Those ended
with two failures and everything else passing, routing, DRC and LVS
included.

.. code-block:: text

   FAIL  electrical   fail slew/func/SS: 6 pins over; worst hold36677/Y 0.4972 ns (at most 0.32), hold35002/Y 0.4045 ns (at most 0.32)
   FAIL  slack        fail setup/func/SS: -0.001384 ns (at least 0), scan_in[0] to u_apb.apb_prdata[11]$_SDFFE_PP0P_/SI

The ECO stage had set no dont-use list, so its hold repair used the
platform's weak ``HB1xp67`` cells, 9,000 of them. Six drove macro pins over
wires of up to 60 um (``hold36677`` drives the write enable of inverse macro
5). The setup miss was the scan input into the APB domain, whose func-mode
crossing bound of 909 ps was eaten by six hold buffers that the shift mode
needs. The flow's own timing saw both paths as met, because it leaves out the
sign-off derates.

The ECO now bars the platform's weak cells as every flow stage does, repairs
slew and load again after its hold buffers, and both hold repairs keep 10 ps
of setup slack. A check of slack and electrical on that layout (build
``build/int``, commit 49f0357's scripts) then passed slack in every mode at
every corner, with setup +3.5 ps and hold +16.3 ps, but found four pins over
the slew limit: the select pins of the reset bypass cells and the APB clock
mux, 367 ps at ``u_core_reset_sync.u_bypass/B2``. They hang on the inverter
of ``test_mode``, 100 um away. Every mode holds ``test_mode`` constant by
case analysis, so repair passes over its nets. The ECO now lifts that case
value for one more slew repair, which buffered the net, and the electrical
check passed, 19 of 19 items.

A first ``make signoff`` from a clean checkout stopped at the ECO stage,
because the stage loaded ``5_route.sdc``, which only a later stage writes.
It now loads the global route's constraints, and reads every mode's own
constraints after that in any case.

Fifth run
---------

The fifth run is ``make signoff SIGNOFF_ARGS="--record -j 10"`` on commit
d8b4258, from a fresh clone with an empty build folder, on eight flow threads.
It took 41 minutes, seven of them for the flow from synthesis to GDS. The
sign-off command ended SIGNOFF OPEN: 24 checks pass, and bench, coverage,
mutants and gatesim are open only on the listed miss ``equal_rebuild``.

.. code-block:: text

   PASS  slack        69 of 69 items passed, 994 s
   PASS  electrical   19 of 19 items passed, 985 s
   PASS  routing      6 of 6 items passed, 1743 s
   PASS  drc          3 of 3 items passed, 1954 s
   SIGNOFF OPEN giu (not signed off): 24 passed; open: bench, coverage, mutants, gatesim

Of the own checks, the floorplan, clock report, four-state, SLVT and scan shift
checks pass, and the routing check fails on one wire.

.. code-block:: text

   ROUTE FAIL clock: trunk clknet_leaf_46_clk has a wire on M2 at (31.824 37.098) (32.094 37.116)

That wire is an M2 jumper from the output pin of ``clkbuf_leaf_46_clk`` to the
clock pin of the clock gate ``u_core.u_vector.gen_raw[1].u_icg_g``, which was
placed 0.25 um beside it. The net drives clock gates and a leaf buffer, so it
counts as a trunk. Both rerouting rounds after detailed routing gave the
jumper back, and it stays open.

.. list-table:: Fourth and fifth runs (func mode unless named, ps)
   :header-rows: 1

   * - Figure
     - Third run, 6cbe7f6
     - Fourth run, 94cda1b
     - Fifth run, d8b4258
   * - Setup at SS
     - +11.0
     - -1.4
     - +3.6
   * - Hold at FF, every mode
     - +9.5 func, -34.3 shift
     - +17.2
     - +16.3
   * - Removal, shift and capture
     - -48.3
     - met
     - met
   * - Slew over the limit
     - 0 pins
     - 6 pins
     - 0 pins
   * - Router violations, DRC markers, LVS
     - 656, 2, 2 shorts
     - 0, 0, clean
     - 0, 0, clean
   * - Clock-pin slew, sign-off (typical)
     - 28.4
     - -
     - 56.9
   * - IR drop
     - 1.92%
     - 1.92%
     - 1.92%
   * - Placed cells
     - 101,989
     - -
     - 104,955

The clock-pin slew rose from 28.4 to 56.9 ps, close to the 60 ps limit. The
worst pin in the project's own report is a flop of the inverse bank's pair stages, which
the channel regions now hold in the inverse row's channels, far from the tree's
centre. Setup at SS is positive by only 3.6 ps, and the hold buffers of the
test modes, which keep 10 ps of setup in the flow's own view, are the reason
for most of the fall from +11.0 ps.

Sixth run
---------

The sixth run is ``make signoff SIGNOFF_ARGS="--record -j 10"`` on commit
d749efd, from a fresh clone with an empty build folder, which took 35 min 31 s.
The flow now keeps the clock tree's cells apart where a trunk joins two
adjacent pins (run record Clock trunk jumper between adjacent tree cells). The
layout and every figure equal those of the integration run on commit cac50f7
in the main build folder, so the flow repeats exactly at ``NUM_CORES=8``.

.. code-block:: text

   OPEN  bench        15 of 16 items passed, 157 s
   OPEN  coverage     1 of 2 items passed, 234 s
   OPEN  mutants      0 of 1 items passed, 574 s
   PASS  slack        69 of 69 items passed, 760 s
   OPEN  gatesim      22 of 24 items passed, 1112 s
   PASS  routing      6 of 6 items passed, 1513 s
   PASS  clocks       18 of 18 items passed, 1562 s
   PASS  drc          3 of 3 items passed, 1685 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN giu (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; ...
   Floorplan check passed.
   Route checks passed: clock trunks, reserved tracks and padding.
   XSTATE PASS: control outputs known from reset on, over 2000 cycles
   SLVT PASS: 8308 of 105092 cells (7.9%), limit 32%, 0 physical cells left out
   SCAN PASS: 8 chains shift 256 bits each

The four open checks all stop on the listed miss ``equal_rebuild``, as in the
fifth run. The record check is not applicable in a recording run; it passed
16 of 16 items against the fifth run's figures in the integration run.

.. list-table:: Fifth and sixth runs (ps unless stated)
   :header-rows: 1

   * - Figure
     - Fifth run, d8b4258
     - Sixth run, d749efd
   * - Setup at SS, func (TT, FF)
     - +3.6 (+122.8, +177.1)
     - +7.1 (+128.1, +180.0)
   * - Hold at FF, every mode (SS)
     - +16.3 (+33.2)
     - +18.3 (+40.2)
   * - Clock-pin slew, sign-off (typical)
     - 56.9
     - 45.7
   * - Clock skew, sign-off
     - 40.6
     - 39.5
   * - Trunk wires off M5 and M6 (``make check-route``)
     - 1
     - 0
   * - First global route's overflow
     - 133 tracks on 127 edges
     - 160 tracks on 155 edges
   * - IR drop
     - 1.92% (13.5 mV)
     - 1.92% (13.5 mV)
   * - Power
     - 130.5 mW
     - 130.4 mW
   * - Placed cells, cell area
     - 104,955, 15,631 um2
     - 105,092, 15,586 um2

The clock-pin slew fell back from 56.9 to 45.7 ps. That was not traced to a
single cause: the moved tree cells and the repairs after them both change the
loads of the leaf nets. Setup gained 3.5 ps. The overflow of the first global
route rose by 27 tracks and stays open (signoff/pending); detailed routing
again leaves no marker.

Seventh run
-----------

The seventh run is ``make signoff SIGNOFF_ARGS="--record -j 10"`` on commit
6bd8863, from a fresh clone with an empty build folder, which took 36 min
28 s. Two flow changes came in since the sixth run (record Global-route
overflow at the notch corner): each inverse pair's channel holds the
inverters and write enable gate between its stage registers and write pins,
and the ECO stage repairs setup to a 10 ps margin in the flow's view. A
second build of the same commit at ``NUM_CORES=8`` wrote the same final DEF
(dates aside), so the flow repeats exactly at that thread count.

.. code-block:: text

   OPEN  coverage     1 of 2 items passed, 237 s
   OPEN  bench        15 of 16 items passed, 258 s
   OPEN  mutants      0 of 1 items passed, 359 s
   PASS  slack        69 of 69 items passed, 784 s
   OPEN  gatesim      22 of 24 items passed, 1096 s
   PASS  routing      6 of 6 items passed, 1551 s
   PASS  clocks       18 of 18 items passed, 1560 s
   PASS  drc          3 of 3 items passed, 1790 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN giu (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; ...
   Floorplan check passed.
   Route checks passed: clock trunks, reserved tracks and padding.
   XSTATE PASS: control outputs known from reset on, over 2000 cycles
   SLVT PASS: 12610 of 106074 cells (11.9%), limit 32%, 0 physical cells left out
   SCAN PASS: 8 chains shift 256 bits each

The four open checks stop on the listed miss ``equal_rebuild``, as in the
sixth run. ``make check-route`` found 408 trunk nets, none with a wire off M5
and M6, the 1,380 reserved M7 tracks free and 21,791 padded cells checked; the
floorplan check read a starting utilization of 51.6% (54.8% placed). The flow
moved 75 tree cells apart where trunk pins stood closer than 1.2 um, with 3
pairs left.

.. list-table:: Sixth and seventh runs (ps unless stated)
   :header-rows: 1

   * - Figure
     - Sixth run, d749efd
     - Seventh run, 6bd8863
   * - Setup at SS, func (TT, FF)
     - +7.1 (+128.1, +180.0)
     - +28.2 (+128.4, +181.2)
   * - Hold at FF, every mode (SS)
     - +18.3 (+40.2)
     - +7.5 (+31.5), shift and capture; func +16.6
   * - Removal at FF, shift and capture
     - +35.8
     - +13.9
   * - Clock-pin slew, sign-off (own report, typical)
     - 45.7 (46.7)
     - 35.1 (42.9)
   * - Clock skew, sign-off (own report, typical, clk)
     - 39.5 (42.4)
     - 45.3 (47.5)
   * - First global route's overflow
     - 160 tracks on 155 edges
     - 30 tracks on 30 edges
   * - IR drop
     - 1.92% (13.5 mV)
     - 1.92% (13.5 mV)
   * - Power
     - 130.4 mW
     - 131.1 mW
   * - SLVT share, final netlist
     - 7.9%
     - 11.9%
   * - Placed cells, cell area
     - 105,092, 15,586 um2
     - 106,074, 15,886 um2

Setup gained 21.1 ps. Hold at FF lost 10.8 ps and removal 21.9 ps, both on
test-mode port paths: ``scan_in[0]`` to the first register of an APB chain,
and ``rst_n`` to the reset copy of the core's ready synchronizer. The hold
repairs aim at 20 ps but keep 10 ps of setup in the flow's view, and the
scan input's path into the APB domain is bounded to one core period in func
mode, so its hold buffers meet that bound; in the sixth run the same trade set
the setup figure instead. The removal path was not traced further. Both stay
positive at every corner.

The SLVT share rose by 4 points; which stage chose the added SLVT cells was
not traced. The clock skew figure rose by 5.8 ps and
stays inside the port skew limit (28.3 ps against 45.5 ps at SS). The first
global route's overflow fell to 30 tracks and stays open (signoff/pending);
detailed routing again leaves no marker that sign-off counts.

Release 1.1 run
---------------

Release 1.1 is commit eb75b83. In a fresh clone of it with an empty build
folder, ``make signoff SIGNOFF_ARGS="-j 10"`` built the layout and ran the
sign-off command and every own check in 58 min 10 s, of which the sign-off
command took 46 min 18 s. The commit changes no input of the flow since the
seventh run, and the record check compared every figure with the seventh
run's and found them equal, so ``--record`` was not given. ``signoff run
signoff/giu.toml --release -j 10 --out build/signoff/release`` then applied
the release bars to the same layout in 49 min 2 s, beside ``make handoff``
(record: Hand-off views, Release 1.1 views).

The same sequence had run on commit 37c1ff2 (56 min, 52 min beside the hand-off
and 54 min). It gave the same verdicts and the same final netlist and DEF
(dates aside). CI then failed on that commit: its coverage and mutant run on
the bench without ``equal_rebuild`` stopped on ``pending/run: nothing fails
under the pending row giu:coverage:run: remove the row``, and the same for
the mutant row, because those rows no longer began with ``tool:``. Commit
eb75b83 gives that run a pending list without the two rows, and the release
was made again from it.

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF OPEN giu (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; ...
   Floorplan check passed.
   Route checks passed: clock trunks, reserved tracks and padding.
   XSTATE PASS: control outputs known from reset on, over 2000 cycles
   SLVT PASS: 12610 of 106074 cells (11.9%), limit 32%, 0 physical cells left out
   SCAN VIEW PASS: 8 chains, 18760 of 18760 scan flops, SE from scan_en
   SCAN PASS: 8 chains shift 256 bits each, the states of 18760 flops match the view at 16 shifts
   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ...

   release run:
   ERROR coverage     1 of 2 items passed, 308 s
   FAIL  bench        15 of 16 items passed, 302 s
   ERROR mutants      0 of 1 items passed, 504 s
   FAIL  gatesim      22 of 24 items passed, 1901 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL giu (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim; ...

Under the release bars the four open checks fail, every one on run
``equal_rebuild``: the bench and the gate-level runs miss the direct inverse,
and coverage and mutants cannot run while that run fails. Every other check
passes, as in the ``make signoff`` run. The broken-input cases of the
project's layout, clock, scan, SLVT and reset checks (``check-route-bad``,
``clock-report-bad``, ``check-scan-view-bad``, ``check-scan-shift-bad``,
``check-slvt-bad``, ``check-xstate-bad``) each failed as they must on the
release layout. The sign-off command was version 1.6d. The clock report gave
the skew and insertion of the seventh run (clk at typical 313.8 to 361.2 ps,
skew 47.5 ps).
