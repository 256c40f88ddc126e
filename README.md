# Grotto-GIU

Grotto-GIU is the Gram-inverse tracking updater of a massive-MIMO radio SoC. For each of 16
subbands it keeps the regularized inverse Gram matrix of up to 16 users over 32 antenna ports,
and updates every subband by rank-one steps when a user joins, leaves or reports a new channel.
Each subband's inverse is published as one of two copies, which the precoder reads while the
next one is built. The block is one flat level, `giu`, in ASAP7 at 1.1 GHz, with 18 SRAM macros
inside an L-shaped outline whose upper-right corner is left to the precoder.

![Routed layout of giu, cells coloured by unit](doc/img/giu_routed.png)

The picture shows the routed block of release 1.4 (commit cd833f1, sign-off run 11), drawn by
`scripts/layout_picture.py`. The channel macros (dark blue) stand along the north edge of the upper
arm, the inverse macros (dark teal) along the south edge under the notch, and the staging pair
(black) stacked against the west edge. Cells are coloured by unit: lanes red, reduce and reciprocal
orange, vector registers green, sequencer and drift monitor purple, inverse bank cyan, channel bank,
staging and ingress brown, APB pink, and clock, repair and hold buffers grey. The notch at the upper
right is left to the precoder.

## Targets and results

Figures come from `make signoff SIGNOFF_ARGS="--record -j 10"` on commit cd833f1 from a fresh clone
with an empty build folder (sign-off run 11, release 1.4, recorded in `runs/signoff.csv`; records:
Clock gating throughout the datapath, Memory clock chains, clock skew and hold buffers), unless the
row names another run. The design is **not signed off**: that run ends SIGNOFF OPEN, with bench,
coverage, mutants and gate-level simulation open on the listed miss `equal_rebuild`, and the open
items are listed under Status.

| target | limit | measured | run |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C with 5% OCV and 30 ps uncertainty | 909 ps | +26.1 ps slack in func (TT +117.7, FF +165.9) | sign-off run 11 |
| Hold at FF, 8 ps uncertainty, every mode | >= 0 | +11.1 ps in func, shift and capture (func at SS +28.4); removal +37.0 ps | sign-off run 11 |
| Shift and capture setup | 10 ns shift clock | +5.89 ns at SS | sign-off run 11 |
| APB clock 250 MHz, asynchronous | 4.0 ns | met; 3,300 crossings listed and checked | sign-off run 11 |
| Report throughput at four lanes | 6,000 cycles | 5,663 cycles (mean over 24 reports, with a count rebuild and precoder load) | testbench run `workload`, in sign-off run 11 |
| Port outputs of every bench run, release 1.4 target | equal to release 1.3's RTL, cycle by cycle | all 12 runs equal | `make trace-compare` on commit cd833f1 |
| Clock gating, release 1.4 target | >= 90% of the registers on `clk` behind a gate | 98.4% (17,980 of 18,279; run 9: 56.1%); every unit listed with its free registers in the specification, Clock gating | `make cell-classes` in run 11 |
| Static IR drop per rail | 2.5% | 1.93% (13.5 mV) | sign-off run 11, 119.1 mW workload power (95.3 mW in the macros) |
| Workload power, release 1.2 target | 129.3 mW | 119.1 mW (run 10: 118.6; run 9: 129.5); cells outside the memories 23.8 mW | sign-off run 11 |
| Clock skew at SS, release 1.3 target | 35 ps | 30.8 ps (run 10: 51.1); 24.0 ps from the 1st to the 99th percentile; the sign-off figure `clock_skew_ns`, 36.5 ps, is the spread at FF (TT 34.3 ps) | sign-off run 11 |
| Hold buffers outside the scan paths, release 1.3 target | 2,500 | 2,175 (run 10: 3,177; run 9: 1,613): 565 into memory inputs, 1,166 into register D pins, 438 into logic | `make cell-classes` in run 11 |
| Scan-path buffers and inverters, release 1.2 target | 2,000 | 252 (run 10: 280) | `make cell-classes` in run 11 |
| Placed cells, release 1.2 target | 95,000 | 91,518 (run 10: 91,841) | sign-off run 11 |
| Global-route overflow after the tree | 0 | 10 tracks, **missed** (run 10: 9; run 9: 33) | first global route of run 11 |
| Electrical rules (slew, capacitance) | kit limits | met; worst slew 290.7 ps at SS against 320 (run 10: one pin at 320.5) | sign-off run 11 |
| SLVT share of cells | 32% | 6.9% of the final netlist (6,326 of 91,518) | `make check-slvt` in run 11 |
| Outline | L of 83,150 um2 bounding box, 1.5 : 1 | 353.16 x 235.44 um (83,148 um2), notch 117.72 x 117.72 um | sign-off goal in run 11 |
| Starting utilization of the L | 52% | 51.8% (54.6% placed) | `make check-floorplan` in run 11 |
| Clock trunks on M5 and M6 | held after routing | 729 trunk nets, no wire off M5 and M6 | `make check-route` in run 11 |
| Reserved M7 tracks, padding | held after routing | 1,380 tracks free of block metal; 22,103 padded cells keep their sites | `make check-route` in run 11 |
| Clock-pin slew at typical | 60 ps | 33.7 ps (sign-off); own report 53.1 ps at a staging clock pin (70.7 ps at SS); port-register skew 16.7 ps of the 45.5 ps allowed | sign-off run 11, `make clock-report` |
| Full scan, eight chains | 8 balanced | 7 chains of 2,348 flops and one of 2,347 along the clock tree, shift simulation passes | `make check-scan-shift` in run 11 |
| Routing, DRC, LVS | clean | 0 router violations, 0 DRC markers, LVS clean | sign-off run 11 |
| Macros | 18, >= 23,033 um2 | 18, 23,033.5 um2 | sign-off run 11 |
| Planned size | 50,000 cells (estimate), 100,000 ceiling | 79,812 cells synthesized, 91,518 placed with scan, hold and repair cells | sign-off run 11 |
| RTL coverage | 90% lines and branches | 98.1% and 95.2% | `make coverage-in-range`, commit 15954bb (the RTL of release 1.4) |
| Mutants caught | 85% all, 70% control | 97% and 90% | `make coverage-in-range`, commit 15954bb |

