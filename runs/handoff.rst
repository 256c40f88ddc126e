Hand-off views
==============

The hand-off views of the routed block were written with ``make handoff``,
which reads each one back with ``make handoff-check``. The layout is the final
database of commit 6cbe7f6, and the parasitics are those of the third sign-off
run on that commit. Both were copied into this build's ``flow/results`` and
``signoff/giu``, so the target read them through its usual ``RESULTS`` and
``SIGNOFF_OUT`` folders. Nothing was rebuilt and no sign-off run was made.
Every tool ran on two threads.

Cause and fix
-------------

The earlier target had only ever written the typical Liberty, and it took the
LEF from the layout tool's abstract writer. That writer either closes every
layer over the whole bounding box, or writes M7 as two rectangles across the
whole box. Both close the notch and all 1,380 reserved M7 tracks, and the
first covers the M9 supply pins too. The LEF is now written from the
database by the project's own script: an obstruction of the L on M1 to M8 with a
keep-out of one track around each pin, M7 open for a wire and its spacing on
every fourth track, and the M9 straps as the supply pins.

The Liberty models are written once a corner, each in a session of its own.
At the fast corner the kit ships two releases of one cell group, and the
earlier script read both. Each group now reads the first release, which is
the one that the flow and sign-off read.

The read-back took three runs. The first stopped on the shift mode, because
no functional path leaves a memory in that mode and the script took the
missing path for a path. It now reports that there is none.
The second failed the shift mode at SS on unconstrained endpoints, and was
stopped there:

.. code-block:: text

   Warning: There are 14201 unconstrained endpoints.
     pc_rsp_data[0]
   HANDOFF FAIL netlist SS shift: unconstrained endpoints

The kit gives the clock gates' clock arcs a condition on ``ENA`` and ``SE``.
The timer passes no clock edge through such an arc while a constant holds the
condition true, and in the shift mode ``scan_en`` holds ``SE`` at 1, so every
register behind a gate was unclocked. The read-back now reads run-time copies
of the sequential libraries without that condition on the gates' clock arcs,
as sign-off does, and the third run times the shift mode in full. A last
``make handoff`` from an empty hand-off folder then wrote every view again
and passed every read-back with the same figures.

Read-back
---------

The LEF is read with the kit's technology LEF in openroad and checked against
the netlist's ports, the routed DEF and the precoder pin table. The GDS is read
in KLayout. The netlist is read in sta with each corner's SPEF and each mode's
SDC, nine sessions in all. Each Liberty model is read in sta as the one cell of
a wrapper with the block's ports, timed with the views' constraints and
compared port by port with the netlist at the same corner. Writing the views
took about two minutes, and the read-back 24 minutes on two threads, nearly
all of it in the nine netlist sessions.

.. code-block:: text

   lef: macro giu, class BLOCK, 353.16 x 235.44 um, L of 69290.0 um2 with the notch 117.72 x 117.72 um open
   lef: 392 signal pins, one for every netlist port, on the edge of the L (M5 247, M4 145)
   lef: 150 precoder pins in the table's order, each within one track of its offset
   lef: VDD on M9, 51 straps, 9898 um of strap
   lef: M7 closed over 43305.0 um2, 62.5% of the L
   lef: 1380 reserved M7 tracks open, every fourth from x = 0.016 um at a pitch of 0.256 um
   gds: top cell giu, 353.160 x 235.440 um, 434 cells, 42 layers
   gds: no shape in the notch
   gds: 16 instances of fakeram_256x128, empty
   netlist SS func: every loaded driver has parasitics (78 without, none of them loaded)
   netlist SS func: worst setup slack 11.8 ps, total negative 0.0 ps, worst hold slack 26.4 ps
   netlist SS func: no unconstrained endpoint
   netlist SS func: 736 port checks written, 0 ports with a memory on their worst path
   netlist FF func: worst min path into a memory, to u_inv_bank.gen_macro[6].u_sram.u_macro/wd_in[43], 9.5 ps (estimate)
   model SS: 392 pins, all ports of the netlist
   model SS: max worst port slack 62.9 ps at rpt_first (netlist 12.3 ps), model minus netlist -4.5 to 679.9 ps
   model SS: 736 port checks compared

