Scan chain view
===============

The chip's ATPG needs the order of every scan chain and the polarity at every
flop, and until this run the block handed over neither. The scan shift
simulation took only the chain lengths from the stitching report of the
placement stage, so it could not tell a chain with flops in another order
from the order that the report gave. The layout is the final database of the
seventh sign-off run (commit 6bd8863), copied into this build's
``flow/results``. Nothing was rebuilt, and every tool ran on at most two
threads.

Cause and fix
-------------

``scripts/scan_view.tcl`` now traces each chain in the database from
``scan_in[k]`` through the SI pin and QN output of every flop to
``scan_out[k]``. It passes buffers and inverters between stages and counts the
inverters into the polarity. Loads of any other cell and the other output
ports are the flop's function and end the search. The trace fails when a stage
reaches no scan input, reaches two, ends at another chain's output, reaches a
flop twice or leaves a scan flop on no chain. It also follows the SE pin of
every flop back to ``scan_en`` and fails where the path inverts or starts
elsewhere. The chains are written as a DEF ``SCANCHAINS`` section
(``giu_scan.def``) and as a chain list with the inversion at every flop
(``giu_scan_chains.txt``), whose format the integration notes give (Test, Scan
chains).

The shift testbench reads the chain list through an include that
``scripts/scan_view_tb.tcl`` writes from it. It takes each chain's length and
output inversion from the list, and at 16 shifts after every chain is full it
compares the QN pin of every listed flop, by a hierarchical reference into the
netlist, with the bit that the list's order and inversion give. ``scan_out`` is
compared as before, with the list's inversion in place of the chain length's
parity.

The cut case of ``check-scan-shift-bad`` replaced ``.SI(scan_in[3])`` in the
netlist. Both the placed and the final netlist feed each chain through an
input buffer (``input756`` on ``scan_in[3]``), so the pattern matched nothing,
the simulation passed, and the target failed on the final netlist of run 7.
The case now ties the input of the cell on ``scan_in[3]`` to 0.

Results
-------

.. code-block:: text

   chain 0: scan_in[0] to scan_out[0], 2345 flops, 1172 of them inverted at SI, scan_out inversion 1, 1771 buffers and 96 inverters on the path
   chain 7: scan_in[7] to scan_out[7], 2345 flops, 1172 of them inverted at SI, scan_out inversion 1, 752 buffers and 406 inverters on the path
   SCAN VIEW PASS: 8 chains, 18760 of 18760 scan flops, SE from scan_en
   SCAN PASS: 8 chains shift 256 bits each, the states of 18760 flops match the view at 16 shifts

.. list-table:: Scan chains of the final layout of run 7
   :header-rows: 1

   * - Chain
     - Ports
     - Flops
     - Buffers and inverters between stages
     - Inversion at ``scan_out``
   * - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - 2,345
     - 1,771 and 96
     - 1
   * - 1
     - ``scan_in[1]``, ``scan_out[1]``
     - 2,345
     - 2,819 and 44
     - 1
   * - 2
     - ``scan_in[2]``, ``scan_out[2]``
     - 2,345
     - 2,701 and 50
     - 1
   * - 3
     - ``scan_in[3]``, ``scan_out[3]``
     - 2,345
     - 2,373 and 18
     - 1
   * - 4
     - ``scan_in[4]``, ``scan_out[4]``
     - 2,345
     - 1,584 and 52
     - 1
   * - 5
     - ``scan_in[5]``, ``scan_out[5]``
     - 2,345
     - 1,409 and 124
     - 1
   * - 6
     - ``scan_in[6]``, ``scan_out[6]``
     - 2,345
     - 901 and 138
     - 1
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - 2,345
     - 752 and 406
     - 1

Every stage holds an even number of inverters, so the flops at odd positions
store the bit at ``scan_in`` inverted (1,172 a chain) and each chain inverts
once. The traced order equals the stitching report's, flop for flop. The
same trace of the placed database (``3_place.odb``) also passed, with 18 to
103 buffers and 16 to 402 inverters a chain. Most buffers of the final layout
therefore came after placement.