Coverage and mutants cannot run on the whole bench while its listed miss fails, so they are measured
by the sign-off command on the bench without that run (`make coverage-in-range`).

## Status

The RTL was frozen at commit 6cbe7f6 and changed once since, for release 1.4. Release 1.3's power
row named the lanes, reduce, sequencer, reciprocal and drift monitor, which had no clock gate, as
what bounded the workload power, so the RTL gained 109 clock gates (commits 8013a62 to d42976a,
planned and reviewed first: Grotto-GIU specification, Clock gating; Grotto-GIU design review, Review
of the clock gating plan) and two vectors in place of arrays written under several gated clocks,
which the sign-off rtl check could not read (commit bce731f). Every bench run gives the same output
ports in the same cycles as release 1.3's RTL (`make trace-compare`). The RTL is frozen again at
commit bce731f. The outline is fixed at the size above. Release 1.4 was built twice: the second build
(commits 31896af to cd833f1) changes only the flow's memory clock step and its ECO stage, and the
figures above are its own.

Closed in run 11 (release 1.4): function on RTL and both netlists, equivalence, the rtl check's reading
of the RTL, crossings, timing in all three modes at every corner with extracted parasitics, the
electrical rules, clocks and port skew, power and IR drop, placement, routing, DRC and LVS, and every
check of the project's own, the clock trunks on M5 and M6 included. The final netlist is proved equal
to the RTL by the project's equivalence job (`make equivalence-final`, in `make signoff`). The
hand-off views are written and read back at every corner (`make handoff`; record: Hand-off views).
Release 1.3's power row is closed: the workload draws 119.1 mW against 129.5 mW, with the clock gates
of release 1.4. The clock skew at SS (30.8 ps), the hold buffers outside the scan paths (2,175)
and the slew rule, which the first build of release 1.4 missed, are met by the second (record:
Memory clock chains, clock skew and hold buffers).

Open, each with its figure in `signoff/pending`:

- Run `equal_rebuild` fails: a rebuild of exactly equal channels outside the range of the error bound
  misses the direct inverse (2.7e13 against 267 allowed). The specification states that range as a
  2-norm condition number of G of at most 4, which normal operation at the reset lambda lies outside;
  the runs there pass (Grotto-GIU specification, Range of the error bound).
