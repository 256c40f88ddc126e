Hold and removal in the test modes
==================================

In the shift and capture modes ``test_mode`` puts the APB domain on ``clk``
through the clock mux ``u_apb_clock_mux`` and bypasses both reset
synchronizers. Every scan port and both resets are then ordinary inputs on
``clk``, with a budget of 3.0 ns late and 0 early, counted from the mean clock
arrival at the registers. The sign-off run times hold and removal against that
early budget, and the third sign-off run failed both in each test mode at every
corner.

Failing paths
-------------

The block was rebuilt from synthesis with ``make gds`` at commit 251c661, and
``signoff run signoff/giu.toml --only slack,electrical`` was run on it (the
baseline run below). It gave exactly the figures of the third sign-off run:

.. code-block:: text

   fail removal/shift/SS: -0.048289 ns (at least 0), presetn to u_apb_reset_sync.ready_stage1$_DFF_PN0_/RESETN; 8 of 8 endpoints miss, by 0.2614 ns in all
   fail hold/shift/SS: -0.034308 ns (at least 0), scan_in[0] to u_apb.apb_prdata[29]$_SDFFE_PP0P_/SI; 1 of 39878 endpoints miss, by 0.03431 ns in all

The same two items fail in capture mode and at TT and FF. The eight removal
misses are the four flops of each reset synchronizer: ``presetn`` into
``u_apb_reset_sync`` (-48.3 ps at SS) and ``rst_n`` into ``u_core_reset_sync``
(-25.2 ps). The hold miss is the first flop of chain 0, which lies in the APB
domain. The path at SS, with the launch side counted from the reference pin
that ``at_mean_arrival`` chose, and only the main lines kept:

.. code-block:: text

                       0.0290    0.0011    0.3126 ^ u_core.u_vector.g_live[14]$_SDFFE_PP0P_/CLK (SDFHx2_ASAP7_75t_R)
                                 0.0000    0.3126 v input external delay
        1    0.5372    0.0153    0.0273    0.3415 v input753/Y (HB1xp67_ASAP7_75t_R)
                       0.0153    0.0000    0.3416 v u_apb.apb_prdata[29]$_SDFFE_PP0P_/SI (SDFHx2_ASAP7_75t_R)
        2    5.4593    0.0393    0.0444    0.2457 ^ u_apb_clock_mux.u_cell/Y (AO22x2_ASAP7_75t_SL)
                       0.0331    0.0017    0.3545 ^ u_apb.apb_prdata[29]$_SDFFE_PP0P_/CLK (SDFHx2_ASAP7_75t_R)
                                           0.3759   data required time
                                          -0.0343   slack (VIOLATED)

Diagnosis
---------

The flow repaired hold under its own constraints only, the functional mode with
``scan_en`` left free. There neither kind of path is checked. ``scan_in[0]`` is
budgeted on ``clk`` while its first flop runs on ``pclk``, so the path is a
crossing, and crossings carry ``set_false_path -hold``. Both reset ports carry
``set_false_path -hold`` as asynchronous resets, so their removal checks are
never seen either. Repair therefore added nothing on these paths.

In the test modes the APB flops are clocked behind the mux and two more levels
of buffers, about 42 ps after the mean arrival at SS (354.5 ps against the
reference pin's 312.6 ps), while ``scan_in[0]`` reaches its flop through one
input buffer. The reset synchronizers' flops (``DFFASRHQNx1``) need about 50 ps
of removal time, and each reset port reaches them through one input buffer.

The budgets are right as they stand. An early budget of 0 is what a tester
gives, and the test modes' constraints were not changed.

Fix
---

Repair after the clock tree now reads the functional mode and the two test
modes side by side (``flow/modes.tcl``, ``flow/hold_modes.tcl``). Each mode gets
a scene at the slow and the fast corner, so one hold repair sees the hold and
removal slack of all six scenes and keeps the functional mode's setup slack.
At the tree it added 88 hold buffers, six of them in front of ``presetn``, and
left functional setup at +13.4 ps and hold at +20.0 ps (placement estimates).

The first build with this repair still showed the scan miss after global
routing (-39.1 ps on ``5_1_grt.odb``, global-route estimates). Setup repair at
global routing runs under the flow constraints alone, where the new buffer on
``scan_in[0]`` serves no check. It removed 198 buffers, and that one was among
them. The buffers that the test-mode repair adds are now marked
``set_dont_touch``, and the routed layout met hold in every mode before the
ECO stage. The ECO stage (`Post-route ECO stage <eco_stage.rst>`_) repairs hold
in all three modes once more on the routed layout.

Results
-------

Each column is a ``signoff run --only slack,electrical`` on its own rebuild.
The baseline is commit 251c661. The second column is the flow with the
test-mode repair at the tree, before its buffers were kept, and with the ECO
stage. The last column is the flow of commit 79cc302.

.. list-table:: Worst slack by path, sign-off timing with extracted parasitics (ps)
   :header-rows: 1

   * - Check
     - Baseline (251c661)
     - Tree repair and ECO, buffers not kept
     - Commit 79cc302
   * - ``presetn`` removal, shift and capture, SS / TT / FF
     - -48.3 / -38.9 / -28.8
     - +80.0 / +50.6 / +36.0
     - +79.5 / +51.2 / +37.0
   * - ``rst_n`` removal, shift and capture, SS / TT / FF
     - -25.2 / -24.6 / -18.7
     - +70.8 / +44.4 / +31.5
     - +71.2 / +45.5 / +32.6
   * - ``scan_in`` hold, shift and capture, SS / TT / FF
     - -34.3 / -27.5 / -23.3
     - +66.3 / +40.1 / +22.7
     - +69.8 / +41.9 / +24.8
   * - Hold and removal, every path, shift and capture, worst corner
     - -48.3 (SS)
     - +9.1 (FF)
     - +10.9 (FF)
   * - Setup, func, SS
     - +11.0
     - +11.7
     - +14.1
   * - Hold, func, FF
     - +9.5
     - +9.1
     - +10.9

Shift and capture give the same figures, since ``scan_en`` only selects the scan
input of each flop and the paths above do not pass it. ``scan_en`` and
``test_mode`` are held by case analysis in these modes, so they start no timed
path, and every ``scan_out`` meets its output hold (+46.8 ps at FF in the
baseline, +53.4 ps at commit 79cc302). The electrical check passed in all three runs.

The build with the repair at the tree overflowed 1,765 tracks in global routing,
against 1,317 in the baseline build, over the same area above the inverse row.
Detailed routing left no new kind of marker (`Post-route ECO stage
<eco_stage.rst>`_).

Not checked
-----------

Only the slack and electrical groups of the sign-off were run. The scan shift
simulation (``make check-scan-shift``) passed on the final netlist of commit
79cc302, with no mismatch in any of the eight chains. The whole sign-off run
and the equivalence check of the routed netlist were not run. The functional hold at FF stays near +11 ps
with extracted parasitics, although repair aims at 20 ps, because the flow
repairs on estimates (`Post-route ECO stage <eco_stage.rst>`_).
