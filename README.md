# Grotto-GIU

Grotto-GIU is the Gram-inverse tracking updater of a massive-MIMO radio SoC. For each of 16
subbands it keeps the regularized inverse Gram matrix of up to 16 users over 32 antenna ports,
and updates every subband by rank-one steps when a user joins, leaves or reports a new channel.
Each subband's inverse is published as one of two copies, which the precoder reads while the
next one is built. The block is one flat level, `giu`, in ASAP7 at 1.1 GHz, with 18 SRAM macros
inside an L-shaped outline whose upper-right corner is left to the precoder.

![Routed layout of giu, cells coloured by unit](doc/img/giu_routed.png)

The picture shows the routed block of commit 6bd8863 (sign-off run 7), drawn by `scripts/layout_picture.py`. The
channel macros (dark blue) stand along the north edge of the upper arm, the inverse macros (dark
teal) along the south edge under the notch, and the staging pair (black) on the west side. Cells are
coloured by unit: lanes red, reduce and reciprocal orange, vector registers green, sequencer and
drift monitor purple, inverse bank cyan, channel bank, staging and ingress brown, APB pink, and
clock, repair and hold buffers grey. The notch at the upper right is left to the precoder.

## Targets and results

Figures come from `make signoff` on commit 6bd8863 from a clean checkout with an empty build folder
(sign-off run 7, recorded in `runs/signoff.csv`; record: Closure sign-off runs, Seventh run), unless the row
names another run. The design is **not signed off**: that run ends SIGNOFF OPEN, and the open items
are listed under Status.

| target | limit | measured | run |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C with 5% OCV and 30 ps uncertainty | 909 ps | +28.2 ps slack in func (TT +128.4, FF +181.2) | sign-off run 7 |
| Hold at FF, 8 ps uncertainty, every mode | >= 0 | +7.5 ps in shift and capture, +16.6 ps in func (SS +31.5); removal +13.9 ps | sign-off run 7 |
| Shift and capture setup | 10 ns shift clock | +5.91 ns at SS | sign-off run 7 |
| APB clock 250 MHz, asynchronous | 4.0 ns | met; 3,254 crossings listed and checked | sign-off run 7 |
| Report throughput at four lanes | 6,000 cycles | 5,663 cycles (mean over 24 reports, with a count rebuild and precoder load) | testbench run `workload`, in sign-off run 7 |
| Static IR drop per rail | 2.5% | 1.92% (13.5 mV) | sign-off run 7, 131.1 mW workload power (95.3 mW in the macros) |
| SLVT share of cells | 32% | 11.9% of the final netlist (12,610 of 106,074) | `make check-slvt` in run 7 |
| Outline | L of 83,150 um2 bounding box, 1.5 : 1 | 353.16 x 235.44 um (83,148 um2), notch 117.72 x 117.72 um | sign-off goal in run 7 |
| Starting utilization of the L | 52% | 51.6% (54.8% placed) | `make check-floorplan` in run 7 |
| Clock trunks on M5 and M6 | held after routing | 408 trunk nets, no wire off M5 and M6 | `make check-route` in run 7 |
| Reserved M7 tracks, padding | held after routing | 1,380 tracks free of block metal; 21,791 padded cells keep their sites | `make check-route` in run 7 |
| Clock-pin slew at typical | 60 ps | 35.1 ps (sign-off); own report 42.9 ps, skew 47.5 ps | sign-off run 7, `make clock-report` |
| Full scan, eight chains | 8 balanced | 8 chains of 2,345 flops, shift simulation passes | `make check-scan-shift` in run 7 |
| Routing, DRC, LVS | clean | 0 router violations, 0 DRC markers, LVS clean | sign-off run 7 |
| Macros | 18, >= 23,033 um2 | 18, 23,033.5 um2 | sign-off run 7 |
| Planned size | 50,000 cells (estimate), 100,000 ceiling | 78,687 cells synthesized, 106,074 placed with scan, hold and repair cells | sign-off run 7 |
| RTL coverage | 90% lines and branches | 98.3% and 96.7% | `make coverage-in-range`, commit 593c7d9 |
| Mutants caught | 85% all, 70% control | 97% and 90% | `make coverage-in-range`, commit 593c7d9 |

Coverage and mutants cannot run on the whole bench while its listed miss fails, so they are measured
by the sign-off command on the bench without that run (`make coverage-in-range`).

## Status

The RTL is frozen at commit 6cbe7f6 and has not changed since. The outline is fixed at the size
above.

Closed in run 7: function on RTL and both netlists, equivalence, crossings, timing in all three modes
at every corner with extracted parasitics, electrical rules, clocks, power and IR drop, placement,
routing, DRC and LVS, and every check of the project's own, the clock trunks on M5 and M6 included
(record: Clock trunk jumper between adjacent tree cells). The hand-off views are written and read
back at every corner (`make handoff`; record: Hand-off views).

Open, each with its figure in `signoff/pending`:

- Run `equal_rebuild` fails: a rebuild of exactly equal channels outside the range of the error bound
  misses the direct inverse (2.7e13 against 267 allowed). The specification states that range as a
  2-norm condition number of G of at most 4, which normal operation at the reset lambda lies outside;
  the runs there pass (Grotto-GIU specification, Range of the error bound).
- Because that run fails, the sign-off command's coverage and mutant checks stop on the whole bench
  (rows `giu:coverage:run` and `giu:mutants:run`, listed as consequences of that miss). Their figures above come from the same checks on the other eleven
  runs. Three mutants survive: one proved equivalent, one that cannot be seen at the ports and one
  that only costs cycles (Grotto-GIU design review, Surviving mutants).
- Global routing overflows by 30 tracks on 30 gcell edges before detailed routing (160 in run 6),
  which the detailed router resolves without a marker that sign-off counts (records: Global-route
  overflow over the inverse row, Global-route overflow after the read bands, Global-route overflow
  at the notch corner).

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
| `make handoff`, `make handoff-check` | the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) and their read-back |
| `make coverage-in-range` | sign-off coverage and mutants on the bench without the runs listed as misses |
| `make synth`, `make place`, `make route`, `make gds` | the flow by stage, with a database and DEF after each stage under `build/flow/results` |
| `make timing-place` | placed timing at the slow corner |
| `make check-floorplan`, `make check-route`, `make clock-report` | the floorplan, routing and clock checks of the layout |
| `make check-scan-shift`, `make check-slvt`, `make check-xstate` | the scan shift simulation, the SLVT share and the four-state reset simulation |
| `python3 model/test_model.py` | the reference model's own test against a direct inverse |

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
