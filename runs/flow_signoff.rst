Flow timer against sign-off
===========================

On the layout of the seventh sign-off run (commit 6bd8863) the flow's last
timing figure, the ECO stage's log line after its own repair, read functional
setup at the slow corner as +6.6 ps. The sign-off command read +28.2 ps on the
same layout. On the sixth run the sign-off figure had been 6.7 ps below the
flow's, and the ECO stage's setup margin (``GIU_ECO_SETUP_MARGIN``, 10 ps) was
set for that gap. This record times one routed layout in both ways, endpoint by
endpoint, and changes one input of the timing session at a time.

The final layout is the ECO's own. ``5_route.odb`` and ``6_1_fill.odb`` are
copies of ``5_4_eco.odb``, and ``6_final.def`` differs from ``5_4_eco.def`` only
by the 1,394 reserved-track routing blockages that the final stage deletes.
The final report stage times nothing (it falls back to global-route estimates,
and ``SKIP_REPORT_METRICS`` is set), so the ECO log is the flow's last figure:

.. code-block:: text

   [INFO FLW-0982] Routed layout, extracted parasitics, scene slow: setup -2.9 ps, hold 38.9 ps
   [INFO FLW-0982] After the ECO, extracted parasitics, scene slow: setup 6.6 ps, hold 42.4 ps
   [INFO FLW-0982] After the ECO, extracted parasitics, scene shift_fast: setup 6409.4 ps, hold 20.0 ps

Cause
-----

Most of the gap lies in the port budgets' reference pin. The constraints name
the register whose clock arrival lies nearest the mean arrival
(``at_mean_arrival``), and a port path's launch is that one register's late
arrival for setup and its early arrival for hold. The ECO stage
(``flow/eco.tcl``) reads the constraints of its three modes before it
extracts the layout, when the timer has no wire parasitics yet, and picks the
pin over both corners at once. About 2,000 registers lie within 1 ps of the
mean without wires at SS. The one picked, ``u_core.u_vector.gen_bank[3].g0_group[0]``,
arrives 14.7 ps after the mean once the layout is extracted. The sign-off
command reads its SPEF before the constraints and picks
``u_core.u_vector.gen_hbuf[5].hbuf_word_reg[44]``, which lies on the mean.

.. list-table:: Reference pin of ``clk`` at SS, arrival in the flow's timer with the ECO's own extraction (ps)
   :header-rows: 1

   * - Reference pin
     - Chosen by
     - Early
     - Late
     - Against the mean of 395.0
   * - ``gen_bank[3].g0_group[0]``
     - the ECO stage
     - 377.5
     - 441.9
     - +14.7 (middle of early and late)
   * - ``gen_hbuf[5].hbuf_word_reg[44]``
     - the sign-off command
     - 366.9
     - 423.1
     - 0.0

Every port path on ``clk`` thus launched 18.8 ps late in the ECO's view. Its
setup repair chased ``rpt_valid`` to ``u_ingress.ready_q``, a path that
sign-off reads at +28.2 ps. Internal paths part for two smaller reasons, and
always the same way: the flow's own extraction gives 8.7% more capacitance than
the sign-off command's (191.4 against 176.1 pF in all, with the same rules
file, the sign-off command also setting via resistances), and the flow's timer
times one ``AO32x1`` stage on the path into ``u_core.u_seq.w_rem[12]`` 3.5 ps
slower than openroad does with the same SPEF, load and slew. Both make the flow read low.

Endpoints
---------

The flow's column is the ECO's view rebuilt in the flow's timer (both corners,
the three modes, constraints read before its own SPEF), which reproduces the
log's +6.64 ps. The sign-off column is the sign-off run's own
``timing/func/SS`` figures, which a session of the script in openroad
reproduced to the hundredth.

