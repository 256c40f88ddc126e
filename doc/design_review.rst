Grotto-GIU design review
========================

The plan of the updater was reviewed against the requirements before any
design work, by working concrete cases through it by hand: ordinary
operation, limits, errors and mode changes, and the area, timing and power
budgets. Every finding below came with a failing case. The first two
reviews were fixed in the plan before the RTL was written, and the third
reviewed the plan as those fixes had changed it. The specification carries
the fixed rules, and the last column names the test or run that shows each
one.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 10 30 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A report erased the reporting user. With one user, lambda 0.1 and a
       new ``|h|^2`` of 3, the update ``A - c' a^H + c b^H`` had ``b = 0`` and
       gave 0 where 1/3.1 is right. A model built to the same formula could
       not see it.
     - serious
     - The update uses ``b' = b - e_j`` in joins and reports, so
       ``r b' b'^H`` writes the whole border, and border entries come from
       that term alone. The model is checked against a double-precision
       inverse within a derived tolerance.
     - Testbench runs join_leave and workload (every check against a direct
       inverse), the model's self-test
   * - R2
     - The report stream lost its framing across a core reset: ``rst_n``
       alone at beat 60 of 129 made beat 61 a header. ``rpt_ready`` stayed
       high until the next edge, and the configuration in the core was lost.
     - serious
     - Discard after a reset or bad header (now by ``rpt_first``, second
       review case 1). Both ready outputs fall with the reset. The
       configuration is resent before ``rpt_ready`` rises.
     - Reset runs (each reset alone in mid-report, both together, first
       cycle after release), run errors
   * - R3
     - A floor above lambda locked a subband in rebuilds, because the rebuild
       met the same pivot and discarded again. A lambda of 0 sent a zero
       pivot into the reciprocal.
     - serious
     - A rebuild never applies the floor and raises a pivot below lambda to
       lambda, with a flag. LAMBDA has a nonzero reset value and a write of 0
       is refused with ``pslverr``.
     - Run rebuild (floor above a weak user's pivot, a zero channel, a write
       of lambda 0). Where the rebuild raises the pivot on purpose, G is
       nearly singular and the direct-inverse check is vacuous, so only the
       bit-exact comparison with the model means something there.
   * - R4
     - Every update count expired on one report, so 16 rebuilds (about
       32,000 cycles) delayed it by more than five report times. The
       throughput was measured with no rebuild due.
     - serious
     - Staggered count phases (now one shared counter, second review case
       6), one rebuild every 16 reports in the budget, throughput measured
       over a whole rebuild period with a precoder load.
     - Run workload (``report_cycles``, with a count rebuild inside the
       window)
   * - R5
     - Two units met on one single-port macro with no rule: a rebuild of
       subband 5 beside a pass on 9 both used inverse macros 1 and 5, and a
       write of Y met a precoder session reading every cycle.
     - serious
     - The precoder wins every macro. Updater reads wait, writes wait in an
       8-entry queue, and a flip waits for the queue. The two flight slots
       never share a macro (now by ownership, second review).
     - Run precoder (reads every cycle from the macro being written), runs
       rebuild and workload
   * - R6
     - Precoder responses carried the wrong exponent or mask: a session
       during a pass got X's mantissas with Y's exponent, and a request just
       before a flip got the new mask with old entries.
     - serious
     - Each copy has its own exponent and mask, sampled with the pointer
       when a request is accepted.
     - Run precoder (sessions during passes and across flips)
   * - R7
     - Three lanes give the rate of two, because a word holds four entries:
       about 9,760 to 10,880 cycles a report against 8,000.
     - moderate
     - LANES is 2 or 4.
     - First synthesis at both sizes, recorded in the run table
   * - R8
     - The second reciprocal (``1/a_jj``) was missing from the 11-cycle
       window. With two jobs in flight and an unpipelined unit, r reached the
       lanes about 19 cycles after the last pivot accumulate.
     - moderate
     - The reciprocal is fully pipelined, and each pass starts ``1/a_jj``
       as soon as it has read ``a_jj``. The specification gives the stage
       table.
     - RTL assertion in every pass of every run, placed timing of the unit
   * - R9
     - The macro rows fitted only with pins facing inside each pair. Back to
       back, five channels of 17 um less two 10 um halos left no room for
       cells, and a row needed 239 um of 218.
     - minor
     - Pins face each other across one channel a pair, and pair backs stand
       2 um apart.
     - Floorplan check in CI (orientation, pin edges, channel widths),
       congestion at global route
   * - R10
     - The locked cell ceiling of 100,000 is twice the estimate of 50,000.
     - minor
     - Not changed. Synthesis settings alone move the count by about half,
       so the ceiling stays. The current netlist has 79,088 cells at four
       lanes. The plan's size was corrected to it, and nothing was added or
       cut to move the count.
     - First synthesis record, plan (Outline)