.. list-table:: Netlist, SPEF and SDC read back in sta (ps)
   :header-rows: 1

   * - Corner
     - Setup, func
     - Hold, func
     - Hold, shift
     - Hold, capture
     - Into a memory, setup / hold (estimate)
     - Out of a memory, setup / hold (estimate)
   * - SS
     - +11.8
     - +26.4
     - -49.3
     - -49.3
     - +155.4 / +88.9
     - +168.2 / +157.3
   * - TT
     - +115.3
     - +22.0
     - -39.0
     - -39.0
     - +354.1 / +40.4
     - +303.8 / +169.3
   * - FF
     - +173.4
     - +9.5
     - -28.5
     - -28.5
     - +462.2 / +9.5
     - +381.7 / +173.6

The func figures agree with the sign-off run to within 1 ps (+11.0, +114.8
and +172.6 ps of setup there, and +9.5 ps of hold at FF).
The worst hold path at FF ends on a write-data pin of an inverse macro, so
the block's func hold figure rests on the memories' typical-only view and is
an estimate, as are all the memory columns. No port's worst path passes a
memory at any corner. The shift and capture misses are the open removal and
hold items of the sign-off run. The worst of them is the removal of
``presetn`` at the APB ready copy (``u_apb_reset_sync.ready_stage1``), which
sign-off reads as -48.3 ps at SS. In the shift mode the timer also times
the scan flops' data inputs (the worst setup path ends on a D pin), so the
shift figures equal the capture figures.

.. list-table:: Liberty models read back in a wrapper (ps)
   :header-rows: 1

   * - Corner
     - Worst setup port, model (netlist)
     - Worst hold port, model (netlist)
     - Model minus netlist
     - Minimum period of ``clk``
   * - SS
     - +62.9 at ``rpt_first`` (+12.3)
     - +67.0 at ``apb_pwdata[0]`` (+53.0)
     - -4.8 to +679.9
     - 887.5
   * - TT
     - +155.8 at ``rpt_valid`` (+115.3)
     - +43.0 at ``apb_pwdata[0]`` (+32.7)
     - -2.6 to +502.1
     - 628.4
   * - FF
     - +207.3 at ``rpt_valid`` (+173.4)
     - +28.2 at ``apb_pwdata[0]`` (+19.6)
     - -1.3 to +393.2
     - 527.3

Every port that the netlist times has an arc in each model. The slacks do not
match one for one, and are only listed. The model stands for the tree by
one insertion delay a clock, where the netlist has each register's own, and
it cannot follow the bounds that ignore clock latency. The largest
differences are on ``rst_n``, ``presetn`` and ``scan_in[0]``, whose paths end
under such bounds. The model writer's own timer also reads the SS func
setup 7 ps better than sta (+19.0 against +11.8 ps on the same path), and the
models carry its figures.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - View
     - Before
     - After
   * - Liberty
     - typical tried only, both fast releases read
     - SS, TT and FF, one session each, read back in a wrapper
   * - LEF
     - layout tool's abstract, notch and reserved tracks closed
     - L with the notch open, 1,380 reserved tracks open, M9 supply pins
   * - Netlist, SPEF, SDC
     - copied, not read
     - read in nine corner and mode sessions
   * - GDS
     - copied, not read
     - read, outline and notch checked
   * - Failing cases
     - none
     - a LEF without ``pc_req_last``, a Liberty without its cell and an
       empty Liberty each fail (``make handoff-check-bad``)

.. code-block:: text

   HANDOFF FAIL lef: port pc_req_last of the netlist has no pin
   HANDOFF FAIL model SS: no cell giu in library giu_SS
   HANDOFF FAIL model TT: build/handoff/check/bad/giu_TT.lib is missing or empty

What was not checked
--------------------

