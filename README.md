# Grotto-GIU

Grotto-GIU is the Gram-inverse tracking updater of a massive-MIMO radio SoC. For each of 16
subbands it keeps the regularized inverse Gram matrix of up to 16 users over 32 antenna ports,
and updates every subband by rank-one steps when a user joins, leaves or reports a new channel.
Each subband's inverse is published as one of two copies, which the precoder reads while the
next one is built. The block is one flat level, `giu`, in ASAP7 at 1.1 GHz, with 18 SRAM macros
inside an L-shaped outline whose upper-right corner is left to the precoder.

![Routed layout of giu, cells coloured by unit](doc/img/giu_routed.png)

The picture shows the routed block of release 1.2 (commit c91d256, sign-off run 8), drawn by
`scripts/layout_picture.py`. The channel macros (dark blue) stand along the north edge of the upper
arm, the inverse macros (dark teal) along the south edge under the notch, and the staging pair
(black) on the west side. Cells are coloured by unit: lanes red, reduce and reciprocal orange,
vector registers green, sequencer and drift monitor purple, inverse bank cyan, channel bank, staging
and ingress brown, APB pink, and clock, repair and hold buffers grey. The notch at the upper right
is left to the precoder.

## Targets and results

Figures come from `make signoff SIGNOFF_ARGS="--record -j 10"` on commit c91d256 from a fresh clone
with an empty build folder (sign-off run 8, release 1.2, recorded in `runs/signoff.csv`; record:
Area and power recovery), unless the row names another run. The design is **not signed off**: that
run ends SIGNOFF OPEN, and the open items are listed under Status.

| target | limit | measured | run |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C with 5% OCV and 30 ps uncertainty | 909 ps | +40.4 ps slack in func (TT +137.4, FF +182.6) | sign-off run 8 |
| Hold at FF, 8 ps uncertainty, every mode | >= 0 | +10.5 ps in func, shift and capture (func at SS +24.1); removal +32.4 ps | sign-off run 8 |
| Shift and capture setup | 10 ns shift clock | +5.80 ns at SS | sign-off run 8 |
| APB clock 250 MHz, asynchronous | 4.0 ns | met; 3,252 crossings listed and checked | sign-off run 8 |
| Report throughput at four lanes | 6,000 cycles | 5,663 cycles (mean over 24 reports, with a count rebuild and precoder load) | testbench run `workload`, in sign-off run 8 |
| Static IR drop per rail | 2.5% | 1.92% (13.5 mV) | sign-off run 8, 130.6 mW workload power (95.3 mW in the macros) |
| Workload power, release 1.2 target | 129.3 mW | 130.6 mW, **missed** (cells outside the memories 35.3 mW against 34.0) | sign-off run 8 |
| Scan-path buffers and inverters, release 1.2 target | 2,000 | 340 (run 7: 15,238) | `make scan-view` in run 8 |
| Placed cells, release 1.2 target | 95,000 | 92,298 (run 7: 106,074) | sign-off run 8 |
| Global-route overflow after the tree | 0 | 85 tracks, **missed** (run 7: 30) | first global route of run 8 |
| SLVT share of cells | 32% | 8.8% of the final netlist (8,102 of 92,298) | `make check-slvt` in run 8 |
| Outline | L of 83,150 um2 bounding box, 1.5 : 1 | 353.16 x 235.44 um (83,148 um2), notch 117.72 x 117.72 um | sign-off goal in run 8 |
| Starting utilization of the L | 52% | 51.6% (55.4% placed) | `make check-floorplan` in run 8 |
| Clock trunks on M5 and M6 | held after routing | 272 trunk nets, no wire off M5 and M6 | `make check-route` in run 8 |
| Reserved M7 tracks, padding | held after routing | 1,380 tracks free of block metal; 21,816 padded cells keep their sites | `make check-route` in run 8 |
| Clock-pin slew at typical | 60 ps | 34.6 ps (sign-off); own report 49.2 ps, skew 79.8 ps with the memories; sign-off clock skew 66.3 ps (run 7: 45.3), port-register skew 36.4 ps of the 45.5 ps allowed at SS | sign-off run 8, `make clock-report` |
| Full scan, eight chains | 8 balanced | 8 chains of 2,345 flops along the clock tree, shift simulation passes | `make check-scan-shift` in run 8 |
| Routing, DRC, LVS | clean | 0 router violations, 0 DRC markers, LVS clean | sign-off run 8 |
| Macros | 18, >= 23,033 um2 | 18, 23,033.5 um2 | sign-off run 8 |
| Planned size | 50,000 cells (estimate), 100,000 ceiling | 78,687 cells synthesized, 92,298 placed with scan, hold and repair cells | sign-off run 8 |
| RTL coverage | 90% lines and branches | 98.3% and 96.7% | `make coverage-in-range`, commit 593c7d9 |
| Mutants caught | 85% all, 70% control | 97% and 90% | `make coverage-in-range`, commit 593c7d9 |

