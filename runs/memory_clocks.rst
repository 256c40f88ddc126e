Memory clock chains, clock skew and hold buffers
================================================

Release 1.4's first build (commit e995a5c, sign-off run 10) missed three of
its targets on the clock side: clock skew at SS 51.1 ps against 35, 3,177
hold buffers outside the scan paths against 2,500, and one pin 0.5 ps over
the kit's 320 ps slew limit at SS. This record covers the trials that traced
each to its cause, the changes kept, and the second build of release 1.4.

Every trial below starts from run 10's placement and clock tree: the flow's
stamps go by content, so only the tree stage and what follows ran again
(8 threads, about 7 minutes to the final layout each). The tree builder gives
the same tree in every trial. Figures in the tables are the flow's own:
register clock spread from ``scripts/clock_balance.tcl`` on the database
after the tree stage's hold repair (placement estimates with the flow's
estimate rules, SS, func), memory arrivals from the chain report of the tree
stage, hold buffers of the final layout counted by what their chain of
buffers drives, and setup from the ECO stage's last extraction.

Causes
------

The memory clock step builds a chain of BUFx12f from a net of the free tree
to each memory's clock pins. In run 10 it chose the nearest net whose
arrival, plus 30 ps a buffer, met the registers' mean. Three things went
wrong, found one after the other:

- Source nets clocked registers. Six chains started on four leaf nets, whose
  leaf buffers slowed under the chains' inputs: the latest free registers
  came 50 ps later, and the memories 23 to 66 ps after the target. The
  rebalance that followed evened the free registers out by delaying the
  gated ones, which is the 52.1 ps spread of run 10.
- A chain of one buffer stood beside the memory, so the source net, not the
  buffer, drove the long wire. The first buffer now stands beside the source
  net and the last one a chain's hop short of the memory.
- Weak source drivers. With leaf nets and nets into clock gates excluded
  (t4, t5), the chain step still took the registers below
  ``clknet_7_19__f_clk`` 56 ps later (compared register by register before
  and after the step, flow estimates), and in t5 those below three clock
  gates on ``clknet_leaf_111_clk`` 10 ps later; that net's parent, which a
  BUFx4 with a single load drove, fed a chain. Legalizing the chain buffers
  with every other cell locked (t5) left the 56 ps as it was. With sources
  limited to nets that a buffer of x12 or larger drives (t6 on), the chain
  step moved no register by more than 17.8 ps in t8 (median +4.1 ps; the
  registers below ``clknet_7_19__f_clk`` +17.6 ps). The 56 ps was not traced
  to a single cell. The locked legalization stayed, so that the chain
  buffers, which stand on the source net's nearest cell, move and the tree's
  cells do not, and a chain buffer inside a placement region joins it.

The predictions of 30 ps a buffer were off by up to 64 ps in t3's first
pass, so each chain is measured once built and legalized, and a memory
more than 10 ps off its target gets its chain again with the measured error
added to the prediction, up to four passes; the chain closest to the target
is kept.

The hold buffers followed the memories: they arrived 18 to 44 ps after the
registers' mean in run 10 (sign-off extraction), and hold repair put 1,258
buffers on paths into memory pins. The memories hold their inputs for 50 ps
at every corner, so even at the registers' mean a short path from a pair
register needs one: in t6, with the memories within 14 ps of the mean, 1,090
hold buffers (counted through buffers and inverters) still led to the 1,024
data pins of the inverse memories. Their input
paths had at least 45 ps of setup to spare with the memories late (inverse
memory address pins, sign-off run 10) and their outputs reach registers
with 155 ps of hold to spare, so the chains aim 45 ps ahead of the mean.
Memory clock pins are not in sign-off's clock skew or port skew (its
documentation counts only the registers).

The slew pin was a hold buffer of the ECO stage. The ECO's repairs see a net
that they create with no wire, since extraction has not seen it; the next
extraction gives it its wire, but nothing repairs after it. The ECO now runs
a second round of slew, load and hold repair on the extraction of the first
round's routes (setup is left alone), routes what that round changed, and
extracts again.

Trials
------

.. list-table:: Trials on run 10's placement and tree (flow figures)
   :header-rows: 1

   * - Trial
     - Change (cumulative)
     - Register spread after the tree stage (ps)
     - Memories against the target (ps)
     - Hold buffers to memories / D pins / logic
     - Setup at SS after the ECO (ps)
     - Overflow after the tree
   * - Run 10 (release 1.4, first build)
     - \-
     - 52.1
     - +18 to +44 against the mean (sign-off extraction)
     - 1,258 / 1,196 / 713
     - +16.6
     - 9 tracks
   * - t1
     - chains off nets that clock registers, length by delay, measured and rebuilt; ECO second round
     - 36.3
     - -12 to +10 in the chain report
     - 790 / 1,200 / 447
     - +22.4
     - 12 tracks
   * - t3
     - also off nets that clock gates; shortest chain first; first buffer beside the source
     - 38.4
     - -17 to +36
     - 1,217 / not counted / 529
     - +22.1
     - 20 tracks
   * - t6
     - chain buffers legalized alone and joined to their region; sources driven by x12 and up
     - 26.4
     - -8 to +14
     - 993 / 1,312 / 465
     - +10.1
     - 8 tracks
   * - t7
     - target 25 ps ahead of the mean
     - 23.1
     - -20 to +17
     - 846 / 1,215 / 445
     - +18.0
     - 11 tracks
   * - t8 (kept)
     - target 45 ps ahead of the mean
     - 26.9
     - -8 to +16
     - 565 / 1,166 / 440
     - +22.0
     - 10 tracks