No chip exists yet, so no view was placed or routed in a top. The LEF
carries no antenna figures. The SDC files source the sign-off command's SDC
helper, which a chip flow must also have. The three SPEF files hold one
extraction, because the kit has one set of extraction rules. The Liberty
cell's area is that of the block's cells and macros, and the models carry no
power figures that were checked. The open sign-off items (routing, DRC and
LVS at the staging register files, and the shift and capture misses) stand as
they were on commit 6cbe7f6. Those items are closed on the release layout
below.

Release views
-------------

For the release the views were written again by ``make handoff`` in the
clean checkout of commit d8b4258, from the layout and extraction of its
``make signoff`` run (the fifth sign-off run). All fourteen read-backs passed
(23 minutes on two threads, while the release run went on beside them).

.. list-table:: Read-back of the release views, netlist with each corner's SPEF (ps)
   :header-rows: 1

   * - Corner
     - func setup
     - func hold
     - shift and capture hold
   * - SS
     - +3.5
     - +33.2
     - +33.2
   * - TT
     - +122.8
     - +30.4
     - +30.4
   * - FF
     - +177.2
     - +16.3 (estimate)
     - +16.3 (estimate)

These agree with the sign-off run to within 0.1 ps. The FF hold path ends on
a write-data pin of an inverse macro, so it rests on the macro's typical-only
view. The LEF has the same outline, 392 pins, 51 straps for each supply and
1,380 open reserved tracks as before. Each Liberty model has the block's 392
pins and an area of 38,196.8 um2.

.. code-block:: text

   netlist SS func: worst setup slack 3.5 ps, total negative 0.0 ps, worst hold slack 33.2 ps
   model SS: max worst port slack 84.2 ps at rpt_valid (netlist 14.0 ps), model minus netlist -4.7 to 800.5 ps
   lef: 1380 reserved M7 tracks open, every fourth from x = 0.016 um at a pitch of 0.256 um


Views of the sixth sign-off run
-------------------------------

After the trunk fix the views were written again by ``make handoff`` in the
clean checkout of commit d749efd, from the layout and extraction of its
``make signoff`` run (the sixth sign-off run). All fourteen read-backs passed
(16 min 53 s on two threads). These views replace those of release 1.0 for a
chip that takes the later layout.

.. list-table:: Read-back of the views of run 6, netlist with each corner's SPEF (ps)
   :header-rows: 1

   * - Corner
     - func setup
     - func hold
     - shift and capture hold
   * - SS
     - +7.7
     - +40.2
     - +40.2
   * - TT
     - +126.5
     - +30.4
     - +30.4
   * - FF
     - +180.8
     - +18.3 (estimate)
     - +18.3 (estimate)

Sign-off read +7.1, +128.1 and +180.0 ps of func setup and +18.3 ps of hold
at FF on the same layout, so the read-back agrees to within 1.6 ps. The LEF
again has 392 pins, 51 straps of each supply and 1,380 open reserved tracks.
Each Liberty model has an area of 38,151.5 um2.

.. code-block:: text

   netlist SS func: worst setup slack 7.7 ps, total negative 0.0 ps, worst hold slack 40.2 ps
   model SS: max worst port slack 88.8 ps at rpt_last (netlist 25.8 ps), model minus netlist -4.4 to 800.1 ps
   model FF: min worst port slack 55.9 ps at scan_out[3] (netlist 54.5 ps), model minus netlist -0.0 to 42.0 ps
   lef: 392 signal pins, one for every netlist port, on the edge of the L (M5 247, M4 145)

Views of the seventh sign-off run
---------------------------------

The views were written again by ``make handoff`` in the clean checkout of
commit 6bd8863, from the layout and extraction of its ``make signoff`` run
(the seventh sign-off run). All fourteen read-backs passed (19 min 14 s on two
threads). These views replace those of the sixth run.

.. list-table:: Read-back of the views of run 7, netlist with each corner's SPEF (ps)
   :header-rows: 1

   * - Corner
     - func setup
     - func hold
     - shift and capture hold
   * - SS
     - +26.7
     - +44.1
     - +32.2
   * - TT
     - +128.6
     - +29.8
     - +13.9
   * - FF
     - +180.1
     - +15.5
     - +7.4

