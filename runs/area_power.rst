Area and power recovery
=======================

Release 1.1 handed over the layout of sign-off run 7 (commit 6bd8863, built
again from commit eb75b83) with 106,074 placed cells for 78,687 synthesized
ones. This record splits those cells and the workload power by class, finds
the cause of each class that grew beyond what the function needs, and gives
the changes and the result of release 1.2 (sign-off run 8, commit c91d256). The
RTL did not change. The changes were tried on eight trial layouts (trials 1
to 8), built in the working tree on the way to commit 83ad0d9 with eight
threads from the clock tree or the floorplan on. Trial 8 is the layout that
run 8 built again from a fresh clone.

Where the cells and the power went
----------------------------------

``make cell-classes`` sorts every instance of a routed layout into one class
and adds up its area and the sign-off run's power by instance (TT, workload
activity). The clock pins' share of the registers' internal power comes from
a power session of its own on the same layout, with the registers' other pins
held still. Each class total is reconciled with the sign-off figures, and the
target fails where one differs. The memories' 95.3 mW hold 33.6 mW of
estimate from the sign-off limits, which has no split.

.. list-table:: Placed cells, area and workload power by class, run 7 and run 8 (TT, mW)
   :header-rows: 1

   * - Class
     - Cells, run 7
     - Cells, run 8
     - Area, run 7 (um2)
     - Area, run 8 (um2)
     - Power, run 7
     - Power, run 8
   * - Memories (with the estimate)
     - 18
     - 18
     - 23,033
     - 23,033
     - 95.29
     - 95.28
   * - Clock tree, gates, mux, memory buffers
     - 1,450
     - 1,076
     - 306
     - 265
     - 6.09
     - 6.25
   * - Register clock pins
     - (in registers)
     -
     -
     -
     - 10.46
     - 10.50
   * - Registers, without the clock pins
     - 18,768
     - 18,768
     - 6,893
     - 6,908
     - 4.82
     - 4.86
   * - Scan-path buffers and inverters
     - 14,195
     - 177
     - 1,152
     - 13
     - 0.45
     - 0.02
   * - Other hold buffers
     - 2,838
     - 4,093
     - 229
     - 327
     - 0.13
     - 0.16
   * - Repair buffers and inverters
     - 9,921
     - 8,679
     - 790
     - 669
     - 3.86
     - 3.08
   * - Remaining logic and tie cells
     - 58,902
     - 59,505
     - 6,516
     - 6,599
     - 10.06
     - 10.44
   * - Placed cells (without memories)
     - 106,074
     - 92,298
     - 15,886
     - 14,782
     - 35.86
     - 35.29

Run 7's own cells drew 35.9 mW, of which the clock tree and the registers'
clock pins took 16.5 mW. Internal power of the memories is 59.1 mW of the
61.7 mW that their Liberty gives. Leakage is 2.5 mW, and the memories hold
2.32 mW of it. The SLVT cells (12,610) leak 0.161 mW, 6.4% of all leakage and
0.12% of the workload power. Run 8's cells draw 35.3 mW: the scan-path
buffers are nearly gone and the repair buffers fell by 0.78 mW, while the
clock network and the remaining logic drew a little more (Results).

Scan-path buffers
-----------------

The stitching cut the die into strips, one chain each, and ran up and down
each strip with no regard to the clock. ``make scan-groups`` counts the
shifts of the final chains by what the two flops' clock pins share. On the
run 7 layout a shift between flops on one leaf net needed no buffer in most
cases, while a shift between flops of different clock gates needed one or
two, since the tree builder balances gated branches coarsely.

.. code-block:: text

   run 7:  SCAN GROUPS one clock net                 6429 shifts,    801 buffers and inverters
           SCAN GROUPS one clock gate, other nets    4028 shifts,   2061 buffers and inverters
           SCAN GROUPS apart                         8295 shifts,  12313 buffers and inverters
   run 8:  SCAN GROUPS one clock net                17965 shifts,    198 buffers and inverters
           SCAN GROUPS one clock gate, other nets     696 shifts,     54 buffers and inverters
           SCAN GROUPS apart                           91 shifts,     42 buffers and inverters