.. list-table:: Ten worst setup endpoints of each side, func at SS (ps)
   :header-rows: 1

   * - Endpoint
     - Start
     - Flow rank
     - Sign-off rank
     - Flow slack
     - Sign-off slack
     - Sign-off minus flow
   * - ``u_ingress.ready_q/D``
     - ``rpt_valid``
     - 1
     - 1
     - +6.64
     - +28.16
     - +21.52
   * - ``u_apb.apb_prdata[17]/SI``
     - ``scan_in[1]``
     - 2
     - 2
     - +13.68
     - +34.53
     - +20.85
   * - ``u_apb.apb_prdata[9]/SI``
     - ``scan_in[0]``
     - 3
     - 6
     - +23.51
     - +44.35
     - +20.84
   * - ``u_core.u_seq.w_row[1]/D``
     - ``u_core.u_seq.h_s[3]``
     - 4
     - 4
     - +29.24
     - +36.94
     - +7.70
   * - ``u_core.u_seq.w_row[3]/D``
     - ``u_core.u_seq.h_s[3]``
     - 5
     - 3
     - +33.39
     - +36.85
     - +3.46
   * - ``u_core.u_seq.w_rem[12]/D``
     - ``u_core.u_seq.h_s[3]``
     - 6
     - 9
     - +34.22
     - +46.16
     - +11.94
   * - ``u_core.u_seq.w_rem[10]/D``
     - ``u_core.u_seq.h_s[3]``
     - 7
     - 5
     - +34.82
     - +42.34
     - +7.52
   * - ``u_ingress.after_last/D``
     - ``rpt_last``
     - 8
     - below 12
     - +36.81
     - +56.72
     - +19.91
   * - ``u_core.u_recip.p_high[22]/D``
     - ``u_core.u_recip.s1_seed[9]``
     - 9
     - 7
     - +38.69
     - +44.38
     - +5.69
   * - ``u_core.u_recip.p_high[21]/D``
     - ``u_core.u_recip.s1_seed[9]``
     - 10
     - 8
     - +38.87
     - +45.73
     - +6.86
   * - ``u_core.u_seq.w_row[0]/D``
     - ``u_core.u_seq.h_s[3]``
     - 11
     - 10
     - +42.49
     - +47.74
     - +5.25

Register names drop the synthesis suffix (``$_SDFF_PP0_`` and the like). The
two ``scan_in`` paths are crossings into the APB domain, bounded by
``set_max_delay -ignore_clock_latency``, yet their input delay still counts
from the reference pin, so they move with it.

.. list-table:: How each side times the layout
   :header-rows: 1

   * - Input
     - Flow (ECO stage)
     - Sign-off
   * - Timer
     - the flow's timer
     - openroad 26Q2, one corner a session
   * - Layout
     - ``5_4_eco.odb``
     - ``layout/final.odb``, read from ``6_final.def``
   * - Libraries
     - SS and FF NLDM loaded together, platform flop libraries
     - SS only; flop libraries with the clock gates' ``when`` conditions taken out
   * - Modes and scenes
     - func, shift and capture, each at slow and fast (six scenes)
     - func alone
   * - Constraints
     - ``constraints/giu_func.sdc``, ``scan_en`` held at 0
     - the same
   * - Parasitics
     - its own extraction after the repair (``5_4_eco_after.spef``), 191.4 pF
     - the sign-off command's extraction (``parasitics/SS.spef``, equal to TT and FF), 176.1 pF
   * - Order
     - constraints first, without wires, then the SPEF
     - SPEF, constraints, SPEF again
   * - Reference pin of ``clk``
     - ``gen_bank[3].g0_group[0]``
     - ``gen_hbuf[5].hbuf_word_reg[44]``
   * - Derates and uncertainty
     - 5% early and late on cells and nets, 10% on the memories, 30 ps setup and 8 ps hold
     - the same
   * - Clocks
     - propagated
     - propagated
   * - Recovery and removal
     - timed
     - timed

The flow's own constraints (``flow/giu.sdc``, ``scan_en`` left free) serve the
stages up to routing, not the ECO. Read in the sign-off session in place of the
func constraints, they leave all eleven endpoints as they are and add
``scan_en`` paths to scan-enable pins, worst +26.27 ps at
``u_apb.apb_prdata[13]/SE``, which sign-off does not time in func mode. The
sign-off command's flop libraries changed nothing on these paths.

Decomposition
-------------

Each column changes one input against the column before it. Columns A to E run
in the flow's timer on ``5_4_eco.odb``, column F in openroad on the sign-off
command's layout.