Sign-off read +28.2, +128.4 and +181.2 ps of func setup, +16.6 ps of func hold
and +7.5 ps of shift and capture hold at FF on the same layout, so the
read-back agrees to within 1.5 ps. The LEF again has 392 pins, 51 straps of
each supply and 1,380 open reserved tracks. Each Liberty model has an area of
38,450.9 um2.

.. code-block:: text

   netlist SS func: worst setup slack 26.7 ps, total negative 0.0 ps, worst hold slack 44.1 ps
   netlist FF shift: worst setup slack 6436.3 ps, total negative 0.0 ps, worst hold slack 7.4 ps
   model SS: max worst port slack 92.6 ps at rpt_valid (netlist 26.7 ps), model minus netlist -1.9 to 818.6 ps
   model FF: min worst port slack 47.3 ps at pc_req_row[0] (netlist 28.5 ps), model minus netlist 1.6 to 43.2 ps
   lef: 392 signal pins, one for every netlist port, on the edge of the L (M5 247, M4 145)

Liberty footprint and correlation
---------------------------------

The Liberty views of sign-off run 7 were written again by ``make handoff`` on
commit ed79b6a, in a copy of that run's build (the layout of commit 6bd8863
and its extraction). Nothing was rebuilt. All fifteen read-backs passed in
19 min 51 s on two threads, and ``make handoff-check-bad`` on commit 17e44d9
saw all four broken views fail. ``make handoff-correlate`` on commit 17e44d9
then took 9 min 24 s on two threads.

Footprint
~~~~~~~~~

The timer that writes the models gives the cell the area of the block's
cells and macros, 38,450.9 um2 in run 7. A chip's floorplan and area reports
take a block's Liberty area as its footprint, so the block counted at 55% of
its real size. The view writer now replaces the area after the model is
written with the area of the die outline in the final DEF, by the shoelace
sum over its six corners in database units. The model read-back compares the
cell's area with the same DEF and fails on a difference above 0.001 um2. A
model with the cells' area is the new bad case.

.. code-block:: text

   liberty SS: area 69289.992 um2, the footprint of the L
   model SS: cell giu, area 69289.992 um2, the footprint of the L
   HANDOFF FAIL model FF: area 38450.945 um2 is not the footprint of the L, 69289.992 um2

Correlation
~~~~~~~~~~~

Each model was timed in a wrapper and compared with the flat netlist and the
same corner's SPEF, port group by port group, at the func budgets. The views'
SDC counts each budget from one register's clock pin (``-reference_pin``),
which a model has no pin for. Both sides therefore read the views' SDC
without the built-tree flag, so that every budget counts from the clock at
its port, with the func clocks, uncertainties, 5% derates, case analysis,
exceptions and 5 fF output loads, and no driving cell. Both sides propagate
the clocks.

The first comparison, at SS, kept the model's clocks ideal, as the model
read-back does, and missed by up to 420 ps. With an ideal clock the timer
reports a macro clock tree delay and takes the model's clock tree delay off
each arc, as if the ideal edge stood at the block's registers. At an input
it takes the least insertion delay for setup and the most for hold, and at
an output the most from the late arc and the least from the early one.

.. code-block:: text

   rpt_ready (SS, setup)   model, ideal clocks +191.5 ps   model, propagated -228.2 ps   netlist -228.2 ps
   rpt_valid (SS, setup)   model, ideal clocks  +92.6 ps   model, propagated +441.9 ps   netlist +442.7 ps

With the clocks propagated, every group agrees to within 5 ps:

.. list-table:: Worst port slack of each group, model against flat netlist (ps)
   :header-rows: 1

   * - Corner
     - Ports
     - Setup, model
     - Setup, netlist
     - Difference
     - Hold, model
     - Hold, netlist
     - Difference
   * - SS
     - ``rpt_*``
     - -228.2
     - -228.2
     - -0.0
     - -301.0
     - -301.1
     - +0.1
   * - SS
     - ``pc_*``
     - -235.6
     - -235.2
     - -0.4
     - -337.0
     - -336.6
     - -0.4
   * - SS
     - ``sts_*``
     - -220.0
     - -220.0
     - +0.0
     - +510.5
     - +510.9
     - -0.4
   * - SS
     - ``apb_*``
     - +1326.6
     - +1327.0
     - -0.4
     - -35.9
     - -33.1
     - -2.9
   * - TT
     - ``rpt_*``
     - -54.2
     - -53.8
     - -0.4
     - -227.6
     - -227.5
     - -0.0
   * - TT
     - ``pc_*``
     - -23.2
     - -22.8
     - -0.5
     - -247.9
     - -247.1
     - -0.7
   * - TT
     - ``sts_*``
     - -37.3
     - -36.9
     - -0.4
     - +364.7
     - +364.9
     - -0.3
   * - TT
     - ``apb_*``
     - +1547.0
     - +1547.2
     - -0.2
     - -31.2
     - -26.7
     - -4.6
   * - FF
     - ``rpt_*``
     - +46.8
     - +47.0
     - -0.2
     - -188.1
     - -188.1
     - -0.0
   * - FF
     - ``pc_*``
     - +95.3
     - +95.5
     - -0.2
     - -197.1
     - -196.9
     - -0.2
   * - FF
     - ``sts_*``
     - +66.6
     - +66.7
     - -0.1
     - +276.1
     - +276.3
     - -0.2
   * - FF
     - ``apb_*``
     - +1663.8
     - +1664.0
     - -0.1
     - -31.5
     - -30.1
     - -1.3

The negative figures follow from the constraint set and are no fault of the
block. A budget that counts from the clock at the port leaves out the
block's insertion delay of 349 to 420 ps at SS, which the outputs spend and
the inputs' hold checks must wait for. The project's own budgets count from
the registers' mean clock arrival, and sign-off meets them.

The delay arcs of the models carry no derate. The clock-to-output arc of
``rpt_ready`` at SS is 578.3 ps in the model, and the wrapper's 5% late
derate makes it 607.25 ps, against an arrival of 607.23 ps in the netlist.
The setup and hold arcs of the inputs already hold the block's derates,
since the inputs agree although the wrapper's cell derate does not act on a
check. A chip that times the block's cell without its 5% derate would read
the outputs 5% of their delay optimistic (about 29 ps at ``rpt_ready``).

Port by port, setup agrees to within 2.3 ps at every corner. Sixteen hold
checks differ by more than 5 ps (ten at SS, three at TT and three at FF),
and in each the model is the more pessimistic. The model is never more
than 0.7 ps optimistic. The largest is the hold of ``pc_req_subband[0]`` at
SS, -270.0 ps in the model against -247.4 ps in the netlist. The model
writer's own timer, on the same database and SPEF with the same
constraints, reads that port at -270.04 ps, as the model does, so the model
carries its writer's figure faithfully. That figure is a falling input into
``u_inv_bank.pc_a_subband[0]``, with 179.65 ps of arrival in the writer's
timer against 202.62 ps in the netlist's. The rising input on the same path
(14.5 ps apart) was compared stage by stage. The two timers part at one
cell, ``u_inv_bank._13140_`` (OA222x2), whose inputs A2 and C1 both hang on
the port's buffered net. Its early delay from C1 is 39.08 ps in the writer's
timer and 53.18 ps in the netlist's, at the same input slew and load. The
only line in which the two timers' delay reports for that arc differ is the
writer's adjustment for inputs that switch together, -16.92 ps on one of the
arc's conditional tables, and the netlist's timer makes no such adjustment.