- Because that run fails, the sign-off command's coverage and mutant checks stop on the whole bench
  (rows `giu:coverage:run` and `giu:mutants:run`, listed as consequences of that miss). Their figures
  above come from the same checks on the other eleven runs. Three mutants survive: one proved
  equivalent, and two that only the vector unit testbench catches, one of which cannot be seen at
  the ports (Grotto-GIU design review, Surviving mutants of the gated RTL).
- Global routing overflows by 10 tracks before detailed routing (9 in run 10, 33 in run 9), single
  tracks in places that move from build to build; the best build of the three attempts gave 1 track,
  and the same placement gave 11 with the kept changes, so no single build reads below about ten. The notch corner and the area east of the staging
  stack, which held 24 of run 9's tracks, are clear (row `global_route_overflow`; record: Overflow
  after the clock tree).
- The sign-off rtl check proves the next state of 17,665 of the 18,791 registers and leaves 1,126 to
  its random runs, which find no difference (row `rtl_random_points`). Synthesis builds the arithmetic
  as adder trees that share almost no internal signals with the check's own mapping of the RTL, so
  their upper bits exceed its fixed solver budget. The project's equivalence job proves the final
  netlist equal to the RTL in full (record: Registers that the RTL check does not prove).

Known weaknesses, not items of the pending list:

- The memory clock pins are clocked on purpose ahead of the registers (target 45 ps ahead of their
  mean at placement; 29 to 63 ps ahead at SS with sign-off's extraction, `make clock-balance`), so that
  their 50 ps input hold needs fewer buffers. The staging clock pins have a 70.7 ps edge at SS (the
  limit of 60 ps holds at TT, where it is 53.1 ps, against 42.4 ps in run 10), because a chain of
  one buffer now starts beside its source net and drives the whole wire to the memory.
- Setup at SS, +26.1 ps, stands on the report path from `rpt_valid` into `u_ingress.ready_q`, whose
  input budget counts from the registers' mean clock. In a trial with the same flow on the same
  placement (t6) that register sat 8 ps before the mean and read +13.5 ps, so the figure depends on
  where the tree puts it. The ECO repairs setup to a 22 ps margin and no further.
- Sign-off's `clock_skew_ns` figure equals the spread at FF, 36.5 ps, the widest of the three
  corners and above the 35 ps that the target sets at SS.
- The reciprocal's held operand is never loaded in a bench run, so only its unit testbench catches
  its gate held off (`make enable-faults`).
- The hand-off SDC counts every port budget from one reference register for all corners, where
  sign-off picks one a corner (record: Hand-off views, Standalone constraints).
- No ATPG tool has read the scan view, and only the open timer has read the hand-off SDC. The
  scan view's own read-back and the shift simulation check it against the netlist.
- The stuck product bit, the failing case of the project's final-netlist equivalence job for a fault deep
  in the datapath, ends with no answer (exit 2) rather than a counterexample. An inverted `sts_busy`
  output is disproved with a counterexample at that port (`make equivalence-final-bad-control`).

## Release 1.4

Release 1.4 is commit cd833f1, sign-off run 11, the release's second build. The first build, commit
e995a5c (sign-off run 10), missed the clock skew, the hold-buffer count and one pin's slew; the
second changes only the flow's memory clock step and its ECO stage (commits 31896af to cd833f1,
record: Memory clock chains, clock skew and hold buffers). From a fresh clone with an empty build
folder the flow was built to GDS (9 min 34 s) and these commands were run, the hand-off, the release
bars and the cell classes side by side:

