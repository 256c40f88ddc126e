First synthesis at two and four lanes
=====================================

The whole RTL was synthesized at commit 493ffb3, the first commit that holds
every unit, once with ``LANES = 4`` and once with ``LANES = 2``
(``make synth LANES=...``). Both runs read the slow-corner libraries (SS,
0.63 V, 100 C) in RVT, LVT and SLVT, the functional constraints at 909 ps,
and the memories as black boxes. Registers keep their RTL names, so the
figures include every register that the RTL writes and something reads.
Each run took under half a minute on four threads. The figures below are
those of ``build/synth/units.txt``.

Size by unit
------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells, 4 lanes
     - Flops, 4 lanes
     - Area um2, 4 lanes
     - Cells, 2 lanes
     - Flops, 2 lanes
     - Area um2, 2 lanes
   * - ``u_core/u_vector``
     - 35,952
     - 7,425
     - 5,051.6
     - 30,328
     - 7,426
     - 4,468.9
   * - ``u_core/gen_lane[*].u_lane`` (all)
     - 29,473
     - 3,236
     - 4,010.1
     - 16,272
     - 1,618
     - 2,209.6
   * - ``u_inv_bank``
     - 8,934
     - 2,249
     - 1,317.3
     - 8,957
     - 2,249
     - 1,318.8
   * - ``u_core/u_seq``
     - 6,593
     - 989
     - 860.1
     - 6,581
     - 936
     - 847.2
   * - ``u_core/u_reduce``
     - 6,396
     - 1,199
     - 909.3
     - 5,331
     - 1,029
     - 755.8
   * - ``u_apb``
     - 3,994
     - 972
     - 576.3
     - 4,036
     - 972
     - 576.1
   * - ``u_core/u_recip``
     - 2,522
     - 351
     - 349.6
     - 2,561
     - 351
     - 352.6
   * - ``u_core`` (wiring between the core units)
     - 1,987
     - 0
     - 177.6
     - 1,729
     - 0
     - 169.9
   * - ``u_core/u_drift``
     - 1,160
     - 336
     - 205.2
     - 1,060
     - 336
     - 197.8
   * - top level, ``u_ingress``, ``u_staging``, ``u_chan_bank``, resets and clock mux
     - 1,381
     - 212
     - 138.0
     - 1,371
     - 212
     - 137.4
   * - Total
     - 98,392
     - 16,969
     - 13,595.1
     - 78,226
     - 15,129
     - 11,034.1

SLVT cells are 0.8% of the total at both settings (776 and 624 cells), far
under the limit of 32%. The vector registers are the largest unit, and most
of them do not scale with the lane count, so halving the lanes saves only a
fifth of the block.

Against the plan
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - 4 lanes
     - 2 lanes
   * - Cells
     - 50,000
     - 98,392
     - 78,226
   * - Standard-cell area
     - 8,000 um2
     - 13,595 um2
     - 11,034 um2
   * - Area a cell
     - 0.16 um2
     - 0.138 um2
     - 0.141 um2

Neither setting comes near the estimate of 50,000 cells. Two lanes are
nearer by count but still 56% over, and they halve the throughput, so the
workload would take about 12,000 cycles a report against the 6,000 that the
limits hold at four lanes. The recommendation is ``LANES = 4`` and a planned
size of about 98,000 cells and 13,600 um2 of standard cells. Nothing was added or
removed to move the count.

The outline follows from that area. At 52% utilization the L needs
``(23,034 + 13,595) / 0.52 = 70,440 um2`` of core, its bounding box is
84,530 um2, and at 1.5 : 1 the box is about 356 x 237 um. The scan swap
turns every flop into an SDFH, which adds 0.073 um2 a flop, or about
1,240 um2 once placed.

Later synthesis
---------------

The RTL changed a good deal after this record, and the size with it. The
synthesis of commit 765f56b is the one behind the placements of the run
table, and commit 35aff9e holds the current RTL. Both are at four lanes with
the same settings.

.. list-table::
   :header-rows: 1

   * - Figure
     - 493ffb3 (above)
     - 765f56b
     - 35aff9e
   * - Cells
     - 98,392
     - 77,720
     - 79,088
   * - Flops
     - 16,969
     - 18,767
     - 18,767
   * - Standard-cell area
     - 13,595 um2
     - 12,009 um2
     - 12,161 um2
   * - ``u_core/u_vector`` cells
     - 35,952
     - 18,028
     - 18,052
   * - ``u_core/u_vector`` flops
     - 7,425
     - 8,063
     - 8,063

Most of the drop is in the vector unit, whose enable muxes gave way to a
clock gate for every raw entry and vector group. It is still the largest
unit. The plan now takes its size from these figures, and the outline follows
the synthesized area by script. LANES stays at 4. The throughput target is
stated at four lanes, and two lanes would still be far from the estimate of
50,000 cells. Nothing was added or removed to move the count. Measured on the
RTL, a report without a rebuild takes 5,552 cycles at four lanes and about
10,800 at two.

Worst paths at 909 ps
---------------------

The table gives the latest paths of the layout estimate at four lanes
(``build/synth/estimate.txt``), which counts wires, the clock tree and the
buffers that placement will add. Overall the estimate misses ``clk`` by
10 ps.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Slack
   * - ``u_core_reset_sync`` stage 2
     - port ``rpt_ready``
     - -33 ps
   * - lane ``s2_sign`` (second multiplier stage)
     - lane ``prod_im``
     - -31 ps
   * - lane ``bd_low`` (partial product)
     - lane ``prod_re``
     - -25 ps
   * - ``u_core/u_vector/mem_src_d`` (operand select)
     - lane ``bd_low`` (first multiplier stage)
     - -25 ps
   * - ``u_core_reset_sync`` stage 2
     - port ``pc_req_ready``
     - -15 ps
   * - ``u_core/u_seq/sts_busy``
     - port ``sts_busy``
     - -6 ps
   * - ``u_inv_bank/sts_commit_subband``
     - port ``sts_commit_subband``
     - -4 ps

The two ready outputs pass the synchronized core reset through the test-mode
bypass and an AND gate, and the port budget leaves about 100 ps after the
register's edge; a dedicated copy of the reset for these two gates would
shorten the path. In the lanes, the second multiplier stage carries a sign
fan-out of 17 and a long carry chain, and the operand select in the vector
unit shares its stage with the first half of the multiply. Registering the
selected operands in the lane would take 20 to 30 ps off both.

``report_checks`` (``worst_paths.txt``) times the same netlist with ideal
clocks and unbuffered wires. It puts the lanes' partial products at about
-330 ps, almost all of it in unbuffered fan-outs, so it is read for the order
of the endpoints only.

What failed or went unchecked
-----------------------------

- The path from ``presetn`` to ``apb_pready``, which the APB ready gains by
  falling with the reset, misses by 1,076 ps. It runs through the reset
  synchronizer's clear and bypass, carries the APB output delay of 2.0 ns
  and the 909 ps bound on paths from the resets, so it cannot be met as
  constrained. The constraints now leave the clear arc of the APB ready
  copy untimed, with that reason written beside the exception.
- Synthesis warns that reads of ``g_raw``, ``g_live``, ``u_raw``
  and ``u_live`` in the vector unit can pass the end of the vector. The RTL
  gives x there, so the equivalence job lets such unknowns take any value.
  With that, the four-lane netlist is equivalent to the RTL (exit 0, 34 s).
- The self-check of synthesis simulated 6 of its 27 register steps rather
  than proving them, which the equivalence check covers.
- The two-lane netlist was not taken further than synthesis.