Coverage and mutants cannot run on the whole bench while its listed miss fails, so they are measured
by the sign-off command on the bench without that run (`make coverage-in-range`).

## Status

The RTL is frozen at commit 6cbe7f6 and has not changed since. The outline is fixed at the size
above.

Closed in run 8 (release 1.2): function on RTL and both netlists, equivalence, crossings, timing in all three modes
at every corner with extracted parasitics, electrical rules, clocks, power and IR drop, placement,
routing, DRC and LVS, and every check of the project's own, the clock trunks on M5 and M6 included
(record: Clock trunk jumper between adjacent tree cells). The final netlist is proved equal to the
RTL by the project's equivalence job (`make equivalence-final`, in `make signoff`). The hand-off
views are written and read back at every corner, and no view sources a file outside the view set
(`make handoff`; record: Hand-off views). Each mode's SDC stands alone, the scan chains are written
as a DEF `SCANCHAINS` section and a chain list from the final database, and each Liberty model
carries the area of the L.

Open, each with its figure in `signoff/pending`:

- Run `equal_rebuild` fails: a rebuild of exactly equal channels outside the range of the error bound
  misses the direct inverse (2.7e13 against 267 allowed). The specification states that range as a
  2-norm condition number of G of at most 4, which normal operation at the reset lambda lies outside;
  the runs there pass (Grotto-GIU specification, Range of the error bound).
- Because that run fails, the sign-off command's coverage and mutant checks stop on the whole bench
  (rows `giu:coverage:run` and `giu:mutants:run`, listed as consequences of that miss). Their figures above come from the same checks on the other eleven
  runs. Three mutants survive: one proved equivalent, one that cannot be seen at the ports and one
  that only costs cycles (Grotto-GIU design review, Surviving mutants).
- Global routing overflows by 85 tracks before detailed routing (30 in run 7), 67 of them on M6
  over the staging register files, which the 256 data bits of the staging pair cross. The detailed
  router resolves them without a marker that sign-off counts (row `global_route_overflow`; record:
  Area and power recovery, Global-route overflow).
- The sign-off rtl check proves the next state of 17,567 of the 18,768 registers and leaves 1,201 to
  its random runs, which find no difference (row `rtl_random_points`). 1,070 of them are arithmetic:
  656 bits of the lanes' partial products, 245 of the lanes' product sums, 93 of the reciprocal's
  multiplies and 76 of the sum across lanes; 131 are reduce, vector, sequencer, drift and
  inverse-bank registers. The release 1.1 run had left 1,198 on the same layout as run 7, not the 747
  recorded for run 7, which was not traced. Synthesis builds the arithmetic as adder trees that share
  almost no internal signals with the check's own mapping of the RTL, so their upper bits exceed its
  fixed solver budget. The project's equivalence job proves the final netlist equal to the RTL in
  full (record: Registers that the RTL check does not prove).
- Workload power is 130.6 mW against the release 1.2 target of 129.3 mW (row `workload_power`). The
  cells outside the memories fell from 35.9 to 35.3 mW, 1.6% where 5% was asked (record: Area and
  power recovery, Results).