Two figures were checked and found to hold: the M9 strap pitch must stay at
about 30 um or less for the 2.5% drop (derived in the plan, Power grid, which
now uses 6.9 um), and the one-cycle read at the far channel macro was
estimated at about 750 of 909 ps.

Second review
-------------

The fixed plan was reviewed again by working the same kind of cases through
the micro-architecture. Five cases are fixed in the specification, and case
4 is settled as a stated range of the error bound.

.. list-table::
   :header-rows: 1
   :widths: 5 32 38 25

   * - Case
     - What failed
     - Settled rule
     - Shown by
   * - 1
     - The first complete message after every core reset was lost, because
       the ingress could not tell whether the reset had cut a message and
       discarded up to the next ``rpt_last``.
     - A new input ``rpt_first`` is high on every header beat. After a core
       reset or a bad header the ingress discards beats up to the next beat
       with ``rpt_first``.
     - Reset runs (a fresh join accepted straight after a core reset), run
       errors
   * - 2
     - After a discarded pass, later events on the subband combined new
       channels with the old inverse.
     - Every later event on that subband waits until its rebuild commits (a
       pending rebuild of s runs before the next pass on s). The rebuild
       works from the accepted user mask, which follows accepted events,
       not from either copy's mask.
     - Run rebuild (a discard followed by more events on the subband)
   * - 3
     - A rebuild step could read inverse words whose writes were still
       queued.
     - Before each bordering step's first read of Y, no write of that
       subband may remain in the lanes, the write pipeline or the queue.
     - Runs rebuild and precoder (rebuilds while the precoder holds the
       write queue back)
   * - 4
     - With users 40 dB apart, the diagonal entry ``a_jj`` of the strong
       user keeps only a few bits, so its leave or report corrupts the
       others.
     - Not fixed in the design. The specification states the range of the
       error bound: the 2-norm condition number of G at most 4, which holds
       when ``lambda_s`` is at least a third of the sum of the users'
       channel powers. Users 40 dB apart lie inside it only at such a
       lambda. Outside the range the Frobenius bound can still hold, but the
       strong user's own entries can be off by up to 70% at the earlier
       edge of ``P_max / 511``. Keeping the diagonal as a 32-bit real value in
       the word's Q half was tried on the model only. It removes the overflow
       at ``LAMBDA_s = 1`` but leaves the result meaningless, and is not
       built.
     - Runs strong_weak (two users 40 dB apart with correlation 0.7, a
       report and a leave of the strong user, at the edge and at the reset
       lambda) and equal_rebuild (outside the range, a listed miss). The
       model's self-test (``test_range_sweep`` at the edge, and users 40 dB
       apart at ``LAMBDA_s = 1`` as a listed miss)
   * - 5
     - An APB reset alone could leave a corrupt or stale configuration in
       the core.
     - The whole configuration is resent after an APB reset as well as
       after a core reset. The core applies a received value 4 ``clk``
       cycles later, and only if it saw no APB reset meanwhile. No new pass or
       rebuild starts until the resend has completed.
     - Reset runs (``presetn`` alone during a configuration write, and a
       reset in each cycle of a transfer)
   * - 6
     - Programming lambda removed the rebuild stagger, because the rebuilds
       it queued on every subband restarted each subband's own counter at the
       same phase.
     - Count-limit rebuilds come from one shared event counter. Subband s is
       due at phase ``s x LIMIT / 16``, unaffected by other rebuilds.
     - Run workload (lambda programmed first, a count rebuild inside the
       measured window)


Review of the changed plan
--------------------------

The plan as changed by the second review was reviewed again against the
requirements, the plan and the interface page. Seven findings changed a rule
or a figure. Three were already handled by the RTL and only needed the
specification to say so, and two were not taken.

