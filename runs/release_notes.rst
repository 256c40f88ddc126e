Grotto-GIU release notes
========================

Each release of the updater is one commit, built to GDS from a fresh clone
with an empty build folder and checked there with the commands listed in its
section. The release bars allow no open item, and run ``equal_rebuild`` has
been open in every release, so no release is signed off. The runs behind each
release are rows of the run table (Runs).

Release 1.7
-----------

Release 1.7 is commit 8562c93, sign-off run 14: a third functional ECO, on
release 1.6's routed layout, that makes a new LIMIT apply from the next
event counted at every offset of that event (record: Functional ECO: first
count after a new LIMIT on release 1.6's layout). The ECO level was built
in the working build folder and signed off there.
A fresh clone of the same commit with an empty build folder rebuilt
releases 1.4 to 1.7 with ``make eco3-gds`` in 25 min 57 s, beside the
release's other runs, and each final DEF came out byte for byte that of the
signed-off build.
Releases 1.4 to 1.6 were not signed off again.

.. list-table::
   :header-rows: 1
   :widths: 30 56 14

   * - Command
     - Verdict
     - Time
   * - ``signoff run signoff/giu_eco3.toml --record -j 10``
     - SIGNOFF OPEN, 25 checks pass, structure, frozen, equiv, rtl,
       crossings, slack, electrical, goals and clocks among them; bench,
       coverage, mutants and gatesim open on the listed miss; figures
       recorded in ``runs/signoff.csv`` under ``giu_eco3``
     - 40 min
   * - ``make eco3-checks``
     - route, clock report, four-state reset, SLVT, scan view and shift
       pass; the equivalence job proves the final netlist equal to the
       patched RTL
     - 1 min
   * - ``make eco3-tests-on-release``, ``make eco2-tests-on-release``
     - on release 1.6's RTL run ``config_change`` fails at k 11 with
       subbands {6, 7, 8}, and the other runs pass as before (14 of 16
       items); release 1.6's tests on release 1.5's RTL fail as before
     - 2 min each
   * - ``make eco3-coverage-in-range``
     - lines 98.5%, branches 95.8%; mutants 96.7% and 90% in control logic,
       the three survivors release 1.4's
     - 12 min on 4 cores
   * - ``make cell-classes-eco3``
     - classes reconcile with every sign-off figure; 98.17% of the
       registers on ``clk`` behind a gate; 2,231 hold buffers outside the
       scan paths, 55 of them on the scan-enable tree; 285 scan-path buffers
     - 11 min
   * - ``make handoff-eco3``
     - every view written from the patched constraints, and all 27
       read-back checks pass; the standalone SDC reads func setup at SS
       1.06 ps above sign-off, within the 1.34 ps between the reference pins
     - 31 min
   * - ``make handoff-correlate-eco3``, ``make handoff-check-bad-eco3``
     - port groups within 0.8 ps in setup and 8.4 ps in hold of the flat
       netlist, port by port up to 21.8 ps in hold at
       ``pc_req_subband[0]`` at SS; every broken view fails
     - 10 min, 1 min

.. list-table:: Release 1.6 and release 1.7
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.6 (run 13)
     - Release 1.7 (run 14)
   * - Setup at SS, func
     - +6.2 ps on ``scan_en``; +24.0 ps elsewhere
     - +6.3 ps on ``scan_en``; +24.2 ps elsewhere
   * - Hold at FF, every mode
     - +11.1 ps in func, +7.9 ps in shift and capture (+5.3 ps at SS)
     - +11.1 ps in func, +7.6 ps in shift and capture (+4.6 ps at SS)
   * - Clock skew, sign-off figure (spread at FF)
     - 36.8 ps
     - 36.8 ps
   * - Workload power
     - 119.15 mW
     - 119.15 mW
   * - IR drop
     - 1.93%
     - 1.93%
   * - Placed cells, cell area
     - 92,246, 14,405 um2
     - 92,510, 14,427 um2
   * - Synthesized cells
     - 81,568
     - 80,183
   * - Cells added, removed, moved, resized
     - 590, 105, 0, 33
     - 346, 82, 0, 0
   * - Nets rerouted
     - 1,353
     - 649

Open after release 1.7: the ECOs' setup target of +20 ps on the ``scan_en``
paths into the APB domain (+6.3 ps), run ``equal_rebuild`` and the
coverage, mutant and gate-level items that it stops, the global-route
overflow of release 1.4's layout (10 tracks), and the rtl check's random
points (1,134).


Release 1.6
-----------

Release 1.6 is commit f7f47e1, sign-off run 13: a second functional ECO, on
release 1.5's routed layout, that mends four functional faults and times
the scan enable (record: Functional ECO: mends on release 1.5's layout).
The ECO level was built in the working build folder and signed off there.
A fresh clone of the same commit with an empty build folder rebuilt
releases 1.4, 1.5 and 1.6 with ``make eco2-gds`` in 19 min 17 s, and each
final DEF came out byte for byte that of the signed-off build. Releases
1.4 and 1.5 were not signed off again.

.. list-table::
   :header-rows: 1
   :widths: 30 56 14

   * - Command
     - Verdict
     - Time
   * - ``signoff run signoff/giu_eco2.toml --record -j 10``
     - SIGNOFF OPEN, 25 checks pass, frozen, equiv, rtl, crossings, slack,
       electrical and clocks among them; bench, coverage, mutants and
       gatesim open on the listed miss; figures recorded in
       ``runs/signoff.csv`` under ``giu_eco2``
     - 36 min
   * - ``make eco2-checks``
     - route, clock report, four-state reset, SLVT, scan view and shift
       pass; the equivalence job proves the final netlist equal to the
       patched RTL
     - 1 min
   * - ``make eco2-tests-on-release``
     - on release 1.5's RTL each of the four new tests fails with its own
       message, and the other runs pass as before (11 of 16 items)
     - 2 min
   * - ``make eco2-coverage-in-range``
     - lines 98.5%, branches 95.8%; mutants 96.7% and 90% in control logic,
       the three survivors release 1.4's
     - 8 min
   * - ``make cell-classes-eco2``
     - classes reconcile with every sign-off figure; 98.17% of the
       registers on ``clk`` behind a gate; 2,231 hold buffers outside the
       scan paths, 55 of them on the scan-enable tree; 283 scan-path buffers
     - 9 min
   * - ``make handoff-eco2``
     - every view written from the patched constraints, and all 27
       read-back checks pass; the standalone SDC reads func setup at SS
       1.14 ps above sign-off, within the spread of the reference pins
     - 30 min
   * - ``make handoff-correlate-eco2``, ``make handoff-check-bad-eco2``
     - port groups within 0.8 ps in setup and 8.4 ps in hold of the flat
       netlist, port by port up to 21.8 ps in hold at
       ``pc_req_subband[0]`` at SS; every broken view fails
     - 11 min, 15 s


.. list-table:: Release 1.5 and release 1.6
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.5 (run 12)
     - Release 1.6 (run 13)
   * - Setup at SS, func
     - +24.3 ps
     - +6.2 ps on ``scan_en``, newly timed; +24.0 ps elsewhere
   * - Hold at FF, every mode
     - +11.1 ps
     - +11.1 ps in func, +7.9 ps in shift and capture (+5.3 ps at SS)
   * - Clock skew, sign-off figure (spread at FF)
     - 36.7 ps
     - 36.8 ps
   * - Workload power
     - 119.13 mW
     - 119.15 mW
   * - IR drop
     - 1.93%
     - 1.93%
   * - Placed cells, cell area
     - 91,761, 14,356 um2
     - 92,246, 14,405 um2
   * - Timed endpoints
     - 121,001
     - 178,214
   * - Synthesized cells
     - 80,043
     - 81,568
   * - Cells added, removed, moved, resized
     - 514, 271, 0, 0
     - 590, 105, 0, 33
   * - Nets rerouted
     - 1,568
     - 1,353

Open after release 1.6: the ECO's setup target of +20 ps on the newly timed
``scan_en`` paths (+6.2 ps), run ``equal_rebuild`` and the coverage, mutant
and gate-level items that it stops, the global-route overflow of release
1.4's layout (10 tracks), and the rtl check's random points (1,130).


Release 1.5
-----------

Release 1.5 is commit 59cc9ac, sign-off run 12: the functional ECO that adds
the register RAISED (Grotto-GIU ports and registers, APB registers) to the
routed layout of release 1.4 (record: Functional ECO: RAISED on release
1.4's layout). From a fresh clone with an empty build folder, ``make
signoff`` rebuilt release 1.4, whose final DEF came out byte for byte that
of release 1.4's own build, signed it off again, and then built and signed
off the ECO level. The ECO level's final DEF is byte for byte that of the
trial build F of commit 0c9fec5, on which the hand-off views were first
written and read back.

.. list-table::
   :header-rows: 1
   :widths: 30 56 14

   * - Command
     - Verdict
     - Time
   * - ``make signoff SIGNOFF_ARGS="--record -j 10"``
     - Release 1.4: SIGNOFF OPEN, 24 checks pass, as in sign-off run 11.
       ECO level (``signoff/giu_eco.toml``): SIGNOFF OPEN, 25 checks pass,
       frozen, equiv, rtl, electrical and clocks among them; bench,
       coverage, mutants and gatesim open on the listed miss. Figures of
       both levels recorded in ``runs/signoff.csv``. Every own check passes
       on both levels, and the equivalence job proves each final netlist
       equal to its RTL
     - 2 h 12 min (each sign-off run 50 to 55 min)
   * - ``make eco-trace-compare``, ``make eco-trace-compare-bad``
     - all 12 runs of release 1.4's bench give release 1.4's port outputs
       on the patched RTL, the answer to 0x014 left out in one; a copy that
       accepts 0x0FC fails at ``apb_pslverr`` in the cycle after the
       exception
     - 2 min
   * - ``make cell-classes-eco``, with the class of the ECO's copied cells
       (commit 990c182, in the clone)
     - classes reconcile with every sign-off figure; 98.17% of the
       registers on ``clk`` behind a gate (17,980 of 18,315); 2,176 hold
       buffers outside the scan paths; 283 scan-path buffers. The first
       run, with commit 59cc9ac's script, stopped at an ECO inverter whose
       name it did not know
     - 2 min
   * - ``make eco-coverage-in-range`` (commit 2e72105, working build)
     - coverage 98.1% of lines and 95.2% of branches; mutants 96.7% and
       90% in control logic, the three survivors release 1.4's
     - 13 min
   * - ``make handoff-eco``, ``make handoff-correlate-eco``,
       ``make handoff-check-bad-eco`` (trial build F, the same final DEF)
     - every view written and all 27 read-back checks pass; port groups
       within 0.8 ps in setup and 6.3 ps in hold of the flat netlist, port
       by port up to 11.3 ps in hold at ``pc_req_subband[0]`` at FF; every
       broken view fails
     - 53, 11 and 3 min

.. list-table:: Release 1.4 and release 1.5
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.4 (run 11)
     - Release 1.5 (run 12)
   * - Setup at SS, func
     - +26.1 ps
     - +24.3 ps
   * - Hold at FF, every mode
     - +11.1 ps
     - +11.1 ps
   * - Clock skew at SS (TT, FF)
     - 30.8 ps (34.3, 36.5)
     - 31.0 ps (34.1, 36.7)
   * - Workload power
     - 119.06 mW
     - 119.13 mW
   * - IR drop
     - 1.93%
     - 1.93%
   * - Placed cells, cell area
     - 91,518, 14,320 um2
     - 91,761, 14,356 um2
   * - Registers
     - 18,791
     - 18,843
   * - Scan chains
     - 7 of 2,348, 1 of 2,347
     - 3 of 2,355, 5 of 2,354
   * - SLVT share
     - 6.9%
     - 6.9%
   * - Synthesized cells
     - 79,812
     - 80,043

Open after release 1.5: run ``equal_rebuild`` and the coverage, mutant and
gate-level items that it stops on both levels, the global-route overflow of
release 1.4's layout (10 tracks), which the ECO does not route again
globally, and the rtl check's random points (1,132 on the ECO level). The
release bars (``signoff run signoff/giu_eco.toml --release``) and the ECO
level's cell classes run from the same clone after ``make signoff``.

Release 1.4
-----------

Release 1.4 is commit cd833f1, sign-off run 11, the release's second build.
The first build, commit e995a5c (sign-off run 10), missed the clock skew, the
hold-buffer count and one pin's slew; the second changes only the flow's
memory clock step and its ECO stage (commits 31896af to cd833f1, record:
Memory clock chains, clock skew and hold buffers). From a fresh clone with an
empty build folder the flow was built to GDS (9 min 34 s) and these commands
were run, the hand-off, the release bars and the cell classes side by side:

.. list-table::
   :header-rows: 1
   :widths: 30 56 14

   * - Command
     - Verdict
     - Time
   * - ``make signoff SIGNOFF_ARGS="--record -j 10"``
     - SIGNOFF OPEN (24 checks pass, electrical and clocks among them; bench,
       coverage, mutants and gatesim open on the listed miss); figures
       recorded in ``runs/signoff.csv``; every own check passes, and the
       equivalence job proves the final netlist equal to the RTL
     - 58 min (the sign-off command 50)
   * - ``make handoff``
     - every view written, and all 27 read-back checks pass; the standalone
       SDC reads func setup at SS 0.33 ps below sign-off's
     - 49 min
   * - ``signoff run signoff/giu.toml --release -j 10 --out build/signoff/release``
     - SIGNOFF FAIL: 25 checks pass, the record included; bench and gatesim
       fail and coverage and mutants cannot run, all on run ``equal_rebuild``
     - 50 min
   * - ``make handoff-correlate``
     - every corner's model against the flat netlist: port groups within 0.8
       ps in setup and 6.2 ps in hold, the model optimistic by at most 0.5 ps
       (setup, ``sts_*`` at SS) and 0.7 ps (hold, ``apb_*`` at SS); port by
       port up to 21.8 ps in hold at ``pc_req_subband[0]``, SS, the model
       pessimistic
     - 12 min
   * - ``make handoff-check-bad``, the six ``check-*-bad`` cases,
       ``make clock-report-bad``, ``make cell-classes-bad``,
       ``make clock-gating-bad``
     - every broken view and input fails
     - 4 min
   * - ``make trace-compare``
     - all 12 bench runs give release 1.3's port outputs in the same cycles
     - 1 min
   * - ``make cell-classes``
     - classes reconcile with every sign-off figure; 98.36% of the registers
       on ``clk`` behind a gate; 2,175 hold buffers outside the scan paths;
       register clock pins 4.10 mW on ``clk``
     - 17 min
   * - ``make clock-balance``
     - registers within 33.9 ps at SS with sign-off's extraction (flow
       estimates: 26.9 ps after the tree stage); memories 29 to 63 ps ahead of
       the registers' mean
     - 2 min

The first build, commit e995a5c, ran the same commands; its figures are in the
table below and in the record Clock gating throughout the datapath (Release
1.4). An earlier build of commit 3fbeee2 failed the electrical check on one
pin by 1.3 ps and was stopped.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Run 9 (release 1.3)
     - Run 10 (first build)
     - Run 11 (release 1.4)
   * - registers on ``clk`` behind a clock gate
     - at least 90%
     - 56.1%
     - 98.4%
     - 98.4%
   * - workload power
     - at most 129.3 mW
     - 129.5 mW
     - 118.6 mW
     - 119.1 mW
   * - bench port traces against release 1.3
     - equal
     - equal
     - equal in all 12 runs
     - equal in all 12 runs
   * - global-route overflow after the tree
     - none
     - 33 tracks
     - 9 tracks
     - 10 tracks, **missed**
   * - setup, func at SS
     - at least +20 ps
     - +26.9 ps
     - +22.8 ps
     - +26.1 ps
   * - hold at FF, func / shift / capture
     - above 0
     - +12.0 ps
     - +6.9 ps
     - +11.1 ps
   * - removal at FF
     - above 0
     - +31.9 ps
     - +33.5 ps
     - +37.0 ps
   * - clock skew at SS (sign-off)
     - at most 35 ps
     - 27.9 ps
     - 51.1 ps
     - 30.8 ps (36.5 ps at FF)
   * - hold buffers outside the scan paths
     - at most 2,500
     - 1,613
     - 3,177
     - 2,175
   * - electrical rules
     - kit limits
     - met
     - one pin 0.5 ps over
     - met
   * - scan-path buffers and inverters
     - at most 2,000
     - 224
     - 280
     - 252
   * - placed cells
     - at most 95,000
     - 88,283
     - 91,841
     - 91,518
   * - IR drop, SLVT share, clock-pin slew at TT
     - 2.5%, 32%, 60 ps
     - 1.93%, 9.3%, 37.2 ps
     - 1.93%, 6.6%, 33.9 ps
     - 1.93%, 6.9%, 33.7 ps
   * - coverage (lines, branches), mutants (all, control)
     - 90%, 90%, 85%, 70%
     - 98.3%, 96.7%, 97%, 90%
     - 98.1%, 95.2%, 97%, 90%
     - the same RTL as run 10

The RTL, frozen at commit 6cbe7f6, changed for this release. Release 1.3's
power row named the lanes, reduce, sequencer, reciprocal and drift monitor,
which had no clock gate, as what bounded the workload power, so the RTL gained
109 clock gates (commits 8013a62 to d42976a, planned and reviewed first:
Grotto-GIU specification, Clock gating, and Grotto-GIU design review, Review
of the clock gating plan) and two vectors in place of arrays written under
several gated clocks, which the sign-off rtl check could not read (commit
bce731f). The RTL is frozen again at commit bce731f.

Changes since release 1.3 (records: Clock gating throughout the datapath,
Overflow after the clock tree, Memory clock chains, clock skew and hold
buffers):

- 109 clock gates over 7,739 registers of the lanes, reduce, reciprocal,
  sequencer, drift monitor, vector unit, APB, ingress and inverse bank,
  planned by unit from the workload's duties and reviewed before the RTL
  (Grotto-GIU specification, Clock gating). Each unit saved within 4% of its
  prediction, 6.45 mW of register clock-pin power in all.
- The inverse bank's copy state stands in one region west of the notch's inner
  corner, with density limits on the strip under the notch, east of the
  staging stack and west of the inverse read band.
- Each memory is clocked through a chain of buffers of its own, from a net of
  the free tree that a strong buffer drives and that clocks no register or
  clock gate, measured once built and rebuilt until it arrives near its
  target, 45 ps ahead of the registers' mean. With nearly every register
  gated, the nearest free leaves had put six memories on one long net, and
  chains on leaf nets had made registers late (run 10).
- The ECO stage repairs slew, load and hold a second time on the extraction of
  its first round's routes, where the first round saw its own new nets without
  wire.
- ``make trace-compare`` compares the bench's port outputs with release 1.3's
  RTL, ``make enable-faults`` holds every gate's enable at 1 and at 0, and
  unit testbenches of the reduce and vector units catch the reset term of the
  copy LMAX gate and two surviving mutants. ``make bench-two-lanes`` runs the
  bench on a two-lane copy of the RTL, and
  ``make trace-compare-qualified-bad`` gives the qualified port comparison a
  failing case.

Still open in release 1.4: the global-route overflow of 10 tracks, run
``equal_rebuild`` with the rows that follow from it, and the 1,126 register
bits that the sign-off rtl check leaves to random runs (Grotto-GIU,
Status). Release 1.3 stays buildable from commit cf3d4d6. CI
(``env -i HOME= PATH=/usr/local/bin:/usr/bin:/bin .ci/run`` on a fresh clone
of commit 66d628c, whose code is that of the release with the two-lane and
qualified-trace targets added) passed in 12 min 12 s, with
``make handoff-correlate`` running beside it.

Release 1.3
-----------

Release 1.3 is commit cf3d4d6, sign-off run 9. From a fresh clone with an
empty build folder these commands were run, the hand-off and the release bars
side by side:

.. list-table::
   :header-rows: 1
   :widths: 30 56 14

   * - Command
     - Verdict
     - Time
   * - ``make signoff SIGNOFF_ARGS="--record -j 10"``
     - SIGNOFF OPEN (24 checks pass; bench, coverage, mutants and gatesim open
       on the listed miss); figures recorded in ``runs/signoff.csv``; every
       own check passes, and the equivalence job proves the final netlist
       equal to the RTL
     - 56 min (the sign-off command 45)
   * - ``make handoff``
     - every view written, and all 24 read-back checks pass; the standalone
       SDC reads func setup at SS 0.14 ps from sign-off's
     - 42 min
   * - ``signoff run signoff/giu.toml --release -j 10 --out build/signoff/release``
     - SIGNOFF FAIL: 25 checks pass; bench and gatesim fail and coverage and
       mutants cannot run, all on run ``equal_rebuild``
     - 47 min
   * - ``make handoff-correlate``
     - every corner's model against the flat netlist: port groups within 0.7
       ps in setup and 11.9 ps in hold (the models pessimistic); port by port
       up to 20.7 ps in hold at ``pc_req_subband[1]``, SS
     - 9 min
   * - ``make handoff-check-bad`` and the ``check-*-bad`` cases,
       ``make cell-classes-bad``, ``make clock-gating-bad``
     - every broken view and input fails
     - 4 min
   * - ``make clock-balance``
     - the table of the record Clock tree balance
     - 2 min
   * - ``make cell-classes`` (with the fix of commit 57a7836)
     - classes reconcile with every sign-off figure; hold-buffer loads and
       clock gating by unit
     - 14 min for the register clock-pin power, 2 min for the rest

A first build, of commit ac39b02, failed the sign-off electrical check on
eight ``scan_out`` ports with no buffer: with the hold delay cells freed, hold
repair had turned those port buffers into delay cells, which the scan restitch
after the tree did not follow. Commit cf3d4d6 fixes the restitch. A second
build of cf3d4d6 stopped when the disk filled during its sign-off run, and the
release was built once more from a fresh clone. ``make cell-classes`` stopped
on release 1.3's layout at one long-wire repair buffer whose name it did not
know; commit 57a7836 adds the name, and the figures come from that script on
the release layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Run 8
     - Run 9
   * - clock skew at SS (sign-off)
     - at most 35 ps
     - 66.3 ps
     - 27.9 ps
   * - hold buffers outside the scan paths
     - at most 2,500
     - 4,093
     - 1,613
   * - global-route overflow after the tree
     - none
     - 85 tracks
     - 33 tracks, **missed**
   * - workload power
     - at most 129.3 mW
     - 130.6 mW
     - 129.5 mW, **missed**
   * - scan-path buffers and inverters
     - at most 2,000
     - 340
     - 224
   * - placed cells
     - at most 95,000
     - 92,298
     - 88,283
   * - setup, func at SS
     - at least +20 ps
     - +40.4 ps
     - +26.9 ps
   * - hold at FF, func / shift / capture
     - above 0
     - +10.5 / +10.5 / +10.5 ps
     - +12.0 / +12.0 / +12.0 ps
   * - removal at FF
     - above 0
     - +32.4 ps
     - +31.9 ps
   * - clock-pin slew at TT
     - at most 60 ps
     - 34.6 ps
     - 37.2 ps

Other figures that moved: cell area 14,782 to 14,332 um2, clock network power
6.2 to 5.6 mW, far inverse memories from +56 to +9 ps of the registers' mean
arrival, the staging files from +52 to +22 ps, SLVT 8.8% to 9.3%, IR drop
1.92% to 1.93%.

Changes since release 1.2 (record: Clock tree balance):

- The staging pair stands stacked against the west edge with both pin edges
  east, and the report pins below it, so no data bit crosses a register file.
  The floorplan check holds the arrangement.
- Every stage estimates wires from the platform's extraction rules, where the
  estimates had put the clock arrivals 26 ps late and 6.7 ps apart from the
  sign-off extraction, and the tree stage evens the tree out again after its
  edits.
- Hold repair may use the kit's hold delay cells.
- ``make clock-balance`` tables the register clock arrivals after each step of
  the tree stage, after routing and at sign-off; ``make cell-classes`` adds
  the hold-buffer loads and the clock gating by unit.

Still open in release 1.3: run ``equal_rebuild`` and the rows that follow from
it, the global-route overflow of 33 tracks, the 1,193 register bits that the
sign-off rtl check leaves to random runs, and the workload power of 129.5 mW
(Grotto-GIU, Status). Release 1.2 stays buildable from commit c91d256. CI
(``env -i HOME= .ci/run`` on a fresh clone of commit f74d4d6, the last code
change) passed in 9 min 40 s, the new failing case of the floorplan check
included.

Release 1.2
-----------

Release 1.2 is commit c91d256, sign-off run 8. From a fresh clone with an
empty build folder these commands were run, the last two side by side:

.. list-table::
   :header-rows: 1
   :widths: 30 56 14

   * - Command
     - Verdict
     - Time
   * - ``make signoff SIGNOFF_ARGS="--record -j 10"``
     - SIGNOFF OPEN (24 checks pass; bench, coverage, mutants and gatesim open
       on the listed miss); figures recorded in ``runs/signoff.csv``; every
       own check passes, and the equivalence job proves the final netlist
       equal to the RTL
     - 64 min (the sign-off command 52)
   * - ``make handoff``
     - every view written, all 28 read-back checks pass
     - 49 min
   * - ``make handoff-check-bad`` and the six ``check-*-bad`` cases
     - every broken view and input fails
     - 2 min
   * - ``signoff run signoff/giu.toml --release -j 10 --out build/signoff/release``
     - SIGNOFF FAIL: 25 checks pass; bench and gatesim fail and coverage and
       mutants cannot run, all on run ``equal_rebuild``
     - 51 min

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Run 7
     - Run 8
   * - scan-path buffers and inverters
     - at most 2,000
     - 15,238
     - 340
   * - placed cells
     - at most 95,000
     - 106,074
     - 92,298
   * - workload power
     - at most 129.3 mW
     - 131.1 mW
     - 130.6 mW, **missed**
   * - power outside the memories
     - at most 34.0 mW
     - 35.9 mW
     - 35.3 mW, **missed**
   * - global-route overflow after the tree
     - none
     - 30 tracks
     - 85 tracks, **missed**
   * - setup, func at SS
     - at least +20 ps
     - +28.2 ps
     - +40.4 ps
   * - hold at FF, func / shift / capture
     - above 0
     - +16.6 / +7.5 / +7.5 ps
     - +10.5 / +10.5 / +10.5 ps
   * - removal at FF
     - above 0
     - +13.9 ps
     - +32.4 ps

Changes since release 1.1 (record: Area and power recovery):

- The scan chains follow the clock network: ordered by clock gate after the
  first placement and stitched again by leaf buffer once the tree is built, so
  that 17,965 of the 18,752 shifts stay on one leaf buffer and need no hold
  buffer.
- The ECO stage reads each mode's constraints after extraction, so its port
  budgets count from sign-off's reference register; the flow now reads setup
  2.5 to 6.1 ps below sign-off where it read up to 21.5 ps below, and its
  setup margin is 22 ps so that sign-off keeps 20.
- The hold margin is 10 ps after the tree and in the ECO, from a table of the
  flow's hold against sign-off's at FF in every mode
  (``make flow-signoff-hold``), where it was 20.
- Leaf clusters hold at most 30 registers, the leaf buffers of fenced
  registers are placed in their region, memory buffers are no longer fed from
  one another, and M6 keeps a 15% routing reserve.
- ``make cell-classes`` splits cells, area and power by class,
  ``make scan-groups`` counts the shifts by what their clock pins share, and
  ``make equivalence-final-bad-control`` shows the equivalence job disproving
  an inverted output.

Still open in release 1.2: run ``equal_rebuild`` and the rows that follow from
it, the global-route overflow of 85 tracks, the 1,201 register bits that the
sign-off rtl check leaves to random runs, the workload power of 130.6 mW, and
the wider clock spread (Grotto-GIU, Status). Release 1.1 stays buildable
from commit eb75b83. CI (``env -i HOME= .ci/run`` on a fresh clone of commit
9b267d3) passed in 9 min 38 s.

Release 1.1
-----------

Release 1.1 is commit eb75b83, which builds the layout of sign-off run 7
(commit 6bd8863) again. From a fresh clone with an empty build folder these
commands were run in turn:

.. list-table::
   :header-rows: 1
   :widths: 30 56 14

   * - Command
     - Verdict
     - Time
   * - ``make signoff SIGNOFF_ARGS="-j 10"``
     - SIGNOFF OPEN (25 checks pass; bench, coverage, mutants and gatesim open
       on the listed miss). The record check passes 16 of 16, so no figure
       moved from run 7 and ``--record`` was not needed. Every own check
       passes, and the equivalence job proves the final netlist equal to the
       RTL
     - 58 min (the sign-off command 46)
   * - ``make handoff``
     - every view written, all 27 read-back checks pass: each mode's SDC at
       each corner within 1 ps of sign-off, or within the distance between the
       two reference registers where it differs by more (1.26 ps at SS func
       setup, 1.10 ps at TT shift and capture hold), with no endpoint lost
       (record: Hand-off views, Release 1.1 views)
     - 48 min, with the release run beside it
   * - ``make handoff-check-bad`` and the other ``check-*-bad`` cases
     - each of the six broken views fails its read-back, and each of the six
       layout, clock, scan, SLVT and reset checks fails its broken input
     - 2 min
   * - ``signoff run signoff/giu.toml --release -j 10 --out build/signoff/release``
     - SIGNOFF FAIL: 25 checks pass, the record included; bench and gatesim
       fail and coverage and mutants cannot run, all on run ``equal_rebuild``
     - 49 min

The release bars fail on the listed miss alone, as in release 1.0, because a
release allows no open item. The views in ``build/handoff`` of that checkout
are handed over all the same. The release run wrote its own folder, so the
hand-off read its extraction from the ``make signoff`` run.

The same sequence ran first on commit 37c1ff2 with the same results, the same
final netlist and DEF (dates aside) and the same SDC, Liberty and scan views.
CI failed on that commit in its coverage and mutant step, because the sign-off
command fails a pending row under which nothing fails, and the reworded
coverage and mutant rows were then no longer 'tool:' rows. Commit eb75b83 runs
that step with a pending list of its own, and the release was made again from
it (record: Closure sign-off runs, Release 1.1 run).

Changes since release 1.0:

- The clock trunk jumper is closed: no trunk wire leaves M5 and M6.
- Global-route overflow before detailed routing fell from 133 tracks to 30.
- Func setup at SS rose from +3.6 to +28.2 ps, with hold at +7.5 ps or more in
  every mode.
- Each mode's hand-off SDC stands alone, with every value resolved, and is
  read back at every corner in a timer session without the sign-off command's
  helper.
- The scan chains are a hand-off view (DEF ``SCANCHAINS`` and a chain list
  with the inversion of every stage), and the scan shift simulation takes its
  expected order from that view.
- Each Liberty model gives the area of the L, 69,289.992 um2, and the models
  are correlated with the flat netlist port group by port group.
- ``make signoff`` also proves the final netlist equal to the RTL in the
  project's equivalence job.
- Every tool and kit location has a default in one place, and CI passes in an
  empty environment.

Still open in release 1.1: run ``equal_rebuild`` and the coverage, mutant and
gate-level rows that follow from it, the global-route overflow of 30 tracks,
and the 747 register bits that the sign-off rtl check leaves to random runs
(Grotto-GIU, Status).

Release 1.0
-----------

Release 1.0 is commit d8b4258, the layout of sign-off run 5. From a fresh
clone with an empty build folder these three commands were run in turn:

.. list-table::
   :header-rows: 1
   :widths: 30 56 14

   * - Command
     - Verdict
     - Time
   * - ``make signoff SIGNOFF_ARGS="--record -j 10"``
     - SIGNOFF OPEN (24 checks pass; bench, coverage, mutants and gatesim open
       on the listed miss); own checks pass except ``make check-route`` (1
       trunk wire off M5 and M6)
     - 41 min
   * - ``make handoff``
     - every view written, all 14 read-backs pass (record: Hand-off views)
     - 23 min
   * - ``signoff run signoff/giu.toml --release -j 10``
     - SIGNOFF FAIL: 25 checks pass, the record included; bench and gatesim
       fail and coverage and mutants cannot run, all on run ``equal_rebuild``
     - 32 min

The release bars fail because a release allows no open item, and run
``equal_rebuild`` is one. The views in ``build/handoff`` of that checkout are
handed over from this layout all the same. The release run started while the
hand-off read-back was still going, and wrote its own folder. The open items
of release 1.0 were the three that release 1.1 still lists and the clock trunk
jumper, which commit cac50f7 closed after the release.