| command | verdict | time |
|---|---|---|
| `make signoff SIGNOFF_ARGS="--record -j 10"` | SIGNOFF OPEN (24 checks pass, electrical and clocks among them; bench, coverage, mutants and gatesim open on the listed miss); figures recorded in `runs/signoff.csv`; every own check passes, and the equivalence job proves the final netlist equal to the RTL | 58 min (the sign-off command 50) |
| `make handoff` | every view written, and all 27 read-back checks pass; the standalone SDC reads func setup at SS 0.33 ps below sign-off's | 49 min |
| `signoff run signoff/giu.toml --release -j 10 --out build/signoff/release` | SIGNOFF FAIL: 25 checks pass, the record included; bench and gatesim fail and coverage and mutants cannot run, all on run `equal_rebuild` | 50 min |
| `make handoff-correlate` | every corner's model against the flat netlist: port groups within 0.8 ps in setup and 6.2 ps in hold, the model optimistic by at most 0.5 ps (setup, `sts_*` at SS) and 0.7 ps (hold, `apb_*` at SS); port by port up to 21.8 ps in hold at `pc_req_subband[0]`, SS, the model pessimistic | 12 min |
| `make handoff-check-bad`, the six `check-*-bad` cases, `make clock-report-bad`, `make cell-classes-bad`, `make clock-gating-bad` | every broken view and input fails | 4 min |
| `make trace-compare` | all 12 bench runs give release 1.3's port outputs in the same cycles | 1 min |
| `make cell-classes` | classes reconcile with every sign-off figure; 98.36% of the registers on `clk` behind a gate; 2,175 hold buffers outside the scan paths; register clock pins 4.10 mW on `clk` | 17 min |
| `make clock-balance` | registers within 33.9 ps at SS with sign-off's extraction (flow estimates: 26.9 ps after the tree stage); memories 29 to 63 ps ahead of the registers' mean | 2 min |

The first build, commit e995a5c, ran the same commands; its figures are in the table below and in the
record Clock gating throughout the datapath (Release 1.4). An earlier build of commit 3fbeee2 failed the
electrical check on one pin by 1.3 ps and was stopped.

| figure | target | run 9 (release 1.3) | run 10 (first build) | run 11 (release 1.4) |
|---|---|---|---|---|
| registers on `clk` behind a clock gate | at least 90% | 56.1% | 98.4% | 98.4% |
| workload power | at most 129.3 mW | 129.5 mW | 118.6 mW | 119.1 mW |
| bench port traces against release 1.3 | equal | equal | equal in all 12 runs | equal in all 12 runs |
| global-route overflow after the tree | none | 33 tracks | 9 tracks | 10 tracks, **missed** |
| setup, func at SS | at least +20 ps | +26.9 ps | +22.8 ps | +26.1 ps |
| hold at FF, func / shift / capture | above 0 | +12.0 ps | +6.9 ps | +11.1 ps |
| removal at FF | above 0 | +31.9 ps | +33.5 ps | +37.0 ps |
| clock skew at SS (sign-off) | at most 35 ps | 27.9 ps | 51.1 ps | 30.8 ps (36.5 ps at FF) |
| hold buffers outside the scan paths | at most 2,500 | 1,613 | 3,177 | 2,175 |
| electrical rules | kit limits | met | one pin 0.5 ps over | met |
| scan-path buffers and inverters | at most 2,000 | 224 | 280 | 252 |
| placed cells | at most 95,000 | 88,283 | 91,841 | 91,518 |
| IR drop, SLVT share, clock-pin slew at TT | 2.5%, 32%, 60 ps | 1.93%, 9.3%, 37.2 ps | 1.93%, 6.6%, 33.9 ps | 1.93%, 6.9%, 33.7 ps |
| coverage (lines, branches), mutants (all, control) | 90%, 90%, 85%, 70% | 98.3%, 96.7%, 97%, 90% | 98.1%, 95.2%, 97%, 90% | the same RTL as run 10 |

Changes since release 1.3 (records: Clock gating throughout the datapath, Overflow after the clock
tree, Memory clock chains, clock skew and hold buffers):

- 109 clock gates over 7,739 registers of the lanes, reduce, reciprocal, sequencer, drift monitor,
  vector unit, APB, ingress and inverse bank, planned by unit from the workload's duties and reviewed
  before the RTL (Grotto-GIU specification, Clock gating). Each unit saved within 4% of its
  prediction, 6.45 mW of register clock-pin power in all.
- The inverse bank's copy state stands in one region west of the notch's inner corner, with density
  limits on the strip under the notch, east of the staging stack and west of the inverse read band.
- Each memory is clocked through a chain of buffers of its own, from a net of the free tree that a
  strong buffer drives and that clocks no register or clock gate, measured once built and rebuilt
  until it arrives near its target, 45 ps ahead of the registers' mean. With nearly every register
  gated, the nearest free leaves had put six memories on one long net, and chains on leaf nets had
  made registers late (run 10).
