# Grotto-GIU

Grotto-GIU is the Gram-inverse tracking updater of a massive-MIMO radio SoC. For each of 16
subbands it keeps the regularized inverse Gram matrix of up to 16 users over 32 antenna ports,
and updates every subband by rank-one steps when a user joins, leaves or reports a new channel.
Each subband's inverse is published as one of two copies, which the precoder reads while the
next one is built. The block is one flat level, `giu`, in ASAP7 at 1.1 GHz, with 18 SRAM macros
inside an L-shaped outline whose upper-right corner is left to the precoder.

![Routed layout of giu](doc/img/giu_routed.png)

The picture shows the routed block of commit 6cbe7f6: the channel macros along the north
edge of the upper arm, the inverse macros along the south edge under the notch, the staging pair
on the west side, and the standard-cell rows in green. It is drawn by `scripts/layout_picture.py`.

## Targets and results

Figures come from the sign-off run of commit 6cbe7f6 (`signoff run signoff/giu.toml`, recorded
in `runs/signoff.csv`), unless the row names another run. The design is **not signed off**: the
verdict of that run is SIGNOFF FAIL, and every miss is listed under Status.

| target | limit | measured | run |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C with 5% OCV and 30 ps uncertainty | 909 ps | +11.0 ps slack (TT +114.8, FF +172.6) | sign-off, func mode |
| Hold at FF, 8 ps uncertainty | >= 0 | +9.5 ps func; -34.3 ps shift and capture (open) | sign-off |
| APB clock 250 MHz, asynchronous | 4.0 ns | met; crossings listed and checked | sign-off |
| Report throughput at four lanes | 6,000 cycles | 5,663 cycles (mean over 24 reports, with a count rebuild and precoder load) | testbench run `workload` |
| Static IR drop per rail | 2.5% | 1.92% (13.5 mV) | sign-off, 129.3 mW workload power |
| SLVT share of cells | 32% | 7.3% of the final netlist | `make check-slvt` on the routed netlist |
| Starting utilization of the L | 52% | 51.7% (54.9% placed) | `make check-floorplan` |
| Clock trunks on M5 and M6, reserved M7 tracks, padding | held after routing | 281 trunk nets, 0 wires off M5/M6; 1,380 tracks free of block metal; 21,527 padded cells keep their sites | `make check-route` |
| Clock-pin slew at typical | 60 ps | 44.1 ps (skew 39.7 ps, own report); sign-off 28.4 ps | `make clock-report`, sign-off |
| Full scan, eight chains | 8 balanced | 8 chains of 2,344 or 2,345 flops, shift simulation passes | `make check-scan-shift` on the routed netlist |
| Macros | 18, >= 23,033 um2 | 18, 23,033.5 um2 | sign-off goal |
| Planned size | 50,000 cells (estimate), 100,000 ceiling | 78,687 cells synthesized, 101,989 placed with scan, hold and repair cells | sign-off size |
| RTL coverage | 90% lines and branches | 98.3% and 96.7% | sign-off coverage on the bench without its listed miss (`make coverage-in-range`, commit dee675a) |
| Mutants caught | 85% all, 70% control | 97% and 90% | sign-off mutants on the same bench (`make coverage-in-range`, commit dee675a) |
| DRC, LVS, router | clean | 0 DRC markers, 0 LVS shorts, 0 router markers | sign-off checks routing, drc and lvs on commit 5ddf9bb (run record "Staging register file pins") |


## Status

The RTL is frozen at commit 6cbe7f6. Later RTL changes need a reason from a report, a review or a
failing test, written in the commit.

Closed: the specification and its three reviews, the bit-exact model, the RTL, the testbench, the
constraints by mode, the flow to GDS with the L floorplan and the product's routing rules, and the
sign-off checks of function, logic, timing in the functional mode, power, IR drop, clocks and
electrical rules. The crossings check passes on the configuration of commit f8bd25d (a rerun of that
check alone on the same layout). Routing, DRC and LVS pass on the layout of commit 5ddf9bb, where the
router enters the staging register files' pins on M4 alone (a run of those three checks only).

Open, each listed with its figure in `signoff/pending`:

- Hold and reset removal in the shift and capture modes (-34.3 ps and -48.3 ps at SS), because the
  flow repairs hold in the functional mode only.
- Users 40 dB apart, and exactly equal channels at the smallest lambda values, give inverses far from
  the direct inverse. Four users with exactly equal channels miss even at the edge of the stated range
  of the error bound (`doc/design_review.rst`, sections on the second review and on the tests).
- Global routing still overflows 1,537 tracks on M6 over the inverse row, which the detailed router
  resolves at this size.


## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench and mutant checks, the flow through placement, the equivalence check of the placed netlist, the early sign-off run, the floorplan check and its failing case, and the precoder pin table |
| `make signoff` | synthesis, layout to GDS, the whole sign-off run and the project's own checks |
| `make synth`, `make place`, `make route`, `make gds` | the flow by stage, with a database and DEF after each stage under `build/flow/results` |
| `make timing-place` | placed timing at the slow corner |
| `make check-floorplan`, `make check-route`, `make clock-report` | the floorplan, routing and clock checks of the layout |
| `make check-scan-shift`, `make check-slvt`, `make check-xstate` | the scan shift simulation, the SLVT share and the four-state reset simulation |
| `python3 model/test_model.py` | the reference model's own test against a direct inverse |

`build/` should be a link to a folder outside the checkout. The tools that run each step, and
their versions, are listed in `tools/README.rst`.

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
