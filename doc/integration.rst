Grotto-GIU integration notes
============================

The updater is one flat hard block, ``giu``, placed four times in the SoC,
once per 100 MHz carrier. It runs its core at 1.1 GHz on ``clk`` and its
configuration port on a 250 MHz APB clock, ``pclk``, holds 18 SRAM macros,
and fills an L whose upper-right corner is left to the precoder. Here we
list what the chip must provide and what it can rely on at the block's
boundary. The ports and registers themselves are specified in the interface
page (Grotto-GIU ports and registers), and the outline, pins and power grid
are derived in the specification's Floorplan section.

The figures below come from release 1.4, sign-off run 11 of commit cd833f1
built from a fresh clone (the release's second build), unless a figure names
another run. The views handed over are those of the released level,
release 1.7, written by ``make handoff-eco3`` from its patched constraints.

Views
-----

``make handoff`` writes the views into ``build/handoff`` from the final
database and the sign-off run's extraction, and then reads each one back
(``make handoff-check``).

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - View
     - Contents
   * - ``giu.gds``
     - The block's layout. The kit's memories have no layout of their own,
       so ``fakeram_256x128`` and ``fakeregfile_128x64`` are empty cells
       that the chip's GDS merge must fill.
   * - ``giu.lef``
     - Abstract: the L outline, every signal pin, the M9 supply pins, the
       obstructions and the open reserved M7 tracks.
   * - ``giu_SS.lib``, ``giu_TT.lib``, ``giu_FF.lib``
     - Timing models in the func mode, one cell ``giu`` each, written in a
       session of their own from the views' constraints.
   * - ``giu.v``
     - Final netlist, with the stitched scan chains.
   * - ``giu_SS.spef``, ``giu_TT.spef``, ``giu_FF.spef``
     - Parasitics of the sign-off run. The kit has one set of extraction
       rules, so the three files hold the same extraction.
   * - ``giu_func.sdc``, ``giu_shift.sdc``, ``giu_capture.sdc``
     - Constraints by mode, each complete in itself.
   * - ``precoder_pins.csv``
     - The precoder pins, one a row, in the order of the table below.
   * - ``giu_scan.def``
     - The eight scan chains as a DEF ``SCANCHAINS`` section, traced in the
       final database (Scan chains below).
   * - ``giu_scan_chains.txt``
     - The same chains as a list with the inversion at every flop, for the
       chip's ATPG.

We write each SDC file with ``write_sdc`` from the project's constraints of
its mode on the final netlist, so it sources no other file and holds no Tcl
procedure or condition. Clocks, uncertainty, derates, case analysis, drivers,
loads, port budgets and exceptions are all given as values. Times are in ps
and capacitances in fF, the units of the kit's Liberty, and the file states
them with ``set_units -time ps -capacitance fF`` after its header. A timer
that works in other units must convert the file, or set its command units to
ps and fF before reading it.

Each port budget names the register clock pin that it counts from
(``-clock clk -reference_pin [get_pins {...}]``). We take the pin of the
register nearest the mean clock arrival at SS, TT and FF at once, and find it
in one timer session that holds all three corners. For ``clk`` it is
``u_core.gen_lane[2].u_lane.x[22]$_DFF_P_/CLK`` in the func mode and
``u_core.gen_lane[2].u_lane.y[27]$_DFF_P_/CLK`` in the shift and capture
modes, and for ``pclk`` in the func mode
``u_apb.lambda_value[198]$_SDFFE_PP0P_/CLK``. The header of each file gives
the pin's distance from each corner's mean, which is at most 0.60 ps. Sign-off times one corner at a time and so counts each corner's
budgets from that corner's own nearest register, whose early or late arrival
can differ from the chosen one's by up to 1.4 ps (SS func, ``pclk``) in release 1.4. The read-back of
the files against sign-off is in the run record (Hand-off views, Standalone
constraints).

Timing models
~~~~~~~~~~~~~

The area of each Liberty cell is the block's footprint, 69,289.992 um^2,
which is the L of the die outline (the 353.16 x 235.44 um box less the
117.72 x 117.72 um notch). The timer that writes the models would give the
area of the cells and macros (38,450.9 um^2 in sign-off run 7). Our view
writer therefore sets the footprint from the final DEF, and the model
read-back fails on any other figure. A floorplan that counts the block by its
box gets 83,148.0 um^2 instead, which includes the precoder's notch.

The models carry the block's clock tree in their arcs, so the chip must time
them with its clocks propagated to the block's clock pins. With an ideal
clock the timer takes the model's clock tree delay off each arc, as if the
ideal edge already stood at the block's registers, and at SS the outputs
then read 350 to 420 ps early. The models' delay arcs carry no on-chip
variation, so the chip's 5% cell derate must apply to the block's instance
as to any cell. Their setup and hold arcs already hold the block's own
derates.

Under those two conditions the models agree with flat timing of the netlist
and its SPEF. For every port group (``rpt_*``, ``pc_*``, ``sts_*`` and
``apb_*``) at SS, TT and FF, the worst setup slack of the model lies within
0.8 ps of the netlist's and the worst hold slack within 6.2 ps. The model is
mostly the more pessimistic, and at most 0.5 ps (setup, ``sts_*`` at SS) and
0.7 ps (hold, ``apb_*`` at SS) the more optimistic (``make handoff-correlate``
on release 1.4, run record Hand-off views, section Release 1.4 views). Port by port the model reads hold up to 21.8 ps worse than the
netlist (``pc_req_subband[0]`` at SS). In an earlier release the largest such
difference was traced to the timer that writes the models, which shortens
the early delay of a cell whose inputs switch together.


Outline
-------

The block is an L in a 353.16 x 235.44 um box. The notch of 117.72 x 117.72
um at the upper right belongs to the precoder and contains nothing of the
block on any layer.

.. list-table:: Outline in block coordinates (um)
   :header-rows: 1
   :widths: 40 60

   * - Corner
     - Coordinates
   * - Lower left, lower right
     - (0, 0), (353.16, 0)
   * - Notch, outer corners
     - (353.16, 117.72), (235.44, 235.44)
   * - Notch, inner corner
     - (235.44, 117.72)
   * - Upper left
     - (0, 235.44)

The LEF gives the bounding box as its ``SIZE``. The kit's technology LEF has
no overlap layer, so the notch is described by the obstructions, which cover
the L alone. A placer that treats the block as its box will refuse the
precoder in the notch, so the precoder is placed by hand with the block.

The block may be placed in R0 or MX (``SYMMETRY X``). Its M7 grid starts
at x = 0.016 um with a 0.064 um pitch, and a mirror about the y axis would
move it off the chip's grid.


Pins
----

Signal pins are 24 nm wide on M4 (west edge and the notch's vertical edge)
or M5 (south edge and the notch's lower edge). They reach 84 nm into the
block on the west and south edges and 200 nm on the notch's edges.

.. list-table::
   :header-rows: 1
   :widths: 28 20 12 40

   * - Interface
     - Edge
     - Layer
     - Span (um)
   * - ``rpt_*``
     - West, below the staging stack
     - M4
     - y = 50.51 to 63.08
   * - ``pc_rsp_*``
     - Notch, lower edge
     - M5
     - x = 237.47 to 315.80
   * - ``pc_req_*``
     - Notch, vertical edge
     - M4
     - y = 119.72 to 126.64
   * - ``apb_*``, ``sts_*``, ``scan_*``, ``test_mode``, ``clk``, ``pclk``,
       ``rst_n``, ``presetn``
     - South
     - M5
     - x = 5.10 to 127.31

Along the west and south edges we let the pin placer choose the order, and
the LEF gives it pin by pin. The precoder port has the fixed order below.

Precoder pin order
~~~~~~~~~~~~~~~~~~

The precoder pins run from the notch's inner corner (235.44, 117.72) along
its two edges, one every 0.576 um (12 tracks of M4 or M5). Each pin lies on
the first track at or past its nominal offset, so it is at most one track
(0.048 um) further. The hand-off's ``precoder_pins.csv`` lists every pin with
its offset, and the read-back of the LEF checks each placed pin against it.

.. list-table::
   :header-rows: 1
   :widths: 20 26 10 44

   * - Edge
     - Direction from the corner
     - Layer
     - Pins in order
   * - Lower edge, y = 117.72
     - Eastward, first pin at x = 237.468, pitch 0.576 um, last at
       x = 315.804
     - M5
     - ``pc_rsp_valid``, ``pc_rsp_exp[7]`` down to ``pc_rsp_exp[0]``,
       ``pc_rsp_data[0]`` up to ``pc_rsp_data[127]`` (137 pins)
   * - Vertical edge, x = 235.44
     - Northward, first pin at y = 119.724, pitch 0.576 um, last at
       y = 126.636
     - M4
     - ``pc_req_valid``, ``pc_req_ready``, ``pc_req_subband[3:0]``,
       ``pc_req_row[3:0]``, ``pc_req_col[1:0]``, ``pc_req_last``, each bus
       from its top bit down (13 pins)

For example, ``pc_rsp_data[0]`` is the tenth pin of the lower edge, at
x = 237.468 + 9 x 0.576 = 242.652 um.

The precoder's own pins should face these at the same pitch, responses on
its south side and requests on its west side, so that each net is a straight
wire across the gap.


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Port
     - Frequency
     - Notes
   * - ``clk``
     - 1.1 GHz (909 ps)
     - Core clock. In scan test the same port carries the 100 MHz shift
       and capture clock.
   * - ``pclk``
     - 250 MHz (4.0 ns)
     - APB clock, asynchronous to ``clk``. Unused in test mode, where the
       APB domain runs on ``clk``.

The two clocks have no phase relation. Every signal between them passes a
two-flop synchronizer or is held stable under a request and acknowledge
handshake, so the chip needs no constraint between them beyond declaring them
asynchronous. Both clocks must run while their resets are asserted.

The timing models carry the block's own clock tree as insertion delays from
the clock pin to the registers, and the shortest period that the block meets
inside. With a sharp clock at the pin they are:

.. list-table:: Clock figures of the Liberty models (views of sign-off run 11, rising edge, ps)
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Clock
     - Corner
     - Least
     - Most
     - Minimum period
   * - ``clk``
     - SS / TT / FF
     - 297 / 218 / 172
     - 385 / 290 / 236
     - 881 / 641 / 513
   * - ``pclk``
     - SS / TT / FF
     - 130 / 92 / 70
     - 150 / 107 / 84
     - 1,479 / 989 / 722

The least and most insertion delays are the models' clock tree paths at the
sharpest clock edge of their tables. The spread between them is 88 ps at SS
in release 1.4, against 54 ps in release 1.3, because we clock the memories
29 to 63 ps ahead of the registers' mean on purpose, which spares most of
the hold buffers that their 50 ps input hold would take. The registers alone
spread by 30.8 ps at SS.

The chip's tree should deliver ``clk`` to the block's pin early by about the
mean of that insertion delay, so that the block's port registers see the
clock with the chip's registers.


Status and interrupts
---------------------

``sts_irq`` is high while a STATUS flag that ``CTRL`` enables is set in the
core's own copy of the flags (Grotto-GIU ports and registers, Status outputs
and APB registers). Of the flags, PIVOT_RAISED (STATUS bit 4) is the one that
calls for a change of configuration. A rebuild that meets a pivot below
``lambda_s`` uses ``lambda_s`` instead and sets that flag, which is how a copy
outside the range of the error bound shows itself (the specification's Range
of the error bound). The remedy is a larger ``LAMBDA_s`` on that subband.

Release 1.5, a functional ECO on the layout of release 1.4, adds the register
RAISED, which tells software on which subbands a rebuild raised its pivot
(the specification's Functional ECO: RAISED).

.. list-table::
   :header-rows: 1
   :widths: 13 13 10 13 51

   * - Address
     - Register
     - Access
     - Reset
     - Fields
   * - 0x014
     - RAISED
     - RO, W1C
     - 0x00000000
     - [15:0] bit s set when a rebuild of subband s has raised a pivot,
       sticky, write one to clear.

A raise on subband s sets RAISED[s] in the same ``pclk`` cycle as
PIVOT_RAISED, because both travel in one flag transfer. RAISED therefore has
no interrupt enable of its own, and ``CTRL[4]`` covers it. Raises on several
subbands, or on one subband again, before that transfer is sent all arrive in
it together, so none is lost. Every set bit stands for at least one raise
since the bit was last cleared, except after a core reset (Resets below). A
write to RAISED is never refused, and a zero bit in it changes nothing.

Software handles PIVOT_RAISED in this order:

1. Write one to PIVOT_RAISED.
2. Read RAISED.
3. Write the value read back to RAISED.
4. Raise ``LAMBDA_s`` of each subband set in that value. Each new value
   queues a rebuild of that subband, which uses it.

RAISED is cleared before the new ``LAMBDA_s`` is written because the rebuild
with the new value can raise its pivot again, and a clear after the write
would lose that raise. A raise that arrives after the read keeps its bit, or
sets it again, and sets PIVOT_RAISED again, so it is handled in the next
round.

PIVOT_RAISED and the raised subband's bit of RAISED can be read at most 10
``pclk`` cycles after ``sts_irq`` rises for the raise (with ``CTRL[4]`` set),
or after the raise itself. An interrupt handler can therefore see ``sts_irq``
high before STATUS and RAISED show the flag. The bound does not hold in the
31 ``clk`` cycles after a core reset, when the core sends no flags.

A write of one to a STATUS bit clears the core's copy of that flag as well.
A flag event in the core while such a clear crosses to the core leaves the
flag in STATUS but can lose it in the core's copy, so ``sts_irq`` can stay low
while STATUS shows an enabled flag. Software therefore reads STATUS again
after each clear and handles what it shows.


Resets
------

``rst_n`` (core) and ``presetn`` (APB) are active low, asserted
asynchronously and released through synchronizers inside the block. Either
may be asserted alone or with the other, in any order.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Reset
     - Minimum length
     - What it clears
   * - ``rst_n``
     - 4 ``clk`` cycles
     - Every user (the precoder reads zeros until users join again), the
       event queue, the message in progress, responses in flight, pending
       rebuilds, the event counter and the core's copy of the configuration
       and flags. The APB registers, STATUS and RAISED are kept.
   * - ``presetn``
     - 4 ``pclk`` cycles
     - Every APB register, STATUS and RAISED included, the core's copy of
       the flags and any configuration value in transfer. Users, inverses
       and pending work in the core are kept, and the precoder goes on
       reading.

``rpt_ready`` and ``pc_req_ready`` fall at once with ``rst_n``, and
``apb_pready`` with ``presetn``. After release ``pc_req_ready`` rises at the
third ``clk`` edge and ``apb_pready`` at the third ``pclk`` edge.
``rpt_ready`` stays low after either reset until the APB side has sent the
whole configuration to the core again. After an APB reset that resend carries
the reset values, so software must program the configuration again.

An APB reset clears STATUS, RAISED and the core's copy of the flags. Flags
that the core raised shortly before or during the reset and had not yet sent
can still reach STATUS and RAISED after it, without the core's copy, so
``sts_irq`` does not rise for them. Software therefore reads STATUS once
after an APB reset.

A core reset clears the core's copy of the flags and keeps STATUS and
RAISED, so ``sts_irq`` is low while STATUS still shows the earlier flags.
The APB side can also take the last flag transfer before the core reset a
second time, which sets again the STATUS and RAISED bits that it carried,
even if software has cleared them since. Software that needs STATUS and
RAISED to show only raises after a core reset clears both once CFG_PENDING
has fallen after the reset.

The clear of ``apb_pready`` by ``presetn`` is not timed, because the 2.0 ns
APB output budget cannot fit inside the one-period bound on ``presetn``, and
the APB master is in reset at that moment as well. The timing models carry
the recovery of each reset (a setup arc to ``clk`` or ``pclk``) but no arc
from a reset to a ready output.


Port budgets
------------

The budget is the time that the chip may spend outside the block in the func
mode at the slow corner. It counts from the mean arrival of ``clk`` (or
``pclk``) at the block's port registers. Sign-off drives every input with
BUFx2_ASAP7_75t_R and loads every output with 5 fF. We write the timing
models without that driver, because the model would count the driving cell
into every arc, and the chip's own drivers and wires take its place.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - Ports
     - In
     - Out
     - Notes
   * - ``rpt_*``
     - 500 ps
     - 500 ps
     - The estimator sits across the die, both ways.
   * - ``pc_*``
     - 320 ps
     - 360 ps
     - Response exactly 3 cycles after acceptance.
   * - ``sts_*``
     -
     - 450 ps
     -
   * - ``apb_*``
     - 2.0 ns
     - 2.0 ns
     - On ``pclk``.
   * - ``scan_*``
     - 300 ps
     - 300 ps
     - Static in func mode.
   * - every port, shift and capture
     - 3.0 ns
     - 3.0 ns
     - At the 10 ns scan clock.

Every output comes from a register, apart from the three ready outputs, each
of which is also gated by a synchronized copy of its reset. The inputs
``apb_paddr[1:0]`` and ``apb_pwdata[31:16]`` are ignored by the block and
have no timing arc.

The worst port of the block at the slow corner is ``scan_en``, with +6.3 ps
of setup slack inside its 300 ps budget into the APB domain's scan-enable
pins (``u_apb.apb_prdata[*]``), which is also the block's worst func setup.
Those paths cross into ``pclk`` under the one-period bound, and the same
pins have +4.6 ps of hold in shift and capture at SS (sign-off run 14, release
1.7). Among the functional
ports the worst is ``rpt_valid``, with +24.2 ps inside its 500 ps budget
(into ``u_ingress.ready_q``). The report pins sit below the staging stack,
50 to 63 um up the west edge.
The worst func hold at FF, +11.1 ps, is internal, a scan shift path between
two pair registers (``u_inv_bank.gen_pair[1].pair_wd_q[36]`` into the scan
input of ``pair_wd_q[34]``).
Paths out of and into the memories rest on the memories' typical-only views,
which the constraints derate by 10% either way, so their figures are
estimates.

In the shift and capture modes the thinnest port margin is the hold of
``scan_en`` into the APB domain, +7.6 ps at FF and +4.6 ps at SS (sign-off
run 14). The next at FF is the removal
of ``rst_n`` at ``u_core_reset_sync.stage1``, +37.0 ps in sign-off run 11. It counts from
the early arrival of the budgets' reference register with the 0 ps minimum
input delay, so a chip that meets that 0 ps budget keeps it. The hold of the
``scan_in`` ports was not among the ten worst paths that sign-off run 11
reports and was not read out. How far a chip register driving these ports
straight may run ahead of the block's clock was worked out for run 7 (run
record Flow timer against sign-off, Chip port timing) and was not worked out
again for runs 8 to 11.

Test
----

``test_mode`` must be tied low in normal operation. With it high, the APB
domain runs on ``clk``, the reset synchronizers are bypassed (but not the
reset copies that gate the ready outputs), and ``scan_en`` enables every
clock gate.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Use
   * - func
     - 0
     - 0
     - Normal operation, 1.1 GHz and 250 MHz.
   * - shift
     - 1
     - 1
     - Scan shift at 100 MHz on ``clk``.
   * - capture
     - 1
     - 0
     - One capture clock at 100 MHz on ``clk``.

Scan chains
~~~~~~~~~~~

The block has eight scan chains, each from ``scan_in[k]`` to ``scan_out[k]``.
The ports lie on the south edge with ``scan_en``, ``test_mode`` and ``clk``.
Every flop of a chain is a scan flop (SDFH) on the rising edge of ``clk``,
so the chains need no lockup latches. Shift runs at 100 MHz (10 ns) with
``test_mode`` and ``scan_en`` high. ``scan_en`` is active high and reaches
the SE pin of every scan flop through buffers alone. Capture takes one
``clk`` edge with ``scan_en`` low and ``test_mode`` still high. The block's
constraints give ``scan_en`` no case value in any mode: its tree is timed
with an input budget of 300 ps in func and 3.0 ns in shift and capture, and
the chip's scan-enable driver must meet those budgets. The eight
flops of the two reset synchronizers have an asynchronous set and reset and
no scan twin, so they are on no chain.

.. list-table:: Scan chains of the final layout of sign-off run 11
   :header-rows: 1
   :widths: 12 18 18 14 38

   * - Chain
     - Input
     - Output
     - Flops
     - Inversion from input to output
   * - 0 to 7
     - ``scan_in[k]``
     - ``scan_out[k]``
     - 2,348, chain 6 2,347
     - 0, and 1 on chain 6

The chain order follows the block's clock tree. The flops below one leaf
buffer of the tree follow each other, the leaf buffers below one clock gate
come together, and a chain passes from one gate's flops to the next in order
of distance. A shift therefore crosses between clock branches only where the
order moves on to the next group, and the chains hold almost no hold buffers.
The order is not sorted by hierarchy or by name, and a later layout will have
another one, so the chain list is the reference.

The scan flops have only the inverting output QN, so each stage of a chain
inverts. The paths between stages also hold buffers and inverters from the
flow's repair steps. In sign-off run 11 every stage holds an even number of
inverters, so the flop at position p (0 nearest ``scan_in``) holds the bit
at ``scan_in`` inverted when p is odd. The chain list gives the inversion of
every flop, and a chip's ATPG should take it from there, since a later layout
can differ.

After L shifts into a chain of length L, the flop at position p holds the
bit applied before shift L - p (counting shifts from 1), inverted where its
inversion is 1. A bit applied at ``scan_in`` appears at ``scan_out`` L shifts
later, inverted where the chain's output inversion is 1. In a chain of 2,348
flops, for example, the first bit shifted in ends at position 2,347, next to
``scan_out``, and the last bit at position 0.

``giu_scan.def`` is a DEF 5.8 ``SCANCHAINS`` section with one entry
``chain_k`` a chain. Each chain is a partition of its own, starts at ``PIN
scan_in[k]``, lists its flops in shift order as ``ORDERED`` with ``( IN SI
) ( OUT QN )`` and stops at ``PIN scan_out[k]``. DEF has no field for
polarity, so the inversion stands in the chain list alone.
``giu_scan_chains.txt`` holds one entry a line:

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Line
     - Meaning
   * - ``chains 8``
     - Number of chains.
   * - ``shift_clock clk rising period_ns 10.0``
     - Shift clock port, active edge and period.
   * - ``scan_enable scan_en active_high``
     - Scan enable port and its active level.
   * - ``test_mode test_mode shift 1 capture 1 function 0``
     - Level of ``test_mode`` in each mode.
   * - ``chain k scan_in P scan_out Q length L out_inversion I``
     - One a chain, ahead of its flops. ``I`` is 1 where a bit comes out at
       ``Q`` inverted.
   * - ``flop k p I NAME``
     - One a flop, in shift order from ``p`` = 0. ``I`` is 1 where the flop
       stores the bit at ``scan_in`` inverted. ``NAME`` is the instance in
       ``giu.v``, an escaped identifier there, without its backslash and
       closing space.

We trace both files from the final database with ``scripts/scan_view.tcl``
(``make handoff``, or ``make scan-view``). The script fails if a chain cannot
be traced from its input to its own output, if a stage reaches two scan
inputs, or if a scan flop is left on no chain. The shift simulation of the routed
netlist (``make check-scan-shift``) reads the chain list, shifts a pattern
through every chain, and compares the state of every flop and every
``scan_out`` bit with it. The hand-off's read-back reads ``giu_scan.def`` in
OpenROAD on the routed DEF, writes the chains again and compares them with
the chain list (run record Scan chain view).


Power
-----

The supply pins are the block's M9 straps, 1.6 um wide, a VSS and VDD pair
every 6.9 um across the whole L (51 straps of each net). The chip connects to
them from above and must feed each strap at points no more than 50 um apart
along it, which is what the block's own drop budget assumes.

The block's static drop is held to 2.5% of the supply on each rail, measured
from those pins. Sign-off run 11 measured 1.93% (13.5 mV) with 119.1 mW of
workload power. The memories draw 95.3 mW of it, with an estimate of 2.0 mW
for each 256x128 macro and 0.8 mW for each 128x64 macro on top of their
views, and the cells 23.8 mW, of which the clock network takes 4.7 mW.
Release 1.3 drew 129.5 mW, 34.2 mW of it in the cells, and the clock gates
of release 1.4 took the difference. The drops of the chip's grid and the block's add, so the chip must
share out its own limit with the block's 2.5%.


Routing over the block
----------------------

Inside the block, signals use M1 to M7. The supply uses the M1 and M2 rails
and the M9 straps, joined by via stacks through M3 to M8.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Layer
     - Open to the chip over the L
   * - M1 to M6, M8
     - Nothing. The LEF closes the whole L, apart from a keep-out of one
       track around each pin.
   * - M7
     - Every fourth track, from x = 0.016 um at a pitch of 0.256 um (1,380
       tracks). Each is open for a wire on the track with the layer's
       spacing on either side, over the whole height of the L at that x.
   * - M9
     - The space between the supply straps. The block has no other metal
       on M9.

The reserved M7 tracks are the chip's own tracks for nets that cross the
baseband. We keep the block's routing off them, the power grid's via stacks
included, and the routing check of the layout confirms that all 1,380 are
free of block metal.


Open sign-off items
-------------------

The block is not signed off. Sign-off run 11, ``make signoff`` on commit
cd833f1 from a fresh clone, ended SIGNOFF OPEN, with the items below open.
None of them concerns the block's boundary.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Figure and cause
   * - Bench run ``equal_rebuild``
     - A rebuild of exactly equal channels outside the range of the error
       bound misses the direct inverse, by up to 2.7e13 against 267
       allowed. The chip's software must keep ``LAMBDA_s`` within the range
       that the specification states (Range of the error bound).
   * - Coverage and mutants
     - Stopped on the whole bench by that run, and measured on the other
       eleven runs instead: 98.1% of lines, 95.2% of branches, 97% and 90%
       of mutants.
   * - Global-route overflow
     - 10 tracks before detailed routing, resolved by the detailed router.
   * - Equivalence of 1,126 register bits
     - The sign-off command's check of the synthesized netlist against the
       RTL leaves 1,126 register bits, most of them product and sum bits of
       the lanes, the reciprocal and the reduction, to random cycles. The
       project's own equivalence check proves the final netlist equal to the
       RTL in full.