Known weaknesses, not items of the pending list:

- The register clock arrivals of run 8 spread over 66.3 ps at SS (45.3 ps in run 7), twice as wide
  as run 7's in the gated and the free branches alike, against the tree builder's 25 ps bound, and the
  far memories of the inverse row are clocked up to 58 ps after the mean. The cause of the spread was
  not found. It leaves about 3,400 hold buffers on functional paths (record: Area and power recovery,
  Clock tree).
- The Liberty models of release 1.2 were not correlated again with the flat netlist
  (`make handoff-correlate`); the figures below come from the release 1.1 views.
- The hand-off SDC counts every port budget from one reference register for all corners, where
  sign-off picks one a corner, so its slacks differ from sign-off's by up to 1.61 ps at SS (record:
  Hand-off views, Standalone constraints).
- The Liberty models agree with the flat netlist within 5 ps for every port group only when both
  sides propagate their clocks under the chip's 5% derates. Port by port the models are up to
  22.6 ps pessimistic in hold (record: Hand-off views, Liberty footprint and correlation).
- No ATPG tool has read the scan view, and only the open timer has read the hand-off SDC. The
  scan view's own read-back and the shift simulation check it against the netlist.
- The stuck product bit, the failing case of the project's final-netlist equivalence job for a fault deep
  in the datapath, ends with no answer (exit 2) rather than a counterexample. An inverted `sts_busy`
  output is disproved with a counterexample at that port (`make equivalence-final-bad-control`).

## Release 1.2

Release 1.2 is commit c91d256, sign-off run 8. From a fresh clone with an empty build folder these
commands were run, the last two side by side:

| command | verdict | time |
|---|---|---|
| `make signoff SIGNOFF_ARGS="--record -j 10"` | SIGNOFF OPEN (24 checks pass; bench, coverage, mutants and gatesim open on the listed miss); figures recorded in `runs/signoff.csv`; every own check passes, and the equivalence job proves the final netlist equal to the RTL | 64 min (the sign-off command 52) |
| `make handoff` | every view written, all 28 read-back checks pass | 49 min |
| `make handoff-check-bad` and the six `check-*-bad` cases | every broken view and input fails | 2 min |
| `signoff run signoff/giu.toml --release -j 10 --out build/signoff/release` | SIGNOFF FAIL: 25 checks pass; bench and gatesim fail and coverage and mutants cannot run, all on run `equal_rebuild` | 51 min |

| figure | target | run 7 | run 8 |
|---|---|---|---|
| scan-path buffers and inverters | at most 2,000 | 15,238 | 340 |
| placed cells | at most 95,000 | 106,074 | 92,298 |
| workload power | at most 129.3 mW | 131.1 mW | 130.6 mW, **missed** |
| power outside the memories | at most 34.0 mW | 35.9 mW | 35.3 mW, **missed** |
| global-route overflow after the tree | none | 30 tracks | 85 tracks, **missed** |
| setup, func at SS | at least +20 ps | +28.2 ps | +40.4 ps |
| hold at FF, func / shift / capture | above 0 | +16.6 / +7.5 / +7.5 ps | +10.5 / +10.5 / +10.5 ps |
| removal at FF | above 0 | +13.9 ps | +32.4 ps |

Changes since release 1.1 (record: Area and power recovery):

- The scan chains follow the clock network: ordered by clock gate after the first placement and
  stitched again by leaf buffer once the tree is built, so that 17,965 of the 18,752 shifts stay on
  one leaf buffer and need no hold buffer.
- The ECO stage reads each mode's constraints after extraction, so its port budgets count from
  sign-off's reference register; the flow now reads setup 2.5 to 6.1 ps below sign-off where it read
  up to 21.5 ps below, and its setup margin is 22 ps so that sign-off keeps 20.
- The hold margin is 10 ps after the tree and in the ECO, from a table of the flow's hold against
  sign-off's at FF in every mode (`make flow-signoff-hold`), where it was 20.