- The ECO stage repairs slew, load and hold a second time on the extraction of its first round's
  routes, where the first round saw its own new nets without wire.
- `make trace-compare` compares the bench's port outputs with release 1.3's RTL, `make enable-faults`
  holds every gate's enable at 1 and at 0, and unit testbenches of the reduce and vector units
  catch the reset term of the copy LMAX gate and two surviving mutants. `make bench-two-lanes` runs
  the bench on a two-lane copy of the RTL, and `make trace-compare-qualified-bad` gives the qualified
  port comparison a failing case.

Still open in release 1.4: the global-route overflow of 10 tracks, run `equal_rebuild` with the rows
that follow from it, and the 1,126 register bits that the sign-off rtl check leaves to random runs
(Status above). Release 1.3 stays buildable from commit cf3d4d6. CI (`env -i HOME= PATH=/usr/local/bin:/usr/bin:/bin .ci/run` on a
fresh clone of commit 66d628c, whose code is that of the release with the two-lane and qualified-trace
targets added) passed in 12 min 12 s, with `make handoff-correlate` running beside it.

## Release 1.3

Release 1.3 is commit cf3d4d6, sign-off run 9. From a fresh clone with an empty build folder these
commands were run, the hand-off and the release bars side by side:

| command | verdict | time |
|---|---|---|
| `make signoff SIGNOFF_ARGS="--record -j 10"` | SIGNOFF OPEN (24 checks pass; bench, coverage, mutants and gatesim open on the listed miss); figures recorded in `runs/signoff.csv`; every own check passes, and the equivalence job proves the final netlist equal to the RTL | 56 min (the sign-off command 45) |
| `make handoff` | every view written, and all 24 read-back checks pass; the standalone SDC reads func setup at SS 0.14 ps from sign-off's | 42 min |
| `signoff run signoff/giu.toml --release -j 10 --out build/signoff/release` | SIGNOFF FAIL: 25 checks pass; bench and gatesim fail and coverage and mutants cannot run, all on run `equal_rebuild` | 47 min |
| `make handoff-correlate` | every corner's model against the flat netlist: port groups within 0.7 ps in setup and 11.9 ps in hold (the models pessimistic); port by port up to 20.7 ps in hold at `pc_req_subband[1]`, SS | 9 min |
| `make handoff-check-bad` and the `check-*-bad` cases, `make cell-classes-bad`, `make clock-gating-bad` | every broken view and input fails | 4 min |
| `make clock-balance` | the table of the record Clock tree balance | 2 min |
| `make cell-classes` (with the fix of commit 57a7836) | classes reconcile with every sign-off figure; hold-buffer loads and clock gating by unit | 14 min for the register clock-pin power, 2 min for the rest |

A first build, of commit ac39b02, failed the sign-off electrical check on eight `scan_out` ports with
no buffer: with the hold delay cells freed, hold repair had turned those port buffers into delay
cells, which the scan restitch after the tree did not follow. Commit cf3d4d6 fixes the restitch. A
second build of cf3d4d6 stopped when the disk filled during its sign-off run, and the release was
built once more from a fresh clone. `make cell-classes` stopped on release 1.3's layout at one
long-wire repair buffer whose name it did not know; commit 57a7836 adds the name, and the figures
come from that script on the release layout.

| figure | target | run 8 | run 9 |
|---|---|---|---|
| clock skew at SS (sign-off) | at most 35 ps | 66.3 ps | 27.9 ps |
| hold buffers outside the scan paths | at most 2,500 | 4,093 | 1,613 |
| global-route overflow after the tree | none | 85 tracks | 33 tracks, **missed** |
| workload power | at most 129.3 mW | 130.6 mW | 129.5 mW, **missed** |
| scan-path buffers and inverters | at most 2,000 | 340 | 224 |
| placed cells | at most 95,000 | 92,298 | 88,283 |
| setup, func at SS | at least +20 ps | +40.4 ps | +26.9 ps |
| hold at FF, func / shift / capture | above 0 | +10.5 / +10.5 / +10.5 ps | +12.0 / +12.0 / +12.0 ps |
| removal at FF | above 0 | +32.4 ps | +31.9 ps |
| clock-pin slew at TT | at most 60 ps | 34.6 ps | 37.2 ps |