The chains now follow the clock network (``flow/scan_order.tcl``). A walk
down the clock from ``clk`` takes the flops below each clock gate, and after
the tree the flops below each leaf buffer, one group after the other in order
of distance, and the walk is cut into eight parts of 2,345 flops. The order is
set after the first global placement by clock gate, so that placement keeps
each gate's flops together, and again after the tree by leaf buffer, since
the leaf clusters exist only then. Both stitchings keep the rule that no chain
ends on a synchronizer's first stage.

Hold margin
-----------

The flow repaired hold to 20 ps, with no record behind the figure. ``make
flow-signoff-hold`` times one routed layout (run 7's ECO database) at FF in
every mode three ways: the ECO stage's view as it read its constraints before
its own extraction, the same view with the constraints read after the
extraction, and the sign-off view, which reproduced the sign-off run's hold
figures within 0.001 ps at every endpoint below 60 ps.

.. list-table:: Largest reading of the flow's hold above sign-off's at FF, run 7's layout (ps)
   :header-rows: 1

   * - Mode
     - Worst, flow before
     - Worst, flow after
     - Worst, sign-off
     - Ten worst of each side, before
     - Ten worst of each side, after
     - Every endpoint below 40 ps, after
   * - func
     - +20.05
     - +15.57
     - +16.58
     - 12.75
     - 3.21
     - 5.45
   * - shift
     - +20.05
     - +7.51
     - +7.52
     - 13.76
     - 3.21
     - 5.45
   * - capture
     - +20.05
     - +7.51
     - +7.52
     - 13.76
     - 3.21
     - 5.45

With the constraints read before extraction the port paths read 12 to 14 ps
above sign-off, which the 20 ps margin covered. Read after it, the ten worst
endpoints read at most 3.2 ps above sign-off (a memory write-data pin) and
every endpoint at most 5.5 ps (``u_core.u_vector.inv_capture[6]/SI``). The
reference register that the constraints choose can move a port path by about
3 ps more. ``HOLD_SLACK_MARGIN`` and the ECO's ``GIU_ECO_HOLD_MARGIN`` are
therefore 10 ps. With the flow's own SPEF replaced by sign-off's, no endpoint
read more than 0.73 ps above sign-off, so the rest of the gap is the flow's
extraction.

On run 8's layout the same target reads the flow's view at +12.16 ps in every
mode and sign-off's at +10.53 ps. Over the ten worst endpoints of each side
the flow stands at most 2.24 ps above sign-off, and over every endpoint below
40 ps at most 7.22 ps (``u_chan_bank.gen_macro[3].u_sram.u_macro/ce_in``),
both inside the 10 ps margin.

ECO after extraction
--------------------

The ECO stage now extracts the layout, reads every mode's constraints and
reads the SPEF once more for the test modes' scenes (``flow/eco.tcl``). Its
port budgets therefore count from the same reference register as sign-off's.
On trial 8's layout the flow's last figure read func setup at SS as +35.5 ps,
and sign-off +40.4 ps.

The flow's column is the ECO's view after its repair, rebuilt by
``scripts/flow_signoff.tcl`` with the constraints read after the flow's SPEF
(``SPEF_FIRST=1``, six scenes), which gives the ECO log's +35.4 ps. The
sign-off column is a sign-off run of the same layout (``--only`` slack and
others, trial 8). Where the gap was +19.9 to +21.5 ps on the port paths of
run 7, the flow now reads 2.5 to 6.1 ps below sign-off on every endpoint of
the table, the port paths included.

.. list-table:: Ten worst setup endpoints of each side, func at SS, trial 8 (ps)
   :header-rows: 1

   * - Endpoint
     - Start
     - Flow rank
     - Sign-off rank
     - Flow
     - Sign-off
     - Sign-off minus flow
   * - ``u_ingress.beat_data[23]/D``
     - ``rpt_data[23]``
     - 6
     - 1
     - +36.65
     - +40.37
     - +3.73
   * - ``u_ingress.beat_data[84]/D``
     - ``rpt_data[84]``
     - 4
     - 2
     - +36.34
     - +40.68
     - +4.34
   * - ``u_ingress.beat_data[104]/D``
     - ``rpt_data[104]``
     - 1
     - 3
     - +35.44
     - +40.74
     - +5.30
   * - ``u_ingress.beat_data[27]/D``
     - ``rpt_data[27]``
     - 5
     - 4
     - +36.52
     - +41.63
     - +5.11
   * - ``u_ingress.beat_data[122]/D``
     - ``rpt_data[122]``
     - 9
     - 5
     - +38.28
     - +41.75
     - +3.47
   * - ``u_ingress.beat_data[9]/D``
     - ``rpt_data[9]``
     - 3
     - 6
     - +36.29
     - +41.79
     - +5.50
   * - ``u_ingress.beat_data[42]/D``
     - ``rpt_data[42]``
     - 2
     - 7
     - +36.17
     - +42.29
     - +6.12
   * - ``u_apb.lambda_value[26]/SI``
     - ``scan_in[3]``
     - 22
     - 8
     - +39.87
     - +42.32
     - +2.45
   * - ``u_ingress.beat_data[11]/D``
     - ``rpt_data[11]``
     - 8
     - 9
     - +37.22
     - +42.39
     - +5.17
   * - ``u_ingress.beat_data[45]/D``
     - ``rpt_data[45]``
     - 15
     - 10
     - +39.04
     - +42.64
     - +3.61
   * - ``u_ingress.beat_data[120]/D``
     - ``rpt_data[120]``
     - 10
     - 12
     - +38.49
     - +42.91
     - +4.42
   * - ``u_ingress.ready_q/D``
     - ``rpt_valid``
     - 7
     - 49
     - +37.18
     - +51.49
     - +14.30


``GIU_ECO_SETUP_MARGIN`` is 22 ps: sign-off keeps 20 ps where the flow reads
up to 2 ps above it, which a different draw of the reference register allows.

Clock tree
----------

Ordering the chains by clock gate packed each gate's flops closer, and the
tree builder then filled leaf clusters up to 58 registers in trial 1. A cap
of 30 registers a cluster (trial 2 on) kept them to run 7's size. Two causes of slow edges and spread
were older:

- A channel region holds its members and no other cell, so the builder placed
  the leaf buffers of the inverse pairs' write registers outside it, up to
  60 um away. In trial 1 the leaf net of ``gen_pair[1].pair_wd_q`` spanned
  87 um, and its registers saw 74.6 ps of clock slew at TT against the 60 ps
  limit. Each
  leaf buffer whose registers lie in one region now joins that region at
  their centre (34 buffers).
- Memory buffers could take an earlier memory buffer as their leaf buffer, so
  six memories of the inverse row hung on one feed net, and in trial 2 the
  last one's buffer saw a 192 ps edge at TT. Memory buffers are no longer candidates.

.. list-table:: Clock tree of run 7 and trial 8
   :header-rows: 1

   * - Figure
     - Run 7
     - Trial 8
   * - Tree buffers and inverters, without the memory buffers (``make cell-classes``)
     - 1,353
     - 979
   * - Worst clock-pin slew at TT, own report
     - 42.9 ps
     - 49.2 ps (``u_staging.u_low.u_macro/wclk``)
   * - Register clock arrival at SS, sign-off, least to most
     - 376.0 to 421.3 ps
     - 325.1 to 391.4 ps
   * - The same, 1st to 99th percentile
     - 380.7 to 407.5 ps
     - 328.5 to 384.7 ps
   * - Sign-off clock skew
     - 45.3 ps
     - 66.3 ps
   * - Memory clock pins against the mean at SS, own report
     - -10.5 to +39.6 ps
     - -13.5 to +58.4 ps

The tree is 40 ps faster than run 7's, but its registers spread twice as
wide, in the gated and the free branches alike (trial 8: free 325.1 to
391.4 ps, gated 329.7 to 379.9 ps at SS), against the builder's 25 ps bound.
The cause of that spread was not found. The hold buffers that remain sit
mostly on functional paths, and the wider spread is the likely reason why
they did not fall with the margin. A session on trial 8's database, outside the
project's scripts, followed each hold buffer to the first load past the hold
buffers:

.. code-block:: text

   4,236 hold buffers in all
   1901 logic   1499 register D   576 memory inputs   140 scan inputs   113 output ports

Two other ways of clocking the far memories of the inverse row were tried
and not kept. A buffer beside the leaf buffer, driving the 115 um to the
memory, left 107 ps of slew at the memory pin at TT (trial 6). A chain of
buffers at most 40 um apart met the slew but clocked the last memory 121 ps
after the mean at SS (trial 7).

Threshold voltages
------------------

The SLVT cells leak 0.161 mW of the 131.1 mW. Swapping every one of them
could save at most that, a tenth of the cut that the power target asks, so no
swap stage was added. Run 8's cells leak 0.136 mW in all.

Global-route overflow
---------------------

Before the tree the chains order each clock gate's flops together, and the
placement around the staging pair changed with it. The first global route
after the tree then overflowed by 232 to 256 tracks in trials 1 to 5, against run 7's 30. Of
trial 4's 243 tracks, 234 lay on M6 and 173 over the two staging
register files, at the columns next to their pins. M6 is the only horizontal
layer over a macro, and across each 33.6 um tall register file pass the 128
write-data bits from the ingress registers at the west edge and the 128
read-data bits to the vector registers in the east, with their hold and
repair buffers. The rest lay in the strip between the inverse read band and
the notch, where run 7's overflow stood.

.. list-table:: Attempts at the overflow, first global route after the tree
   :header-rows: 1

   * - Attempt
     - Database
     - Overflow (tracks)
     - Kept
   * - None (the common 25% reserve on every layer)
     - trial 4
     - 243
     - no
   * - 5% more capacity taken from M6 over the two register files (``set_global_routing_region_adjustment`` only removes capacity)
     - trial 4's tree
     - 642
     - no
   * - M6 reserve 15% (``GIU_M6_ADJUSTMENT``)
     - trial 4's tree, then trial 8
     - 107, then 85
     - yes
   * - M6 reserve 5%
     - trial 8's tree
     - 67
     - no, its detailed routing was not tried

The row ``global_route_overflow`` keeps run 8's 85 tracks (78 on M6, 67 of
them over the staging pair). Detailed routing leaves no marker that sign-off
counts. Zero overflow needs less traffic over the staging pair than its 256
data bits, which the floorplan fixes.

