Registers that the RTL check does not prove
===========================================

The sign-off ``rtl`` check compares the final netlist with the RTL register
by register. In sign-off run 7 (commit 6bd8863) it passed, but proved the
next state of 18,021 of the 18,768 registers. The remaining 747 compare
points rest on 64 random runs of 20,000 cycles, which found no difference.

.. code-block:: text

   registers  pass  18021 of 18768 registers' next states proved equal to the RTL
   random     pass  0 differences from the RTL in 64 random runs of 20000 cycles
   note: not a full proof: 747 of 59000 compare points rest on 20000 random cycles
         (u_core.gen_lane[0].u_lane.ac_high[10], ... and 744 more)

All other items of the check are complete: 180 of 180 outputs, 2,516 of
2,516 macro inputs, and the clock, edge, reset and set of every register.
The sign-off ``equiv`` check of the same run proved all 18,768 registers of
the final netlist equal to the synthesized one.

Unproved registers
------------------

The check's ``points.txt`` lists the 747 points. Every one is a bit of a
register that holds a product or a sum of several words. No control
register, counter, enable or state register is among them.

.. list-table:: Unproved registers of sign-off run 7, by unit and cone
   :header-rows: 1

   * - Unit
     - Registers
     - Cone
     - Unproved bits
     - Bits in the cone
   * - Each lane, four lanes
     - ``ac_high``, ``ad_high``, ``bc_high``, ``bd_high``
     - 16 by 8 bit signed product (high byte of the second operand)
     - 4 x 4 x 18 = 288 (bits 6 to 23)
     - 384
   * - Each lane, four lanes
     - ``ac_low``, ``ad_low``, ``bc_low``, ``bd_low``
     - 16 by 9 bit product (low byte, zero-extended)
     - 4 x 4 x 17 = 272 (bits 6 to 22)
     - 400
   * - Lane 0
     - ``prod_re``, ``prod_im``
     - sum of four partial products with sign carries, 34 bits
     - 20 + 10 = 30
     - 68
   * - Lane 1
     - ``prod_re``, ``prod_im``
     - same
     - 20 + 6 = 26
     - 68
   * - Lane 2
     - ``prod_re``, ``prod_im``
     - same
     - 5 + 2 = 7
     - 68
   * - Lane 3
     - ``prod_re``, ``prod_im``
     - same
     - 4 + 9 = 13
     - 68
   * - Pivot reciprocal
     - ``p_high``, ``p_low``
     - 24 by 8 bit product of mantissa and seed
     - 26 + 24 = 50
     - 64
   * - Pivot reciprocal
     - ``yt_high``, ``yt_low``
     - 16 by 9 and 16 by 8 bit product of seed and correction
     - 19 + 17 = 36
     - 49
   * - Lane result stage
     - ``res_dot``
     - sum of the four lanes' 40-bit accumulators, real and imaginary
     - 10 + 15 = 25
     - 80
   * - Total
     -
     -
     - 747
     - 1,249

In short, 646 of the 747 are product bits (560 in the lane multipliers, 86
in the reciprocal) and 101 are bits of multi-operand sums (76 in the lanes'
product sums, 25 in the sum across lanes). In every product the six lowest
bits are proved and the unproved bits run without a gap from bit 6 (bit 8
in ``p_low``) upward. In the sums the unproved bits lie in the middle and
upper part of the word, and their number differs from lane to lane (7 to 30)
although the four lanes are the same RTL.

Cause
-----

The registers themselves are matched. Synthesis keeps every register under
its RTL name and polarity (the register policy in ``tools/synth.tcl``), the
check proves the clock, edge, reset and set of all 18,768 of them, and the
registers beside the unproved ones in the same pipeline stage, with the same
clock and no enable, are proved (``s2_sign``, ``s2_z``, ``s3_shift_p`` and
the low product bits). No register was retimed, merged or moved, and scan
plays no part because the check holds ``scan_en`` and ``test_mode`` at 0.

