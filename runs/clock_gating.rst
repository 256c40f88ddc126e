Clock gating throughout the datapath
====================================

Release 1.3 gated 10,241 of the 18,256 registers on ``clk``. Under the
workload its gates stopped 55.0% of the register clock-pin edges on ``clk``,
and the lanes, reduce, reciprocal, sequencer and drift monitor, which have no
gate, drew 8.6 of the 10.5 mW at the register clock pins (``make
cell-classes`` on release 1.3, clock gating table). This record covers the
gating plan, its predictions, and the release that carries it.

Plan and prediction
-------------------

We read the load condition of every ungated group from the RTL of release
1.3 and measured the duty of each proposed enable over the whole workload run
of the testbench (``+test=workload``, 178,513 cycles, reset included), with a
monitor module beside the testbench. The monitor also kept a shadow copy of
each group that loaded only when the proposed enable was true, and compared
it with the real registers in every cycle (in every cycle in which a reader
takes the group, for the groups that load in every cycle today). All twelve
testbench runs gave no difference, and a planted wrong enable gave hundreds.
The predicted saving of a group is its register clock-pin power in release
1.3 (``make cell-classes``, the register clock-pin table) times one less its
enable's duty. A gate's own clock pin is taken as two flops, about 2.6 uW.

.. list-table:: Prediction by unit (release 1.3 registers on ``clk``)
   :header-rows: 1

   * - Unit
     - Registers
     - Ungated in 1.3
     - To gate
     - Left ungated
     - New gates
     - Main duties
     - Clock-pin mW in 1.3
     - Predicted saving mW
   * - lanes (4)
     - 3,724
     - 3,724
     - 3,720
     - 4
     - 52
     - beat 93.7%, first 31.2%, slot 0 38.4%, slot 1 55.3%
     - 4.761
     - 1.545
   * - reciprocal
     - 351
     - 351
     - 344
     - 7
     - 7
     - 0.6%
     - 0.470
     - 0.458
   * - drift monitor
     - 336
     - 336
     - 336
     - 0
     - 2
     - 0.08%, 0.8%
     - 0.449
     - 0.448
   * - reduce
     - 1,229
     - 1,229
     - 1,213
     - 16
     - 16
     - tag 31.2%, write 18.0%, pivot 0.4%
     - 1.535
     - 1.381
   * - sequencer
     - 1,075
     - 1,075
     - 907
     - 168
     - 16
     - 0.7% to 86.1%
     - 1.402
     - 1.082
   * - vector unit
     - 8,063
     - 1,023
     - 1,000
     - 23
     - 8
     - 0.6% to 8.8%
     - 1.448
     - 1.218
   * - APB (``clk`` side)
     - 465
     - 76
     - 40
     - 36
     - 2
     - 0.03%
     - 0.102
     - 0.053
   * - ingress
     - 205
     - 77
     - 73
     - 4
     - 2
     - 7.0%, 3.3%
     - 0.102
     - 0.088
   * - inverse bank
     - 2,801
     - 117
     - 106
     - 11
     - 4
     - 1.2% to 33.6%
     - 0.234
     - 0.118
   * - channel bank, core reset synchronizer
     - 7
     - 7
     - 0
     - 7
     - 0
     -
     - 0.009
     - 0
   * - all
     - 18,256
     - 8,015
     - 7,739
     - 276
     - 109
     -
     - 10.512
     - 6.391

The 109 gates cost about 0.28 mW at two flops each, and the 23 new valid
registers about 0.03 mW, so the net prediction is about 6.1 mW of the
10.5 mW at the register clock pins. The lanes issue a beat in 93.7% of the
workload's cycles, so a plain valid gate would save only 0.30 mW there. Most
of their saving comes from the addend path, which loads only on a ``first``
beat, from one gate for each slot's accumulator, and from the operand
registers that a lane word selects. The clock tree below the gates, which the
register table does not count, saves more on top.

RTL
---

The gates went into the RTL as planned after the review, with the review's
fixes: ``u_wait`` resets to 10 and ``g_inflight`` stays on the free clock, so
109 gates hold 7,739 registers. Every group keeps its own load condition
behind its gate. Two places needed more than a gate:

- Synthesis refuses an array word written under two clocks, so each lane's
  slot accumulator is written from its own block with a constant index. The
  sum is still one add that reads ``acc_re[s4_slot]``, and the write keeps
  the condition ``stage_valid[5]`` and the slot, so a slot gate held open
  still gives the release's values (the alignment stage now holds its last
  term over idle cycles).
- The sequencer's ``accepted`` quarters each write their own 64 bits through
  a mask instead of an indexed write.

.. list-table:: Synthesis, release 1.3 against the gated RTL
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Gated RTL
   * - Cells
     - 78,687
     - 79,220
   * - Cell area (um2)
     - 12,087.0
     - 12,171.6
   * - Registers
     - 18,768
     - 18,791
   * - Clock gates
     - 78
     - 187

These checks were run on the gated RTL:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make trace-compare``: the twelve bench runs against release 1.3's
       RTL, port by port and cycle by cycle
     - all 12 alike (35 s); ``equal_rebuild`` fails its own check in both
       versions, in the same cycle
   * - sign-off design and bench checks (the bench in the other simulator)
     - design passes, bench passes but for the listed miss ``equal_rebuild``,
       throughput 5,663 cycles
   * - ``make check-xstate``
     - no unknown control output after reset
   * - unit testbenches of the lanes, reciprocal and reduce
     - pass; ``make unit-reduce-bad`` drops the reset term from the copy LMAX
       gate and fails on the LMAX of the job after a reset between two words

Enable faults
~~~~~~~~~~~~~

``make enable-faults`` held the enable of each of the 82 ``giu_icg``
instance texts (187 gates, a generate loop counting once) at 1 and at 0 in a
copy of the RTL of commit 15954bb, whose RTL is release 1.4's, and ran the
twelve bench runs on each copy (28 minutes at four copies a time):

.. code-block:: text

   ENABLE FAULTS PASS: 82 instance texts, held on 69 equal, 13 caught and 0 different,
   held off 82 caught and 0 survived, 0 not run, in 28 min 13 s

Held at 1, every new gate gives the same ports as the RTL in every run, so
each of those mutants only costs power and is equivalent. The 13 caught held
on are gates of release 1.3 that are their group's only load enable (the
vector unit's entry gates, the inverse bank's head and pair gates, the APB
register gates), so a run fails when they are held open. Data outputs are
compared only where the interface gives them meaning, since the precoder
response gate held open changes ``pc_rsp_data`` while ``pc_rsp_valid`` is
low. Held at 0, every gate is caught by a bench run except the reciprocal's
held operand, which no run loads and the reciprocal's unit testbench
catches. A first run on release 1.3's RTL (20 instance texts) reported 14
gates as different held on, because it then asked every gate held open to
keep the ports unchanged. ``make enable-faults-bad`` plants a gate that changes a scan
output and one whose word nothing reads, and passes only when both are
reported.

Layout
------

The gated RTL went through the flow of release 1.3 first, and then with the
overflow changes of the record Overflow after the clock tree (trials with
eight threads, from synthesis to the final layout in 11 minutes each). Three
faults showed in those trials and in a sign-off run of the second one, each
fixed before the release:

- The sign-off rtl check stopped reading the RTL (``ERROR rtl``), because an
  array whose words are written under different gated clocks (the lanes'
  slot accumulators and the reduce unit's tag delay) reads as a memory with
  several write clocks. The words became slices of one vector.
- Timing repair at placement had put an inverter pair on ``scan_out[7]``, and
  the scan stitch, which walked back only through buffers, joined the port to
  the last flop's functional output. Sign-off's electrical check failed on a
  port without a buffer. The stitch now walks through inverters as well.
- With nearly every register behind a gate, few leaf buffers of the free
  tree drive registers. The memory clock step, which fed each memory's
  buffer from the input net of the nearest such leaf buffer, put six inverse
  memories on one feed net about 100 um long. The memories came up to 190 ps
  late at SS, the free registers on those nets up to 150 ps late, and
  sign-off's port skew check failed at ``u_inv_bank.pc_rsp_valid`` (533 ps
  against a mean of 380 ps at SS, 153 ps over the mean where 45 ps is
  allowed). Each memory now gets a chain of BUFx12f, one every 60 um at most,
  from the nearest free-tree net whose edge arrives as many buffers ahead of
  the registers' mean, and the first buffer stands beside that net so that
  the long wires hang on the chain's own buffers. A first try that only
  limited each feed net to two memories spread them, but left the farthest
  inverse memories 100 to 200 um from their feed net.