.. list-table::
   :header-rows: 1
   :widths: 5 29 10 34 22

   * - No.
     - Finding
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - A flip could come before the last writes of a job reached memory.
       The flip rule counted only the write queue, so with an idle precoder
       the last word (the corner entry) could still be in the lanes when
       the subband flipped, and LMAX was set before it was known.
     - serious
     - Fixed. Y's mask, exponent and LMAX are set, and the flip asked for,
       only after the job's last write has left the datapath and been
       presented to the bank. The bank flips only when no write of the
       subband is queued or presented in that cycle and no session is open.
     - Run precoder (a single-word update held in the queue by precoder
       reads, and the next subband's word read in every cycle around its
       flip), inverse bank unit test. The bank's own check of a write
       presented in the cycle of the flip cannot be seen at the ports (see
       Found by the tests).
   * - 2
     - The 6,000-cycle target is met only as a mean. The report that
       carries a count-limit rebuild takes about 7,800 cycles.
     - serious
     - Not changed. The requirement asks for 6,000 cycles sustained, and
       ``report_cycles`` is the mean interval over a window that contains a
       count-limit rebuild. No order of the work can bring that one report
       under 6,000. The plan gives the worst single interval as a known
       property.
     - Run workload (``report_cycles`` 5,663). The core's own replay takes
       8,034 cycles for the report with the rebuild.
   * - 3
     - A core reset of minimum length, shorter than one ``pclk`` period,
       could go unseen by the APB side, which would then never resend the
       configuration.
     - serious
     - Already handled. The core asks for the resend with a level that
       stays high from its reset until a full resend has completed, so the
       APB side sees it however short the reset was.
     - APB unit test (resets at every point of a transfer), reset runs
       (``reset_core``, ``reset_sweep``)
   * - 4
     - The rebuild cost was understated. A rebuild step updates copy Y in
       place, and its read and write share one single-port macro.
     - moderate
     - Fixed in the plan. The update counts two port cycles a word, and a
       rebuild takes about 2,350 cycles at four lanes. The mean is about
       5,590 cycles a report, 413 below the target.
     - Run workload (``report_cycles`` 5,663, 337 below the target)
   * - 5
     - A change of ``LAMBDA_s`` or ``CHEXP_s`` during a running rebuild
       gave a copy built from two scales, and the pending bit it set could
       be cleared at the commit, so no rebuild followed.
     - moderate
     - Fixed. A rebuild samples ``LAMBDA_s`` and ``CHEXP_s`` once at its
       first step and holds them for every step, and the pending bit is
       cleared when that step starts, so a change during the rebuild queues
       another.
     - Run config_change (six changes of ``CHEXP_s`` or ``LAMBDA_s``, each
       during a rebuild of s)
   * - 6
     - Toggle synchronizers could lose flag events in consecutive ``clk``
       cycles, leaving ``sts_irq`` high with STATUS reading 0.
     - moderate
     - Already handled. Flags cross as one request and acknowledge
       handshake that carries the accumulated five-bit backlog as held
       data. The plan's wording is corrected.
     - APB unit test (flags, interrupt and clear), run errors (two header
       errors in adjacent ``clk`` cycles at eight phases of ``pclk``)
   * - 7
     - ``apb_pready`` was a plain register, so an access whose phase
       ``presetn`` cut could complete at the edge where every APB register
       took its reset value.
     - moderate
     - Fixed. ``apb_pready`` is the registered ready ANDed with the APB
       ready copy of the synchronized reset, which clears at once with
       ``presetn``. The copy has no scan bypass, and its clear arc is not
       timed, because the 2.0 ns APB output budget cannot fit inside the
       one-period bound on ``presetn``.
     - Run ``reset_apb`` (``presetn`` falling inside an access phase)
   * - 8
     - No power strap crossed the channels between the macros of a pair, so
       the channel rails and the first-level bank mux had no supply.
     - moderate
     - Fixed. The M9 strap pairs repeat every 6.9 um across the whole L, so
       each channel is crossed at least twice by each net.
     - CI flow (fails on an unconnected supply), sign-off IR drop
   * - 9
     - Via arrays under the M9 straps put cuts and pads on the reserved M7
       tracks.
     - moderate
     - Fixed. The grid keeps its V6 and V7 cuts and M7 pads on the free
       tracks, and a macro's via stack that still lands on a reserved track
       is taken out whole after the grid is built. No block metal, power
       included, may lie on a reserved track.
     - Floorplan check in CI, check of the reserved tracks after routing
   * - 10
     - Three lanes are not offered, although the requirement allows two to
       four.
     - minor
     - Not taken, for the reason of R7. A word holds four entries, and a
       gearbox would add a mux stage on the lane operand path.
     - First synthesis at two and four lanes
   * - 11
     - An APB reset alone held the precoder off for the whole resend, about
       570 to 860 ``clk`` cycles, although it changes nothing on the read
       path.
     - minor
     - Fixed. ``pc_req_ready`` depends only on the core reset. After an APB
       reset the precoder keeps reading and only new jobs wait for the
       resend.
     - Inverse bank unit test (ready without a configuration), run
       ``reset_apb`` (``pc_req_ready`` stays high through ``presetn``)
   * - 12
     - After ``presetn`` alone the core's copy of the flags could keep old
       bits, so enabling an interrupt later raised ``sts_irq`` with STATUS
       reading 0.
     - minor
     - Already handled. The core's copy is cleared by a core reset and
       while the core sees an APB reset. The reset table now says so.
     - Run ``reset_apb`` (STATUS and ``sts_irq`` after ``presetn``)

Review of the stacked staging pair
----------------------------------

Release 1.3 moved the staging register files from side by side at mid height
to a stack against the west edge, and the report pins below it, which
changes the plan's placement of the pair. The change was reviewed by working
cases through the layout of sign-off run 9: pin count and pitch, the report
ports' budget, routing and the power grid over the files, the staging access
rule and the floorplan check. Three findings came with a failing case, none
of them serious.