Results
-------

.. list-table:: Release 1.2 targets, run 7 against run 8
   :header-rows: 1

   * - Figure
     - Target
     - Run 7
     - Run 8
     - Met
   * - Scan-path buffers and inverters (``make scan-view``)
     - at most 2,000
     - 15,238
     - 340
     - yes
   * - Placed cells
     - at most 95,000
     - 106,074
     - 92,298
     - yes
   * - Workload power
     - at most 129.3 mW
     - 131.1 mW
     - 130.6 mW
     - no
   * - Power outside the memories
     - at most 34.0 mW
     - 35.9 mW
     - 35.3 mW
     - no
   * - Global-route overflow after the tree
     - none
     - 30 tracks
     - 85 tracks
     - no
   * - Setup, func at SS
     - at least +20 ps
     - +28.2 ps
     - +40.4 ps
     - yes
   * - Hold at FF, func / shift / capture
     - above 0
     - +16.6 / +7.5 / +7.5 ps
     - +10.5 / +10.5 / +10.5 ps
     - yes
   * - Removal at FF
     - above 0
     - +13.9 ps
     - +32.4 ps
     - yes

Other figures that moved: cell area fell from 15,886 to 14,782 um2 and wire
length from 1.129 to 1.081 m, with the buffers that went. The SLVT share fell
from 11.9% to 8.8% (8,102 cells), mostly among the repair buffers (2,526
fewer SLVT cells named by setup repair). The tree is faster and wider (Clock tree above). Setup at TT and FF rose
to +137.4 and +182.6 ps, hold in func at SS and TT fell to +24.1 and +16.5 ps
with the lower margin, and the ``scan_in`` hold and reset removal margins rose
to +27.0 and +32.4 ps. The rtl check leaves 1,201 registers to its random
runs, against 1,198 in the release 1.1 run of run 7's layout. IR drop stayed
at 1.92%. Every other figure stayed inside its limit.

