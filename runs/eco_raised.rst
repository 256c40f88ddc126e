Functional ECO: RAISED on release 1.4's layout
==============================================

Release 1.5 adds the register RAISED (Grotto-GIU ports and registers, APB
registers) to the routed layout of release 1.4 without a new layout. This
record covers the patch, how the ECO stage finds what to copy, the cells by
kind, the builds that were tried, and the figures before and after.

The patch
---------

``eco/raised.patch`` changes five RTL files and the testbench of release
1.4, and ``make eco-src`` applies it to a copy in ``build/eco/src``. The
sequencer registers the update slot's subband beside ``flag_pivot_raised``
(``flag_pivot_subband``, 4 bits), the core side of ``giu_apb`` keeps a
16-bit ``raised_backlog`` beside ``flag_backlog``, and the held data
``status_hold`` and the sticky ``status_flags`` grow from 5 to 21 bits.
The read multiplexer gains address 0x014, which is no longer refused. The
testbench gains the checks of RAISED, written from the specification, and
its register walk now reads 0x014 as mapped. The sign-off command allows
twelve bench runs, and release 1.4 has twelve, so the RAISED checks run at
the end of run ``errors``, after a reset of both domains that gives them the
state of a run of their own (59,423 cycles for the whole run).

Finding what to copy
--------------------

The patched RTL is synthesized with the release's script. A first pairing
matched the two synthesized netlists gate by gate from the registers
inward, by function and inputs. It found 12,748 registers changed and
46,845 gates to copy, because synthesis builds units that the patch does
not touch differently once the netlist around them changes (the lanes'
adders, the vector unit and the inverse bank among them). The RTL of those
units is the same, so the difference is only structure.

``eco/pair_cones.py`` therefore finds the changed registers by their values.
It simulates both netlists on the same 2^19 patterns (eight rounds of 2^16),
seeded by the name of each port, register and memory output, and a register
is changed when its data input's values differ. Half the rounds draw sparse
or dense values. A read of one APB address needs ten address bits and four
controls to agree, about one pattern in 2^15: with 2^16 even patterns three
of the 16 read data bits were still taken as unchanged, and with 2^19 all 16
were found. The simulation only proposes, and the equivalence job and the
sign-off equiv and rtl checks prove the final netlist.

The cones themselves are copied by structure. Builds D and E also took a
patched net from the database whenever a released net had the same
simulated values, or tied it when it never changed. That was wrong for the
test of ``apb_prdata[5]`` that the 35-bit mask of dirty registers is empty,
which no even draw makes true (build E below).

.. list-table:: Cells of the ECO, build F (build/eco/eco_cones.txt and build/eco/flow/reports/eco_cells.txt)
   :header-rows: 1
   :widths: 40 12 48

   * - Kind
     - Count
     - Cells
   * - New registers
     - 52
     - ``flag_pivot_subband`` 4, ``raised_backlog`` 16,
       ``status_hold[20:5]`` 16, ``status_flags[20:5]`` 16, all SDFHx1
   * - Changed register inputs
     - 17
     - data pins of ``apb_prdata[15:0]`` and ``apb_pslverr``
   * - Copied gates
     - 422
     - OA332x1 126, INVx1 76, AO32x1 33, OR2x2 28, OR3x1 25, AND5x1 24,
       AND3x1 19, AO33x2 16, AOI21x1 15, AND4x1 14, OA22x2 10, NAND2x1 9,
       AND2x2 8, NOR2x1 6, OA331x1 4, AO21x1 4, and 5 of five other kinds
   * - Hold buffers
     - 33
     - HB1xp67 26, HB2xp67 6, HB3xp67 1
   * - Slew and setup buffers
     - 7
     - BUFx2 4, BUFx3 3
   * - Removed
     - 271
     - the old cones of the changed registers: 258 gates of ``u_apb``, 8
       repair buffers, 3 remapped gates and 2 hold buffers

Cones are copied down to the ports, the registers, the memories and the
released gates that have the same function on paired inputs, which are
read from the database. The new gates read an input port behind the port's
own buffer. The old cones of the 17 changed registers drive nothing once the
registers take their new cones, and are removed.

Builds
------

Each build ran the whole ECO stage on the same release 1.4 database (about
2.5 minutes on eight threads after synthesis and pairing). The timing
figures are the stage's own, from its extraction, at SS for setup and FF for
hold, against 22.0 and 11.3 ps for release 1.4 read the same way.