.. list-table::
   :header-rows: 1
   :widths: 5 33 10 30 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - The floorplan check passed a stack with the two files' orientations
       swapped (the enable pins 65 um apart), raised to within 0.084 um of
       the channel read band, and with one report pin 0.14 um below the
       stack and one 32.8 um below it.
     - minor
     - The check holds the lower file to MY and the upper to R180, the
       stack's top to one halo below the band within 0.1 um, and the report
       pins to their 30 um region within one track.
     - ``make check-floorplan-bad`` (case ``staging_stack_broken``)
   * - 2
     - The specification said that the address and enable pins of the two
       files meet at the middle of the stack. The address pins stand 26.4 um
       apart with the write mask pins between them; only the enable and
       clock pins meet, 5.5 um apart.
     - minor
     - Text corrected. The address paths keep over 280 ps of setup slack,
       and no other pair of orientations brings them closer.
     - Sign-off run 9, setup at SS
   * - 3
     - The specification said that the report ports' 500 ps budget covers
       the longer wires easily. The worst report path, ``rpt_valid`` into
       ``u_ingress.ready_q``, keeps +26.9 ps and is the block's worst setup
       path (+51.5 ps in run 8); its wires are 1.3 to 6.3 um and cost under
       2 ps, and its logic and capture clock set the margin.
     - minor
     - Text corrected with the figures. More margin would need the RTL,
       which is frozen.
     - Sign-off run 9, setup at SS

Review of the clock gating plan
-------------------------------

Release 1.4 gates almost every register on ``clk``, which changes the plan's
clocking. Before the RTL was changed, the plan (the specification's Clock
gating section and the analyses behind the record Clock gating throughout the
datapath) was reviewed against the requirements and the specification alone.
The cases worked through were a reset of each domain alone and both together
in mid-traffic, scan shift and capture, the enables' setup at SS against the
gates' earlier clock, the one-cycle complex accumulate, the scale factor's
11-cycle deadline, the two flight slots, the drift monitor's counts, unknown
control outputs after reset, and the count and the power arithmetic. Ten
findings came with a failing case, one of them major.

.. list-table::
   :header-rows: 1
   :widths: 5 33 10 30 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - ``u_wait`` in the sequencer has no reset, and the first ``U_ABORT``
       after power-up compares it with 10 before it was ever loaded. A
       four-state run of the netlist then gets an unknown ``u_state``, and
       with the plan an unknown enable of the update control gate. In
       silicon the first abort's length depends on the power-up value.
     - major
     - ``u_wait`` resets to 10. An abort with nothing in flight then ends at
       once and one with beats in flight waits ten cycles after they retire,
       which is what the release's four-state RTL simulation shows, so the
       port traces stay those of release 1.3. Clearing it on entry instead
       would lengthen every abort and change the ports.
     - ``make trace-compare``, ``make check-xstate``
   * - 2
     - No bench run resets the core while ``lmax_or`` holds bits, so a gate
       without the reset term passes every run, and the stale bits would
       raise LMAX of the next copy on that subband.
     - minor
     - The copy LMAX gate keeps ``!core_rst_n``. The reduce unit testbench
       resets the core between two words of an update, with no write in
       flight, and checks the next copy's LMAX.
     - ``make unit-reduce``, and ``make unit-reduce-bad``, which drops the
       reset term from the gate's enable
   * - 3
     - The reciprocal's held operand is loaded in no bench run, so its gate
       held at 0 passes every run.
     - minor
     - The gate keeps the RTL's own load condition. The path is not removed,
       since the RTL changes only by its gates in this release.
     - ``make enable-faults``, where the reciprocal's unit testbench catches
       the gate held at 0
   * - 4
     - The plan said that every flop is clocked as before in shift and
       capture. In capture each gate follows its functional enable.
     - minor
     - Text corrected.
     - ``make check-scan-shift``
   * - 5
     - The plan said that only B3 takes an enable from a port. The existing
       ingress data gate takes ``rpt_valid`` through the accept.
     - minor
     - Text corrected. Both paths are timed at SS by sign-off.
     - Sign-off setup at SS
   * - 6
     - The sequencer table gave the Gram tail and tag field enables in words
       that read as the issue decode, which arrives too late for a gate. The
       Gram walker was said to load in more than 90% of the cycles (it
       changes in 39%), and the APB list named registers of the APB side and
       left out ``config_ack``.
     - minor
     - Text corrected with the enables that the RTL uses.
     - Sign-off setup at SS
   * - 7
     - ``g_inflight`` had a gate of its own for five flops. The tree builder
       may leave so small a clock without a leaf buffer, which sign-off's
       clock checks fail.
     - minor
     - ``g_inflight`` stays on the free clock (109 gates).
     - Sign-off clock checks
   * - 8
     - The 23 new scan flops change the chain length from 2,345.
     - note
     - Text and chain figures updated from the layout.
     - ``make check-scan-shift``
   * - 9
     - Every widened enable is a mutant that no test can catch.
     - note
     - Each gate's enable held at 1 is listed as a power-only survivor.
     - ``make enable-faults``
   * - 10
     - No trial held all the gates at once, and the sequencer and vector
       enables were checked only by a monitor on the release RTL.
     - minor
     - The gated RTL is compared as one design.
     - ``make trace-compare``, ``make check-xstate``, ``make
       check-scan-shift``, sign-off gatesim