.. code-block:: text

   model writer's timer
            119.54    6.43   68.43 ^ u_inv_bank._13140_/C1 (OA222x2_ASAP7_75t_R)
      0.57   12.57   39.08  107.51 ^ u_inv_bank._13140_/Y (OA222x2_ASAP7_75t_R)
   Inputs that switch together: delay -16.92, slew -3.84

   netlist's timer
            119.62    6.43   68.44 ^ u_inv_bank._13140_/C1 (OA222x2_ASAP7_75t_R)
      0.57   13.65   53.18  121.62 ^ u_inv_bank._13140_/Y (OA222x2_ASAP7_75t_R)

The next largest, ``apb_pwdata[11]`` at SS (-10.4 ps), was followed only as
far as the writer's worst hold path, which ends at
``u_apb.lambda_value[155]`` with 133.9 ps of arrival, where the netlist's
ends at ``u_apb.lambda_value[251]`` with 146.8 ps. The cause of the other
fourteen, and the falling input of ``pc_req_subband[0]`` stage by stage, were
not traced. The netlist side was also timed once with the
Arnoldi delay calculation, which moved ``pc_req_subband[0]`` 7 to 9 ps toward
the model and left 13 ps between them, so the delay calculation alone does
not explain it.

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
   * - Liberty area
     - 38,450.9 um2, cells and macros
     - 69,289.992 um2, the L of the DEF's die outline, checked by the read-back
   * - Failing cases
     - three
     - four, with a Liberty that gives the cells' area
   * - Model against netlist
     - listed against the project's budgets, model minus netlist -1.9 to
       818.6 ps at SS
     - one constraint set on both sides, every group within 4.6 ps

What was not checked
~~~~~~~~~~~~~~~~~~~~

The correlation covers the func mode and the ``rpt_*``, ``pc_*``, ``sts_*``
and ``apb_*`` ports only, not the scan ports or the resets. It reports and
has no limit, so it has no bad case. The chip side was only imitated by a
wrapper in the same timer, with zero-length nets at the pins and no driving
cell. Fourteen of the sixteen hold differences above 5 ps were not traced to
their cell. The models still carry no checked power figures.


Standalone constraints
----------------------

Before commit 043a9b9 the hand-off SDC of each mode was a copy of the mode's
constraints, which source ``giu_common.sdc``, which in turn sources the
sign-off command's SDC helper for ``at_mean_arrival``. A chip flow has no such
helper. ``make handoff`` now writes each mode's SDC with ``write_sdc``
(``scripts/handoff_sdc.tcl``) from a timer session that holds the final
netlist, the LEF of the kit and the SS, TT and FF Liberty and parasitics at
once, and that sources the project's mode constraints. The result holds only
values: clocks, uncertainty, derates, case analysis, drivers, loads, 776
(func) or 780 (shift, capture) port budgets each with its clock and reference
pin, and the exceptions. A header names the source and states the units, and
``set_units -time ps -capacitance fF`` follows it. The project's constraints
were not changed, and ``giu_common.sdc`` left the views.

The helper picks the register nearest the mean clock arrival, and with three
corners loaded the one nearest at every corner. Sign-off times one corner a
session, so its reference register differs by corner (three different ones
for ``clk`` in each mode). The session runs in openroad, because the helper
leaves the memories out of the mean only where their LEF is loaded. In sta a
single-corner func session at SS picked a different register for ``clk``
(``gen_bank[3].g1_group[51]``) from sign-off's, which is why the earlier
read-backs differed from sign-off by up to 1.5 ps. With the LEF loaded,
openroad picked sign-off's own SS registers. Sign-off's resolved SS and FF
func constraints, read with the netlist in sta as a trial, gave sign-off's
slacks to 0.01 ps and its endpoint counts exactly, so the netlist session
itself adds no difference.

.. code-block:: text

   sdc func: pclk budgets count from u_apb.ctrl[2]$_SDFFE_PP0P_/CLK, SS -0.63, TT +0.14, FF +0.61 ps from the mean
   sdc func: clk budgets count from u_core.u_vector.gen_raw[4].g_entry[56]$_DFF_P_/CLK, SS -0.17, TT -0.16, FF +0.09 ps from the mean
   sdc shift: clk budgets count from u_core.u_vector.gen_raw[4].g_entry[56]$_DFF_P_/CLK, SS -0.13, TT -0.18, FF +0.02 ps from the mean