.. list-table:: Setup slack at SS, one change at a time (ps)
   :header-rows: 1

   * - Endpoint
     - A: ECO view
     - B: constraints after the SPEF
     - C: one corner, func only
     - D: sign-off SPEF
     - E: sign-off flop libraries
     - F: openroad (sign-off)
   * - ``ready_q``
     - 6.64
     - 22.92
     - 25.45
     - 26.18
     - 26.18
     - 28.16
   * - ``apb_prdata[17]/SI``
     - 13.68
     - 29.97
     - 32.50
     - 33.39
     - 33.39
     - 34.53
   * - ``apb_prdata[9]/SI``
     - 23.51
     - 39.79
     - 42.32
     - 43.19
     - 43.19
     - 44.35
   * - ``after_last``
     - 36.81
     - 53.09
     - 55.62
     - 55.53
     - 55.53
     - 56.72
   * - ``w_row[1]``
     - 29.24
     - 29.24
     - 29.24
     - 34.22
     - 34.22
     - 36.94
   * - ``w_row[3]``
     - 33.39
     - 33.39
     - 33.39
     - 36.84
     - 36.84
     - 36.85
   * - ``w_rem[12]``
     - 34.22
     - 34.22
     - 34.22
     - 42.24
     - 42.24
     - 46.16
   * - ``w_rem[10]``
     - 34.82
     - 34.82
     - 34.82
     - 39.42
     - 39.42
     - 42.34
   * - ``p_high[22]``
     - 38.69
     - 38.69
     - 38.69
     - 44.35
     - 44.35
     - 44.38
   * - ``p_high[21]``
     - 38.87
     - 38.87
     - 38.87
     - 45.45
     - 45.45
     - 45.73
   * - ``w_row[0]``
     - 42.49
     - 42.49
     - 42.49
     - 47.70
     - 47.70
     - 47.74

.. list-table:: Contributions, sign-off minus flow (ps)
   :header-rows: 1

   * - Step
     - Port paths (four)
     - Internal paths (seven)
   * - A to B: reference pin chosen with the extracted layout
     - +16.28 each
     - 0
   * - B to C: reference pin chosen at one corner
     - +2.53 each
     - 0
   * - C to D: sign-off's extraction
     - -0.09 to +0.89
     - +3.45 to +8.02
   * - D to E: sign-off's flop libraries
     - 0
     - 0
   * - E to F: openroad, its layout read and its own reference pin
     - +1.14 to +1.98
     - +0.01 to +3.92
   * - Total
     - +19.91 to +21.52
     - +3.46 to +11.94

In openroad with the flow's SPEF, the extraction step came out the same
(+3.47 to +7.88 ps on the internal paths), and the timer step with the flow's
SPEF in both timers again came to 0 to +4.06 ps. The largest timer step is on
``w_rem[12]``, where one stage differs:

.. code-block:: text

   flow's timer:  1    2.04   24.99   39.68  891.55 v u_core.u_seq._08603_/Y (AO32x1_ASAP7_75t_SL)
   openroad:      1    2.04   24.58   36.19  888.18 v u_core.u_seq._08603_/Y (AO32x1_ASAP7_75t_SL)

Clock latency as such is no source of the gap. With the same SPEF both timers
give the reference pins the same arrival within 0.2 ps, and the sign-off SPEF
moves the clock tree by about 3 ps, on launch and capture alike. Neither timer
credits the clock path that the reference pin shares with the capturing
register: on ``ready_q`` the common trunk holds 23.8 ps of early-late spread at
SS, which both sides count against the path.

The ECO's own view moved from -2.9 ps before its repair (``5_3_fillcell.odb``
with ``5_4_eco_before.spef``, same pin) to +6.6 ps after it. Its hold repair
for the test modes cost ``apb_prdata[17]/SI`` 28.4 ps of func setup on the way
(+42.09 before the ECO). Nothing changes between the ECO's layout and the
final one.

How far the reference pin can move
----------------------------------

The choice among registers near the mean is a draw. The script lists every
register of ``clk`` whose arrival, as the constraints saw it, lies within 1 ps
of the mean, and reads their arrivals with the final SPEF.