Review of the RAISED register and its ECO
-----------------------------------------

Release 1.5 adds the register RAISED as a functional ECO on the layout of
release 1.4. Before the patch was written, the change to the specification
and the interface page and the plan of the ECO (the specification's
Functional ECO section) were reviewed against the requirements alone. The
cases worked through were each reset alone with a flag transfer in flight and
with a backlog pending, an APB read in the first cycle after each reset, a
raise and a clear of one bit in one ``pclk`` cycle, raises on two subbands
close together, scan shift through the new registers, the held data under
the handshake as the crossing check judges it, the APB read path against its
2.0 ns budget, and each planned edit of the database against the
``[frozen]`` table. Fourteen findings came with a failing case. Findings 2
and 3 concern the STATUS flags and ``sts_irq`` of release 1.4, which the ECO
must leave as they are, so they are documented rather than changed.

.. list-table::
   :header-rows: 1
   :widths: 5 33 10 30 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Software reads RAISED, raises ``LAMBDA_s``, and then clears the bits
       it read. A raise made by the rebuild with the new value lands on bits
       that are still set and is cleared with them.
     - major
     - The interface page and the integration notes give the order: clear
       PIVOT_RAISED, read RAISED, write the value read back, and only then
       raise ``LAMBDA_s``.
     - Bench run errors, its RAISED part, in part: a clear of one bit leaves
       the others set. The order itself is software's and no run follows it
   * - 2
     - A write of one to PIVOT_RAISED crosses to the core's copy of the
       flags while a new raise is in flight. STATUS ends set, the core's copy
       clear, and ``sts_irq`` low although ``CTRL[4]`` is set.
     - major
     - No change, since STATUS and ``sts_irq`` must keep release 1.4's
       behaviour. Where requests meet now states the outcome, and software
       reads STATUS again after each clear.
     - Port traces against release 1.4 (``make eco-trace-compare``)
   * - 3
     - A raise just before an APB reset stays in the core's backlog and
       reaches STATUS and RAISED after the reset, while the core's copy was
       cleared, so ``sts_irq`` stays low for it.
     - minor
     - No change, for the reason of finding 2. The interface page states
       the outcome, and software reads STATUS once after an APB reset.
     - Bench run errors, its RAISED part (APB reset alone, checks only what the
       specification fixes)
   * - 4
     - After a core reset, the last transfer before it can land again during
       the reset, so a read in the first cycle after the reset can show
       bits that software had cleared, which contradicted "read what they
       held".
     - minor
     - The interface page gives both outcomes and the latest edge (the
       fourth ``pclk`` edge after the first ``clk`` edge of the reset).
     - Bench run errors, its RAISED part (core reset alone, first-cycle read)
   * - 5
     - The replay after a core reset sets a RAISED bit with no raise since
       it was cleared, against "every set bit stands for a raise".
     - minor
     - The sentence names the exception, and software clears STATUS and
       RAISED once CFG_PENDING has fallen after a core reset.
     - Bench run errors, its RAISED part
   * - 6
     - CFG_PENDING in a STATUS read held through the end of an APB reset
       was not given.
     - minor
     - The interface page gives it as 1.
     - Not covered: the bench checks the flag bits of that read and not
       CFG_PENDING
   * - 7
     - ``sts_irq`` rises before RAISED and STATUS show the raise, with no
       stated bound.
     - minor
     - The interface page bounds it at 10 ``pclk`` cycles outside the guard
       after a core reset and says that a handler can see the interrupt
       first.
     - Not covered: the bench does not measure the delay from ``sts_irq`` to
       RAISED, and the bound rests on the handshake's cycle count
   * - 8
     - If the new registers were scan flops with only QN and the copied
       cones came from flops with Q, every copied bit would be inverted.
     - major
     - Synthesis maps every register to ``DFFHQNx1``, whose scan twin
       ``SDFHx1`` keeps QN and the function, and the plan says so.
     - Equivalence job and sign-off equiv and rtl on the ECO's final
       netlist
   * - 9
     - The detailed router reroutes neighbours of the changed nets on a
       routed layout, so a bound on rerouted nets that counts only the
       changed nets fails.
     - major
     - The bound counts the neighbours that the router rips up, measured on
       the first ECO build, and the project's own route check keeps the
       clock trunks on M5 and M6.
     - Sign-off frozen figures of the ECO level, ``make check-route`` on
       the ECO's layout
   * - 10
     - The plan chose each new register's clock leaf before the register had
       a place, allowed any number of sinks on a leaf, and let repair resize
       or buffer a leaf clock net.
     - minor
     - New cells are placed by their data pins first, the leaf is chosen
       among those with fewer than 30 flops, and every clock net is held
       during repair.
     - Sign-off clocks and the project's clock report on the ECO's layout
   * - 11
     - "Next to the nearest chained flop" and "no chain more than seven"
       conflict, since the flops near the APB unit belong to one or two
       chains, and the new registers' scan enable was not connected.
     - minor
     - Each chain takes six or seven, the seven go to the shortest chains,
       and the scan enable joins the chosen flop's ``scan_en`` net. The
       chains become 2,354 and 2,355 flops long.
     - Scan shift simulation of the ECO's netlist
   * - 12
     - A new APB register stitched after a flop on the free ``clk`` tree has
       a shift path with a later capture clock, and the plan did not say in
       which modes hold is repaired.
     - minor
     - Hold is repaired in all three modes at SS and FF with the release's
       10 ps margin.
     - Sign-off hold in every mode on the ECO's layout
   * - 13
     - The targets for added cells and rerouted nets had no figures.
     - minor
     - The plan gives both with their reasons, from the synthesized patch
       and the first ECO build.
     - Sign-off frozen figures of the ECO level
   * - 14
     - The count of registers on the free clock was still release 1.4's.
     - minor
     - The count now includes the 36 new free registers on ``clk``.
     - ``make cell-classes`` on the ECO's layout

