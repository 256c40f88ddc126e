Functional ECO: mends on release 1.5's layout
=============================================

Release 1.6 mends four functional faults of release 1.5 and times the scan
enable in sign-off, as a second functional ECO on release 1.5's routed
database. This record covers the faults and their tests, the constraint
change, how the ECO stage had to change to hold timing on a routed netlist,
the builds that were tried, and the figures before and after.

The faults
----------

``eco/mends.patch`` applies after ``eco/raised.patch`` and changes four RTL
files, the shared constraints and the testbench of the copy.

1. ``giu_drift`` formed ``s x LIMIT`` in 16 bits, so for LIMIT above 4,369
   the phases of subbands whose product passed 65,535 lost their carry
   (subbands 14 and 15 fell due at counts 279 and 591 at LIMIT 5000, and
   every subband at count 4,095 at LIMIT 65535). The top four bits of each
   phase now come from bits 15:12 of the product, already held in
   ``target[s][11:8]``, and ``s x LIMIT[15:12]``. A plain 20-bit product
   put 21 gate levels behind the limit register, and the ECO copy of it
   missed setup by 433 ps after the edits; this form needs a 4 by 4
   product and a 4-bit compare.
2. ``sts_busy`` fell for one cycle after a pass discarded on a_jj, because
   ``U_ABORT`` went idle at the edge that raised ``pass_discard`` and the
   drift monitor set the pending bit an edge later. The same gap stood
   between ``c_valid`` and the inverse bank's pending flips, for a flip
   without writes (a leave of the last user, an empty rebuild). Both
   pulses are now terms of ``sts_busy``. In the four runs of the bench and
   the issue's cases, every fall of ``sts_busy`` now comes one cycle after
   the last ``sts_commit`` pulse or later.
3. A core reset acknowledged every configuration item that the APB side
   sent meanwhile, and dropped it, so the resend that the APB side started
   on seeing ``core_need`` ran to its end in an empty core, CFG_PENDING
   read 0 for about 13 cycles, and a second resend followed (``rpt_ready``
   back 1,253 to 1,318 cycles after release). Only an APB reset now moves
   ``config_ack``, so an item waits in a core held in reset, and
   ``core_need_sync`` is a term of CFG_PENDING. ``rpt_ready`` returns 639
   to 654 cycles after release.
4. A zero q kept the scale of the zero vectors g and b, which at
   ``CHEXP_s = 31`` shifted d 16 bits to the right and gave a lone user's
   inverse 17.7% high. The specification, the model and the RTL now leave
   a zero q out of Sc. The rule keeps a q of -1, whose bit length is also
   0, because sig would otherwise pass 49 bits.

The tests were written from the specification, apart from the RTL, and
each sits at the end of a run whose earlier checks and vectors stay as they
were: the phases at LIMIT 5000 and 65535 in ``config_change``,
``sts_busy`` through discards and count-limit rebuilds in ``reset_apb``,
CFG_PENDING and one resend through core resets of 4 to 700 cycles in
``reset_core``, and the lone user at ``CHEXP_s = 31 - s`` on every subband
in ``reset_both``. ``make eco2-tests-on-release`` runs the patched bench on
release 1.5's RTL, where each of the four fails with its own message and
the other runs pass as before (11 of 16 items)::

  fail run/test=reset_core: ... CFG_PENDING read 0 in 2 reads from 666.9 to 675.7 clk cycles after the first clk edge of the reset
  fail run/test=reset_apb: ... sts_busy fell at cycle 21799 after a report of user 2, whose diagonal entry on subband 15 is 0
  fail run/test=reset_both: ... subband 0 after the join of user 0 onto an empty copy: relative error 1.766e-01
  fail run/test=config_change: ... update count at LIMIT 5000, counts 1 to 311: subband 14 rebuilt 1 time(s), expected 0

The scan enable
---------------

Sign-off held ``scan_en`` by case analysis in all three modes, so neither
its budget nor its tree was ever timed. The patched constraints leave it
free in every mode, with the budgets of the limits. On release 1.5's layout
that showed 21 hold misses in the test modes (worst -18.3 ps at SS), all at
APB flops, which the test modes clock behind the clock mux about 64 ps
after the register that the budget counts from, and which ``scan_en``
reaches through four buffers. A delay at the root would have taken the
setup slack of the functional bound into the APB domain (14 ps), so the
ECO stage's last step puts one delay cell on each leaf net with a pin below
0 ps.

The ECO stage on a routed netlist
---------------------------------

Release 1.5's stage paired two synthesized netlists and took released gates
by name. Release 1.5's database holds release 1.4's synthesized names and
the ``eco_`` copies, which no synthesized netlist has, so the pairing now
reads release 1.5's routed netlist, whose names are the database's, and
sees through its buffers. The first builds showed why the stage also had to
guard the released timing:

