Post-route ECO stage
====================

The flow now has a stage between routing and the final database,
``5_4_eco`` (``flow/eco.tcl``, ``make eco``). It works on the routed and filled
database ``5_3_fillcell.odb`` and writes ``5_4_eco.odb`` with its DEF. The
flow's ``5_route.odb`` is a copy of it, so the final stage, the GDS and
``make signoff`` take the ECO's layout. The stage is rebuilt whenever the routed
database, its scripts, the routing settings or the constraints change.

Operation
---------

The stage reads the layout with both corners and the sign-off constraints of
the three modes, func, shift and capture, each with a scene at the slow and the
fast corner. It then extracts the layout. On a layout that extraction refuses,
it times with estimates from the global routes instead and says so in its log.
One extraction serves every scene, as ASAP7 has a single set of rules.

The routing hook runs again, since padding, the routing layers and the M5 to M6
range of each clock trunk are settings of the session. The fillers are removed,
and within an incremental global route the stage repairs slew and capacitance,
then setup, then hold with the flow's margin of 20 ps. Each repair sees all six
scenes, so hold buffers for the test modes keep the functional setup slack.
Cells that the repairs left as they were are locked during legalization, so
only new and resized cells move. Every net with a pin on a new, resized or
moved cell, or with pins other than before, loses its wires. The incremental
global route then ends, the detailed router routes those nets, the trunk check
of the routing stage (``flow/trunk_reroute.tcl``) runs again, and fill and the
supply connections follow.

Extraction
----------

Extraction refused the layout, because the staging register files' pins still
short to their own supply stripes:

.. code-block:: text

   [ERROR RCX-0577] 78 faults of the layout; no parasitics are kept.
   [WARNING FLW-0971] Extraction refused the layout (RCX-0577), so timing uses global-route estimates.

The ECO therefore repaired with global-route estimates. In a trial outside the
flow the extraction was kept despite those faults, and the ECO's own layout then
read +10.4 ps of setup at the slow corner and +11.8 ps of hold at the fast one,
against +13.9 ps and +20.0 ps with the estimates. Hold at the fast corner thus
reads about 8 ps better in the estimates than extracted, and the sign-off's own
figure below (+10.9 ps) agrees.

Run
---

The figures come from ``make gds`` at commit 79cc302, which rebuilt the flow
from the clock tree on, over the baseline's synthesis and placement (commit
251c661, whose stages up to placement the commit leaves as they were). The stage took 5 min 16 s on four threads, of which detailed
routing took 22 s. Before the stage, the routed layout met hold in every mode,
but functional hold at the fast corner stood at +12.6 ps, under the 20 ps
margin.

.. code-block:: text

   [INFO RSZ-0038] Inserted 4 buffers in 4 nets.
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-9930] The repair is taken back (WNS 13.925, TNS 0.0, area +0.0%): timed in full, it ended worse than it began.
   [INFO RSZ-0046] Found 106 endpoints with hold violations.
   [INFO RSZ-0132] Resized 536 instances.
   [INFO RSZ-0032] Inserted 327 hold buffers.
   [INFO FLW-0972] ECO: 871 new, resized or moved cells, 1588 nets routed again.
   [INFO FLW-0962] Round 1: 0 clock trunks with wire off M5-M6.

.. list-table:: Worst slack in the ECO's log, global-route estimates (ps)
   :header-rows: 1

   * - Scene
     - Before the ECO
     - After the ECO
   * - func, slow: setup / hold
     - +13.9 / +34.9
     - +13.9 / +34.9
   * - func, fast: setup / hold
     - +174.3 / +12.6
     - +174.3 / +20.0
   * - shift and capture, slow: hold
     - +34.9
     - +34.9
   * - shift and capture, fast: hold
     - +12.6
     - +20.0

.. list-table:: Layout before and after the ECO
   :header-rows: 1

   * - Figure
     - Routed layout
     - After the ECO
   * - Router markers at the staging register files
     - 661
     - 672
   * - Router markers at the precoder pins on the notch edge
     - 304
     - 300
   * - Clock trunk wire off M5 and M6 (``make check-route``)
     - 0 (check of the routing stage)
     - 0 of 447 trunk nets
   * - Reserved M7 tracks with block metal
     - not checked
     - 0 of 1,380
   * - Padded cells that lost a free site
     - not checked
     - 0 of 21,496

Every router marker still lies at the staging register files' pins or at the
precoder pins on the notch edge, the two known places. The ECO rerouted nets
into the register files, which added eleven markers there. ``make clock-report``
passed at all three corners after the ECO, with a worst clock-pin slew of
40.6 ps at the typical corner and a skew of 35.2 ps.

Sign-off timing
---------------

.. list-table:: ``signoff run --only slack,electrical``, extracted by the sign-off (ps)
   :header-rows: 1

   * - Figure
     - Baseline (251c661)
     - Commit 79cc302
   * - Setup, func, SS / TT / FF
     - +11.0 / +114.8 / +172.6
     - +14.1 / +124.6 / +177.2
   * - Hold, func, SS / TT / FF
     - +26.4 / +22.0 / +9.5
     - +29.6 / +24.5 / +10.9
   * - Hold and removal, shift and capture, SS / TT / FF
     - -48.3 / -38.9 / -28.8
     - +29.6 / +24.5 / +10.9
   * - Electrical check (slew, capacitance)
     - pass
     - pass

All 69 slack items and all 19 electrical items passed. In the test modes the
worst hold is now the functional path into a memory's write data at FF
(``u_core.u_vector.stg_capture[71]`` into ``u_chan_bank.gen_macro[3]``), and
the ports' own figures are in `Hold and removal in the test modes
<test_mode_hold.rst>`_. Functional hold at FF came out at +10.9 ps, where the
ECO saw +20.0 ps with estimates.

A first trial of the stage on the baseline layout, without the repair at the
tree, took hold in the test modes from -49.6 ps to +34.9 ps at the slow corner
(estimates) with 342 hold buffers and 398 resized cells, and routed 1,332 nets
again.

Not checked
-----------

The extracted branch of the stage has not run in the flow, since extraction
refuses every layout so far. Only the slack and electrical groups of the
sign-off were run: routing, DRC, LVS, antennas, IR drop and the rest were not.
The ECO has no sign-off configuration of its own with a ``[frozen]`` table,
because it is a stage of the flow, not a change to a frozen design. The router's
trap DRT-1231 (a pin without access point on an untouched net) did not occur,
and the stage has no handling for it yet.