Found by the tests
------------------

Two weaknesses were found while the testbench was extended, after the
reviews. Neither is fixed in the design.

A rebuild of a subband whose users have exactly equal channels, at
``LAMBDA_s`` of 1 or 3, raises its pivot to lambda and then commits an
inverse that is meaningless. The model and the RTL agree bit for bit, but the
relative error against the direct inverse reaches about 1e13. The same one
exponent per copy that limits users 40 dB apart (second review, case 4) is the
cause, and both lie outside the range of the error bound.

Four users with exactly equal channels, rebuilt at ``lambda_s = P_max / 511``,
miss the direct inverse too, although the range that the specification
stated then was meant to include equal channels. That range was wrong. It
counted the largest channel power, while four equal channels put about four
times that power into one eigenvalue of G, and it let the pivot's error grow
with the condition number, where the cancellation in ``b = A g`` makes it grow
with its square. The specification now states the range as a 2-norm
condition number of G of at most 4, and the four equal users lie outside it
by a factor of about 680 in ``LAMBDA_s``. Run equal_rebuild holds both cases
and fails, 5 of 48 checks outside the tolerance (worst 2.7e13 against 267
allowed, and 1.3e3 against 190 for the four equal users), and it stays in
the testbench as a listed miss. Run strong_weak holds the corrected edge and
passes.

Surviving mutants
~~~~~~~~~~~~~~~~~

The table lists every mutant that outlived the testbench, with the sign-off
draw number where the sign-off command drew it, and what was done about it.
The draw numbers and the final state come from ``make coverage-in-range``
at commit dee675a (the sign-off command's coverage and mutant checks on the
bench without the listed miss equal_rebuild, because a failing run stops both
checks). That run caught 29 of 30 mutants over all modules and 18 of 20 in
control logic, and left draws 14, 103 and 110. Each drawn mutant below was
also made by hand in a copy of the RTL, and the new check was seen to fail on
it and to pass on the RTL.