.. list-table:: Builds of the release 1.6 ECO (setup at SS in func after the second repair round, flow timer)
   :header-rows: 1
   :widths: 10 58 32

   * - Build
     - Change
     - Result
   * - 1
     - the patch's first form (20-bit product), structural pairing only
     - -433 ps after the edits at ``target[11][14]``, a released cell
       moved by repair's buffer legalization
   * - 2
     - the phase's top bits from ``target[s][11:8]``; cells and threshold
       moves held off in repair; released cells locked
     - +24.9 ps with bug 1 alone; -299.7 ps with all four, at
       ``shift_d[0]``: the zero-q change made synthesis rebuild the
       bit-length logic, and all of it was copied
   * - 3
     - a released net may stand for a patched net with the same values on
       every pattern, if it toggles in every round
     - -189 ps: 77 nets taken, but the copies loaded released drivers
       (an AO331x1 at 157 ps slew) and the tail was rebuilt deeper
   * - 4
     - the zero q gates the select; repair may spend more area
     - -61.7 ps
   * - 5
     - copied gates read released nets behind a buffer beside the driver
     - -26.6 ps, the new tail 207 ps long
   * - 6
     - the released choice of the shifts kept as nets of their own in the
       RTL, the zero q added behind it
     - -60.7 ps: the released old data net now ran 127 ps to a new gate
       placed far from it
   * - 7
     - the new driver of a changed register placed beside the register
     - -2.8 ps, behind a released OA332x1 in LVT
   * - 8
     - released logic on the paths into changed registers below the
       margin takes the SLVT cell of the same footprint (38 cells)
     - +20.5 ps, all four mends, scan enable not yet timed
   * - 9
     - the patched constraints time ``scan_en``, and the scan-enable hold
       stage runs after the ECO
     - +4.0 ps in func on ``scan_en`` into the APB domain, hold +0.4 ps
       in shift and capture
   * - 10
     - CFG_PENDING's register listed as changed
     - +5.4 ps in func, hold +0.4 ps in shift and capture by the stage's
       timer; sign-off read -1.0 ps of hold at ``u_apb.dirty[14]/SE``
       (8 pins) and was stopped
   * - 11
     - the scan-enable stage repairs to the ECO's hold margin of 10 ps (55
       delay cells instead of 15)
     - +4.1 ps in func, hold +4.9 ps by the stage's timer; sign-off run 13
       below

The equivalence job on build 9 ended INCONCLUSIVE with 876 differing
points: the pairing's simulation had not separated the new CFG_PENDING,
which differs from the old only while the core's need for a resend is seen
and nothing else is pending, so ``apb_prdata[5]`` kept its old cone. The
file ``eco/mends_registers.txt`` now lists that register, whose cone is
then copied, and whose data net is never taken by its values.

Release 1.6
-----------

Build 11 is commit f7f47e1. Its sign-off run (sign-off run 13,
``signoff run signoff/giu_eco2.toml --record -j 10``, 36 min) ends SIGNOFF
OPEN with 25 checks passing and only the listed miss's items open::

  PASS  equiv        6 of 6 items passed, 441 s
  PASS  frozen       7 of 7 items passed, 464 s
          note: placement: frozen.except allows 105 changes
  PASS  slack        69 of 69 items passed, 781 s
  PASS  rtl          7 of 7 items passed, 2035 s
  PASS  goals        7 of 7 items passed, 0 s
  SIGNOFF OPEN giu_eco2 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim

The worst setup path at SS in func is new: ``scan_en`` into the scan-enable
pins of ``u_apb.apb_prdata[*]``, +6.2 ps, which crosses into ``pclk`` under
the one-period bound. Every other path keeps +24.0 ps (``rpt_valid`` into
``u_ingress.ready_q``), and the mended pivot shifts read +31.5 ps
(``res_dot[41]`` into ``shift_d[9]``). The thinnest hold is ``scan_en`` into
``u_apb.status_flags[17]`` in shift and capture at SS, +5.3 ps, 4.9 ps by
the stage's own timer.

.. list-table:: Before and after the ECO
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.5, sign-off run 12
     - Release 1.6, sign-off run 13
   * - Setup at SS in func
     - +24.3 ps
     - +6.2 ps (``scan_en``), +24.0 ps elsewhere
   * - Hold at FF in func; at SS in shift and capture
     - +11.1 ps; ``scan_en`` not timed
     - +11.1 ps; +5.3 ps
   * - Timed endpoints, excepted endpoints
     - 121,001, 138
     - 178,214, 1,188
   * - Clock skew, sign-off figure
     - 36.7 ps
     - 36.8 ps
   * - Workload power, IR drop
     - 119.13 mW, 1.93%
     - 119.15 mW, 1.93%
   * - Placed cells, cell area
     - 91,761, 14,356 um2
     - 92,246, 14,405 um2
   * - Cells added, removed, moved, resized
     - 514, 271, 0, 0
     - 590, 105, 0, 33
   * - Nets rerouted
     - 1,568
     - 1,353

The 33 resized cells are released logic cells that took the SLVT cell of the
same footprint in place, which the ``[frozen]`` table's goal allows (45).
The final netlist holds 6,371 SLVT cells of 92,246 (6.9%). The equivalence
job (``make eco2-checks``) proves the final netlist equal to the patched RTL,
every net that the pairing took by its values included.

``make handoff-eco2`` wrote the views from the patched constraints and read
every one back (27 checks pass, 30 min); the models correlate with the flat
netlist within 0.8 ps in setup and 8.4 ps in hold by port group.

Not checked here: a fresh sign-off of releases 1.4 and 1.5, whose final
DEFs the fresh clone rebuilt byte for byte, and the gaps of the new tests
that the README lists.
