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

Release 1.7 is the released level: a third functional ECO, on release 1.6's routed layout, that
makes a new LIMIT apply from the next event counted at every offset of that event. Release 1.6 (the
second ECO, on release 1.5's layout) mended four functional faults and timed the scan enable in
sign-off. Figures come from `signoff run signoff/giu_eco3.toml --record -j 10` (sign-off run 14,
recorded in `runs/signoff.csv` under `giu_eco3`) and `make eco3-checks` on the build of commit
8562c93, the release commit, unless the row names another run (record: Functional
ECO: first count after a new LIMIT on release 1.6's layout). The design is **not signed off**: that
run ends SIGNOFF OPEN, 25 checks passing, with bench, coverage, mutants and gate-level simulation
open on the listed miss `equal_rebuild`, and the open items are listed under Status. The figures of
releases 1.4 to 1.6 are in the release notes.

| target | limit | measured | run |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C with 5% OCV and 30 ps uncertainty | 909 ps, and +20 ps kept by the ECOs | +6.3 ps in func on `scan_en` into `u_apb.apb_prdata[*]`, **target of +20 ps missed** there as in release 1.6 (+6.2); +24.2 ps on every other path (release 1.6: +24.0); TT +118.4, FF +165.7 | sign-off run 14 |
| Hold at FF, 8 ps uncertainty, every mode | >= 0 | +11.1 ps in func (SS +28.4); +7.6 ps in shift and capture at FF, +4.6 ps at SS on `scan_en` into `u_apb.status_flags[17]` (release 1.6: +5.3) | sign-off run 14 |
| `scan_en` and its tree, shift and capture | 3.0 ns input budget, 10 ns shift clock | setup +5.88 ns, hold +4.6 ps at SS; release 1.6's tree and its 55 delay cells, unchanged | sign-off run 14 |
| Shift and capture setup | 10 ns shift clock | +5.88 ns at SS | sign-off run 14 |
| APB clock 250 MHz, asynchronous | 4.0 ns | met; the crossing check passes in func and shift | sign-off run 14 |
| Report throughput at four lanes | 6,000 cycles | 5,663 cycles (mean over 24 reports, with a count rebuild and precoder load) | testbench run `workload`, in sign-off run 14 |
| Function of the ECO | every bench run passes but the listed miss, the new test included | 11 of 12 runs pass; the LIMIT switch test sits at the end of run `config_change` | sign-off run 14 |
| The new test on release 1.6's RTL | fails | run `config_change` fails at k 11 with subbands {6, 7, 8}, the other runs as before | `make eco3-tests-on-release` |
| Equivalence | final netlist equal to the patched RTL | equivalence job EQUIVALENT; sign-off equiv and rtl pass | sign-off run 14 and `make eco3-checks` |
| Frozen layout, release 1.7 target | release 1.6's ports, pins, pin order, outline, placement and clock tree; no cell moved or resized, at most 460 added, 860 nets rerouted | all kept; 0 moved, 0 resized, 346 added (210 copied gates, 102 load buffers, 34 repair buffers), 82 removed, 649 nets rerouted | sign-off run 14 |
| Static IR drop per rail | 2.5% | 1.93% (13.5 mV) | sign-off run 14, 119.1 mW workload power |
| Workload power, release 1.2 target | 129.3 mW | 119.1 mW (release 1.6: 119.1); clock network 4.69 mW | sign-off run 14 |
| Clock skew at SS, release 1.3 target | 35 ps | 36.8 ps, sign-off's `clock_skew_ns`, the spread at FF (release 1.6: 36.8 ps); the tree is release 1.5's, kept by every later frozen check | sign-off run 14 |
| Placed cells, release 1.2 target | 95,000 | 92,510 (release 1.6: 92,246) | sign-off run 14 |
| Global-route overflow after the tree | 0 | 10 tracks, **missed**, in release 1.4's layout, which the ECOs route incrementally and do not route again globally | first global route of sign-off run 11 |
| Electrical rules (slew, capacitance) | kit limits | met, 19 of 19 items | sign-off run 14 |
| SLVT share of cells | 32% | 6.9% of the final netlist (6,408 of 92,510) | `make eco3-checks` |
| Outline, pins, pin order | release 1.6's | kept (frozen check); L of 353.16 x 235.44 um, notch 117.72 x 117.72 um | sign-off run 14 |
| Clock trunks on M5 and M6 | held after routing | 729 trunk nets, 19,772.652 um, no wire off M5 and M6 | `make eco3-checks` |
| Reserved M7 tracks, padding | held after routing | 1,380 tracks free of block metal; 22,236 padded cells keep their sites | `make eco3-checks` |
| Clock-pin slew at typical | 60 ps | 33.7 ps (sign-off); own report 53.1 ps at a staging clock pin (70.7 ps at SS) | sign-off run 14, `make eco3-checks` |
| Full scan, eight chains | 8 balanced | release 1.5's chains (2,354 and 2,355 flops), unchanged; shift simulation passes | `make eco3-checks` |
| Routing, DRC, LVS | clean | 0 DRC markers, LVS clean | sign-off run 14 |
| Macros | 18, >= 23,033 um2 | 18, 23,033.5 um2 | sign-off run 14 |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, scan chains | all written from the patched constraints and read back (27 checks pass); models within 0.8 ps setup and 8.4 ps hold of the flat netlist by port group | `make handoff-eco3`, `make handoff-correlate-eco3` |
| Planned size | 50,000 cells (estimate), 100,000 ceiling | 80,183 cells synthesized, 92,510 placed with scan, hold and repair cells | sign-off run 14 |
| RTL coverage | 90% lines and branches | 98.5% and 95.8% | `make eco3-coverage-in-range` |
| Mutants caught | 85% all, 70% control | 96.7% and 90%; the three survivors are release 1.4's | `make eco3-coverage-in-range` |
| Clock gating, release 1.4 target | >= 90% of the registers on `clk` behind a gate | 98.17% (17,980 of 18,315; the ECOs add no register) | `make cell-classes-eco3` |
| Hold buffers outside the scan paths, release 1.3 target | 2,500 | 2,231 (release 1.6: 2,231): release 1.5's 2,176 and the 55 delay cells on the scan-enable tree | `make cell-classes-eco3` |
| Scan-path buffers, release 1.2 target | 2,000 | 285 (release 1.6: 283) | `make cell-classes-eco3` |

Coverage and mutants cannot run on the whole bench while its listed miss fails, so they are measured
by the sign-off command on the bench without that run (`make eco3-coverage-in-range`).

## Status

The figures above are those of release 1.7, commit 8562c93 (sign-off run 14). Its function is three
patches in `eco/` that `make` applies in turn to a copy of release 1.4's RTL, testbench and
constraints: `eco/raised.patch` (release 1.5, the register RAISED), `eco/mends.patch` (release 1.6,
four mends and the free `scan_en`; Grotto-GIU specification, Functional ECO: mends) and
`eco/restart.patch` (the first count after a new LIMIT; Grotto-GIU specification, Functional ECO:
first count after a new LIMIT). `rtl/`, `tb/` and `constraints/` hold release 1.4's files, and
`make` still builds release 1.4 (commit cd833f1, sign-off run 11), release 1.5 (commit 59cc9ac,
sign-off run 12) and release 1.6 (commit f7f47e1, sign-off run 13), whose final database is the
start of release 1.7's ECO. A fresh clone of commit 8562c93 rebuilt all four final DEFs byte for
byte (`make eco3-gds`, 25 min 57 s beside other runs). The outline is fixed at the size above. Each release's commands,
verdicts and changes are in the release notes (Grotto-GIU release notes).

Closed in sign-off run 14 (release 1.7): function on RTL and netlists but the listed miss, with the
LIMIT switch test, which fails on release 1.6's RTL (`make eco3-tests-on-release`); equivalence to
the patched RTL and the rtl check; crossings; the frozen layout and the ECO's own targets; timing in
all three modes at every corner with `scan_en` timed; the electrical rules, clocks and port skew,
power and IR drop, placement, routing, DRC and LVS; and every own check of the level (`make
eco3-checks`: route, clock report, four-state reset, SLVT, scan view and shift, and the equivalence
job, EQUIVALENT). Releases 1.4 to 1.6 were not signed off again in this release.

Open, each with its figure in `signoff/pending` unless stated:

- Setup at SS in func is +6.3 ps, which meets the limit but misses the ECOs' target of +20 ps, as
  in release 1.6. The worst paths are `scan_en` into the APB domain's SE pins, where the functional
  bound into `pclk` and the test modes' hold (+4.6 ps) leave about 15 ps between them. Every other
  path keeps +24.2 ps. This is a target of the project, not a limit, so it has no pending row.
- Run `equal_rebuild` fails: a rebuild of exactly equal channels outside the range of the error bound
  misses the direct inverse (2.7e13 against 267 allowed). The specification states that range as a
  2-norm condition number of G of at most 4, which normal operation at the reset lambda lies outside;
  the runs there pass (Grotto-GIU specification, Range of the error bound).
- Because that run fails, the sign-off command's coverage and mutant checks stop on the whole bench
  (rows `giu:coverage:run` and `giu:mutants:run`, and the `giu_eco`, `giu_eco2` and `giu_eco3`
  rows). Their
  figures above come from the same checks on the other eleven runs. Three mutants survive, none in
  the patches: one proved equivalent, and two that only the vector unit testbench catches, one of
  which cannot be seen at the ports (Grotto-GIU design review, Surviving mutants of the gated RTL).
- Global routing overflows by 10 tracks before detailed routing in release 1.4's layout (9 in run 10,
  33 in run 9), single tracks in places that move from build to build; the ECOs route
  incrementally and do not route globally again (row `global_route_overflow`; record: Overflow after
  the clock tree).
- The sign-off rtl check leaves 1,134 of release 1.7's 59,225 compare points to its random runs,
  which find no difference (row `rtl_random_points`). Synthesis builds the arithmetic as adder trees
  that share almost no internal signals with the check's own mapping of the RTL, so their upper bits
  exceed its fixed solver budget. The project's equivalence job proves the final netlist equal to
  its RTL in full (record: Registers that the RTL check does not prove).

Known weaknesses, not items of the pending list:

- The memory clock pins are clocked on purpose ahead of the registers (target 45 ps ahead of their
  mean at placement; 29 to 63 ps ahead at SS with sign-off's extraction, `make clock-balance`), so
  that their 50 ps input hold needs fewer buffers. The staging clock pins have a 70.7 ps edge at SS
  (the limit of 60 ps holds at TT, where it is 53.1 ps, against 42.4 ps in run 10), because a chain
  of one buffer now starts beside its source net and drives the whole wire to the memory.
- Off the `scan_en` tree, setup at SS, +24.2 ps (+26.1 ps in release 1.4), stands on the report
  path from `rpt_valid` into `u_ingress.ready_q`, whose input budget counts from the registers' mean
  clock. In a trial with the same flow on the same placement (t6) that register sat 8 ps before the
  mean and read +13.5 ps, so the figure depends on where the tree puts it. The ECOs repair setup to a
  22 ps margin and no further.
- The `scan_en` tree into the APB domain has about 15 ps between its functional bound and its hold
  in the test modes, where the domain is clocked behind the clock mux; the scan-enable stage repairs
  hold to 10 ps by its own timer, which sign-off reads 1 to 5 ps lower.
- Sign-off's `clock_skew_ns` figure equals the spread at FF, 36.8 ps (36.5 ps in release 1.4), the
  widest of the three corners and above the 35 ps that the target sets at SS.
- No bench run gives two subbands' raises to one flag transfer: rebuild steps are about 75 `clk`
  cycles apart and a transfer takes about 20, so a RAISED that kept only the latest subband of a
  transfer would pass the bench. The bench also does not measure the bound of 10 `pclk` cycles from
  `sts_irq` to RAISED, nor CFG_PENDING in a STATUS read held through the end of an APB reset
  (Grotto-GIU design review, Review of the RAISED register and its ECO).
- Release 1.4's bench on the patched RTL stops in run `reset_apb`, which expects 0x014 to be
  refused; for the port traces the trace bench shows it that refusal (`make eco-trace-compare`).
- Release 1.5's detailed routing changed the clock trunks slightly: 19,772.700 um on M5 and M6 in
  release 1.4, 19,772.652 um after it and in releases 1.6 and 1.7, all of it still on those layers and with
  the tree's cells, places and sinks kept (frozen check).
- The pairing finds changed registers by simulation, and release 1.6's also takes released nets by
  their simulated values. A register changed only on patterns that it never draws keeps its old
  cone unless the level's list names it (`eco/mends_registers.txt`, `eco/restart_registers.txt`),
  as CFG_PENDING's register had to be; the
  equivalence job and the sign-off equiv check then fail, as they did for that build and for two
  builds of release 1.5 (records: Functional ECO: RAISED on release 1.4's layout; Functional ECO:
  mends on release 1.5's layout).
- A core reset during a resend lets the rest of that resend run after the release, then one full
  resend follows, so `rpt_ready` returned 1,100 to 1,122 cycles after the release instead of about
  650 in a directed simulation of the mended RTL outside the bench. CFG_PENDING stays high
  throughout.
- The tests of releases 1.6 and 1.7 have gaps: the `sts_busy` test failed on release 1.5 only on
  its report rounds, not on its leave rounds; the CFG_PENDING test reads STATUS every 8 ns, so a
  shorter fall could pass between reads; the phase tests use leaves of inactive users alone; the
  pivot test uses one channel shape and one user. The LIMIT switch test runs at one phase of
  `pclk` against `clk`, changes LIMIT from 17 to 16 only, never has an event waiting in the queue
  when the new LIMIT arrives, and checks which subbands were rebuilt, not when. No bench run sets
  LIMIT to 1, so the branch of the first count for that value is not covered. Run `config_change`
  now lasts about 280,000 cycles of the bench's 400,000-cycle watchdog.
- The unit testbench of the APB block (`tests/unit/apb_tb.sv`) is release 1.4's and fails on the
  RTL of releases 1.5 to 1.7, where 0x014 is mapped; it is not part of sign-off or CI.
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
| `make ci` | the test command: sign-off's lock, design and bench checks of all four levels, coverage and mutants on the bench without its listed miss, the flow through placement, the equivalence check of the placed netlist, the early sign-off run, the floorplan check and its failing case, and the precoder pin table |
| `make signoff` | synthesis, layout to GDS with the ECO stage, the whole sign-off run and the project's own checks for release 1.4, then the same for the functional ECOs of release 1.5 (`make signoff-eco`), release 1.6 (`make signoff-eco2`) and release 1.7 (`make signoff-eco3`) |
| `make eco3-src`, `make eco3-synth`, `make eco3-layout`, `make eco3-gds` | release 1.7: `eco/restart.patch` applied after the patches of releases 1.5 and 1.6, its synthesis, and the ECO stage on release 1.6's final database, under `build/eco3` (about 26 minutes from an empty build folder, all four levels) |
| `make eco3-checks`, `make eco3-coverage-in-range`, `make cell-classes-eco3` | release 1.7's own checks (route, clock report, four-state reset, SLVT, scan shift, equivalence), its coverage and mutants without the listed miss, and its cell classes |
| `make handoff-eco3`, `make handoff-correlate-eco3`, `make handoff-check-bad-eco3` | release 1.7's hand-off views from the patched constraints, their read-back, the models' correlation and the broken views |
| `make eco3-tests-on-release` | release 1.7's testbench on release 1.6's RTL: the LIMIT switch test must fail in run `config_change`, and the other runs pass as before (about 3 minutes) |
| `make eco2-src`, `make eco2-synth`, `make eco2-layout`, `make eco2-gds` | release 1.6: `eco/raised.patch` and `eco/mends.patch` applied to a copy of the RTL, testbench and constraints, its synthesis, and the ECO stage with the scan-enable hold stage on release 1.5's final database, under `build/eco2` (about 20 minutes from an empty build folder, all three levels) |
| `make eco2-checks`, `make eco2-coverage-in-range`, `make cell-classes-eco2` | release 1.6's own checks (route, clock report, four-state reset, SLVT, scan shift, equivalence), its coverage and mutants without the listed miss, and its cell classes |
| `make handoff-eco2`, `make handoff-correlate-eco2`, `make handoff-check-bad-eco2` | release 1.6's hand-off views from the patched constraints, their read-back, the models' correlation and the broken views |
| `make eco2-tests-on-release` | release 1.6's testbench on release 1.5's RTL: each of the four new tests must fail with its own message, and the other runs pass as before (about 2 minutes) |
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

The project needs the sign-off command `signoff`, configured in `signoff/giu.toml` for release 1.4,
`signoff/giu_eco.toml` for release 1.5, `signoff/giu_eco2.toml` for release 1.6 and
`signoff/giu_eco3.toml` for release 1.7, each of which
includes the locked limits in `signoff/giu.limits.toml`. Only its verdict SIGNOFF PASS counts as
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