- Leaf clusters hold at most 30 registers, the leaf buffers of fenced registers are placed in their
  region, memory buffers are no longer fed from one another, and M6 keeps a 15% routing reserve.
- `make cell-classes` splits cells, area and power by class, `make scan-groups` counts the shifts
  by what their clock pins share, and `make equivalence-final-bad-control` shows the equivalence
  job disproving an inverted output.

Still open in release 1.2: run `equal_rebuild` and the rows that follow from it, the global-route
overflow of 85 tracks, the 1,201 register bits that the sign-off rtl check leaves to random runs, the
workload power of 130.6 mW, and the wider clock spread (Status above). Release 1.1 stays buildable
from commit eb75b83. CI (`env -i HOME= .ci/run` on a fresh clone of commit 9b267d3) passed in 9 min
38 s.

## Release 1.1

Release 1.1 is commit eb75b83, which builds the layout of sign-off run 7 (commit 6bd8863) again. From
a fresh clone with an empty build folder these commands were run in turn:

| command | verdict | time |
|---|---|---|
| `make signoff SIGNOFF_ARGS="-j 10"` | SIGNOFF OPEN (25 checks pass; bench, coverage, mutants and gatesim open on the listed miss). The record check passes 16 of 16, so no figure moved from run 7 and `--record` was not needed. Every own check passes, and the equivalence job proves the final netlist equal to the RTL | 58 min (the sign-off command 46) |
| `make handoff` | every view written, all 27 read-back checks pass: each mode's SDC at each corner within 1 ps of sign-off, or within the distance between the two reference registers where it differs by more (1.26 ps at SS func setup, 1.10 ps at TT shift and capture hold), with no endpoint lost (record: Hand-off views, Release 1.1 views) | 48 min, with the release run beside it |
| `make handoff-check-bad` and the other `check-*-bad` cases | each of the six broken views fails its read-back, and each of the six layout, clock, scan, SLVT and reset checks fails its broken input | 2 min |
| `signoff run signoff/giu.toml --release -j 10 --out build/signoff/release` | SIGNOFF FAIL: 25 checks pass, the record included; bench and gatesim fail and coverage and mutants cannot run, all on run `equal_rebuild` | 49 min |

The release bars fail on the listed miss alone, as in release 1.0, because a release allows no open
item. The views in `build/handoff` of that checkout are handed over all the same. The release run
wrote its own folder, so the hand-off read its extraction from the `make signoff` run.

The same sequence ran first on commit 37c1ff2 with the same results, the same final
netlist and DEF (dates aside) and the same SDC, Liberty and scan views. CI failed on that commit in its coverage and mutant step, because the sign-off
command fails a pending row under which nothing fails, and the reworded coverage and mutant rows
were then no longer 'tool:' rows. Commit eb75b83 runs that step with a pending list of its own, and
the release was made again from it (record: Closure sign-off runs, Release 1.1 run).

Changes since release 1.0:

- The clock trunk jumper is closed: no trunk wire leaves M5 and M6.
- Global-route overflow before detailed routing fell from 133 tracks to 30.
- Func setup at SS rose from +3.6 to +28.2 ps, with hold at +7.5 ps or more in every mode.
- Each mode's hand-off SDC stands alone, with every value resolved, and is read back at every
  corner in a timer session without the sign-off command's helper.
- The scan chains are a hand-off view (DEF `SCANCHAINS` and a chain list with the inversion of
  every stage), and the scan shift simulation takes its expected order from that view.
- Each Liberty model gives the area of the L, 69,289.992 um2, and the models are correlated with the
  flat netlist port group by port group.
- `make signoff` also proves the final netlist equal to the RTL in the project's equivalence job.
- Every tool and kit location has a default in one place, and CI passes in an empty environment.

Still open in release 1.1: run `equal_rebuild` and the coverage, mutant and gate-level rows that
follow from it, the global-route overflow of 30 tracks, and the 747 register bits that the sign-off
rtl check leaves to random runs (Status above).