What the check cannot settle is the logic between two matched registers.
The check reads the RTL with its own generic mapping of ``*`` and ``+``.
Synthesis builds a product either from rows of AND gates or from radix-4
digits, whichever rates better, and adds the rows, like the operands of a
multi-operand sum, in one tree of adders with a timing-driven carry network.
Lane 0 alone holds 569 full-adder cells. The two circuits compute the same
function but share almost no internal signals, so the check's sweep for
internal equivalences has little to merge, and each output bit goes to the
SAT solver with a budget of 3,000 conflicts (``abc.log.cmd`` of the check:
``&fraig -x -C 3000; &sat -a -z -C 3000``). A product bit depends on more
partial products the higher it lies, and a multiplier compared with a
structurally different one is a known hard case for SAT solvers, whose
effort grows steeply with the width. The low six bits fit the budget, the
rest do not. The sums are easier but still differ in structure, so some of
their bits fall just outside the budget, which is why the count varies by
lane.

Attempts
--------

The configuration documents two settings that bear on this check:
``patience`` multiplies every tool's time-out, and a ``[limits]`` table in
``signoff/giu.toml`` may raise ``random_cycles`` above the specification's
20,000. Both were run with ``signoff run signoff/giu.toml --only rtl`` into
their own output folders at four threads, on the build of commit 6bd8863.

.. list-table:: The rtl check on the layout of sign-off run 7
   :header-rows: 1

   * - Setting
     - Unproved points
     - Random runs
     - Check time
     - Peak memory
   * - ``patience = 3`` (run 7, beside the other checks)
     - 747
     - 64 of 20,000 cycles, 0 differences
     - 1,466 s
     - not measured
   * - ``patience = 10``
     - 747, the same list
     - 64 of 20,000 cycles, 0 differences
     - 1,031 s (17 min 27 s wall)
     - 7.8 GB
   * - ``patience = 3``, ``random_cycles = 100000``
     - 747, the same list
     - 64 of 100,000 cycles, 0 differences
     - 2,492 s (41 min 48 s wall)
     - 7.8 GB

A higher patience left the conflict budget at 3,000 (the same solver command
line) and the same 747 points undecided. The budget is not a time-out, so no
setting of the configuration reaches it. Five times the cycles found no
difference either, proved nothing more and cost 1,461 s more, almost all of
it in the random runs (about 6 min for 20,000 cycles, about 31 min for
100,000). Neither setting was kept in ``signoff/giu.toml``. Peak memory is
the largest single process, as the system's ``time`` reports it.

No change of synthesis was tried. Its documentation states that no setting
selects the form of a product, and the register policy already keeps every
register. The RTL is frozen, so the products cannot be written out as rows
either. Listing the units under ``[[retimed]]`` was not done, since none of
these registers is retimed and the entry would only move more logic onto the
random runs.

A complete proof by another path
--------------------------------

The project's own equivalence job (``tools/tools.mk``, as ``make
equivalence-place`` runs it in continuous integration, with the inner stages
that synthesis writes as hints) was run by hand on the final netlist of run
7, ``6_final.v``, with ``scan_out`` removed from both sides and ``scan_en``
held at 0. The make target was not used, because in this copied build folder
it would have rebuilt the flow. The checker found the netlist equal to the
RTL in 30 s on four threads, in 2.1 GB, and its proof certificate was
accepted. That proof differs from the sign-off check in three ways: it does
not pair registers one to one, it lets the RTL start in any state, and it
lets an unknown of the RTL take either value (a read of the inverse bank's
seven-entry queue past its end). The arithmetic cones are thus proved, but
outside the ``rtl`` check. The sign-off ``equiv`` check adds the pairing of
all 18,768 registers between the final and the synthesized netlist.

What was not run
----------------

No whole sign-off run, synthesis or layout was run. The equivalence job was
not run on the synthesized netlist or inside ``make signoff``, which does not
include it. The bit-level cones were not extracted and proved one by one
with a larger conflict budget, since the check's budget cannot be set.