.. list-table:: Runs on the final database of run 7 (wall time, two CPUs)
   :header-rows: 1

   * - Target
     - Result
     - Time
   * - ``make scan-view SCAN_NETLIST=build/flow/results/6_final.v``
     - passes
     - 1 s
   * - ``make check-scan-shift SCAN_NETLIST=build/flow/results/6_final.v``
     - passes, no mismatch at ``scan_out`` or in 300,160 flop states
     - 7 s
   * - ``make check-scan-shift-bad SCAN_NETLIST=build/flow/results/6_final.v``
     - both cases fail as required
     - 12 s
   * - ``make check-scan-view-bad``
     - the branch and the dead input are both reported
     - 1 s
   * - ``make handoff``
     - every view written, all fifteen read-backs pass
     - 24 min 33 s
   * - ``make handoff-check-bad``
     - the four bad views fail their read-backs
     - 14 s

.. code-block:: text

   chain 2 length 2345 mismatches 0 at scan_out, 10 in 37520 flop states
   chain 3 length 2345 mismatches 118 at scan_out, 18950 in 37520 flop states
   SCAN VIEW FAIL: chain 0: u_apb.apb_prdata[9]$_SDFFE_PP0P_/QN branches to u_apb.apb_prdata[8]$_SDFFE_PP0P_/SI, u_inv_bank.gen_pair[1].pair_wd_q[0]$_DFF_P_/SI
   SCAN VIEW FAIL: chain 7: port scan_in[7] reaches no scan input and no scan output
   HANDOFF FAIL scan: chain_2 holds another order of flops in the DEF than in the chain list

The first line is the chain list with the flops at positions 100 and 101 of
chain 2 swapped, which only the flop states show. The second is chain 3 cut
at its input. The read-back of ``giu_scan.def`` reads it in OpenROAD on the
routed DEF, writes it again and compares each chain's ports, order and pins
with the chain list. OpenROAD's reader refused a chain without a
``PARTITION``, so each chain is a partition of its own.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
   * - Chain order and polarity
     - stitching report of the placement stage, no polarity
     - traced in the final database, DEF scan chains and chain list
   * - Shift simulation
     - lengths from the report, ``scan_out`` alone
     - length, order and inversion from the list, every flop's state and
       ``scan_out``
   * - Cut chain case
     - matched nothing, the bad target failed
     - chain 3 cut, fails
   * - Hand-off
     - no scan view
     - ``giu_scan.def`` and ``giu_scan_chains.txt``, read back

What was not checked
--------------------

No ATPG tool is installed, so neither view was read by one. The shift clock,
its 10 ns period and the levels of ``test_mode`` are written into the list
from the mode constraints, and the trace does not follow the clock pins or
``test_mode``. The level of ``scan_en`` at the SE pins is traced. The
simulation runs without delays and with the RVT models for the LVT and SLVT
cells, so shift timing rests on sign-off's shift mode alone. Capture was not
simulated. The flop states are compared at 16 shifts, so a swap of two flops
whose bits agree at all 16 would pass, which the pattern makes unlikely
(about one chance in 65,536 for a pair). The trace knows buffers and inverters
by their master names. A chain through any other cell fails the trace rather
than being followed. The whole sign-off run was not made.

Release 1.2
-----------

From release 1.2 (sign-off run 8, commit c91d256) the chains follow the clock
network rather than strips of the die (record Area and power recovery, Scan-path
buffers). The view, the shift simulation and the hand-off read-back take the
new order from the database as before, and all three passed in that run. The
eight chains now hold 244 buffers and 96 inverters between stages, against
14,310 and 928 in run 7, and each chain's output inversion is still 1.

.. code-block:: text

   chain 0: scan_in[0] to scan_out[0], 2345 flops, 1172 of them inverted at SI, scan_out inversion 1, 11 buffers and 10 inverters on the path
   chain 2: scan_in[2] to scan_out[2], 2345 flops, 1172 of them inverted at SI, scan_out inversion 1, 61 buffers and 22 inverters on the path
   SCAN VIEW PASS: 8 chains, 18760 of 18760 scan flops, SE from scan_en
   SCAN PASS: 8 chains shift 256 bits each, the states of 18760 flops match the view at 16 shifts
