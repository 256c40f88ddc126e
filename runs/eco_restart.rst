Functional ECO: first count after a new LIMIT on release 1.6's layout
=====================================================================

Release 1.7 makes a new LIMIT apply from the next event counted at every
offset of that event, as a third functional ECO on release 1.6's routed
database. This record covers the fault and its test, the ECO build and the
fault that sign-off's structure check found in its first form, and the
figures before and after.

The fault
---------

``giu_drift`` loads ``phase`` with 0 at the count edge where ``limit_seen``
differs from ``cfg_limit``. ``phase_next`` and ``match_next`` are
registers computed a cycle ahead from the phase before that edge:
``phase_next`` took the old phase plus one at the restart edge and 1 only
at the next, and ``match_next`` followed ``phase_next`` one edge later
again. A leave taken at the second count edge after the new LIMIT arrived
loaded ``phase`` with the old phase plus one, so the counter did not
restart, and one taken at the third edge set the subbands due at that
stale count. The README had listed the first of these cycles as a weakness
read from the RTL, never simulated.

``eco/restart.patch`` loads ``phase_next`` with the first count and
``match_next`` with its matches at the restart edge. Release 1.6 takes the
top bits of each phase from a register a cycle old, so ``target`` is right
only from the second count edge. The matches of count 1 therefore come from
a 4 x 5-bit product of the new limit (subband s can fall due at count 1 only
if s x LIMIT is below 32), at the restart edge and whenever ``phase_next``
is 1, and never from ``target``. A directed simulation of the drift monitor
alone, outside the repository, against a model of the rule, with 60,000
events at random offsets of 0 to 7 cycles after about 5,000 LIMIT changes
(LIMIT 1, 2, 16, 17, 31, 32, 4097, 5000, 21846, 65535 and random values),
showed 752 to 901 wrong due sets in each of three seeds on release 1.6's
RTL and none on the mended RTL.

The test
--------

The test was written from the specification, apart from the RTL, and sits
at the end of run ``config_change`` (``test_limit_switch``). Each of 41
trials writes LIMIT 17, brings the count to 5 with five leaves of inactive
users, writes LIMIT 16 and has one more leave taken at the k-th ``clk``
edge after W, the last ``clk`` edge before the ``pclk`` edge that ends the
write's access phase. Two more leaves follow, and the rebuilt subbands must
be 6, 1 and 2 (the leave counted under LIMIT 17) or 1, 2 and 3 (under
LIMIT 16), with one switch over k. Every write starts at the same phase of
``pclk`` against ``clk``, so that trials differ only in k. On release 1.6's
RTL (``make eco3-tests-on-release``, 14 of 16 items)::

  fail run/test=config_change: BENCH FAIL config_change: cycle 220024, 200221485: LIMIT switch, k 11: LIMIT 16 written at count 5 of LIMIT 17, a leave taken at clk edge W + 11 and two leaves after it: subbands {6, 7, 8} rebuilt, expected {6, 1, 2} ...

A scratch copy of the test that only noted each outcome gave 6, 1, 2 for k
1 to 10, 6, 7, 8 at k 11, 2, 3, 6 at k 12, and 1, 2, 3 from k 13 on. On the
mended RTL every trial passes, and the leave counts under LIMIT 16 from
k 11 on.

The ECO build
-------------

``eco/eco3.mk`` runs the ECO rules of releases 1.5 and 1.6 on release
1.6's final database, with the pairing against release 1.6's routed
netlist. ``eco/restart_registers.txt`` lists ``phase_next`` and
``match_next``, whose cones are copied and whose data nets are never taken
by their simulated values. The ECO adds no register, so the scan chains and
the ``scan_en`` tree stay as release 1.6 left them and the scan-enable stage
does not run.

.. list-table:: Builds of the release 1.7 ECO
   :header-rows: 1
   :widths: 10 50 40

   * - Build
     - Change
     - Result
   * - 1
     - the mend as above
     - 340 cells added, 82 removed; setup +7.6 ps at SS by the stage's
       timer; sign-off's structure check failed on
       ``u_core.u_drift._0909_``, driven by two full adders
   * - 2
     - the pairing leaves open a copied cell's output that the layout
       already drives
     - 346 cells added, 82 removed, 649 nets routed again; structure and
       frozen pass

