Setup repair at placement
=========================

The second placement of the whole block (commit 765f56b, with the committed
core and the registered write path of the inverse bank) missed the clock by
119.5 ps at the slow corner, with 6.0 ns of total negative slack. The worst
endpoints were spread over the pivot front end in ``u_core.u_reduce``
(``p3_valid`` -119.5 ps, ``pivot_drop`` -115.6 ps), the exponent of the
correction scalar in ``u_core.u_vector`` (``exp_s[9]`` -101.4 ps), the top bits
of the dot-product sum (``res_dot[38]`` -100.4 ps), the update shift amounts in
``u_core.u_seq`` (``sh_p1``, about -87 ps) and the reciprocal's multipliers
(``p_high[31]`` -83.4 ps). Every one of these paths ran through cells of the
synthesized size, because the flow repaired only slew and capacitance before
the clock tree.

Two rounds of RTL changes on these paths, without added cycles on the pivot
chain (it uses all eleven cycles the specification allows), each placed worse
than the start (-181.2 ps and -206.6 ps). The losses spread over paths that
were not touched, such as the lane multipliers, so a 20 to 40 ps gain on one
path could not be told from the placement's own spread. Those changes were not
kept.

The flow's setup repair was then added after detailed placement, with
parasitics estimated from placement, at both corners, before the clock tree.
It resized 6,850 instances (4,099 of them to a faster threshold voltage),
inserted 1,248 buffers and removed 834, and added 223 hold buffers at the fast
corner.

.. list-table::
   :header-rows: 1

   * - Figure (func, slow corner, placement parasitics)
     - Before repair
     - After repair
   * - Worst setup slack
     - -119.5 ps
     - +19.0 ps
   * - Total negative slack
     - -6,042 ps
     - 0
   * - Worst hold slack (ideal clocks)
     - +22.8 ps
     - +22.8 ps

The worst paths after repair are the lane multipliers (``ac_low[23]``,
+19.0 ps). Nothing was checked here beyond placement: the clock tree, routing
and sign-off timing are the next runs.