.. list-table:: Candidate reference pins at SS, against the mean arrival (ps)
   :header-rows: 1

   * - Constraints read
     - Candidates
     - Late minus mean
     - Early minus mean
     - Sign-off's pin, late / early
   * - before the SPEF, as the ECO stage does (flow's SPEF)
     - 2,050
     - +17.6 to +48.1
     - -38.5 to -16.5
     - +28.1 / -28.1
   * - after the SPEF, as the sign-off command does (sign-off SPEF, both timers)
     - 2,183 (2,182 in openroad)
     - +26.6 to +33.3
     - -32.4 to -26.2
     - +28.2 / -28.3

As the ECO stands, its port paths can thus read anywhere from 10.5 ps above the
sign-off figure to 20.0 ps below it for setup, and from 11.6 ps above to 10.3 ps
below for hold, from the pin alone. Run 7 drew a late pin. A draw of an early
one would explain the sixth run, where sign-off read 6.7 ps below the flow on
``scan_in[0]`` to ``apb_prdata[11]``, a port path; that layout is not in this
build, so the sixth run was not traced. With the constraints read after the
parasitics the spread is +1.6 to -5.1 ps for setup and +2.1 to -4.1 ps for
hold.

ECO setup margin
----------------

On internal paths the flow's view read below sign-off on every endpoint, by
3.5 to 11.9 ps, so those paths need no margin. On port paths it can read above
sign-off by up to 10.5 ps while the ECO stage reads its constraints before its
parasitics. The table therefore calls for keeping ``GIU_ECO_SETUP_MARGIN`` at
10 ps as the stage stands, and 10 ps only just covers that spread.

The margin treats a symptom. If the ECO stage read its modes again after
``read_parasitics`` (or extracted before ``read_modes``), the reference pin
would come from the extracted layout. Column B shows that state at two corners,
where the flow's view sat 3.6 to 5.2 ps below sign-off on the port paths. The pin's
spread would then be at most 1.6 ps above sign-off, and the table would support
a margin of about 2 ps. The same change bears on hold: the ECO's test-mode hold
repair stopped at its 20 ps margin in its own view while sign-off reads +7.5 ps
(below). The setting and the script were not changed here.

Thin test-mode margins
----------------------

In shift and capture mode every scan port and both resets are inputs on
``clk`` with 3000 ps late and 0 ps early, counted from the reference pin. The
ECO's view picked ``g0_group[0]`` again, whose early arrival at FF is
221.1 ps against 208.2 ps for sign-off's pin
(``u_core.u_vector.gen_raw[13].g_entry[43]``). Shift mode gives the same
figures as capture mode in the sign-off run.

.. list-table:: Hold and removal slack, shift mode at FF (ps)
   :header-rows: 1

   * - Path
     - ECO view
     - Flow's timer, one corner, own SPEF after the constraints
     - Flow's timer, sign-off SPEF
     - openroad, flow's SPEF
     - Sign-off
   * - ``scan_in[0]`` to ``apb_prdata[9]/SI``, hold
     - +20.12
     - +7.71
     - +7.49
     - +7.64
     - +7.52
   * - ``scan_in[1]`` to ``apb_prdata[17]/SI``, hold
     - +23.07
     - +10.67
     - +10.44
     - +10.57
     - +10.44
   * - ``rst_n`` to ``u_core_reset_sync.ready_stage1/RESETN``, removal
     - +27.39
     - +14.98
     - +13.81
     - +14.98
     - +13.90
   * - ``rst_n`` to ``u_core_reset_sync.ready_stage2/RESETN``, removal
     - +31.65
     - +19.24
     - +18.09
     - +19.24
     - +18.19

The whole 12.6 ps between the ECO's view and sign-off is the reference pin
(12.9 ps of early arrival). Data path and capture clock agree within 0.4 ps.
Key lines of the sign-off run's paths (``timing/shift/FF/hold.rpt``, ns):

.. code-block:: text

                       0.0111    0.0005    0.2082 ^ u_core.u_vector.gen_raw[13].g_entry[43]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                 0.0000    0.2082 v input external delay
        1    0.8943    0.0051    0.0089    0.2180 v input753/Y (BUFx2_ASAP7_75t_SL)
        1    0.6657    0.0066    0.0160    0.2569 v hold33418/Y (BUFx4_ASAP7_75t_R)
        2    5.5664    0.0195    0.0296    0.1786 ^ u_apb_clock_mux.u_cell/Y (AO22x2_ASAP7_75t_SL)
                       0.0205    0.0017    0.2383 ^ u_apb.apb_prdata[9]$_SDFFE_PP0P_/CLK (SDFHx4_ASAP7_75t_R)
                                 0.0000    0.2463   clock reconvergence pessimism
                                 0.0032    0.2495   library hold time
                                           0.0075   slack (MET)

                       0.0111    0.0005    0.2082 ^ u_core.u_vector.gen_raw[13].g_entry[43]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                 0.0000    0.2082 ^ input external delay
        1    3.6523    0.0065    0.0087    0.2191 ^ input751/Y (BUFx6f_ASAP7_75t_SL)
        3    7.4398    0.0101    0.0095    0.2766 ^ load_slew10280/Y (BUFx6f_ASAP7_75t_SL)
                       0.0137    0.0029    0.2795 ^ u_core_reset_sync.ready_stage1$_DFF_PN0_/RESETN (DFFASRHQNx1_ASAP7_75t_R)
                       0.0180    0.0012    0.2341 ^ u_core_reset_sync.ready_stage1$_DFF_PN0_/CLK (DFFASRHQNx1_ASAP7_75t_R)
                                 0.0000    0.2421   clock reconvergence pessimism
                                 0.0235    0.2656   library removal time
                                           0.0139   slack (MET)

Chip port timing
----------------

At FF the mean arrival of ``clk`` is 223.9 ps, and the reference pin's early
arrival is 208.2 ps. Sign-off therefore already launches both paths 15.7 ps
before the mean, with the 5% early derate on the pin's clock path, and takes
each capturing register at its own late arrival: ``apb_prdata[9]`` at
238.3 ps, behind the clock mux, and ``ready_stage1`` at 234.1 ps. Both
registers lie before the mean by the middle of their arrivals (2.1 and 6.2 ps),
so their own latency helps hold here. No credit is taken for the trunk that the
reference pin shares with them (18.1 and 13.3 ps of early-late spread).

A chip signal that keeps the budget, changing no earlier than the mean arrival,
leaves 7.5 + 15.7 = 23.2 ps on ``scan_in[0]`` and 13.9 + 15.7 = 29.6 ps on
``rst_n``, so neither goes below zero. If the chip drives a port from a flop of
its own, with the same 5% early derate and no clock-to-output or wire delay,
the slack becomes 12.0 - 0.95 T on ``scan_in[0]`` and 18.4 - 0.95 T on
``rst_n``, where T is how far that flop's clock arrival lies before this
block's mean. ``scan_in[0]`` goes below zero for a branch more than 12.7 ps
earlier than the mean, and ``rst_n`` for one more than 19.4 ps earlier. Such a
branch breaks the 0 ps budget, which the chip must hold, and any real
clock-to-output delay adds to both figures.

Run
---

``scripts/flow_signoff.tcl`` times one layout under the inputs that its
environment names. Each session ran with two threads, never more than two
sessions at once, with ``PLATFORM_DIR`` set to the platform folder, from the
repository root on the build of the seventh run. Column A, for example:

.. code-block:: text

   LAYOUT=build/flow/results/5_4_eco.odb SPEF=build/flow/results/5_4_eco_after.spef \
     CORNERS="slow fast" TEST_MODES=1 ENDPOINTS=ends.txt PROBE_PINS=pins.txt OUTPUT=a \
     $OPENROAD_EXE -exit -no_init -threads 2 scripts/flow_signoff.tcl

``$OPENROAD_EXE`` is the flow's timer (``tools/tools.mk``). Column B adds
``SPEF_FIRST=1``. Column C drops ``CORNERS`` and ``TEST_MODES``. Column D takes
``SPEF=build/signoff/giu/parasitics/SS.spef``, column E adds ``SEQ_DIR`` with
the sign-off command's flop libraries, and column F runs
``openroad -exit -no_init -threads 2`` on
``build/signoff/giu/layout/final.odb``. The test-mode rows use ``SIDE=min``,
``CORNERS=fast`` and ``SDC=constraints/giu_shift.sdc``, or
``SCENE=shift_fast`` for the ECO's view. ``REFERENCE_SPREAD=1`` gives the
candidate pins. ``ends.txt`` lists the eleven endpoints of the table and
``pins.txt`` the reference pins, one full pin name a line. A session took about 50 s in the flow's timer and 3 min in
openroad.

Not run or not traced
---------------------

No make target, flow stage or sign-off run was run, and no setting or flow
script was changed. The ECO stage with its constraints read after extraction
was not built, so the smaller spread and margin above are read from the timing
sessions, not from a repair. The sixth run's layout was not available, and its
gap stands untraced. Capture mode, the typical corner and hold in func mode
were not timed in the script's sessions. Which arc of ``AO32x1`` the two timers
take differently was not traced. The earlier stages, which repair under
``flow/giu.sdc``, were only checked through the sign-off session with those
constraints, not in their own views.

Since release 1.2
-----------------

From commit 83ad0d9 on the ECO stage reads its constraints after its own
extraction. On the layout of sign-off run 8 the flow's view reads func setup
at SS 2.5 to 6.1 ps below sign-off over the ten worst endpoints of each side,
port paths included, and hold at FF at most 2.24 ps above it. The setup margin
is now 22 ps and the hold margin 10 ps (record Area and power recovery).
