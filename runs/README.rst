Runs
====

Each row is one run of the flow that decided something. Timing is functional
mode at the slow corner (SS, 0.63 V, 100 C) with 5% derates and 30 ps of setup
uncertainty; before the clock tree the clocks are ideal and parasitics are
estimated from placement. Hold is the fast-corner figure where the run loaded
both corners, otherwise the slow one. Overflow is from a global route of the
run's database. A dash means that the run did not reach the stage or did not
measure the figure.

The commands, verdicts and changes of each release, with what stayed open,
are in the `Grotto-GIU release notes <release_notes.rst>`_.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - `First synthesis <synth_lanes.rst>`_, four lanes
     - 493ffb3
     - synthesis
     - -10 (estimate)
     - -
     - -
     - -
     - -
     - 98,392 cells, 13,595 um2
   * - `First placement <place_first.rst>`_
     - 8cf0de9 and working tree
     - placement
     - -169
     - -30.4
     - -3.2
     - 2,994 tracks on 2,167 edges
     - -
     - 55.0% of the L
   * - `Second placement <place_repair.rst>`_
     - 765f56b
     - placement
     - -119.5
     - -6.0
     - +22.8
     - -
     - -
     - 77,720 cells, 12,009 um2 synthesized
   * - `RTL timing rounds <place_repair.rst>`_ (not kept)
     - 765f56b and two patches
     - placement
     - -181.2, -206.6
     - -20.1, -38.6
     - -
     - -
     - -
     - -
   * - `Setup repair at placement <place_repair.rst>`_
     - e36b406
     - placement
     - +19.0
     - 0
     - +22.8
     - -
     - -
     - 45% of the core
   * - `First routing <route_first.rst>`_, memories on leaf nets
     - working tree before 740d099
     - GDS
     - -
     - -
     - -
     - 1,603 tracks on 1,264 edges
     - 961
     - -
   * - `Memory clock buffers and per-net clock layers <route_first.rst>`_
     - 8027413, RTL 2080267
     - GDS
     - +18.0 (global-route parasitics)
     - 0
     - +19.9
     - 1,537 tracks on 1,173 edges
     - 973
     - 38,149 um2, 47% of the core
   * - `First sign-off run <signoff_first.rst>`_
     - 2080267, flow 8027413
     - sign-off
     - +28.3 (extracted)
     - 0
     - +10.8 func, -36.0 shift
     - -
     - 6 DRC, 78 shorts
     - 14,845 um2 of cells
   * - `Second sign-off run <signoff_first.rst>`_
     - 6de845a
     - sign-off
     - +36.6 (extracted)
     - 0
     - +8.2 func, -70.6 shift
     - -
     - 3 DRC, 661 router markers, 79 shorts
     - 15,434 um2 of cells
   * - `Third sign-off run <signoff_first.rst>`_
     - 6cbe7f6
     - sign-off
     - +11.0 (extracted)
     - 0
     - +9.5 func, -48.3 shift
     - -
     - 2 DRC, 656 router markers
     - 15,312 um2 of cells
   * - `Inverse-row overflow, baseline <inverse_row_overflow.rst>`_
     - 251c661
     - global route
     - -8.0
     - -0.01
     - +23.5
     - 1,497 tracks on 1,240 edges
     - -
     - -
   * - `Read mux bands and channel regions <inverse_row_overflow.rst>`_
     - dac7816
     - global route
     - +17.4
     - 0
     - +20.3
     - 135 tracks on 126 edges
     - -
     - -
   * - `Staging pin access <staging_pins.rst>`_
     - 5ddf9bb
     - GDS, sign-off routing, drc and lvs
     - -
     - -
     - -
     - 1,497 tracks on 1,240 edges
     - 0 DRC, 0 router markers, 0 shorts
     - -
   * - `Hold in the test modes <test_mode_hold.rst>`_, repair at the tree without kept buffers, with the ECO
     - working tree before ebc648d
     - sign-off timing
     - +11.7 (extracted)
     - 0
     - +9.1 func, +9.1 shift
     - 1,756 tracks on 1,417 edges
     - 980 router markers
     - -
   * - `Post-route ECO stage <eco_stage.rst>`_
     - 79cc302
     - sign-off timing
     - +14.1 (extracted)
     - 0
     - +10.9 func, +10.9 shift
     - 1,765 tracks on 1,423 edges
     - 972 router markers
     - 38,646 um2, 47% of the core
   * - `Hand-off views <handoff.rst>`_, read back in the timer
     - 6cbe7f6 (layout)
     - hand-off
     - +11.8 (extracted)
     - 0
     - +9.5 func (estimate), -49.3 shift
     - -
     - -
     - 69,290 um2 L in the LEF
   * - `Memory and corner supply stacks, staging pair under the report pins <overflow_zero.rst>`_, seeds 1, 2, 3
     - d64fb05
     - global route
     - -15.9, +16.3, +7.3
     - -0.03, 0, 0
     - +19.8, +18.7, +19.5
     - 135, 11 and 15 tracks
     - -
     - -
   * - `Fourth sign-off run <signoff_closure.rst>`_, integration
     - 94cda1b
     - sign-off
     - -1.4 (extracted)
     - -0.001
     - +17.2 every mode
     - 126 tracks on 117 edges
     - 0 DRC, 0 router violations
     - -
   * - `Fifth sign-off run <signoff_closure.rst>`_, clean checkout
     - d8b4258
     - sign-off
     - +3.6 (extracted)
     - 0
     - +16.3 every mode
     - 133 tracks on 127 edges
     - 0 DRC, 0 router violations
     - 15,631 um2 of cells
   * - `Trunk pins kept apart <trunk_jumper.rst>`_, integration sign-off run
     - cac50f7
     - sign-off
     - +7.1 (extracted)
     - 0
     - +18.3 every mode
     - 160 tracks on 155 edges
     - 0 DRC, 0 router violations, 0 trunk wires off M5 and M6
     - 15,586 um2 of cells
   * - `Sixth sign-off run <signoff_closure.rst>`_, clean checkout
     - d749efd
     - sign-off
     - +7.1 (extracted)
     - 0
     - +18.3 every mode
     - 160 tracks on 155 edges
     - 0 DRC, 0 router violations, 0 trunk wires off M5 and M6
     - 15,586 um2 of cells
   * - `Write-side cells in the inverse pair regions <overflow_notch.rst>`_, seeds 1, 2, 3
     - 2cf6611
     - global route
     - +24.6, +20.3, +6.8
     - 0, 0, 0
     - +9.0, +19.7, +20.9 (ideal clocks)
     - 38, 76 and 328 tracks
     - -
     - -
   * - `Same, full flow on the trunk spacing commit <overflow_notch.rst>`_, first taken back
     - 2cf6611 on cac50f7
     - flow after the ECO
     - +0.5 (flow, extracted)
     - 0
     - +20.0
     - 30 tracks on 30 edges
     - 300 router markers at the pc_* pins, as in run 6
     - -
   * - `Same, with a 10 ps setup margin in the ECO stage <overflow_notch.rst>`_
     - 6bd8863
     - sign-off slack and electrical
     - +28.2 (sign-off)
     - 0
     - +7.5 (sign-off, shift and capture)
     - 30 tracks on 30 edges
     - -
     - -
   * - `Seventh sign-off run <signoff_closure.rst>`_, clean checkout
     - 6bd8863
     - sign-off
     - +28.2 (extracted)
     - 0
     - +7.5 (func +16.6)
     - 30 tracks on 30 edges
     - 0 DRC, 0 router violations, 0 trunk wires off M5 and M6
     - 15,886 um2 of cells
   * - `Hand-off views of the seventh run <handoff.rst>`_, read back in the timer
     - 6bd8863
     - hand-off
     - +26.7 (extracted)
     - 0
     - +15.5 func, +7.4 shift and capture
     - -
     - -
     - 38,450.9 um2 in each Liberty model
   * - `Flow timer against sign-off <flow_signoff.rst>`_, final layout of the seventh run
     - 6bd8863
     - timing sessions on the final layout
     - +6.6 (flow, ECO stage), +28.2 (sign-off)
     - 0
     - +20.0 flow, +7.5 sign-off (shift and capture at FF)
     - -
     - -
     - -
   * - `Scan chain view of the seventh run <scan_view.rst>`_, traced in the final database
     - 6bd8863
     - hand-off
     - -
     - -
     - -
     - -
     - -
     - 8 chains of 2,345 flops
   * - `RTL check of the seventh run's layout <rtl_equivalence.rst>`_, patience 10 and 100,000 random cycles
     - 6bd8863
     - sign-off rtl check alone
     - -
     - -
     - -
     - -
     - -
     - 747 of 18,768 registers on random runs in each setting
   * - `Liberty footprint and correlation <handoff.rst>`_, views of the seventh run written again
     - ed79b6a (layout of 6bd8863)
     - hand-off
     - +26.7 (extracted)
     - 0
     - +15.5 func, +7.4 shift and capture
     - -
     - -
     - 69,289.992 um2 footprint in each Liberty model
   * - `Release 1.1 run <signoff_closure.rst>`_, fresh clone, and its `views <handoff.rst>`__
     - eb75b83 (layout of 6bd8863)
     - sign-off and hand-off
     - +28.2 (extracted)
     - 0
     - +7.5 (func +16.6)
     - -
     - 0 DRC, 0 router violations, 0 trunk wires off M5 and M6
     - 15,886 um2 of cells, every recorded figure equal to the seventh run's
   * - `Area and power recovery <area_power.rst>`_, trials 1 to 8 in the working tree
     - 910a1c6 to 83ad0d9
     - final layout of each trial
     - +40.4 (sign-off, trial 8)
     - 0
     - +10.5 (trial 8, every mode at FF)
     - 232 to 256 tracks (trials 1 to 5), 96 and 85 (trials 6 and 8)
     - -
     - 92,298 cells in trial 8
   * - `Release 1.2 run <area_power.rst>`_, fresh clone, sign-off run 8
     - c91d256
     - sign-off and hand-off
     - +40.4 (extracted)
     - 0
     - +10.5 (func, shift and capture)
     - 85 tracks
     - 0 DRC, 0 router violations, 0 trunk wires off M5 and M6
     - 92,298 cells, 14,782 um2, 130.6 mW
   * - `Clock tree balance <clock_balance.rst>`_, trials 1 to 10 in the working tree
     - f0dc822 to ac39b02
     - final layout of each trial
     - +20.7 to +26.1 (flow, after the ECO)
     - -
     - +8.1 to +12.6 (flow, FF)
     - 3 to 39 tracks
     - -
     - 2,230 to 3,793 hold buffers
   * - `Release 1.3 run <clock_balance.rst>`_, fresh clone, sign-off run 9
     - cf3d4d6
     - sign-off and hand-off
     - +26.9 (extracted)
     - 0
     - +12.0 (func, shift and capture)
     - 33 tracks
     - 0 DRC, 0 router violations, 0 trunk wires off M5 and M6
     - 88,283 cells, 14,332 um2, 129.5 mW
   * - `Overflow after the clock tree <overflow_tree.rst>`_, attempts 1 to 3 and the kept commits on release 1.3's netlist
     - 87d6bf1 and four commits
     - first global route after the tree
     - +8.1 to +21.3 (estimates)
     - -
     - +10.1 to +10.4
     - 1 to 13 tracks (33 and 58 without the changes)
     - -
     - 88,288 to 89,911 cells
   * - `Gated RTL with release 1.3's floorplan <overflow_tree.rst>`_
     - d5a8003
     - final layout
     - +22.0 (flow, extracted)
     - -
     - +12.2 (flow)
     - 51 tracks
     - 0 router violations
     - 79,220 cells synthesized
   * - `Gated RTL with the overflow changes <clock_gating.rst>`_, trial sign-off run
     - c70017a
     - sign-off
     - +25.9 (extracted)
     - 0
     - +9.2
     - 2 tracks
     - SIGNOFF FAIL on the rtl reader, port skew (pc_rsp_valid 153 ps over the mean) and a scan_out port without a buffer
     - 14,422 um2, 118.8 mW
   * - `Memory clock chains <clock_gating.rst>`_
     - 512e464
     - final layout
     - +16.6 (flow, extracted)
     - -
     - +10.8 (flow)
     - 9 tracks
     - 0 router violations
     - -
   * - `Release 1.4 run <clock_gating.rst>`_, fresh clone, sign-off run 10
     - e995a5c
     - sign-off and hand-off
     - +22.8 (extracted)
     - 0
     - +6.9 (func, shift and capture)
     - 9 tracks
     - 0 DRC, 0 router violations; one pin 0.5 ps over the slew limit
     - 91,841 cells, 14,329 um2, 118.6 mW
   * - `Memory clock chains, clock skew and hold buffers <memory_clocks.rst>`_, trials t1 to t8 on run 10's placement and tree
     - 31896af and its working trees
     - final layout
     - +10.1 to +22.4 (flow, extracted)
     - -
     - +10.4 to +11.4 (flow)
     - 8 to 20 tracks
     - -
     - -
   * - `Memory clock chains, clock skew and hold buffers <memory_clocks.rst>`_, trial sign-off run of t8 (parasitics, electrical, slack)
     - 31896af
     - sign-off, three checks
     - +26.1 (extracted)
     - 0
     - +11.1
     - 10 tracks
     - electrical passes
     - -
   * - `Release 1.4, second build <memory_clocks.rst>`_, fresh clone, sign-off run 11
     - cd833f1
     - sign-off and hand-off
     - +26.1 (extracted)
     - 0
     - +11.1 (func, shift and capture)
     - 10 tracks
     - 0 DRC, 0 router violations, electrical rules met
     - 91,518 cells, 14,320 um2, 119.1 mW
   * - `Functional ECO: RAISED <eco_raised.rst>`_, build E on release 1.4's layout, sign-off run stopped after equiv
     - 82bd6a1 and working tree
     - sign-off, ECO level
     - +24.5 (extracted)
     - 0
     - +9.2
     - -
     - electrical and LVS pass; equiv fails at apb_prdata[5]
     - 503 cells added, 271 removed
   * - `Functional ECO: RAISED <eco_raised.rst>`_, build F, sign-off of equiv, frozen, parasitics, electrical and slack
     - 0c9fec5
     - sign-off, ECO level, five checks
     - +24.3 (extracted)
     - 0
     - +11.1
     - -
     - electrical passes, equiv and frozen pass
     - 514 cells added, 271 removed, 1,568 nets rerouted
   * - `Release 1.5 <eco_raised.rst>`_, fresh clone, sign-off run 12 (release 1.4 and the ECO level)
     - 59cc9ac
     - sign-off of both levels
     - +24.3 (extracted)
     - 0
     - +11.1 (func, shift and capture)
     - 10 tracks (release 1.4's layout)
     - 0 DRC, electrical rules met, frozen and equiv pass
     - 91,761 cells, 14,356 um2, 119.1 mW
   * - `Release 1.6 <eco_mends.rst>`_, build 11, sign-off run 13 (ECO level)
     - f7f47e1
     - sign-off of the release 1.6 level
     - +6.2 on ``scan_en``, +24.0 elsewhere (extracted)
     - 0
     - +11.1 (func), +5.3 at SS (shift and capture)
     - 10 tracks (release 1.4's layout)
     - 0 DRC, electrical rules met, frozen and equiv pass
     - 92,246 cells, 14,405 um2, 119.1 mW
   * - `Release 1.7 <eco_restart.rst>`_, build 2, sign-off run 14 (ECO level)
     - 8562c93
     - sign-off of the release 1.7 level
     - +6.3 on ``scan_en``, +24.2 elsewhere (extracted)
     - 0
     - +11.1 (func), +4.6 at SS (shift and capture)
     - 10 tracks (release 1.4's layout)
     - 0 DRC, electrical rules met, structure, frozen and equiv pass
     - 92,510 cells, 14,427 um2, 119.1 mW

Continuous integration
----------------------

``env -i HOME= PATH=/usr/local/bin:/usr/bin:/bin .ci/run`` on a fresh clone
of commit ad27ab4, which adds the lock, design and bench checks of release
1.7's level beside the other steps, passed in 8 min 54 s with release 1.7's
hand-off run on the machine. Later commits change documents only.

``env -i HOME= PATH=/usr/local/bin:/usr/bin:/bin .ci/run`` on a fresh clone
of commit 055ab7a, which adds the lock, design and bench checks of release
1.6's level beside the other steps, passed in 7 min 10 s with no other
run on the machine, and on commit 7b75d0d, with the hand-off rules of
release 1.6, in 8 min 53 s. Later commits change documents only.

``env -i HOME= PATH=/usr/local/bin:/usr/bin:/bin .ci/run`` on a fresh clone
of commit 2296c79, which adds the ECO level's lock, design and bench checks
beside the coverage and layout steps, passed in 14 min 31 s with the hand-off and
release runs of release 1.5 on the machine. The same command on commit
59cc9ac, with those checks in series and the release build beside it, passed
in 21 min 29 s.

``env -i HOME= PATH=/usr/local/bin:/usr/bin:/bin .ci/run`` on a fresh clone
of commit 66d628c, the records of release 1.4's second build, passed in
12 min 12 s (80 min of CPU time) with ``make handoff-correlate`` beside it.

``env -i HOME= PATH=/usr/local/bin:/usr/bin:/bin .ci/run`` on a fresh clone
of commit eca0373, whose code is that of release 1.4, passed in 18 min 40 s
while the release bars, the hand-off and ``make cell-classes`` of release
1.4 ran beside it. The mutant step took 828 s of it, against 295 s in a
four-core run of the same check earlier the same day, so CI keeps little room below its
20 minutes when the machine is loaded.

``env -i HOME= PATH=/usr/local/bin:/usr/bin:/bin .ci/run`` on a fresh clone
of commit f74d4d6, the last code change of release 1.3's records, passed in
9 min 40 s (67 min of CPU time) with no other run on the machine. On commit
ac39b02, with the first release 1.3 build beside it, it passed in 13 min
31 s (78 min of CPU time).

``env -i HOME= .ci/run`` on a fresh clone of commit 9b267d3, the release 1.2
records, passed in 9 min 38 s with no other run on the machine. Later commits
change only documents.

``env -i HOME= .ci/run`` on a fresh clone of commit e70d23c, on an
otherwise idle machine, passed in 12 min 1 s. That commit runs the
coverage and mutant step on six cores beside the layout steps. On commit
eb75b83, with the steps in series, the same command passed in 18 min 20 s,
close to the 20-minute limit; the early sign-off run and the mutant check
took 6 to 7 minutes each with sign-off command 1.6d. On commit 977214e it
failed in the coverage and mutant step, because the coverage and mutant rows
of the pending list, reworded in commit aa69a1d, were no longer 'tool:'
rows, and the sign-off command fails a row under which nothing fails (record
Closure sign-off runs, Release 1.1 run). No CI run had been made between
those two commits.

``env -i HOME= .ci/run`` on a fresh clone of commit 27bf6a7, in an empty
environment (no PATH, FLOW_HOME or other variable set) and with other
analysis sessions beside it, passed in 13 min 33 s (55 min of
CPU time). The tool and kit locations that the environment does not give
come from ``scripts/locations.mk``; before that commit the same command
stopped in synthesis, because FLOW_HOME was unset.

``.ci/run`` on a fresh clone of commit aafc0f8, with HOME set empty and no
other run on the machine, passed in 11 min 48 s (47 min of CPU time). On
commit 19992c7, with a flow run of eight threads beside it, it passed in
13 min 17 s (54 min of CPU time). On commit 0665011, with one other flow run of four threads on the
machine, it passed in 10 min 42 s (44 min of CPU time). An earlier run on commit 5b24bb2, with no other run beside it,
took 12 min 36 s. Most of the time goes to the sign-off command's coverage and
mutant checks on the bench without its listed miss, the flow through
placement and the equivalence check of the placed netlist.