``make handoff-check`` reads each mode's SDC in sta with the netlist and each
corner's SPEF (``scripts/handoff_sdc_check.tcl``), nine sessions. It fails a
file that reads another file or holds Tcl, or that does not state ps and fF,
and it fails where the helper was loaded. It compares the worst setup and
hold slack with the sign-off figures of that mode and corner in the
report, and fails where a figure is missing. The report has no endpoint
count by mode and corner, so the endpoints are taken from sign-off's slack
table of each session (``sta.tsv``, one row a path group and endpoint) and
counted once each. A slack passes within 1 ps of sign-off, or within 1 ps
and the difference between the early or late clock arrival at the file's
reference pin and at sign-off's pin of that corner, which the check measures
and prints. Every endpoint of sign-off must be timed, and no other.

.. code-block:: text

   sdc SS func: clk budgets count from u_core.u_vector.gen_raw[4].g_entry[56]$_DFF_P_/CLK, sign-off's from u_core.u_vector.gen_hbuf[5].hbuf_word_reg[44]$_DFF_P_/CLK, 1.61 ps apart (early -1.61, late +1.26)
   sdc SS func: worst setup slack 26.91 ps, sign-off 28.16 ps, difference -1.26 ps
   sdc SS func: worst setup slack differs from sign-off by more than 1 ps, within the 1.61 ps between the reference pins
   sdc SS func: setup endpoints 40076, sign-off 40076, 0 lost, 0 added

.. list-table:: Standalone SDC read back with each corner's SPEF against sign-off run 7 (ps)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, sign-off / hand-off
     - Hold, sign-off / hand-off
     - Endpoints setup / hold, both
   * - func
     - SS
     - +28.16 / +26.91
     - +44.05 / +44.05
     - 40,076 / 40,008
   * - func
     - TT
     - +128.37 / +128.18
     - +29.82 / +29.82
     - 40,076 / 40,008
   * - func
     - FF
     - +181.20 / +180.42
     - +16.58 / +15.99
     - 40,076 / 40,008
   * - shift
     - SS
     - +5909.35 / +5908.71
     - +31.47 / +30.57
     - 40,074 / 40,074
   * - shift
     - TT
     - +6255.13 / +6254.40
     - +15.41 / +14.31
     - 40,074 / 40,074
   * - shift
     - FF
     - +6436.34 / +6435.65
     - +7.52 / +6.87
     - 40,074 / 40,074
   * - capture
     - SS
     - +5909.35 / +5908.71
     - +31.47 / +30.57
     - 40,074 / 40,074
   * - capture
     - TT
     - +6255.13 / +6254.40
     - +15.41 / +14.31
     - 40,074 / 40,074
   * - capture
     - FF
     - +6436.34 / +6435.65
     - +7.52 / +6.87
     - 40,074 / 40,074