Trials t4 and t5 were stopped after the tree stage once their chain reports
showed the latest register 35 ps later than before the chains (the register
comparison above). A trial of t8 with a further step, a clock buffer of
its own for each input-port register clocked before the mean and short of
22 ps of setup, found no such register and gave the same final layout, so
the step was not kept.

Trial sign-off runs (``signoff run --only parasitics,electrical,slack,clocks``,
clock skew read from the run's table of clock sinks where the clocks check
had not finished):

.. list-table::
   :header-rows: 1

   * - Trial
     - Electrical
     - Setup at SS
     - Hold at FF
     - Clock skew at SS
   * - t3
     - pass; the slew pin's row has nothing under it
     - +24.6 ps
     - +8.2 ps
     - 43.5 ps
   * - t6
     - not read
     - +13.5 ps (``u_ingress.ready_q`` from ``rpt_first``)
     - +9.4 ps
     - 34.8 ps
   * - t8
     - pass; the slew pin's row has nothing under it
     - +26.1 ps (``u_ingress.ready_q``)
     - +11.1 ps
     - 30.8 ps

In t6 ``u_ingress.ready_q`` was clocked 8 ps before the registers' mean, and
its input path starts with the port's hold buffer; the input budget counts
from the mean. Its setup moves with the tree's balance from trial to trial.

Release 1.4, second build
-------------------------

Release 1.4 was built again from a fresh clone of commit cd833f1 with an
empty build folder (sign-off run 11). Its flow gave the same final layout as
trial t8, to the byte of the final DEF, in 9 min 34 s. ``make signoff
SIGNOFF_ARGS="--record -j 10"`` ended SIGNOFF OPEN in 58 min: 24 checks
pass, bench, coverage, mutants and gate-level simulation stay open on the
listed miss ``equal_rebuild``, and every check of the project's own passes,
the equivalence job included (EQUIVALENT).

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 1534 s
   PASS  slack        69 of 69 items passed, 1544 s
   PASS  clocks       18 of 18 items passed, 3020 s
   figures: ... power_mw=119.06 ... setup_slack_ns=0.026059 hold_slack_ns=0.011067 ...
   SIGNOFF OPEN giu (not signed off): 24 passed; open: bench, coverage, mutants, gatesim

.. list-table:: Release 1.4, first and second build
   :header-rows: 1

   * - Figure
     - Target
     - Run 10 (e995a5c)
     - Run 11 (cd833f1)
   * - clock skew at SS (sign-off sinks)
     - at most 35 ps
     - 51.1 ps
     - 30.8 ps
   * - clock skew at TT / FF
     - \-
     - 40.5 / 38.8 ps
     - 34.3 / 36.5 ps
   * - hold buffers outside the scan paths
     - at most 2,500
     - 3,177
     - 2,175
   * - electrical rules
     - kit limits
     - one pin at 320.5 ps
     - met, worst 290.7 ps
   * - setup at SS, func
     - at least +20 ps
     - +22.8 ps
     - +26.1 ps
   * - hold at FF, every mode
     - above 0
     - +6.9 ps
     - +11.1 ps
   * - removal at FF
     - above 0
     - +33.5 ps
     - +37.0 ps
   * - port-register skew at SS
     - at most 45.5 ps
     - 21.6 ps
     - 15.8 ps
   * - clock-pin slew at TT
     - at most 60 ps
     - 33.9 ps
     - 33.7 ps
   * - workload power
     - at most 129.3 mW
     - 118.6 mW
     - 119.1 mW
   * - clock network power
     - \-
     - 4.33 mW
     - 4.67 mW
   * - placed cells
     - at most 95,000
     - 91,841
     - 91,518
   * - scan-path buffers
     - at most 2,000
     - 280
     - 252
   * - global-route overflow after the tree
     - none
     - 9 tracks
     - 10 tracks
   * - IR drop, SLVT share
     - 2.5%, 32%
     - 1.93%, 6.6%
     - 1.93%, 6.9%

The clock network draws 0.34 mW more, with 58 memory chain buffers where
run 10 had 25 and the other tree cells unchanged in number (``make
cell-classes``). Of the 2,175 hold buffers outside the scan paths, 565 lead
to memory inputs (1,258 in run 10), 1,166 to register D pins (1,196) and
438 to logic (713). The memory clock pins arrive 29 to 63 ps ahead of the
registers' mean at SS with sign-off's extraction (``make clock-balance``),
where the chains aimed at 45 ps with placement estimates.
The overflow stays single tracks at places that move from build to build
(pending row ``global_route_overflow``). The staging clock pins have a
70.7 ps edge at SS in the project's clock report (53.1 ps at TT, inside the
60 ps limit, and 42.4 ps in run 10), because a chain of one buffer now
starts at its source net and drives the whole wire to the memory. Not
checked in this build: the correlation of the flow's memory arrivals with
sign-off's beyond ``make clock-balance``.