Power missed its target. The scan-path and repair buffers that went saved
1.21 mW, while the clock network (+0.15 mW), the registers (+0.08), the hold
buffers (+0.03) and the remaining logic (+0.37, 603 more cells from setup
repair) drew 0.64 mW more. Three further ways were tried or bounded:

- Power recovery by the repair tool in the ECO stage, all spare slack above
  the 22 ps setup margin (``repair_timing -recover_power 100``), in the ECO of
  a ninth trial and again in a session of its own on trial 8's ECO database:
  it changed no cell, and was not kept.
- A threshold swap of the SLVT cells can save at most their leakage, 0.11 mW
  in run 8.
- The clock network and the registers' clock pins draw 16.7 mW of the
  35.3 mW. They follow from 18,768 registers clocked at 1.1 GHz under the
  RTL's clock gates, and the RTL is frozen.

The row ``workload_power`` holds the figure. Global-route overflow stays in
its row with 85 tracks (Global-route overflow above).

What was not checked
--------------------

The setup table compares
the flow's view with a sign-off run of trial 8, which run 8 repeated. The
hand-off views were not correlated again with the flat netlist. The cause of
the wider clock spread was not found, and the hold buffers were followed to
their loads in a session outside the project's scripts.

Release 1.2 run
---------------

Release 1.2 is commit c91d256. From a fresh clone with an empty build folder
these commands were run, the hand-off and the release run side by side:

.. list-table::
   :header-rows: 1

   * - Command
     - Verdict
     - Time
   * - ``make signoff SIGNOFF_ARGS="--record -j 10"``
     - SIGNOFF OPEN, 24 checks pass, with bench, coverage, mutants and
       gatesim open on the listed miss ``equal_rebuild``; 14 figures written
       to ``runs/signoff.csv``; every own check passes, and the equivalence
       job proves the final netlist equal to the RTL
     - 64 min 21 s
   * - ``make handoff``
     - every view written, all 28 read-back checks pass
     - 49 min 13 s
   * - ``make handoff-check-bad`` and the six ``check-*-bad`` cases
     - every broken view and input fails as it must
     - 2 min
   * - ``make equivalence-final-bad-control``
     - the inverted ``sts_busy`` output of the final netlist ends NOT-EQUIVALENT
       (exit 1) with a difference found at ``sts_busy``, so the target passes
     - 2 min 40 s
   * - ``signoff run signoff/giu.toml --release -j 10 --out build/signoff/release``
     - SIGNOFF FAIL: 25 checks pass; bench and gatesim fail and coverage and
       mutants cannot run, all on run ``equal_rebuild``
     - 50 min 36 s

The first attempt, on commit a28232d, was stopped in its sign-off run: the
crossing entry from the APB registers to ``scan_out`` matched no crossing,
because no chain ends on an APB register any more, and the crossings check
failed on it. Commit c91d256 drops the entry, and the release was made again
from it. Its flow gave the same ECO figures and global route as trial 8.