In build 1 the pairing copied a full adder for its carry, while its sum
was paired with the released adder's sum, and connected the copy's sum to
that net as well. Such an output is now left open. Releases 1.5 and 1.6 copy
no such cell, and with the change their edits and final DEFs came out byte
for byte as before. A second run of build 1 from the same inputs also wrote
the same final DEF.

Synthesis of the patched copy gives 80,183 cells against 81,568 for
release 1.6's copy. The drift monitor grows by 8 cells, and units that the
patch does not touch come out differently (each lane 130 to 190 cells
smaller), which a rerun of each synthesis repeats exactly. The ECO takes
only the cones of the changed registers from it, so the rest of the layout
stays release 1.6's.

Release 1.7
-----------

Build 2 is commit 8562c93. Its sign-off run (sign-off run 14,
``signoff run signoff/giu_eco3.toml --record -j 10``, 40 min) ends SIGNOFF
OPEN with 25 checks passing and only the listed miss's items open::

  PASS  structure    7 of 7 items passed, 110 s
  PASS  equiv        6 of 6 items passed, 323 s
  PASS  frozen       7 of 7 items passed, 347 s
  OPEN  bench        15 of 16 items passed, 393 s
  PASS  slack        69 of 69 items passed, 717 s
  PASS  rtl          7 of 7 items passed, 2046 s
  PASS  goals        7 of 7 items passed, 0 s
  SIGNOFF OPEN giu_eco3 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim

The worst paths are those of release 1.6: ``scan_en`` into the scan-enable
pins of ``u_apb.apb_prdata[*]`` at +6.3 ps of setup at SS in func, and
``scan_en`` into ``u_apb.status_flags[17]`` at +4.6 ps of hold at SS in
shift and capture (6.0 ps by the stage's own timer). The ECO leaves that
tree as it was, and its rerouted neighbours moved the hold by 0.7 ps. No
path into the drift monitor is among the five worst of its group.

.. list-table:: Before and after the ECO
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.6, sign-off run 13
     - Release 1.7, sign-off run 14
   * - Setup at SS in func
     - +6.2 ps (``scan_en``), +24.0 ps elsewhere
     - +6.3 ps (``scan_en``), +24.2 ps elsewhere
   * - Hold at FF in func; at SS in shift and capture
     - +11.1 ps; +5.3 ps
     - +11.1 ps; +4.6 ps
   * - Placed cells, cell area
     - 92,246, 14,405 um2
     - 92,510, 14,427 um2
   * - Workload power, IR drop
     - 119.15 mW, 1.93%
     - 119.15 mW, 1.93%
   * - Cells added, removed, moved, resized
     - 590, 105, 0, 33
     - 346, 82, 0, 0
   * - Nets rerouted
     - 1,353
     - 649
   * - rtl check: compare points left to random runs
     - 1,130 of 59,225
     - 1,134 of 59,225

A fresh clone of commit 8562c93 with an empty build folder rebuilt
releases 1.4 to 1.7 with ``make eco3-gds`` in 25 min 57 s, beside the
sign-off run, and each final DEF came out byte for byte that of the
signed-off build.

``make eco3-checks`` passes route, clock report, four-state reset, SLVT
(6,408 of 92,510 cells, 6.9%), scan view and shift, and the equivalence
job proves the final netlist equal to the patched RTL (EQUIVALENT).
``make eco3-coverage-in-range`` gives lines 98.5% and branches 95.8%
(the first count for a LIMIT of 1 is among the uncovered branches, since no
run sets that value), and mutants 96.7% and 90%, with release 1.4's three
survivors.

``make handoff-eco3`` wrote the views from the patched constraints and read
every one back (27 checks pass, 31 min); the models correlate with the flat
netlist within 0.8 ps in setup and 8.4 ps in hold by port group
(``make handoff-correlate-eco3``), and every broken view fails
(``make handoff-check-bad-eco3``).

Not checked here: a fresh sign-off of releases 1.4 to 1.6, a LIMIT change
with an event waiting in the queue, and the test at other phases of
``pclk`` against ``clk`` than the one it fixes (the directed simulation of
the drift monitor alone varied the offset, not the clock phase).