.. list-table::
   :header-rows: 1
   :widths: 24 18 58

   * - Mutant
     - Status
     - Reason, and the test that answers it
   * - Inverse bank: a write presented in the cycle of a flip no longer
       holds the flip (made by hand)
     - Cannot be seen at the ports
     - The sequencer asks for the flip two cycles after the job's last write
       is presented (one cycle for LMAX, one for the commit register), the
       bank registers the request, and the next job on the subband waits for
       the flip. No write of a subband is therefore presented while its flip
       is pending, and the check in the bank is a second guard. A probe of
       that condition found no such cycle in any of the ten runs.
   * - Inverse bank: the head register of the write queue left out of the
       pending-write flags (made by hand)
     - Caught
     - It passed every run before the held-write part of run precoder was
       added. There, subband 5 flips while its only write waits in the head
       register behind subband 4's held write, the write then lands in the
       wrong copy, and the session after the flip fails the direct-inverse
       check.
   * - Draw 14, read enable of the upper staging register file stuck at 1
     - Equivalent
     - The staging read data is captured only in the cycle after a read was
       enabled (``make prove-staging-read``, proved by induction on the
       sequencer, with the failing case ``make prove-staging-read-bad``), and
       nothing else uses it. The write port is unchanged, so both versions
       capture the same word from the same contents. This holds with
       ``scan_en`` low, as sign-off holds it.
   * - Draw 23, bit 9 of the pivot's d alignment shift stuck at 1
     - Caught
     - The shift is used only when q is longer than d in the common scale,
       which needs q above d. The mutant then aligns lambda to zero as well
       as d, so a rebuild that raises its pivot raises it to zero. Only
       nearly equal channels give such a q. Run strong_weak now ends with
       three users with exactly equal channels rebuilt at the earlier edge
       of ``P_max / 511``, outside the range, where a rebuild step on
       subband 13 meets such a q, and the mutant fails the bit-exact check
       of subband 13 (exponent 0xDD against 0xDE).
   * - Draw 28, bit length 12 of the B vector's OR gives 13 in ``exp_b``
     - Caught
     - The largest raw entry of b must be 12 bits long, about 15 bits
       below the usual size. Three more reports of the strong user in run
       strong_weak leave a copy on subband 5 whose strong-user entries are 0
       and -1, and user 2 then joins with a channel in the span of users 0
       and 1 whose Gram column cancels against that copy to a 12-bit b
       (``gram_ratio_channel`` in the vector generator). The mutant doubles b
       and fails the bit-exact check of subband 5.
   * - Draw 94, ``sts_irq`` reset value in the core's flag copy inverted
     - Caught
     - A port check in every run holds ``sts_irq`` low from the second
       ``clk`` edge of a core reset, from the third ``clk`` edge after
       ``presetn`` falls, and after a core reset until ``rpt_ready`` rises.
       The mutant fails every run in the power-on reset. With the core reset
       part switched off, the APB part fails it as well.
   * - Draw 98, ``ajj_bad`` stuck at 0
     - Caught
     - After the three reports in run strong_weak, the strong user's leave
       finds its diagonal entry at 0 on subband 5, at the earlier edge, and is
       discarded. The mutant never discards, waits for a reciprocal of a_jj
       that is never started, and the run fails when the block stays busy.
   * - Draw 103, ``exp_r`` also loaded by the tagged reciprocal
     - Cannot be seen at the ports
     - ``exp_r`` is read only in three phases of a join, report or rebuild
       step (the c normalization, the bound and the corner shift), all after
       that step's own r has arrived. A report's ``1/a_jj`` always arrives
       before its pivot is formed, because t needs it, and the next job's
       ``1/a_jj`` comes only after the update slot has left those phases. A
       leave passes the same phases with a stale ``exp_r``, but neither its
       bound nor its lanes use the corner. A probe in a copy of the RTL that
       flags a read of ``exp_r`` by a join, report or rebuild step after a
       ``1/a_jj`` result found none in the twelve runs (it flags leaves when
       they are not left out), and the mutant gives the same cycle counts as
       the RTL in every run.
   * - Draw 110, case match of ``U_UPD`` stuck at 1 in ``u_read``
     - Cannot be seen at the ports, except in timing
     - The mutant reads the inverse bank in the b, q, cp and c phases as
       well, and captures words that no lane uses. Those reads wait for the
       precoder, so the block is slower: the workload figure rises from
       5,663 to 5,665 cycles and run precoder from 200,427 to 209,382
       cycles, while every result is the same. The specification bounds
       only the mean throughput, which both meet, so no check from it can
       tell the two apart.

Surviving mutants of the gated RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock gates of release 1.4 changed the RTL's text, so the sign-off
command drew new mutants. The draw numbers and the final state below come
from ``make coverage-in-range`` at commit 15954bb, whose RTL is that of release 1.4
(the sign-off command's coverage and mutant checks on the bench without the
listed miss equal_rebuild). That run caught 29 of 30 mutants over all modules
and 18 of 20 in control logic, and left draws 14, 107 and 108. A run at
commit 40fa9ef, before the slot accumulators and the tag delay became
vectors, drew partly other mutants and also left draws 21, 90 and 97; they
are kept in the table. Each of them was made by hand in a copy of the RTL
and run through the twelve bench runs with ``make trace-compare``, and in
every run the port trace equalled release 1.3's.