.. list-table:: Memory clock pins against the registers' mean after the tree's hold repair (flow estimates, ps)
   :header-rows: 1

   * - Memory clock step
     - Memories
     - Free registers, latest
   * - Nearest leaf buffer (release 1.3's step)
     - +22 to +216 (inverse memories 2 to 7 on one net)
     - +191
   * - Chains from a net at the right arrival
     - +10 to +44
     - +33

The gates stay beside their registers: ``make clock-balance`` on the trial
layout put the median gate 2.3 um from the centre of its registers and the
farthest, a vector entry gate of 128 registers, 33.5 um away (release 1.3:
3.2 and 38.0 um). The chains follow the tree, with 17,532 of the 18,783
shifts between neighbours on one leaf net and 1,032 between neighbours under
one gate (release 1.3: 17,973 and 678 of 18,760).

Release 1.4
-----------

This section covers release 1.4's first build. The release was built again
from commit cd833f1 (sign-off run 11), with the memory clock and ECO changes
of the record Memory clock chains, clock skew and hold buffers, which holds
its figures.

The first build is commit e995a5c, built from a fresh clone with an empty build
folder (sign-off run 10). A first build of commit 3fbeee2 failed sign-off's
electrical check on one pin (a hold buffer into two inverse memories' data
pins, 321.3 ps of slew against the kit's 320 ps at SS) and was stopped.
Commit e995a5c gave the ECO stage's slew repair a 5% margin, which did not
reach that net: the flow's extraction gives it no wire at all (152 ps of
slew in the ECO stage's view, 9.7 fF of wire at sign-off), and run 10 fails
on the same kind of pin by 0.5 ps. A trial that repaired slew once more on
global-route estimates after the ECO's repairs reached it, but took hold at
FF to -1.7 ps, and was not kept.

.. code-block:: text

   FAIL  electrical   16 of 19 items passed
         fail slew/func/SS: 1 pins over; worst hold23431/Y 0.3205 ns (at most 0.32)
   PASS  clocks       18 of 18 items passed
   PASS  rtl          7 of 7 items passed
   SIGNOFF FAIL giu (not signed off): 23 passed; failed: electrical; open: bench, coverage, mutants, gatesim

   GATED SHARE PASS: 17980 of 18279 registers on clk behind a clock gate (98.36%, at least 90%), 299 on the free clock

.. list-table:: Register clock-pin power on ``clk`` by unit under the workload (``make cell-classes``, mW)
   :header-rows: 1

   * - Unit
     - Release 1.3
     - Release 1.4
     - Saving
     - Predicted
   * - lanes (4)
     - 4.761
     - 3.159
     - 1.602
     - 1.545
   * - reciprocal
     - 0.470
     - 0.012
     - 0.458
     - 0.458
   * - drift monitor
     - 0.449
     - 0.003
     - 0.446
     - 0.448
   * - reduce
     - 1.535
     - 0.154
     - 1.381
     - 1.381
   * - sequencer
     - 1.402
     - 0.317
     - 1.086
     - 1.082
   * - vector unit
     - 1.448
     - 0.229
     - 1.219
     - 1.218
   * - APB, ingress, inverse bank
     - 0.438
     - 0.177
     - 0.261
     - 0.259
   * - all on ``clk``
     - 10.512
     - 4.060
     - 6.452
     - 6.391

Every unit's measured saving lies within 4% of its prediction (the lanes
saved 0.06 mW more), so none differs by more than a fifth. The whole block draws 118.6 mW
under the workload against 129.5 mW in release 1.3. Besides the register
clock pins, the clock network fell from 5.6 to 4.3 mW, and the gated flops no
longer switch their internal nodes in idle cycles.

.. list-table:: Release 1.4 targets, run 9 against run 10
   :header-rows: 1

   * - Figure
     - Target
     - Run 9
     - Run 10
   * - registers on ``clk`` behind a gate
     - at least 90%
     - 56.1%
     - 98.4%
   * - workload power
     - at most 129.3 mW
     - 129.5 mW
     - 118.6 mW
   * - global-route overflow after the tree
     - none
     - 33 tracks
     - 9 tracks, missed
   * - bench port traces against release 1.3
     - equal
     - equal (same RTL)
     - equal in all 12 runs
   * - setup at SS, func
     - at least +20 ps
     - +26.9 ps
     - +22.8 ps
   * - hold at FF, every mode
     - above 0
     - +12.0 ps
     - +6.9 ps
   * - removal at FF
     - above 0
     - +31.9 ps
     - +33.5 ps
   * - clock skew at SS
     - at most 35 ps
     - 27.9 ps
     - 51.1 ps, missed
   * - hold buffers outside the scan paths
     - at most 2,500
     - 1,613
     - 3,177, missed
   * - scan-path buffers
     - at most 2,000
     - 224
     - 280
   * - placed cells
     - at most 95,000
     - 88,283
     - 91,841
   * - IR drop
     - at most 2.5%
     - 1.93%
     - 1.93%
   * - SLVT share
     - at most 32%
     - 9.3%
     - 6.6%
   * - clock-pin slew at TT
     - at most 60 ps
     - 37.2 ps
     - 33.9 ps
   * - coverage, lines and branches
     - at least 90%
     - 98.3%, 96.7%
     - 98.1%, 95.2%
   * - mutants, all and control
     - at least 85%, 70%
     - 97%, 90%
     - 97%, 90%

Why the figures moved:

- Skew. The tree builder left 24.0 ps between the registers (``make
  clock-balance``, flow estimates, after the tree). The memory clock chains
  that followed took the latest free registers 50 ps later, because some
  chains start on leaf nets that clock free registers as well, and the
  rebalance that evened them out widened the gated branches, to 52.1 ps
  after the tree stage. At sign-off the earliest pins are the sequencer's
  update control group behind its own gate (342.6 ps) and the latest the
  free sequencer walker and issue registers and the lanes' stage valids
  (393.7 ps). Keeping the chains off leaf nets that clock registers is the
  next change; it was found after the release build and not tried.
- Hold buffers. With the memory clocks 18 to 44 ps after the registers' mean
  and the wider spread, hold repair added buffers into the memories (1,258,
  696 in run 9) and between registers (1,196 into D pins, 619 in run 9).
  The tree stage kept 768 for the test modes (46 in run 9).
- Setup fell to +22.8 ps on the same report path into ``u_ingress.ready_q``
  (from ``rpt_first``), hold to +6.9 ps at a pair register into an inverse
  memory's data pin, both inside their margins.
- Placed cells rose by 3,558: 1,618 more hold buffers and 1,125 more cells
  from synthesis, the 109 clock gates among them. Cell area stayed at
  14,329 um2 (14,332 in run 9), and the SLVT share fell to 6.6%.

Not checked in this release: the clock skew fix named above, and a
two-lane build of the gated RTL. Both were taken up after it: the skew in
the record Memory clock chains, clock skew and hold buffers, and the two
lanes below.

Two lanes
---------

We simulated the gated RTL at two lanes after release 1.4's first build,
with ``LANES = 2`` set in a copy of the RTL, all twelve bench runs with seed
1, beside the same runs at four lanes and at two lanes on release 1.3's RTL
(commit cf3d4d6). Eleven runs pass at two lanes. The workload gives 10,990
cycles a report (5,663 at four lanes) and join_leave takes 203,063 cycles
(120,918). Run equal_rebuild fails at both widths with the same five checks
outside the tolerance, as in its pending row. The gated and the ungated RTL
give the same output ports in every cycle of all twelve two-lane runs
(``make trace-compare``'s comparison on two-lane traces). ``make
bench-two-lanes`` repeats the eleven runs in under a minute. The two-lane
workload uses 85% of the bench's 400,000-cycle limit. Not run at two lanes:
the sign-off command's simulator, other seeds, a two-lane netlist, coverage,
mutants and the enable faults; the 12,000-cycle two-lane throughput is
printed, not checked.