Every worst path of the table starts or ends at a port, so each difference is
the cost of the single reference register. Three differ by more than 1 ps:
func setup at SS (-1.26 ps, the late arrival of ``clk`` at the chosen
register is 1.26 ps later than at sign-off's) and shift and capture hold at
TT (-1.10 ps, its early arrival 1.10 ps earlier). The chosen registers lie
within 0.63 ps of each corner's mean midway between early and late, but
their early and late arrivals spread differently under the 5% derates. Every
hand-off slack lies below sign-off's, so the files are the more pessimistic.
Taking one of sign-off's registers instead would have cost up to 2.0 ps
(func) or 7.1 ps (shift and capture, the SS register at FF) of midway arrival
at the other corners, by sign-off's own latency tables.

The run was ``make handoff HANDOFF_THREADS=3`` on commit 043a9b9 in a copy of
sign-off run 7's build. It wrote every view and passed all 23 read-backs in
28 min 11 s, of which writing the three SDC files, side by side on one thread
each, took about 6 min (4.7 GB each), and each SDC read-back about 85 s
(1.8 GB). The netlist read-backs now read the standalone files too and give
the same slacks (``netlist SS func: worst setup slack 26.9 ps``). ``make
handoff-check-bad`` adds an SDC that still sources ``giu_common.sdc``, and
all four of its cases failed as they must (under a second):

.. code-block:: text

   HANDOFF FAIL sdc SS func: line 8 reads another file (source giu_common.sdc)

Not checked: the files were read only by sta, not by a chip flow's own timer
or by one that works in ns. The pass on a slack difference beyond 1 ps rests
on the measured distance between two reference registers, not on a second
timing with sign-off's pins. The Liberty models are still written from the
views' constraints with the helper, as before. The budgets of a later layout
will count from other registers, so the files must be written again from each
new layout.


Release 1.1 views
-----------------

For release 1.1 the views were written again by ``make handoff`` in a fresh
clone of commit eb75b83, from the layout and extraction of its ``make
signoff`` run, which gave every figure of sign-off run 7 again (record check
16 of 16). All 27 read-back checks passed in 48 min 26 s on two threads,
while the release run of the sign-off command went on beside them. ``make
handoff-check-bad`` then failed each of its six broken views, as it must, in
23 s. A first release attempt on commit 37c1ff2 had written the same SDC,
Liberty and scan files and read them back with the same figures.

.. list-table:: Read-back of the release 1.1 views, netlist with each corner's SPEF and the standalone SDC (ps)
   :header-rows: 1

   * - Corner
     - func setup
     - func hold
     - shift and capture hold
   * - SS
     - +26.9
     - +44.1
     - +30.6
   * - TT
     - +128.2
     - +29.8
     - +14.3
   * - FF
     - +180.4
     - +16.0
     - +6.9

The SDC read-backs gave the figures of the table in Standalone constraints
to 0.01 ps, with every endpoint of sign-off timed and no other. Each Liberty
model has 392 pins and the area of the L, 69,289.992 um2. The LEF has 392
pins, 51 straps of each supply and 1,380 open reserved tracks, and the scan
view's eight chains of 2,345 flops each read back in the chain list's order.

.. code-block:: text

   sdc FF shift: worst hold slack 6.87 ps, sign-off 7.52 ps, difference -0.65 ps
   sdc FF shift: setup endpoints 40074, sign-off 40074, 0 lost, 0 added
   model FF: min worst port slack 47.3 ps at pc_req_row[0] (netlist 29.0 ps), model minus netlist 2.1 to 42.7 ps
   HANDOFF FAIL sdc SS func: line 8 reads another file (source giu_common.sdc)
   HANDOFF FAIL scan: chain_2 holds another order of flops in the DEF than in the chain list

Not run for the release: ``make handoff-correlate``, whose table (Liberty
footprint and correlation) was made on the same layout.

Release 1.4 views
-----------------

``make handoff`` on release 1.4's second build (sign-off run 11, commit
cd833f1, fresh clone) wrote every view in 49 minutes, and all 27 read-back
checks passed. The standalone SDC counts the ``clk`` budgets of the func
mode from ``u_core.gen_lane[2].u_lane.x[22]$_DFF_P_/CLK``, at most 0.11 ps
from any corner's mean, and reads func setup at SS 0.33 ps below sign-off's.
``make handoff-correlate`` (12 minutes) put every port group's worst slack
in the model within 0.8 ps of the flat netlist's in setup and 6.2 ps in
hold:

.. code-block:: text

   correlation SS     pc_*          -235.1       -234.8       -0.4       -259.1       -252.9       -6.2
   correlation SS     sts_*         -242.9       -243.4       +0.5        478.2        478.8       -0.6
   correlation SS     apb_*         1286.7       1286.7       -0.1         -6.6         -7.3       +0.7
   correlate SS pc_* hold: largest difference port by port -21.8 ps at pc_req_subband[0]

The model is the more optimistic in two groups, by 0.5 ps (setup of
``sts_*`` at SS) and 0.7 ps (hold of ``apb_*`` at SS). ``make
handoff-check-bad`` failed every broken view as required.
