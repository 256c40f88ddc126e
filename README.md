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

Release 1.5 is the released level: the functional ECO that adds the register RAISED to release
1.4's routed layout. Figures come from `make signoff SIGNOFF_ARGS="--record -j 10"` on commit
59cc9ac from a fresh clone with an empty build folder, which rebuilt release 1.4 (its final DEF
byte for byte that of release 1.4) and then the ECO level, signed off in its own run (sign-off run
12, configuration `signoff/giu_eco.toml`, recorded in `runs/signoff.csv` under `giu_eco`; record:
Functional ECO: RAISED on release 1.4's layout), unless the row names another run. The design is
**not signed off**: that run ends SIGNOFF OPEN, with bench, coverage, mutants and gate-level
simulation open on the listed miss `equal_rebuild`, and the open items are listed under Status.
Release 1.4's figures are in the release notes.

| target | limit | measured | run |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C with 5% OCV and 30 ps uncertainty | 909 ps, and +20 ps kept by the ECO | +24.3 ps slack in func (release 1.4: +26.1; TT +117.7, FF +165.2) | sign-off run 12 |
| Hold at FF, 8 ps uncertainty, every mode | >= 0 | +11.1 ps in func, shift and capture, as in release 1.4 (func at SS +28.4) | sign-off run 12 |
| Shift and capture setup | 10 ns shift clock | +5.87 ns at SS | sign-off run 12 |
| APB clock 250 MHz, asynchronous | 4.0 ns | met; the crossing check passes, the 16 new bits of held data under the flag handshake included | sign-off run 12 |
| Report throughput at four lanes | 6,000 cycles | 5,663 cycles (mean over 24 reports, with a count rebuild and precoder load) | testbench run `workload`, in sign-off run 12 |
| Function of the ECO | every bench run passes but the listed miss, RAISED included | 11 of 12 runs pass; run `errors` holds the RAISED checks | sign-off run 12 |
| Port outputs, release 1.5 target | release 1.4's bench on the patched RTL equal to release 1.4's (commit cd833f1), cycle by cycle, but for the answer to 0x014 | all 12 runs alike; the answer to 0x014 left out once, in run `reset_apb` | `make eco-trace-compare` in the clone of run 12 |
| Equivalence | final netlist equal to the patched RTL | equivalence job EQUIVALENT; sign-off equiv and rtl pass | sign-off run 12 and `make eco-checks` |
| Frozen layout, release 1.5 target | ports, pins, pin order, outline, placement and clock tree kept; 595 cells added, 2,000 nets rerouted, none moved or resized | all kept; 514 cells added (52 registers, 422 copied gates, 33 hold and 7 other buffers), 271 removed, 0 moved, 0 resized, 1,568 nets rerouted | sign-off run 12 |
| Clock gating, release 1.4 target | >= 90% of the registers on `clk` behind a gate | 98.17% (17,980 of 18,315; the 36 new registers on `clk` are on the free clock) | `make cell-classes-eco` in run 12 (with the class fix of commit 990c182) |
| Hold buffers outside the scan paths, release 1.3 target | 2,500 | 2,176 (release 1.4: 2,175): 565 into memory inputs, 1,167 into register D pins, 438 into logic | `make cell-classes-eco` in run 12 |
| Scan-path buffers, release 1.2 target | 2,000 | 283 (release 1.4: 252) | `make cell-classes-eco` in run 12 |
| Static IR drop per rail | 2.5% | 1.93% (13.5 mV) | sign-off run 12, 119.1 mW workload power |
| Workload power, release 1.2 target | 129.3 mW | 119.1 mW (release 1.4: 119.1); clock network 4.69 mW | sign-off run 12 |
| Clock skew at SS, release 1.3 target | 35 ps | 31.0 ps (release 1.4: 30.8); the sign-off figure `clock_skew_ns`, 36.7 ps, is the spread at FF (TT 34.1 ps) | sign-off run 12 |
| Placed cells, release 1.2 target | 95,000 | 91,761 (release 1.4: 91,518) | sign-off run 12 |
| Global-route overflow after the tree | 0 | 10 tracks, **missed**, in release 1.4's layout, which the ECO routes incrementally and does not route again globally | first global route of sign-off run 11 |
| Electrical rules (slew, capacitance) | kit limits | met, 19 of 19 items | sign-off run 12 |
| SLVT share of cells | 32% | 6.9% of the final netlist (6,332 of 91,761) | `make check-slvt` in run 12 |
| Outline, pins, pin order | release 1.4's | kept (frozen check); L of 353.16 x 235.44 um, notch 117.72 x 117.72 um | sign-off run 12 |
| Clock trunks on M5 and M6 | held after routing | 729 trunk nets, no wire off M5 and M6 | `make check-route` in run 12 |
| Reserved M7 tracks, padding | held after routing | 1,380 tracks free of block metal; 22,117 padded cells keep their sites | `make check-route` in run 12 |
| Clock-pin slew at typical | 60 ps | 33.7 ps (sign-off); own report 53.1 ps at a staging clock pin (70.7 ps at SS); port-register skew 16.7 ps | sign-off run 12, `make clock-report` |
| Full scan, eight chains | 8 balanced | 3 chains of 2,355 flops and 5 of 2,354, the 52 new registers six or seven to a chain; shift simulation passes | `make check-scan-shift` in run 12 |
| Routing, DRC, LVS | clean | 0 DRC markers, LVS clean | sign-off run 12 |
| Macros | 18, >= 23,033 um2 | 18, 23,033.5 um2 | sign-off run 12 |
| Planned size | 50,000 cells (estimate), 100,000 ceiling | 80,043 cells synthesized, 91,761 placed with scan, hold and repair cells | sign-off run 12 |
| RTL coverage | 90% lines and branches | 98.1% and 95.2% | `make eco-coverage-in-range` on commit 2e72105 |
| Mutants caught | 85% all, 70% control | 96.7% and 90%; the three survivors are release 1.4's | `make eco-coverage-in-range` on commit 2e72105 |

Coverage and mutants cannot run on the whole bench while its listed miss fails, so they are measured
by the sign-off command on the bench without that run (`make eco-coverage-in-range`).

## Status

The figures above are those of release 1.5, commit 59cc9ac (sign-off run 12, the ECO level). Its
function, the register RAISED, is a patch in `eco/` that `make` applies to a copy of release 1.4's
RTL and testbench (Grotto-GIU ports and registers, APB registers; Grotto-GIU specification,
Functional ECO: RAISED). `rtl/` and `tb/` hold release 1.4's files, frozen at commit bce731f, and
`make` still builds release 1.4 (commit cd833f1, sign-off run 11), whose final database is the ECO's
start. The outline is fixed at the size above. Each release's commands, verdicts and changes are in
the release notes (Grotto-GIU release notes).

Closed in sign-off run 12 (release 1.5): function on RTL and both netlists but the listed miss,
equivalence to the patched RTL, the rtl check, crossings, the frozen layout and the ECO's own
targets, timing in all three modes at every corner with extracted parasitics, the electrical rules,
clocks and port skew, power and IR drop, placement, routing, DRC and LVS, and every check of the
project's own on both levels, the equivalence job included. The same run closes release 1.4's
level again, with the figures of sign-off run 11.

Open, each with its figure in `signoff/pending`:

- Run `equal_rebuild` fails: a rebuild of exactly equal channels outside the range of the error bound
  misses the direct inverse (2.7e13 against 267 allowed). The specification states that range as a
  2-norm condition number of G of at most 4, which normal operation at the reset lambda lies outside;
  the runs there pass (Grotto-GIU specification, Range of the error bound).
- Because that run fails, the sign-off command's coverage and mutant checks stop on the whole bench
  (rows `giu:coverage:run` and `giu:mutants:run`, listed as consequences of that miss). Their figures
  above come from the same checks on the other eleven runs (rows `giu_eco:coverage:run` and
  `giu_eco:mutants:run` for the ECO level). Three mutants survive, none in the patch: one proved
  equivalent, and two that only the vector unit testbench catches, one of which cannot be seen at
  the ports (Grotto-GIU design review, Surviving mutants of the gated RTL).
- Global routing overflows by 10 tracks before detailed routing (9 in run 10, 33 in run 9), single
  tracks in places that move from build to build; the best build of the three attempts gave 1 track,
  and the same placement gave 11 with the kept changes, so no single build reads below about ten.
  The notch corner and the area east of the staging stack, which held 24 of run 9's tracks, are
  clear (row `global_route_overflow`; record: Overflow after the clock tree).
- The sign-off rtl check leaves 1,126 of release 1.4's 59,069 compare points, and 1,132 of the ECO
  level's 59,225, to its random runs, which find no difference (row `rtl_random_points`). Synthesis builds the arithmetic
  as adder trees that share almost no internal signals with the check's own mapping of the RTL, so
  their upper bits exceed its fixed solver budget. The project's equivalence job proves each level's
  final netlist equal to its RTL in full (record: Registers that the RTL check does not prove).

Known weaknesses, not items of the pending list:

- The memory clock pins are clocked on purpose ahead of the registers (target 45 ps ahead of their
  mean at placement; 29 to 63 ps ahead at SS with sign-off's extraction, `make clock-balance`), so
  that their 50 ps input hold needs fewer buffers. The staging clock pins have a 70.7 ps edge at SS
  (the limit of 60 ps holds at TT, where it is 53.1 ps, against 42.4 ps in run 10), because a chain
  of one buffer now starts beside its source net and drives the whole wire to the memory.
- Setup at SS, +24.3 ps (+26.1 ps in release 1.4), stands on the report path from `rpt_valid` into
  `u_ingress.ready_q`, whose
  input budget counts from the registers' mean clock. In a trial with the same flow on the same
  placement (t6) that register sat 8 ps before the mean and read +13.5 ps, so the figure depends on
  where the tree puts it. The ECO repairs setup to a 22 ps margin and no further.
- Sign-off's `clock_skew_ns` figure equals the spread at FF, 36.7 ps (36.5 ps in release 1.4), the
  widest of the three corners and above the 35 ps that the target sets at SS.
- No bench run gives two subbands' raises to one flag transfer: rebuild steps are about 75 `clk`
  cycles apart and a transfer takes about 20, so a RAISED that kept only the latest subband of a
  transfer would pass the bench. The bench also does not measure the bound of 10 `pclk` cycles from
  `sts_irq` to RAISED, nor CFG_PENDING in a STATUS read held through the end of an APB reset
  (Grotto-GIU design review, Review of the RAISED register and its ECO).
- Release 1.4's bench on the patched RTL stops in run `reset_apb`, which expects 0x014 to be
  refused; for the port traces the trace bench shows it that refusal (`make eco-trace-compare`).
- The ECO's detailed routing changed the clock trunks slightly: 19,772.700 um on M5 and M6 in
  release 1.4, 19,772.652 um after the ECO, all of it still on those layers and with the tree's cells,
  places and sinks kept (frozen check).
- The pairing of the two netlists finds changed registers by simulation; a register changed only
  on patterns that it never draws would keep its old cone. The equivalence job and the sign-off
  equiv check would then fail, as they did for two earlier builds (record: Functional ECO: RAISED on
  release 1.4's layout).
- The reciprocal's held operand is never loaded in a bench run, so only its unit testbench catches
  its gate held off (`make enable-faults`).
- The hand-off SDC counts every port budget from one reference register for all corners, where
  sign-off picks one a corner (record: Hand-off views, Standalone constraints).
- No ATPG tool has read the scan view, and only the open timer has read the hand-off SDC. The
  scan view's own read-back and the shift simulation check it against the netlist.
- The stuck product bit, the failing case of the project's final-netlist equivalence job for a
  fault deep in the datapath, ends with no answer (exit 2) rather than a counterexample. An
  inverted `sts_busy` output is disproved with a counterexample at that port
  (`make equivalence-final-bad-control`).

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design and bench checks, coverage and mutants on the bench without its listed miss, the flow through placement, the equivalence check of the placed netlist, the early sign-off run, the floorplan check and its failing case, and the precoder pin table |
| `make signoff` | synthesis, layout to GDS with the ECO stage, the whole sign-off run and the project's own checks for release 1.4, then the same for the functional ECO of release 1.5 (`make signoff-eco`) |
| `make eco-src`, `make eco-synth`, `make eco-layout`, `make eco-gds` | release 1.5: the patch `eco/raised.patch` applied to a copy of the RTL and testbench, its synthesis, and the ECO stage on release 1.4's final database, under `build/eco` |
| `make eco-checks` | the project's own checks on the ECO level: route, clock report, four-state reset, SLVT, scan shift and equivalence |
| `make handoff-eco`, `make handoff-check-bad-eco`, `make handoff-correlate-eco`, `make cell-classes-eco` | the hand-off views, their failing cases, the models' correlation and the cell classes of the ECO level |
| `make eco-trace-compare`, `make eco-trace-compare-bad` | every run of release 1.4's bench on release 1.4's RTL (commit cd833f1) and on the patched copy, compared with the qualified comparison, the answer to an access to 0x014 left out (under two minutes) |
| `make eco-coverage-in-range` | sign-off coverage and mutants of the ECO level on its bench without the listed misses |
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
| `make handoff-check-bad`, `make equivalence-final-bad`, `make equivalence-final-bad-control`, `make check-*-bad`, `make cell-classes-bad`, `make clock-gating-bad`, `make trace-compare-bad`, `make enable-faults-bad`, `make bench-two-lanes-bad`, `make unit-reduce-bad`, `make unit-vector-bad`, `make prove-staging-read-bad` | each project check on a broken input, which it must fail |

`build/` should be a link to a folder outside the checkout. The tools that run each step, and
their versions, are listed in the tools' notes (Tools, in `tools/`).

The project needs the sign-off command `signoff`, configured in `signoff/giu.toml` for release 1.4
and `signoff/giu_eco.toml` for the ECO level of release 1.5, both of which include the locked
limits in `signoff/giu.limits.toml`. Only its verdict SIGNOFF PASS counts as
signed off.

## Documents

| document | contents |
|---|---|
| `doc/plan.rst` | the specification: function, arithmetic, units, throughput, clocking, floorplan and power |
| `doc/interface.rst` | ports, protocols, registers, resets and the outcome wherever requests meet |
| `doc/integration.rst` | clocks, resets, port budgets and the precoder pin order for chip integration |
| `doc/design_review.rst` | the findings of the plan's reviews and how each was settled |
| `runs/` | the run table and a record of each run that decided something |
| `runs/release_notes.rst` | each release's commit, commands and verdicts, the figures that moved, its changes and what stayed open |