.. list-table::
   :header-rows: 1
   :widths: 24 18 58

   * - Mutant
     - Status
     - Reason, and the test that answers it
   * - Draw 14, read enable of the upper staging register file stuck at 1
     - Equivalent
     - The same mutant as release 1.3's draw 14. The staging read data is
       captured only in the cycle after a read was enabled (``make
       prove-staging-read``, proved by induction on the sequencer, with the
       failing case ``make prove-staging-read-bad``), and nothing else uses
       it. The write port is unchanged, so both versions capture the same
       word from the same contents. The capture register now has its own
       clock gate, enabled by exactly the capture signal that the proof
       covers. The proof had stopped at elaboration since the gates came in,
       because it did not read the gate wrapper. It now reads the wrapper and
       its own model of the kit's gate cell and turns the sequencer's 16 gates
       into load enables. This holds with ``scan_en`` low, as sign-off holds
       it.
   * - Draw 107, ``exp_r`` also loaded by the tagged reciprocal (draw 106 of the
       earlier draw, 103 of release 1.3)
     - Cannot be seen at the ports
     - ``exp_r`` is read only in three phases of a join, report or rebuild
       step (the c normalization, the bound and the corner shift), all after
       that step's own r has arrived. A report's ``1/a_jj`` always arrives
       before its pivot is formed, because t needs it, and the next job's
       ``1/a_jj`` comes only after the update slot has left those phases. A
       leave passes the same phases with a stale ``exp_r``, but neither its
       bound nor its lanes use the corner. The reciprocal results now sit
       behind a gate that opens on ``recip_valid``, which both loads need
       anyway, so the mutant still adds loads only in the cycles of a
       ``1/a_jj``. A probe in a copy of the RTL compared the mutant's
       ``exp_r`` with the RTL's at each of the 15,036 reads by join, report
       and rebuild steps in the twelve runs and found no difference (it
       flags 1,446 reads by leaves). The vector unit testbench checks
       ``exp_r`` after every reciprocal (``make unit-vector``), and the
       mutant fails it (``make unit-vector-bad``, 201 checks).
   * - Draw 108, ``sn_valid`` inverted in the ``exp_t`` load
     - Caught by the vector unit testbench, not by the bench
     - The scalar normalizer's gate stays open for four cycles after an s or
       t result, and ``sn_is_t`` takes ``res_dest`` in each of them. The
       mutant skips the load of ``exp_t`` in the cycle after the t result and
       makes it in the next clocked cycle instead. The reduce unit holds
       ``res_dest`` and ``res_lane`` between results, so that is the same
       value one cycle late, and ``exp_t`` is read only in ``U_BCS``, after
       ``t_done``. Only a result in the cycle right after the t result
       changes ``sn_is_t`` first, and ``exp_t`` then keeps the previous
       report's value. The update slot tags no beat right after a t beat, so
       only a Gram beat of word 7 can follow it. Of the 1,152 t beats in the
       twelve runs, 958 were followed by an update beat, 65 by no beat and
       129 by a Gram beat of word 0, 2, 5 or 6, never 7. Two of 36 random
       streams of 30 joins, reports and leaves (expected results from the
       reference model, run through the bench in a scratch copy) reached it
       once each. In one the mutant failed the bit-exact check (check 16,
       subband 0, word 3: ``0x00000000fc8f04a8fb9e00c3ff3afd04`` against
       ``0x00000000fc9304a9fb9e00c3ff3afd04``). In
       the other the stale exponent changed no entry. The vector unit
       testbench sends every kind of result in the cycle after a t result
       and checks ``exp_t`` and the t mantissa at ``t_done`` (``make
       unit-vector``). The mutant fails it on every t result with a result in
       the next cycle, and on others where the fields change between results
       (``make unit-vector-bad``, 104 checks). The bench's streams are fixed, so the
       sign-off count keeps this mutant as a survivor.
   * - Draw 21 at commit 40fa9ef, case match of ``U_IAW`` stuck at 1 in the walker's
       ``w_half``
     - Equivalent
     - At four lanes a column group takes one beat, so ``w_half`` is cleared
       at ``U_START`` and is never set. The mutant only writes 0 into it in
       more cycles, and the clock gate plays no part. A probe found the
       mutant's condition true with the walker's gate open outside ``U_IAW``
       in 232,623 cycles of the twelve runs, and no cycle that would set
       ``w_half``. At two lanes the mutant would hold the walker of a report or
       leave on the first half of a group once its ``1/a_jj`` has arrived. A
       two-lane copy of run join_leave passes on the RTL
       and fails with the mutant at cycle 303,324 (``sts_busy`` did not stay
       low), but the bench runs four lanes only. ``make bench-two-lanes``
       runs the bench at two lanes, and ``make bench-two-lanes-bad`` fails a
       copy with this change in run join_leave at that cycle.
   * - Draw 90 at commit 40fa9ef, ``res_u_raw`` stuck at 1 as the condition of the last
       branch of the update summary (``u_or``)
     - Equivalent
     - The update summary's gate opens only on ``res_u_raw``, ``un_last``,
       ``u_raw_clear`` or the core reset, and the branches before the last
       one take the other three. Every clocked cycle that reaches the last
       branch therefore has ``res_u_raw`` set. ``elem_or`` is 0 without
       ``res_u_raw`` as well, so the OR would add nothing even on a free
       clock. A probe found no cycle without ``res_u_raw`` among the 55,206
       clocked loads that reached those branches in the twelve runs.
   * - Draw 97 at commit 40fa9ef, core reset stuck at 1 as the condition of
       ``case (u_state)`` for ``sh_border``
     - Equivalent
     - The mutant also loads ``sh_border`` at a clock edge in ``U_SET3``
       with the core reset asserted. That edge sends the update slot to
       ``U_IDLE``. ``sh_border`` is read only by the border beats of
       ``U_UPD``, which is entered only from ``U_SET3`` with the reset
       released, and there ``sh_border`` is loaded again. The clock gate plays
       no part, because its enable holds in ``U_SET3`` whatever the reset.
       No core reset in the runs fell on ``U_SET3``, and a probe found none
       of the 12,555 border beats after such a load.
