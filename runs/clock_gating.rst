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