.. list-table::
   :header-rows: 1
   :widths: 8 52 20 20

   * - Build
     - Change and what it showed
     - Setup SS (ps)
     - Hold FF (ps)
   * - A
     - Values reused by simulation, each cell at the middle of all its
       pins, each register on the nearest leaf, the scan enable of the
       chain neighbour. A new ``flag_pivot_subband`` flop pulled 30 um of
       wire onto the inverter of ``u_s[1]`` (worst path into the inverse
       bank's queue gate), and new scan enables reached across the die
       (-164 ps on the flow's scan enable budget).
     - 12.8
     - 5.7
   * - B
     - Registers placed at their data net, the scan enable of the nearest
       flop, setup repaired on the extraction. The 16 ``raised_backlog``
       flops landed on one leaf that clocked 2 flops, so its 2 released
       flops took a later edge (``u_core.u_reduce.p1_valid`` scan input).
     - 18.3
     - 2.3
   * - C
     - A leaf may take an eighth more flops. The APB clock's leaves then
       had no room for the 16 new ``status_flags`` flops, and the stage
       stopped.
     - -
     - -
   * - D
     - A leaf may take a quarter more, or two. Sign-off run of this build:
       setup +25.4 ps and hold +9.1 ps, but its equiv check found
       ``apb_prdata[5]`` unlike the patched netlist, and its electrical
       check six ``apb_pwdata`` ports that met a new gate with no buffer.
     - 24.9
     - 8.5
   * - E
     - Gates reused only where function and paired inputs agree, ports read
       behind their buffers. Sign-off run of this build: setup +24.5 ps,
       hold +9.2 ps, frozen, crossings, electrical and LVS passed, but the
       clock skew at SS rose to 42.6 ps (the new registers' clocks came up
       to 12 ps after every released register's), equiv still found
       ``apb_prdata[5]`` different, and the workload on the final netlist
       stopped because CFG_PENDING never read low. The cone of that bit holds
       the test that the 35-bit mask of dirty registers is empty, which no
       even random draw makes true, so the pairing had taken the net for a
       constant and tied it.
     - 24.9
     - 9.5
   * - F
     - Constants only from tie cells, half the simulation rounds sparse or
       dense (422 gates copied), and each new register moved among the flops
       of its leaf. Sign-off (equiv, frozen, parasitics, electrical and slack
       only): equiv passed, setup +24.3 ps, hold +11.1 ps, clock skew 31.0 ps
       at SS (TT 34.1, FF 36.7), 514 cells added, 271 removed, none moved or
       resized, 1,568 nets rerouted. The equivalence job proved the final
       netlist equal to the patched RTL in 50 s, where builds D and E had
       ended undecided after 15 minutes.
     - 24.9
     - 11.3

Release 1.5
-----------

The fresh clone of commit 59cc9ac rebuilt release 1.4 and the ECO level
with ``make signoff`` (sign-off run 12, 2 h 12 min). The ECO level's final
DEF is byte for byte that of build F. Its sign-off run ends SIGNOFF OPEN with
25 checks passing and only the listed miss's items open::

  PASS  equiv        6 of 6 items passed, 537 s
  PASS  frozen       7 of 7 items passed, 731 s
          note: placement: frozen.except allows 271 changes
          note: clock_tree: frozen.except allows 52 changes
  PASS  slack        69 of 69 items passed, 1717 s
  PASS  rtl          7 of 7 items passed, 2602 s
  PASS  goals        7 of 7 items passed, 0 s
  SIGNOFF OPEN giu_eco (not signed off): 25 passed; open: bench, coverage, mutants, gatesim

.. list-table:: Before and after the ECO
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.4, sign-off run 11
     - ECO level, sign-off run 12
   * - Setup at SS in func
     - +26.1 ps
     - +24.3 ps
   * - Hold at FF, every mode
     - +11.1 ps
     - +11.1 ps
   * - Clock skew at SS, TT, FF
     - 30.8, 34.3, 36.5 ps
     - 31.0, 34.1, 36.7 ps
   * - Workload power, clock network
     - 119.06 mW, 4.67 mW
     - 119.13 mW, 4.69 mW
   * - IR drop
     - 1.93%
     - 1.93%
   * - Placed cells, cell area
     - 91,518, 14,320 um2
     - 91,761, 14,356 um2
   * - Scan chains
     - 2,347 and 2,348 flops
     - 2,354 and 2,355 flops
   * - Cells added, removed, moved, resized
     - -
     - 514, 271, 0, 0
   * - Nets rerouted
     - -
     - 1,568

The setup figure's path is release 1.4's, from ``rpt_valid`` into
``u_ingress.ready_q``, and reads 1.8 ps less. Its input budget counts from
the register nearest the registers' mean clock arrival, which the 52 new
registers move: sign-off's reference at SS changed from
``u_core.gen_lane[2].u_lane.bd_low[11]`` (375.6 ps) to
``u_core.u_vector.gen_bank[1].arow_word[113]`` (376.3 ps). That accounts for
0.7 ps; the rest was not traced. The clock trunks kept their layers and cells, but the detailed
router moved 0.05 um of their wire (19,772.700 um on M5 and M6 before,
19,772.652 um after).

Not checked here: the bench gives no flag transfer two subbands' raises at
once, and does not measure the bound from ``sts_irq`` to RAISED (Grotto-GIU
design review, Review of the RAISED register and its ECO). The ECO stage
routes only incrementally, so no global-route overflow figure of the ECO
level exists.