## Release 1.0

Release 1.0 is commit d8b4258, the layout of sign-off run 5. From a fresh clone with an empty build
folder these three commands were run in turn:

| command | verdict | time |
|---|---|---|
| `make signoff SIGNOFF_ARGS="--record -j 10"` | SIGNOFF OPEN (24 checks pass; bench, coverage, mutants and gatesim open on the listed miss); own checks pass except `make check-route` (1 trunk wire off M5 and M6) | 41 min |
| `make handoff` | every view written, all 14 read-backs pass (record: Hand-off views) | 23 min |
| `signoff run signoff/giu.toml --release -j 10` | SIGNOFF FAIL: 25 checks pass, the record included; bench and gatesim fail and coverage and mutants cannot run, all on run `equal_rebuild` | 32 min |

The release bars fail because a release allows no open item, and run `equal_rebuild` is one. The
views in `build/handoff` of that checkout are handed over from this layout all the same. The release
run started while the hand-off read-back was still going, and wrote its own folder. The open items of
release 1.0 were the three listed under Status and the clock trunk jumper, which commit cac50f7 closed
after the release.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design and bench checks, coverage and mutants on the bench without its listed miss, the flow through placement, the equivalence check of the placed netlist, the early sign-off run, the floorplan check and its failing case, and the precoder pin table |
| `make signoff` | synthesis, layout to GDS with the ECO stage, the whole sign-off run and the project's own checks |
| `make handoff`, `make handoff-check` | the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC, scan chains) and their read-back, each without the sign-off command's helpers |
| `make handoff-correlate` | each corner's Liberty model against the flat netlist with that corner's SPEF, port group by port group (about 10 minutes) |
| `make scan-view` | the scan chain view, traced in the final database |
| `make scan-groups` | the shifts of the final chains by what their flops' clock pins share, with the cells on each shift path |
| `make cell-classes` | placed cells, area and workload power of the final layout by class, from the sign-off run's power (about 15 minutes) |
| `make flow-signoff-hold` | hold at FF in every mode in the ECO stage's view against sign-off's, on the final layout (about 20 minutes) |
| `make equivalence-final` | the final netlist against the RTL in the equivalence job, scan outputs left out and `scan_en` held low |
| `make coverage-in-range` | sign-off coverage and mutants on the bench without the runs listed as misses |
| `make synth`, `make place`, `make route`, `make gds` | the flow by stage, with a database and DEF after each stage under `build/flow/results` |
| `make timing-place` | placed timing at the slow corner |
| `make check-floorplan`, `make check-route`, `make clock-report` | the floorplan, routing and clock checks of the layout |
| `make check-scan-shift`, `make check-slvt`, `make check-xstate` | the scan shift simulation, the SLVT share and the four-state reset simulation |
| `python3 model/test_model.py` | the reference model's own test against a direct inverse |
| `make handoff-check-bad`, `make equivalence-final-bad`, `make equivalence-final-bad-control`, `make check-*-bad`, `make cell-classes-bad` | each project check on a broken input, which it must fail |

`build/` should be a link to a folder outside the checkout. The tools that run each step, and
their versions, are listed in the tools' notes (Tools, in `tools/`).

The project needs the sign-off command `signoff`, configured in `signoff/giu.toml`, which
includes the locked limits in `signoff/giu.limits.toml`. Only its verdict SIGNOFF PASS counts as
signed off. Items that do not pass yet are listed with their figures in `signoff/pending`.

## Documents

| document | contents |
|---|---|
| `doc/plan.rst` | the specification: function, arithmetic, units, throughput, clocking, floorplan and power |
| `doc/interface.rst` | ports, protocols, registers, resets and the outcome wherever requests meet |
| `doc/integration.rst` | clocks, resets, port budgets and the precoder pin order for chip integration |
| `doc/design_review.rst` | the findings of the plan's reviews and how each was settled |
| `runs/` | the run table and a record of each run that decided something |