Other figures that moved: cell area 14,782 to 14,332 um2, clock network power 6.2 to 5.6 mW, far
inverse memories from +56 to +9 ps of the registers' mean arrival, the staging files from +52 to
+22 ps, SLVT 8.8% to 9.3%, IR drop 1.92% to 1.93%.

Changes since release 1.2 (record: Clock tree balance):

- The staging pair stands stacked against the west edge with both pin edges east, and the report pins
  below it, so no data bit crosses a register file. The floorplan check holds the arrangement.
- Every stage estimates wires from the platform's extraction rules, where the estimates had put the
  clock arrivals 26 ps late and 6.7 ps apart from the sign-off extraction, and the tree stage evens
  the tree out again after its edits.
- Hold repair may use the kit's hold delay cells.
- `make clock-balance` tables the register clock arrivals after each step of the tree stage, after
  routing and at sign-off; `make cell-classes` adds the hold-buffer loads and the clock gating by unit.

Still open in release 1.3: run `equal_rebuild` and the rows that follow from it, the global-route
overflow of 33 tracks, the 1,193 register bits that the sign-off rtl check leaves to random runs, and
the workload power of 129.5 mW (Status above). Release 1.2 stays buildable from commit c91d256.
CI (`env -i HOME= .ci/run` on a fresh clone of commit f74d4d6, the last code change) passed in 9 min
40 s, the new failing case of the floorplan check included.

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
| `make cell-classes` | placed cells, area and workload power of the final layout by class, from the sign-off run's power, with the hold buffers by what they drive and the clock gating by unit (about 15 minutes) |
| `make clock-balance` | the register clock arrivals at SS by branch class after each step of the tree stage, after routing and at sign-off (about 2 minutes) |
| `make flow-signoff-hold` | hold at FF in every mode in the ECO stage's view against sign-off's, on the final layout (about 20 minutes) |
| `make equivalence-final` | the final netlist against the RTL in the equivalence job, scan outputs left out and `scan_en` held low |
| `make coverage-in-range` | sign-off coverage and mutants on the bench without the runs listed as misses |
| `make synth`, `make place`, `make route`, `make gds` | the flow by stage, with a database and DEF after each stage under `build/flow/results` |
| `make timing-place` | placed timing at the slow corner |
| `make check-floorplan`, `make check-route`, `make clock-report` | the floorplan, routing and clock checks of the layout |
| `make check-scan-shift`, `make check-slvt`, `make check-xstate` | the scan shift simulation, the SLVT share and the four-state reset simulation |
| `make trace-compare` | every bench run on the working tree's RTL and on release 1.3's (commit cf3d4d6), with the output ports compared cycle by cycle (under a minute) |
| `make trace-compare-qualified-bad` | run `precoder` with bit 0 of `pc_rsp_data` inverted in two RTL copies: inverted while `pc_rsp_valid` is low, the qualified comparison must pass and the plain one fail; inverted while it is high, the qualified comparison must fail at `pc_rsp_data` (20 s) |
| `make bench-two-lanes` | every bench run but the listed misses on a copy of the RTL with `LANES` set to 2, each of which must give BENCH PASS (under a minute) |
| `make enable-faults` | each clock gate's enable held at 1 and at 0 in a copy of the RTL: held at 1 the ports must stay as they are or a run must fail, held at 0 a run must fail (about 30 minutes) |
| `make unit-reduce`, `make unit-vector`, `tests/unit/run_core.sh` | the unit testbenches of the lanes, reciprocal, reduce and vector units |
| `make prove-staging-read` | the proof that the staging read data is captured only in the cycle after a read |
| `python3 model/test_model.py` | the reference model's own test against a direct inverse |
| `make handoff-check-bad`, `make equivalence-final-bad`, `make equivalence-final-bad-control`, `make check-*-bad`, `make cell-classes-bad`, `make clock-gating-bad`, `make trace-compare-bad`, `make enable-faults-bad`, `make bench-two-lanes-bad`, `make unit-reduce-bad`, `make unit-vector-bad`, `make check-pairing-bad`, `make prove-staging-read-bad` | each project check on a broken input, which it must fail |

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
