Grotto-GIU specification
========================

The Gram-inverse tracking updater (``giu``) serves one 100 MHz carrier of
the massive-MIMO radio: 32 antenna ports, up to 16 users and 16 subbands. For
every subband it holds the regularized inverse Gram matrix of the active
users. Whenever a user joins, leaves or reports a new channel, we bring that
inverse up to date by rank-one steps instead of factoring the matrix again.
The precoder reads the inverses directly from the block. The block is one flat
level, and we close it in the ASAP7 PDK at 1.1 GHz inside an L-shaped outline.

What is seen at the ports and registers is specified in the specification's
interface page (Grotto-GIU ports and registers), and what the chip needs from
the block is in the integration notes. Here we describe the function and its
exact arithmetic, the units, memories, throughput, clocking and the floorplan.

.. list-table:: Main targets
   :header-rows: 1
   :widths: 45 55

   * - Item
     - Target
   * - Core clock
     - 1.1 GHz (909 ps) at SS, 0.63 V, 100 C with 5% OCV, hold also at FF
   * - APB clock
     - 250 MHz, asynchronous
   * - Throughput
     - one report every 6,000 cycles at four lanes, 12,000 at two
   * - Memories
     - 16 fakeram_256x128 and 2 fakeregfile_128x64
   * - Outline
     - L, 1.5 times as wide as tall, upper-right third by half left out
   * - Starting utilization
     - 52%
   * - Static IR drop
     - 2.5% per rail
   * - SLVT share
     - at most 32% of cells


Function
--------

For subband s, H is the 32 x 16 matrix of the active users' channels,
``G = H^H H + lambda_s I`` and ``A = G^-1``. Rows and columns of inactive
user slots are zero. We keep A for each subband and change it in the four
ways below.

Join
   User j with channel h joins in five steps:

   1. Gram column ``g_i = h_i^H h`` over the other active users i, and
      ``d = h^H h + lambda_s``.
   2. Product ``b = A g``.
   3. Real Schur pivot ``sigma = d - g^H b``.
   4. Reciprocal ``r = 1 / sigma``.
   5. Update ``A' = A + r b' b'^H`` with ``b' = b - e_j``.

   Because A has a zero row and column j, ``b_j = 0``. The one update then
   writes the whole border as well (``A'[i,j] = -r b_i``,
   ``A'[j,i] = -r conj(b_i)`` and ``A'[j,j] = r``), and the new row and
   column need no step of their own. In exact arithmetic sigma is never
   below lambda_s, whatever h is.

Leave
   With ``a = A[:,j]``, the downdate is ``A' = A - a a^H / a_jj``, and row and
   column j are cleared.

Report
   A new channel of an active user j is a leave followed by a join. We do
   both in one pass and never store the inverse in between. With
   ``g_j = 0`` the product becomes ``b = A g - a (a^H g) / a_jj``, which
   has ``b_j = 0``, and the update is the rank-2 step
   ``A'' = A - c' a^H + r b' b'^H`` with ``c' = a / a_jj``. Row and column j
   of ``A - c' a^H`` are zero in exact arithmetic. We write the border from
   ``r b' b'^H`` alone, and no rounding of the downdate leaks into it.

Rebuild
   A rebuild clears the other copy of the subband and joins the accepted
   users one at a time, in increasing index, from the stored channels. Each
   step is a join in place in that copy. A rebuild never applies the floor.
   Instead it raises a pivot below lambda_s to lambda_s and flags it. A floor
   programmed above lambda_s therefore costs rebuilds, but it can never lock
   a subband.

Each pass reads the active copy X of its subband, writes the other copy Y,
and then flips the subband's pointer so that Y becomes active. We queue a
rebuild when a pivot falls below the floor, when lambda_s or the channel
exponent changes, and when the update count expires. The interface page
gives the outcomes at the ports, event by event.


Arithmetic
----------

The datapath and the reference model both follow the rules below to the
letter, and they agree bit for bit. We check the model in turn against a
double-precision inverse of the stored channels (see Accuracy).

Formats
~~~~~~~

Entries are complex with 16-bit two's complement I and Q mantissas. The
channels of subband s share the exponent ``CHEXP_s`` (6 bits, -32 to 31). Each
copy of a subband's inverse has its own exponent E (8 bits, clamped to -128 to
127), its own user mask, and LMAX, the largest bit length of any mantissa
component written to it (0 to 15). Internal exponents are 10-bit signed.
lambda_s is ``LAMBDA_s << 16`` and the floor ``FLOOR << 16``, both at scale
``2^(2 CHEXP_s)``.

For example, with ``CHEXP_s = -14`` a channel mantissa of 16384 stands for
1.0, and the reset ``LAMBDA_s`` of 0x0100 puts lambda_s at
``2^24 x 2^-28 = 0.0625``.

The functions used below are:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Function
     - Definition
   * - ``bitlen(x)``
     - For ``m = x`` when x is at least 0 and ``m = ~x`` otherwise, the index
       of the highest one of m plus one, or 0 when m is 0. Both 32767 and
       -32768 have bit length 15.
   * - ``clamp16(v)``
     - v limited to -32767 to 32767.
   * - ``round_shift(v, k)``
     - ``(v + 2^(k-1)) >>> k`` for k above 0, and ``v << -k`` otherwise.
   * - ``align(x, n)``
     - ``x << n`` for n of 0 or more, else ``x >>> -n``. The right shift is
       arithmetic and rounds toward minus infinity.
   * - ``normalize(raw, S)``
     - Entries that must be zero (inactive users, entry j where stated) are
       cleared first. L is the largest bit length over every I and Q
       component, and ``k = L - 15``, or 0 when L is 0. Each mantissa is
       ``clamp16(round_shift(raw, k))`` and the exponent is ``S + k``. A
       negative k is an exact left shift.

For example, a raw vector whose largest component has a bit length of 20
normalizes with ``k = 5``. Every component is shifted right by five bits with
rounding, and the exponent becomes ``S + 5``. In the sums below, a normalized
vector always counts as having a bound L of 15, even when it was normalized
from all zeros (its exponent is then the input scale).

Gram column
~~~~~~~~~~~

For each user i in U (for a pass, the users of X's mask other than j, and
for a rebuild step, the users already joined), the Gram slot forms exactly
``graw_i = sum over n of conj(h_i[n]) h[n]``, which is below ``2^37``. Here h
is the new channel from staging in a pass, or the stored channel of the
joining user in a rebuild, and ``graw_i`` is 0 for every user outside U. Then
``draw = sum |h[n]|^2 + (LAMBDA_s << 16)``, a real value at scale
``Sd = 2 CHEXP_s``, and ``g = normalize(graw, 2 CHEXP_s)`` with exponent
``e_g``. d stays raw.

Row j (report and leave)
~~~~~~~~~~~~~~~~~~~~~~~~

``a_k = conj(A_X[j,k])`` for k = 0 to 15, masked by X's mask, at exponent
EX without renormalizing. ``a_jj`` is the I mantissa of ``A_X[j,j]``, and its
Q half is ignored. If ``a_jj`` is 0 or less, we discard the pass. Otherwise
we start ``ia = recip_diag(a_jj, EX)`` at once.

Product
~~~~~~~

``braw_i = sum over k of A_X[i,k] g_k`` exactly, for i in X's mask other
than j, and 0 elsewhere, at scale ``EX + e_g``. Then
``b = normalize(braw, EX + e_g)`` with entry j forced to zero, giving
mantissas ``b_m`` and exponent ``e_b``. A join goes on to the pivot.

Report correction
~~~~~~~~~~~~~~~~~

1. ``s = sum over k of conj(a_k) g_k`` exactly, normalized at scale
   ``EX + e_g`` to ``s_m``, ``e_s``.
2. ``t = normalize(-(s_m ia_m), e_s + e_ia)``, the product taken exactly.
3. ``bcorr_i = b_i + a_i t`` for i other than j, as an aligned sum (below)
   of the term ``b_i`` (exponent ``e_b``, bound 15) and the product
   ``a_i t_m`` (exponent ``EX + e_t``, bound ``LX + 16``).
4. b is replaced by ``normalize(bcorr, T - 30)`` with entry j forced to zero.

Pivot
~~~~~

``q = Re(sum over i of conj(g_i) b_i)`` exactly, at scale
``Sq = e_g + e_b``. The subtraction is aligned to 46 bits below the larger
operand:

* ``Sc = max(Sd + bitlen(draw), Sq + bitlen(q)) - 46``, or
  ``Sc = Sd + bitlen(draw) - 46`` when q is 0,
* ``sig = align(draw, Sd - Sc) - align(q, Sq - Sc)``, which fits 49 bits,
* ``vf = align(FLOOR << 16, Sd - Sc)`` and
  ``vl = align(LAMBDA_s << 16, Sd - Sc)``.

A zero q is left out of Sc because the zero vectors of an empty copy keep
their input scales (``e_g = 2 CHEXP_s``), which would otherwise shift d
far to the right. A q of -1 has bit length 0 too, but keeps its term, so
that sig still fits 49 bits.

We discard a pass when sig is 0 or less, or below vf. A rebuild step
replaces a sig below vl by vl and sets PIVOT_RAISED, and the subband's bit
in RAISED. Then sig is normalized to
24 bits by truncation. With ``Ls = bitlen(sig)``, ``M = sig >> (Ls - 24)`` if
Ls is 24 or more and ``sig << (24 - Ls)`` otherwise, at exponent
``e_sig = Sc + Ls - 24``, and ``r = recip(M, e_sig)``.

Reciprocal
~~~~~~~~~~

``recip(M, e)`` takes M in ``[2^23, 2^24)`` and makes one Newton-Raphson
step from a 128-entry seed:

1. ``idx = M[22:16]`` and ``y0 = round(2^24 / (257 + 2 idx))``, 16 bits
   unsigned (65281 for idx 0),
2. ``t = (M y0) >> 23`` (17 bits) and ``d = 131072 - t`` (18 bits),
3. ``r_m = (y0 d + 65536) >> 17``, limited to 32767.

The result is real, with I mantissa ``r_m``, Q zero and exponent
``e_r = -(e + 38)``. For the diagonal, ``recip_diag(m, EX)`` with
``Lm = bitlen(m)`` uses ``M = m << (24 - Lm)`` and ``e = EX + Lm - 24``.

For example, one user whose 32 antennas all read 1.0 with ``CHEXP_s = -14``
and ``LAMBDA_s = 0x0100`` has ``d = 32.0625``, ``M = 2^23 + 2^14`` and
``e_sig = -18``. The seed is 65281, t is 65408, and ``r_m = 32704`` at
``e_r = -20``, which is 0.0311890 against the exact 0.0311891.

Scale
~~~~~

``c = normalize(r_m b_m, e_r + e_b)``, the products taken exactly, so
``c_j = 0``. A report or leave also forms
``cp = normalize(ia_m a_m, e_ia + EX)``. Entry j of a (the diagonal, with its
Q half) takes part in this normalization, and at about 1.0 it is the largest
entry of cp, although ``cp_j`` itself is never used in a sum.

Aligned sums and the update
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every term of an aligned sum has an exponent and a bound:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Term
     - Exponent
     - Bound
   * - entry of copy X from memory
     - EX
     - LMAX of X
   * - entry of a normalized vector
     - its exponent
     - 15
   * - product of two normalized vectors
     - sum of exponents
     - 31
   * - product of an entry of X (the vector a) and a normalized vector
     - sum of exponents
     - LMAX of X plus 16
   * - product with a unit of plus or minus one
     - the other operand's
     - 15

``T`` is the largest exponent plus bound over every term kind that can
occur in the phase. We leave a memory term out when X's LMAX is 0, from the
sum as well as from T, because such a copy holds nothing but 0 and -1. A
join, report or rebuild step whose copy X holds no user other than j is the
one exception. It takes T from the corner alone (``e_r + 15``), because the
zero vectors of an empty copy would otherwise set the bound and shift r
away. The accumulator scale is ``S = T - 30``, and each term enters the
40-bit lane accumulator as ``align(term, exponent - S)``. A term keeps its
sign: a term written with a minus sign is negated before it is aligned.

The update writes copy Y. For entry (i, k), with n the number of terms of
an interior entry:

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Pass
     - n
     - Entries
   * - join, rebuild step
     - 2
     - Interior ``A_X[i,k] + c_i conj(b_k)``. Column j ``-c_i``, row j
       ``-conj(c_k)``, corner ``r``. New mask is X's mask plus j.
   * - report
     - 3
     - Interior ``A_X[i,k] - cp_i conj(a_k) + c_i conj(b_k)``. Row j, column
       j and the corner as for a join, without the memory and ``cp`` terms.
       Mask unchanged.
   * - leave
     - 2
     - Interior ``A_X[i,k] - cp_i conj(a_k)``. Row and column j are not
       written. New mask is X's mask less j.

The bound T of the update counts the interior, border and corner terms
together, and a leave counts its memory and product terms even when the new
mask is empty. The new exponent is ``E' = T + n - 15``, and each mantissa is
``clamp16(round_shift(acc, 15 + n))``. For a join (n = 2), for example, the
exponent is ``T - 13`` and each mantissa is the accumulator shifted right by
17 bits with rounding. Only the stored exponent is clamped to -128 to 127, a
limit that the configuration in range never reaches (see the interface page,
Number formats). LMAX of Y is the largest bit length written. We write the
rows of users in the new mask, in the column groups that hold a user of the
new mask. Entries of inactive columns in a written word are left as the
datapath makes them, because the read path masks them.

Since every term is below ``2^(T-S) = 2^30`` after alignment, the sum of n
terms shifted right by ``15 + n`` stays within about ``2^14``. That is why a
copy's mantissas use about 14 of their 15 bits at most, and why no entry can
overflow.

Clearing Y for a rebuild sets its mask, exponent and LMAX to zero. Each
rebuild step then reads Y as X with its current mask, and the mask grows by
one user after each step's update.

Accuracy
~~~~~~~~

We compare every committed inverse with a double-precision inverse of
``G = H^H H + lambda_s I``, built from the stored channels of the copy's
users. The check is

``||A - G^-1||_F / ||G^-1||_F <= (1 + kappa) (k + 1) 2^-12``

where kappa is the largest Frobenius condition number
``||G||_F ||G^-1||_F`` of the subband since its last rebuild, and k the number
of steps since the copy was last cleared. With kappa of 1 and k of 1, for
example, the limit is ``4 x 2^-12``, or 9.8e-4, the tolerance of the first
case in the table below. A testbench, which cannot see rebuilds, takes k as
the number of commits of the subband since reset and kappa as the largest
value it has computed since reset. Both are upper bounds, so its limit is
never tighter.

The three factors come from the arithmetic:

* Storage. The bound-chosen exponent leaves the largest mantissa of a copy
  10 to 13 bits, and rounding to nearest adds at most half an ulp. Because
  the rounding errors of the entries have random sign while the diagonal
  carries most of the norm, that is about ``2^-12`` in the Frobenius ratio.
  The normalized vectors add ``2^-15`` each, which this covers.
* Amplification. An error e in A or b moves the pivot
  ``sigma = d - g^H b`` by ``e (g^H b) / sigma``, and ``(g^H b) / sigma`` is
  below ``d / sigma``, which is at most kappa. The reciprocal and the new
  border carry that error into the whole update, so a step adds at most
  ``(1 + kappa) 2^-12``.
* Accumulation. A leave downdates with the stored row, so an error made
  while kappa was high stays after kappa falls. First-order errors add over
  the k steps, and the extra one covers the first join. A rebuild starts
  afresh from the channels.

The check becomes empty once the right-hand side reaches 1, which is at a
kappa of about 240 after 16 steps. The model's self-test meets it with wide
margins:

.. list-table::
   :header-rows: 1
   :widths: 46 16 14 12 12

   * - Case
     - Worst error
     - Tolerance
     - kappa
     - k
   * - joins to 16 users, reports, leaves to none
     - 1.2e-4
     - 9.8e-4
     - 1.0
     - 1
   * - lambda change and rebuild, 8 users after 8 reports
     - 4.2e-3
     - 5.2e-2
     - 11.5
     - 16
   * - zero channel, reported and joined
     - 3.2e-4
     - 0.34
     - 233
     - 5
   * - floor above a weak user's pivot
     - 3.2e-4
     - 0.26
     - 174
     - 5
   * - one user reports (design review R1)
     - 3.8e-6
     - 1.5e-3
     - 1
     - 2
   * - workload vectors, 16 joins and 24 reports
     - 2.6e-2
     - 0.56
     - 54
     - 41

Over a long run of 240 reports with 16 users the error settles at 1 to 2%
rather than growing with k, because a report overwrites the user's earlier
contribution. A model that leaves out the border term ``r b' b'^H``, or the
report correction, or bounds the products with a by 31 instead of
``LX + 16``, fails the check at once, and the self-test keeps those as
expected failures.

Range of the error bound
~~~~~~~~~~~~~~~~~~~~~~~~

The derivation above assumes that every pivot keeps most of its bits,
because a join divides by sigma and a leave or report by ``a_jj``. One
exponent per copy puts the largest mantissa at L bits, 10 to 13, so every
entry of A is held to half an ulp of that largest entry, which is at most
``1/mu``, with mu the smallest eigenvalue of G.

The pivot loses bits twice when the new channel lies close to the span of
the channels already in the copy. Then g points along the eigenvector of G
with the largest eigenvalue, where A is smallest, and ``b = A g`` cancels. Its
error is that of the largest entries, while b itself is smaller by the 2-norm
condition number ``kappa_2 = lambda_max(G) / mu``. The pivot
``sigma = d - g^H b`` then cancels again, by ``q / sigma``, which is below
``d / sigma`` and so below kappa_2 as well. The relative error of the pivot is
therefore about

``2^-(L+1) kappa_2^2``

against the ``(1 + kappa) 2^-12`` that the bound grants a step. At the 13 bits
that a join leaves, the two meet at a kappa_2 of about 4.8, and we take the
range as

``kappa_2 = (lambda_max(H^H H) + lambda_s) / mu <= 4``

A report of nearly equal channels leaves the copy with as few as 10 bits
in the sweep below, and the factor ``k + 1`` of the bound covers that.

Since mu is never below lambda_s, the range holds whenever lambda_s is at
least a third of the largest eigenvalue of ``H^H H``. That eigenvalue is at
most the sum of the users' channel powers ``P_j = |h_j|^2`` (the trace of
``H^H H``), which the integrator knows:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Known quantity
     - Range
   * - Channel powers of the users on the subband
     - ``lambda_s >= (P_1 + ... + P_k) / 3``, whatever their spread and
       correlation, exactly equal channels included.
   * - Largest eigenvalue of ``H^H H``
     - ``lambda_s >= lambda_max(H^H H) / 3``
   * - Smallest eigenvalue mu of G, where lambda_s is smaller
     - ``(lambda_max(H^H H) + lambda_s) / mu <= 4``

The powers and lambda_s are all at scale ``2^(2 CHEXP_s)``, so the first row
reads ``LAMBDA_s >= (P_1 + ... + P_k) / (3 x 2^16)`` with each P summed over
the squared mantissas. For example, one user whose components have an rms
of ``2^12.5`` has ``P = 2^31`` and needs ``LAMBDA_s >= 10923``, and k users with
exactly equal channels of that power need k times as much, so at most five of
them fit below the largest ``LAMBDA_s``.

An earlier version of this section stated the range as
``lambda_s >= P_max / 511``, whatever the user spread and correlation,
exactly equal channels included. That statement was wrong. We had derived
it from the largest single channel power, while k equal channels give G a
largest eigenvalue of about ``k P_max``. We had also let b carry the relative
error of the copy, so the pivot's error grew with the condition number
instead of its square. Four users with exactly equal channels rebuilt at
that edge showed the fault by missing the direct inverse on subband 14 of run
equal_rebuild (1.3e3 against 190 allowed).

The model's self-test (``test_range_sweep``) holds the corrected edge. For
each k from 2 to 16 it takes k users with exactly equal channels, and k
users with correlation 0.99 between any two, at the smallest ``LAMBDA_s`` in
range on each of the 16 subbands. The users join, every subband is rebuilt
(for equal channels also once without the rebuild), four users report their
own channels again and three leave, and the check runs after every event. Its
worst error is 7.7e-3 against 1.7e-2 allowed, for four equal users after a
report (kappa 7.6, 7 steps), so the edge holds with a margin of about two.
The same events for four equal users at the earlier edge fail
the check, and the self-test keeps that as an expected failure.

The condition is sufficient, not necessary. Random channels are nearly
orthogonal, so g does not point along the largest eigenvalue of G and b does
not cancel, and their error grows with kappa_2 alone. The reset value 0x0100
puts lambda_s at ``P / 128`` for one user of the example above, far outside
the range with 16 users, yet the runs at that lambda pass:

.. list-table::
   :header-rows: 1
   :widths: 18 16 26 40

   * - Run
     - Largest kappa_2
     - Worst error against the direct inverse
     - Range
   * - join_leave
     - 27
     - 2.7e-4 of 1.5e-3 allowed
     - Outside with 8 and 16 random users at the reset lambda (kappa_2 of
       6 to 27), inside with one or two.
   * - workload
     - 24
     - 2.6e-2 of 0.56 allowed
     - Outside, 16 random users at ``LAMBDA_s`` of 0xC0 to 0x228.
   * - rebuild
     - 25,000
     - 2.6e-4 of 7.5e-3 allowed
     - Outside. Random users give a kappa_2 up to 210, and the last step
       rebuilds six users at ``LAMBDA_s = 4``, two of them with exactly
       equal channels.
       Those checks pass only because kappa is large enough to put the
       bound above 1 (0.85 against 167 allowed).
   * - errors
     - 2.8
     - 1.1e-3 of 8.7e-3 allowed
     - Inside, with at most three users at a time.

The worst errors are those of ``python3 model/test_model.py``, which replays
every run's vectors through the model with the testbench's bound.

Near the edge G is badly conditioned only by a factor of 4, so the bound stays
well below 1 and the check is meaningful. Outside the range, where kappa
exceeds 500, the right-hand side passes 1 and the check rules out only a
failed inverse. The Frobenius ratio also hides the small entries. In the
model on the stream of run strong_weak, two users 40 dB apart at the earlier
edge stay within 1.1% in that ratio, while the strong user's own entry is
off by up to 70%.

The testbench run strong_weak holds the edge on subbands 0 to 5 and 12 to
15: two users 40 dB apart with correlation 0.7, and two users with exactly
equal channels, at the smallest ``LAMBDA_s`` in range, through joins, a report,
a leave and a rebuild. Its worst check there is 1.1e-3 against 6.4e-3
allowed in the model's replay of the vectors. The run then rebuilds those subbands at the earlier edge of
``P_max / 511``, outside the range, because the corners of the arithmetic
that the rest of the run reaches occur only there. Three more reports of
the strong user leave its diagonal entry at 0 or 1, so that its leave is
discarded on subband 5, and the run ends with three users with exactly
equal channels rebuilt at that edge. Those checks pass only because the
bound lies above 1 there. The testbench reports a worst check of 0.99
against 2.69 allowed for the whole run, on the equal channels (sign-off
bench check at commit dee675a).

Outside the range the bound can fail. The testbench run equal_rebuild rebuilds
eight users, two with exactly equal channels and one 27 dB down, at
``LAMBDA_s`` of 1 and 3 and misses in 4 of 16 subbands, by up to 2.7e13
against 267 allowed. It then rebuilds four users with exactly equal channels
at the earlier edge of ``P_max / 511``, a kappa_2 of about 2,000, and misses
on subband 14 (1.3e3 against 190 allowed). We keep it in the testbench as a
listed miss.

A raised pivot is how such a copy shows itself, and the remedy is a larger
``LAMBDA_s`` on that subband. RAISED marks each subband on which a rebuild
step raised its pivot. When PIVOT_RAISED is set, software clears it, reads
RAISED, clears the bits that it read, and then raises ``LAMBDA_s`` of each
marked subband, which queues a rebuild of that subband with the new value. A
raise of that rebuild then sets its bits again rather than being cleared
with the old ones.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Job
   * - ``giu``
     - Top level, the only hardened level.
   * - ``giu_ingress``
     - Report stream, header decode and framing, staging writes,
       back-pressure, event queue of four.
   * - ``giu_staging``
     - The two 128x64 1R1W macros, stacked, as one 128-entry by 128-bit
       report buffer.
   * - ``giu_chan_bank``
     - Eight channel macros, new-channel writes, 8:1 read mux of 128 bits.
   * - ``giu_inv_bank``
     - Eight inverse macros, pointer and per-copy mask, exponent and LMAX of
       each subband, precoder arbitration and sessions, the write queue,
       flips and the read mask.
   * - ``giu_lane``
     - One complex multiply-accumulate lane, LANES copies. Two-stage
       multiplier, alignment shift, one-cycle 40-bit complex accumulate.
   * - ``giu_reduce``
     - Sum across lanes, update rounding and LMAX, write-word assembly, and
       the pivot front end (align, subtract, floor compare, normalize).
   * - ``giu_recip``
     - Pipelined reciprocal, one operand a cycle.
   * - ``giu_vector``
     - Vector registers g, d, b, a, c, c', s, t, r and 1/a_jj with their
       exponents, and the normalizer.
   * - ``giu_seq``
     - Event intake, accepted user masks, job order, the two flight slots,
       lane issue, exponent bookkeeping, discards, rebuild steps and commits.
   * - ``giu_drift``
     - Shared event counter, count-limit phases, pending rebuilds, one
       rebuild at a time.
   * - ``giu_apb``
     - APB registers in the ``pclk`` domain, configuration and status
       crossings, ``sts_irq``.
   * - wrappers
     - ``giu_sram_sp`` (fakeram_256x128), ``giu_sram_2p``
       (fakeregfile_128x64), ``giu_icg``, ``giu_sync``, ``giu_reset_sync``,
       ``giu_clock_mux``.

We declare every function in the RTL ``automatic``. Static function locals
are shared between calls, and front ends read them as registers with
conflicting drivers.


Sequencing
----------

Flight slots
~~~~~~~~~~~~

We cut the work into jobs. A job is one subband pass of an event, or one step
of a rebuild. Two jobs are in flight, in order, in two slots:

* The Gram slot (G) reads the staging buffer and the channel macros, writes
  the new channel, and forms g and d. A leave has no G work.
* The update slot (U) reads and writes the inverse macros and does
  everything from the product to the update and commit.

Job n is in U while job n + 1 is in G. During a report, for example, U can
update subband 3 while G forms the Gram column of subband 4. The G slot owns
the channel macros and the staging buffer, and the U slot owns the inverse
bank, so the two never meet on a macro and need no scoreboard. G keeps g and d
double-buffered and runs at most one job ahead. Both slots issue into the same
lanes, U first when it has an operation ready and G otherwise, and results
carry a slot tag.

Job order
~~~~~~~~~

With an event in progress at subband p, G runs the steps of a rebuild of p
if one is pending, and otherwise the event's pass on p, then moves to p + 1.
With no event in progress, G takes the next event from the queue (once the
configuration is valid) or else the lowest-numbered pending rebuild. The kind
of a pass (join, report, leave or nothing) is fixed by the accepted mask when
G takes the job, as the interface page tabulates.

U starts job n once G has finished it, no flip of that subband is pending,
and, for a rebuild step after the first, no write of the subband remains in
the lanes, the write pipeline or the write queue.

A job commits only after its last write has left the datapath and been
presented to the inverse bank. Issuing the last write to the lanes is not
enough, because the word still needs about six cycles of multiply,
alignment, accumulate and rounding before it reaches the bank. LMAX of Y is
known only then, because the last word holds the corner entry, which is
usually the largest. U then sets Y's mask, exponent and LMAX, asks for a
flip and goes on with the next job. The inverse bank flips when no write of
that subband is queued or presented in that cycle and no precoder session on
it is open. A write of a job therefore never lands behind its flip, and a
precoder request accepted in the cycle of the flip reads the last word as
written.

A discarded pass writes nothing and does not flip. The channel stays
written and the accepted mask keeps the change, and a rebuild of the subband
becomes pending. Every later event on that subband waits behind the rebuild,
which works from the accepted mask rather than from either copy's mask.

Drift monitor
~~~~~~~~~~~~~

One event counter is shared by all subbands. It counts from 0 and wraps to
0 on reaching LIMIT, and is stepped when G takes an event, including a leave
that finds no work. A new LIMIT value in the core restarts it at 0. An event
taken in the cycle in which the new value arrives is still counted under the
old one, and the next event is count 1 under the new one. Subband s
falls due when the counter equals ``(s x LIMIT) >> 4`` after the step. With
the reset value of 256, for example, subband 1 falls due at a count of 16,
subband 15 at 240 and subband 0 when the counter wraps. One subband falls due
every 16 events, and rebuilds never move the phases. A rebuild also becomes
pending on a discard and on a new ``LAMBDA_s`` or ``CHEXP_s``. The monitor
holds one pending bit a subband and releases one rebuild at a time.

The pending bit is cleared when G starts the rebuild's first step, and that
step samples ``LAMBDA_s`` and ``CHEXP_s`` once for all the steps. A change
during the rebuild therefore sets the bit again and queues a second rebuild,
instead of giving one copy built from two scales.


Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 14 20 8 58

   * - Memory
     - Macro
     - Count
     - Layout
   * - channels
     - fakeram_256x128
     - 8
     - Subband s in macro ``s mod 8`` at address
       ``(s div 8) x 128 + user x 8 + group``. A word holds antennas 4 group
       to 4 group + 3 of one user.
   * - inverses
     - fakeram_256x128
     - 8
     - Copy p of subband s in macro ``4p + (s mod 4)`` at address
       ``(s div 4) x 64 + row x 4 + column group``. A word holds four entries
       of one row.
   * - staging
     - fakeregfile_128x64
     - 2
     - Entry ``subband x 8 + group``. Macro 0 holds the low 64 bits and
       macro 1 the high.

For example, group 5 of user 3 on subband 10 is in channel macro 2 at
address ``128 + 24 + 5 = 157``. Row 2, column group 3 of copy 1 of subband 6
is in inverse macro 6 at address ``64 + 8 + 3 = 75``.

Entry k of a word sits in bits 32k + 31 to 32k, with I in the upper half.
A read issued in one cycle returns data in the next, where the wire and the
8:1 bank mux also fit, and lands in a register at the end of that cycle.
The macros are written a whole word at a time.

Because a macro holds four subbands of one copy, the precoder can read the
very macro that the updater reads or writes for another subband. The precoder
always wins. We grant an updater read only in a cycle when the precoder does
not use that macro, and updater writes wait in an 8-entry queue in
``giu_inv_bank`` that drains into free cycles. The sequencer issues an
operation that will produce a write only while the writes in flight plus the
queue stay within eight.

A precoder request samples the subband's pointer, mask and exponent when it
is accepted, and the read path masks every entry whose row or column user is
outside that mask. We therefore never need to clear the memories, and nothing
unknown leaves the block after reset.

The staging buffer holds one report. Subband s of it is released once the
pass on s has read its eight words, so the next report streams in behind the
current one.


Throughput
----------

The lanes do one complex multiply-accumulate each per cycle, so four lanes
take one 128-bit word a cycle and two lanes take two cycles a word. The table
counts lane cycles for one subband with 16 active users at four lanes.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Step
     - Report
     - Join
     - Leave
   * - Gram column, 15 users x 8 words, plus d
     - 128
     - 128
     - 0
   * - Product A g, 64 words
     - 64
     - 64
     - 0
   * - ``a^H g``, t and the correction of b
     - 8
     - 0
     - 0
   * - Pivot
     - 4
     - 4
     - 0
   * - Scale c and c'
     - 8
     - 4
     - 4
   * - Update, 64 words (two cycles a word for a report)
     - 128
     - 64
     - 64
   * - Total
     - 340
     - 264
     - 68

A rebuild is cheaper than 16 joins (4,224 cycles at four lanes), because
each step skips the rows and column groups of users not yet joined. Step k
(k users already joined, in index order) costs ``8k + 8`` cycles of Gram
column, ``k ceil(k/4)`` of product and ``ceil(k/4)`` each of pivot and scale.
Its update covers ``(k+1) ceil((k+1)/4)`` words and works in place. Step 4,
for example, with four users already joined, costs 40 cycles of Gram column,
4 of product and 1 each of pivot and scale, and its update covers 10 words.
The update reads and writes copy Y, which sits in one single-port macro, so
every word takes two port cycles, where a join reads X from one macro and
writes Y to another. At two lanes a word takes two lane cycles anyway, and
the in-place update costs nothing extra there.

.. list-table:: Rebuild of 16 users
   :header-rows: 1
   :widths: 52 24 24

   * - Step
     - Four lanes
     - Two lanes
   * - Gram column
     - 1,088
     - 2,176
   * - Product
     - 356
     - 712
   * - Pivot
     - 36
     - 72
   * - Scale
     - 36
     - 72
   * - Update, 420 words at two port cycles a word
     - 840
     - 840
   * - Total
     - 2,356
     - 3,872

.. list-table:: Cycles a report
   :header-rows: 1
   :widths: 52 24 24

   * - Item
     - Four lanes
     - Two lanes
   * - 16 subband passes
     - 5,440
     - 10,880
   * - One rebuild every 16 reports
     - 147
     - 242
   * - Sum
     - 5,587
     - 11,122
   * - Target
     - 6,000
     - 12,000
   * - Left for fill, phase changes and precoder conflicts
     - 413 (26 a subband)
     - 878

The rebuild share holds because the count phases are staggered. With the reset
limit of 256, one subband falls due every 16 events, and each report carries a
sixteenth of the 2,356-cycle rebuild, the 147 cycles in the table. Each pass
has six dependent steps (g, A g, ``a^H g``, b, sigma, r), and each waits out
the lane latency of about five cycles plus up to 11 for the reciprocal. That
is about 40 idle cycles a subband, more than the 26 left, and it is the reason
we keep two jobs in flight. The next job's 128-cycle Gram column fills the
current job's waits. Drains between rebuild steps are not in the table and
come out of the same allowance. The figure is measured by the workload run of
the testbench, as the interface page defines it.

The target is met as a mean, and a single report can take longer. The
requirement asks for a report every 6,000 cycles, sustained, and
``report_cycles`` is the mean interval between final commits over a window
that contains a count-limit rebuild. By the table, the report that carries
the rebuild takes its 16 passes plus the rebuild, ``5,440 + 2,356 = 7,796``
cycles at four lanes (14,752 at two). No order of the work can bring that one
report under 6,000, because its lane work alone is larger. We keep this as a
known property of the design, not as a miss.

The measured figures are a little above the table, because of the fill and
the drains between rebuild steps:

.. list-table:: Measured cycles a report
   :header-rows: 1
   :widths: 52 24 24

   * - Measurement
     - Four lanes
     - Two lanes
   * - Report without a rebuild (core replay, no precoder load)
     - 5,552
     - about 10,800
   * - Report that carries a count-limit rebuild (core replay)
     - 8,034
     -
   * - Mean interval of the core replay
     - 5,660
     - 10,991
   * - ``report_cycles`` of the testbench's workload run
     - 5,663
     - not run
   * - Target
     - 6,000
     - 12,000

The workload run sends 24 back-to-back reports of 16 users while the
precoder reads a full subband every 1,000 cycles, and one count-limit rebuild
falls inside the window. Its figure is the mean of the 23 intervals between
final commits, 337 cycles below the target.

We do not offer three lanes. A word holds four entries, so three lanes
would take two cycles a word, the rate of two lanes. A gearbox that holds
the leftover entry between beats would avoid that, but it adds a mux stage
on the lane operand path, which is already among the slowest paths of the
first synthesis.


Reciprocal pipeline
-------------------

The scale factor r must reach the lanes at most 11 cycles after the last
pivot accumulate. ``giu_recip`` is fully pipelined and accepts one operand a
cycle, because it also serves ``1/a_jj`` for reports and leaves of both jobs
in flight. Each pass reads ``a_jj`` first and starts its reciprocal at once,
so only the pivot path is critical. An assertion in the RTL checks the 11
cycles in every pass.

Cycle 0 is the cycle in which the lane accumulators hold the last pivot
product sum. The r mantissa is in the reciprocal's output register, which
drives the lane operand muxes, at the end of cycle 11.

.. list-table::
   :header-rows: 1
   :widths: 8 16 44 32

   * - Cycle
     - Unit
     - Operation
     - Estimated slow-corner delay
   * - 1
     - reduce
     - Sum of the lane accumulators (q)
     - four-input 40-bit add, 550 ps
   * - 2
     - reduce
     - Bit length of q, and the shifts of d and q chosen against turning
       points precomputed from the exponents of d, g and b
     - 40-bit leading-one detect and compare, 450 ps
   * - 3
     - reduce
     - Align d, q, the floor and lambda
     - 64-bit shifter, 400 ps
   * - 4
     - reduce
     - Subtract, floor and lambda compares, discard or raise
     - 65-bit subtract and sign, 550 ps
   * - 5
     - reduce
     - Normalize sig to 24 bits and form its exponent
     - 49-bit leading-one detect and shift, 600 ps
   * - 6
     - recip
     - Operand select (the pivot before a waiting ``a_jj``), seed lookup,
       result exponent
     - 128 x 16 table, 350 ps
   * - 7
     - recip
     - ``M y0`` as two 24 x 8 partial products
     - 600 ps
   * - 8
     - recip
     - Partial products added, ``t = p >> 23``
     - 40-bit add, 400 ps
   * - 9
     - recip
     - ``y0 t`` as two 16 x 9 partial products
     - 550 ps
   * - 10
     - recip
     - ``y0 2^17 + 65536 - y0 t``, top 18 bits
     - 35-bit three-input add, 500 ps
   * - 11
     - recip
     - Limit to 32767 into the output register
     - 250 ps

The delays are estimates against the 909 ps period less 30 ps of
uncertainty and the register overhead, and placed timing of the two units
replaces them. The chain uses all 11 cycles, and we cannot add a stage
without moving work out of the pivot path. ``1/a_jj`` enters at cycle 6 and
yields to a pivot in the same cycle by waiting one cycle, which never delays
the pivot.

At placement the pivot front end was among the worst paths, and the whole
design missed the clock by 119.5 ps in func mode at the slow corner. The
flow's setup repair after detailed placement, before the clock tree, brings
it to +19.0 ps of worst slack and no negative slack, with the lane
multipliers as the worst paths (run records, Setup repair at placement).


Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 14 12 24 50

   * - Clock
     - Port
     - Period
     - Domain
   * - core
     - ``clk``
     - 909 ps (1.1 GHz)
     - everything except the APB registers
   * - APB
     - ``pclk``
     - 4.0 ns (250 MHz), asynchronous
     - ``giu_apb`` register side
   * - scan
     - ``clk``
     - 10 ns (100 MHz) in shift and capture
     - every flop, the APB domain through ``giu_clock_mux``

Each reset is asserted asynchronously and released through
``giu_reset_sync`` after two edges of its clock. ASAP7 scan flops have no
reset pin. Every other register therefore takes a synchronous reset from the
synchronized signal, and we reset only control state.

Each ready output is its registered ready ANDed with a ready copy of the
synchronized reset. The copy is a second two-flop chain in ``giu_reset_sync``
on the same raw reset, and its only loads are the ready ANDs. This keeps the
ports off the reset net's buffer tree. ``rpt_ready`` and ``pc_req_ready`` take
the core copy, and ``apb_pready`` the APB copy. A copy clears at once with its
reset port, so each ready falls in the same instant as its reset and not at
the next edge. The two chains of a synchronizer may release one cycle apart,
which does no harm because the ready register is still low then. The ready
copies have no scan bypass, because a bypass would put the raw reset on the
ready ports' timed paths. ``pc_req_ready`` depends on the core reset alone,
so the precoder keeps reading through an APB reset.

Configuration crosses from ``pclk`` to ``clk`` one register at a time, held
stable under a request and acknowledge toggle pair through ``giu_sync``. The
core applies a value four cycles after it arrives and drops it if an APB reset
was seen meanwhile, because such a reset may have changed the held data while
it was sampled. After either reset we send the whole configuration again, and
no job starts until that resend has completed. The core asks for the resend
with a level that stays high from its reset until a full resend has completed,
so the APB side sees the request however short the core reset was.

Flag events cross back the same way, as one request and acknowledge
handshake whose held data (``status_hold``, 21 bits) is the five-bit backlog
of flags raised since the last transfer and the 16-bit backlog of subbands
whose rebuild raised a pivot. The sequencer registers the subband of the
update slot (``flag_pivot_subband``) in the cycle in which it registers
``flag_pivot_raised``, and the core side of ``giu_apb`` sets that subband's
bit of ``raised_backlog`` with the flag. Events in consecutive ``clk`` cycles
and on several subbands are therefore merged into the backlog rather than
lost, as they would be with a toggle per flag. The APB side sets the sticky
STATUS and RAISED bits (``status_flags``, 21 bits) from it in one cycle. Every single-bit crossing is a
``giu_sync`` instance, so the crossing checks and the scan stitching find
them by name.

In test mode (``test_mode`` high) ``giu_clock_mux`` puts the APB domain on
``clk``, the reset synchronizers are bypassed except for their ready copies,
and every clock gate is a ``giu_icg`` (ICGx1_ASAP7_75t_R) whose test enable is
``scan_en``. We swap the scan flops in after the floorplan and stitch them
into eight chains of 2,347 and 2,348 flops. Because test mode has a single clock, the
chains need no lockup latches.

The chain order follows the clock network. We walk down the clock from
``clk`` and take the flops below each clock gate (and, once the tree is
built, the flops below each leaf buffer) one after the other, passing between
groups in order of distance. The walk is cut into eight equal parts, and each
part goes to the pair of test pins that keeps its end wires shortest. Two
neighbours on one leaf buffer share their clock edge, so the shift between
them needs no hold buffer. We set the order twice. After the first global
placement only the clock gates are known, and ordering by gate lets placement
keep each gate's flops together. After the tree we stitch the chains
again by leaf buffer, since the tree builder forms its clusters from the
placement and only the built tree shows them. No chain ends on the first
stage of a synchronizer.


Clock gating
------------

Almost every register on ``clk`` sits behind a clock gate. Each gate is a
``giu_icg`` (ICGx1_ASAP7_75t_R) whose test enable is ``scan_en``. In shift
every flop is clocked. In capture each gate follows its functional enable,
whose sources are all scan flops, so a pattern must load the enable's
registers as well as the group. The functional enable comes from registers
through a few levels of logic. The gate's clock arrives ahead of its
registers' clock, so we keep the enable shallow. Two enables start at a port:
the ingress data gate takes ``rpt_valid`` (500 ps into the cycle) through the
accept, and B3 below takes ``pc_req_valid`` (320 ps).

We build each enable by one of two rules. A group that loads under a
condition today gets that condition, or a wider one made of the same
registers, as its enable, and it keeps the condition as a data enable behind
the gate, so it holds exactly the values it holds without the gate. A group
that loads in every cycle (a pipeline register without a valid) gets the
valid of the beat it carries. Its contents then differ from an ungated copy
only in cycles in which no reader takes them, and for each such group the
reader and its qualifier are named below. A register with a synchronous reset
must be clocked while the reset is asserted, so its group's enable includes
``!core_rst_n``. Every gate only saves power: with its enable held at 1 the
block behaves as it does without the gate, because each group keeps its own
load condition behind the gate. The core reset lasts at least four cycles, and every gated
register with a reset sees at least four edges of it.

Four kinds of register stay on the free clock: the synchronizers and reset
synchronizers, the handshake state of the configuration and status crossings,
the valid and step registers that the enables are made from, and a few small
groups that load in nearly every cycle of the workload, where a gate would
cost more than it saves.

Lanes
~~~~~

A beat is issued into all four lanes at once. We add ``op_valid`` to the
sequencer's issued-beat registers (set on ``u_issue`` or ``g_issue``, cleared
otherwise and by reset) and a five-bit ``stage_valid`` shift register with a
synchronous reset in each lane, so each stage knows whether it holds a beat.
An idle beat (lane word zero) adds zero to the slot accumulator today and
changes only ``last_slot``, so stages that hold no beat need no clock.

.. list-table:: Gates of one lane (13 a lane, 52 in all)
   :header-rows: 1
   :widths: 16 44 40

   * - Gate
     - Registers
     - Enable
   * - A main
     - ``x_way y_way z_way x_keep y_keep z_keep s1_first s1_slot s1_sign
       s1_shift_p s1_shift_z y_other``
     - ``op_valid``
   * - A x
     - ``x_other``
     - the lane word's ``p_en`` and ``x_src != X_MEM``
   * - A z
     - ``z_other``
     - the lane word's ``z_src == Z_VEC``
   * - B, C, D, E main
     - ``x y sel_*``, the partial products and ``s2_*``, ``prod_* s3_*``,
       ``term_* s4_first s4_slot`` (without the addend fields)
     - ``stage_valid[1]`` to ``stage_valid[4]``
   * - B, C, D, E first
     - the addend path: ``z sel_shift_z``, ``s2_z s2_shift_z``,
       ``s3_z s3_shift_z``, ``addend_re addend_im``
     - ``stage_valid[k]`` and that stage's ``first``
   * - F slot 0, F slot 1
     - ``acc_re[0] acc_im[0]``, ``acc_re[1] acc_im[1]``
     - ``stage_valid[5]`` and ``s4_slot`` equal to the slot
   * - none
     - ``last_slot``, ``stage_valid``
     - free clock

The reduce unit takes ``acc`` in exactly one cycle of a beat, six cycles
after the beat stands in the issued-beat registers, and only when the tag's
valid has reached the end of its delay line. In that cycle ``last_slot``
names the beat's slot, as it does today. The addend registers feed the
accumulator only on a ``first`` beat, and a ``first`` beat always loads them.
Each slot accumulator is written only in the cycles in which it changes
today, so both accumulators hold today's values in every cycle. The
accumulate itself stays a one-cycle add.

Reduce
~~~~~~

.. list-table:: Gates of the reduce unit (16)
   :header-rows: 1
   :widths: 30 36 34

   * - Gate
     - Registers
     - Enable
   * - delay stage 0 to 5
     - ``delay_*[d]`` (29 bits a stage)
     - ``tag_valid``, then ``delay_valid[d-1]``
   * - result tag
     - ``res_slot res_kind res_dest res_index res_buf res_zero_j``
     - ``now_valid``
   * - dot result
     - ``res_dot``
     - ``now_valid`` and ``now_kind == KIND_DOT``
   * - lane results
     - ``res_lane``
     - ``now_valid`` and ``now_kind == KIND_ELEM``
   * - write word
     - ``wr_data word_live wr_subband wr_row wr_col``
     - ``write_now``
   * - copy LMAX
     - ``lmax_or lmax_value``
     - ``wr_valid || !core_rst_n``
   * - pivot precompute, P1 to P4
     - ``limit_d offset_dq limit_q turn``; ``shift_d shift_q p1_q p1_draw``;
       ``aligned_* scale_c``; ``sig p3_scale_c``; ``pivot_mant pivot_exp``
     - ``pivot_acc``, ``q_now``, ``p1_valid``, ``p2_valid``, ``p3_valid``

A result's readers in the vector unit, the sequencer and the pivot front end
all qualify it with ``res_valid``. The kind gates rest on the sequencer's
pairing of kind and destination: a dot result goes only to GD, GRAW, URAW, S
or Q, an element result only to URAW or T, and an update result to no
destination. An assertion in ``giu_reduce`` holds it. The valid pipeline,
``wr_valid``, ``word_last``, ``lmax_done`` and the pivot control bits
(``p1_valid`` to ``pivot_valid``, ``pivot_drop``, ``pivot_raised``) stay on
the free clock. The pivot still reaches the reciprocal in the same cycles,
so the scale factor keeps its 11-cycle deadline.

Reciprocal and drift monitor
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each reciprocal stage has its own gate on the valid of the stage before it
(``s1`` on ``pivot_valid || ajj_valid || held_valid``, the output registers
on ``s5_valid``), and the held operand keeps its own load condition. The
valid bits stay on the free clock.

The drift monitor has two gates. The count group (``target``,
``limit_seen``, ``phase``, ``phase_next``, ``match_next``) is enabled when
the phase may move (a core reset, a new ``LIMIT`` or a taken event) and for
the two cycles after, which a two-bit ``phase_moved`` register covers,
because ``phase_next`` and ``match_next`` follow the phase one and two cycles
later. ``rb_pending`` is enabled by a reset, a pending rebuild, a rebuild
request, a discarded pass or a taken event. Both gates keep every register
at today's value in every cycle.

Sequencer
~~~~~~~~~

.. list-table:: Gates of the sequencer (16)
   :header-rows: 1
   :widths: 18 44 38

   * - Gate
     - Registers
     - Enable (each with ``!core_rst_n`` where the group has a reset)
   * - accept 0 to 3
     - ``accepted``, 64 bits for each four subbands
     - a job may be picked (``cfg_valid``, Gram slot free) while the event
       is at one of those subbands
   * - event
     - ``ev_active ev_flagged ev_kind ev_user ev_p flag_event_error``
     - an event may be taken or advanced, or the error flag is set
   * - rebuild
     - ``rb_active rb_s rb_rem rb_joined rb_lambda rb_scale``
     - a job may be picked while a rebuild is active or pending
   * - Gram job
     - ``g_kind g_s g_j g_users g_buf g_first g_last g_scale g_start*``
     - a job may be picked while an event or rebuild is active, or
       ``g_start`` is set
   * - channel write
     - ``cw_*``, ``stg_release stg_release_subband op_hbuf_word
       op_hbuf_src``
     - the Gram slot is in its d phase, a channel write is in flight, or a
       release is set
   * - Gram tail
     - ``t_*``, ``g_norm_req g_norm_buf g_norm_scale``
     - ``t_valid``, or ``g_busy`` and ``g_final``
   * - handoff
     - ``h_*``
     - a job may be handed to the update slot, or the slot starts
   * - update phase
     - ``u_kind u_s u_jr u_bufr u_last u_mx u_exr u_lx``, the shifts and
       scales
     - ``u_state`` in ``U_START``, ``U_BCS`` or ``U_SET1`` to ``U_SET3``
   * - update normalize
     - ``u_norm_req u_norm_dest u_norm_scale``
     - ``u_state`` in one of the four wait states, or ``u_norm_req``
   * - update walk
     - ``w_row w_rem w_grp w_gmask w_half w_term w_two``
     - ``u_state`` in a state that walks or starts a walk
   * - update control
     - ``u_state u_wait u_inflight wr_inflight``, the step flags and the
       discard pulses
     - the update slot is active or a result, write or flag arrives
   * - commit
     - ``c_*``, ``set_y_*``, ``flip_valid flip_subband ys_* flip_recent*``
     - the update slot commits, a commit is pending or has just been sent
   * - tag fields
     - ``tag_*`` except ``tag_valid``
     - ``g_busy`` and ``g_word_end``, or ``u_tag``

The issued-beat valids (``op_lane``, ``op_valid``, ``op_cap_*``,
``op_arow_we``, ``op_ajj_check``, ``op_hbuf_we``, ``tag_valid``) and the
operand selects (``op_slot op_mem_src op_vp_* op_vz_group op_sx_* op_sy_sel
op_arow_group``) load on every issued beat and in the cycle after the last,
which is more than 90% of the workload's cycles. The Gram walker (``g_busy
g_phase_d g_word g_half g_user g_rem``) changes in 39% of the cycles, but its
exact enable, the issue decode, arrives too late for a gate at SS, and its
shallow enables are true in more than 90%. ``g_inflight`` has only five flops,
too few for a leaf buffer of its own. ``quiet``, ``flag_pivot_raised``,
``flag_pivot_subband`` and ``sts_busy`` load in every cycle. All of these stay on the free clock.

Vector unit, APB, ingress and inverse bank
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Further gates (16)
   :header-rows: 1
   :widths: 10 46 44

   * - Gate
     - Registers
     - Enable
   * - V1
     - ``arow_group_d hbuf_word_d hbuf_src_d ajj_value aj_mant aj_exp``
     - ``arow_we``, ``hbuf_we``, ``ajj_check_d`` or ``ajj_seen``
   * - V2
     - ``gn_buf gn_scale gn_k g_exp0 g_exp1 gn_group gn_shifted``
     - ``g_norm_req`` or ``gn_active``
   * - V3
     - ``g_live g_or``
     - a GRAW result, the last normalizer step, or reset
   * - V4
     - ``un_dest un_scale un_k exp_b exp_c exp_cp un_group un_shifted``
     - ``u_norm_req`` or ``un_active``
   * - V5
     - ``u_live u_or``
     - a URAW result, the last normalizer step, ``u_raw_clear``, or reset
   * - V6
     - ``d_lambda0/1 d_scale0/1 d_value0/1``
     - ``g_start``, or a result for GD
   * - V7
     - ``sn_*``, ``exp_s exp_t s_mant t_mant``
     - a result for S or T, or ``sn_valid`` to ``sn_valid3``
   * - V8
     - ``r_mant exp_r ia_mant exp_ia``
     - ``recip_valid``
   * - A1
     - ``item_kind item_index item_data``
     - a new configuration item arrives (request toggle seen, none pending)
   * - A2
     - ``cfg_rebuild_req``
     - a register item is applied, a request is pending, or reset
   * - I1
     - ``entry_count after_last beat_first beat_last beat_entry``
     - ``ready_q`` or reset
   * - I2
     - ``mode message_kind message_user queue write_pointer read_pointer
       count free``
     - a beat, a staging release, a queued event, or reset
   * - B1
     - ``pointer flip_pending sts_commit sts_commit_subband``
     - a flip pending or arriving, a commit pulse, or reset
   * - B2
     - ``queue_* head_valid pair_valid_q wr_pending``
     - a write arriving or queued, or reset
   * - B3
     - ``session_open session_subband pc_a_*``
     - a precoder request accepted, or reset
   * - B4
     - ``pc_b_macro pc_b_enables pc_b_exp``
     - ``pc_a_valid``

The ingress beat fields take ``ready_q`` rather than the accept, so
``rpt_valid`` reaches no new gate. Left on the free clock
are the synchronizers (six on ``clk`` in ``giu_apb``, four in the core reset
synchronizer), the APB handshake state on ``clk`` (``config_ack``, ``item_pending``,
``item_age``, ``core_state``, ``core_fresh``, ``core_need``,
``status_request``, ``flag_backlog``, ``raised_backlog``, ``guard``,
``status_hold``), the flag
path (``core_flags``, ``sts_irq``), the
ready and valid flops of the ingress and inverse bank, the two ingress error
pulses, ``upd_b_macro upd_b_enables`` (their only enable is a deep decode in
the sequencer, true in a third of the cycles), the channel bank's
``read_macro`` (enabled in 90% of the cycles) and the vector unit's valid,
step and done flops that the enables above are made from.

Count
~~~~~

With these 109 gates 276 of the 18,256 registers on ``clk`` of release 1.3
stay on the free clock, and the 23 new valid registers join them, 299 of
18,279 in all (1.6%). Release 1.5 adds 36 registers on the free ``clk``
(``flag_pivot_subband``, ``raised_backlog`` and ``status_hold[20:5]``), 335 of
18,315 (1.8%). ``make cell-classes``
counts the registers behind a gate by unit on the final layout, and the
target is at least 90% of the registers on ``clk``.


Constraints
-----------

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * -
     - func
     - shift
     - capture
   * - ``test_mode``
     - 0
     - 1
     - 1
   * - ``scan_en`` (held by the tester, free in the timer)
     - 0
     - 1
     - 0
   * - Clocks
     - ``clk`` 909 ps, ``pclk`` 4.0 ns
     - ``clk`` 10 ns
     - ``clk`` 10 ns
   * - Port budgets
     - as below
     - 3.0 ns in and out
     - 3.0 ns in and out

Uncertainty is 30 ps for setup and 8 ps for hold on every clock, and cells
and nets carry 5% early and late derates. Setup and hold are checked at the
slow corner (SS, 0.63 V, 100 C) and hold also at the fast corner. Every port
is driven by BUFx2_ASAP7_75t_R and loaded with 5 fF, and its budget counts
from the mean clock arrival at the port registers.

.. list-table:: Port budgets in func mode
   :header-rows: 1
   :widths: 30 20 20 30

   * - Interface
     - In
     - Out
     - Note
   * - ``rpt_*``
     - 500 ps
     - 500 ps
     - the estimator is across the die both ways
   * - ``pc_*``
     - 320 ps
     - 360 ps
     -
   * - ``sts_*``
     -
     - 450 ps
     -
   * - ``apb_*``
     - 2.0 ns
     - 2.0 ns
     - on ``pclk``
   * - ``scan_*``
     - 300 ps
     - 300 ps
     - static in func, kept timed

Paths between ``clk`` and ``pclk`` and from the asynchronous resets are
bounded by a maximum delay of one core period without clock latency, and have
no hold check. We leave one arc untimed, the clear of the APB ready copy
(``set_disable_timing`` from its reset pin to its output). Through that arc
``apb_pready`` falls with ``presetn``, and the 2.0 ns APB output budget cannot
fit inside the one-period bound on ``presetn``. The fall is not a timed event,
since the APB master is being reset as well, and the release of the copy is
still timed from ``pclk``. The clear of the core ready copy stays timed under
the bound on ``rst_n``. Every exception carries its reason in the constraint
file, and there are no other false paths.


Floorplan
---------

Outline
~~~~~~~

The macros take ``16 x 1,404.5 + 2 x 280.9 = 23,034 um^2``. The current
RTL synthesizes at four lanes to 79,088 cells (18,767 of them flops) and
12,161 um^2 of standard-cell area. The vector unit (``giu_vector``, with the
vector registers and the normalizer) is the largest unit at 18,052 cells and
8,063 flops, and each lane adds about 6,800 cells. The second placement and
the setup repair in the run table used the synthesis of commit 765f56b,
which had 77,720 cells and 12,009 um^2.

The early estimate of 50,000 cells was too low, and we corrected the plan's
size here rather than the design. We added nothing to the RTL and cut nothing
from it to move the count. LANES stays at 4, because the throughput target is
stated at four lanes, and two lanes (about 78,000 cells at the first
synthesis) would still be far from the estimate. The first synthesis, with
98,392 cells, is kept in the run records.

At 52% utilization the L needs
``(23,034 + 12,161) / 0.52 = 67,680 um^2`` of core. The L is 5/6 of its
bounding box, so the box is about 81,200 um^2, or 349 x 233 um at 1.5 : 1.
We rounded that up to whole steps. The height is a multiple of two rows
(0.54 um) and the width a multiple of the site (0.054 um). With the 1.08 um
core margin on every edge, 235.44 um (872 rows) is the smallest height whose
L holds the cells and macros at 52% or less, and the width is
``1.5 x 235.44 = 353.16`` um. The notch is a third of the width by half the
height, 117.72 x 117.72 um.

We fixed these sizes at RTL freeze, and the flow settings give them as the
die width and height. The floorplan script no longer sizes the L from
the netlist. It checks that the fixed L still holds the synthesized cells and
macros at 52% or less and that the upper arm holds a macro row, and stops
with an error otherwise, so a later netlist change cannot grow the die by a
row step. The bounding box is ``353.16 x 235.44 = 83,148 um^2``, inside the
specification's outline limit of 83,150 um^2.

.. list-table:: Outline
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Bounding box
     - 353.16 x 235.44 um
   * - Notch left to the precoder
     - 117.72 x 117.72 um
   * - Core of the L
     - 68,023 um^2
   * - Starting utilization
     - 51.7%
   * - Placed utilization (after scan, taps, padding and repair)
     - 54.9%

The macro rows set a second lower bound. Each row is four mirrored pairs.
Within a pair the pin edges face each other across a channel, and the backs of
neighbouring pairs stand 2 um apart, so a row is ``8 x 16.72 + 4 c + 6`` um
long for a channel width c. Both rows must fit in two thirds of the width (the
upper-left arm and the part of the lower arm under the notch). At the current
size that is 235.4 um, which allows a channel of up to 23 um. We use channels
of 20 um, which gives rows of 219.8 um and leaves room for the macro halos and
the core margin.

.. list-table:: Placement
   :header-rows: 1
   :widths: 26 74

   * - Object
     - Place
   * - Channel macros
     - One row of eight along the north edge of the upper-left arm.
   * - Inverse macros
     - One row of eight along the south edge of the lower arm, from a third
       of the width to the east edge, under the notch.
   * - Read muxes and their registers
     - In a band on the core side of each row: 20 um tall north of the
       inverse row, from the second pair to the east end, and 12 um tall
       south of the channel row, along its whole length.
   * - Inverse pair stages
     - Each in its own pair's channel, which holds no other cell.
   * - Staging pair
     - Stacked against the west edge just below the channel row's read band,
       both with their pins on the east side. A 4 um strip along the pin edge
       holds the staging logic and no other cell.
   * - Lanes, vectors, reduce, reciprocal
     - At the inner corner of the L, where the buses of both rows meet.
   * - Sequencer, drift monitor, APB
     - The south-west region.

The staging pair carries the report data from the report registers into the
files and out again to the vector registers. When the files stood side by
side, with their pins facing across one channel, every write bit from the
report registers at the west edge crossed the west file and every read bit
crossed the east file, on M6, the only horizontal layer over them. We now
stack them one above the other with both pin edges east. The files then face
the one channel that the report registers and the vector registers both reach,
and no data bit crosses a file. The upper file is turned upside down, so the
enable and clock pins, which both files share, meet at the middle of the stack
(5.5 um apart). The address pins lie 26 um apart, with the write mask pins of
each file between them, and have over 280 ps of setup slack. The report pins
sit on the west edge in the 30 um that end 2 um below the stack, so their
wires reach the report registers around it. Those wires are short
(1.3 to 6.3 um), and the worst report path, ``rpt_valid`` into the ingress
ready register, keeps +26.9 ps of its 500 ps budget at SS. Its logic limits
it, not the wires (record Clock tree balance, Staging pair).

The fakeram pins all lie on one long edge, so a pair shares its channel for
the address, data and read buses, and the row's ends carry no pins. The
longest path is a read from the channel macro at the far end of the upper arm
to the lanes at the inner corner, which the one-cycle read budget covers.

Over a macro row M6 is the only horizontal layer open to signals, so wires
between the channels of a row should run beside the row, not over it. The
synthesized 8:1 read muxes combine macros of different pairs in their first
gates (macros 0, 2 and 3, 1, 6 and 7, and 4 and 5 in most bits), and a mux
inside the channels would send much of the read data across the row. We
therefore put each read mux and the registers that it feeds in a band beside
the row, and every macro's read data leaves its channel on the vertical
layers. Placement regions hold the bands and the channels to these cells. The
runs that led to this arrangement are in the run record "Global-route overflow
over the inverse row".

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Interface
     - Edge
   * - ``rpt_*``
     - West edge, the 30 um just below the staging stack
   * - ``pc_rsp_*``
     - The notch's horizontal edge, above the inverse row
   * - ``pc_req_*``
     - The notch's vertical edge
   * - APB, status, test, clocks, resets
     - South edge, west of the inverse row

The precoder pin order is written by the floorplan script into the
integration notes.

Routing rules
~~~~~~~~~~~~~

Signals use M1 to M7. Every fourth M7 track is blocked across the block for
chip nets crossing the baseband. No block metal may lie on a reserved track,
power included, so the via stacks of the grid keep their M7 pads off them
(see Power grid). The floorplan check holds the grid to this, and a check
after routing confirms that the reserved tracks carry no block metal at all.

Clock nets above the leaf buffers are held to M5 and M6. Every standard cell
master with six or more signal pins gets one site of padding on each side,
applied before global placement and kept through legalization. The masters
are found by query of the libraries.

The staging register files need one rule of their own. Their abstract
starts the M4 supply stripes 0.048 um from the pin edge, 0.024 um past the
pins, but its M4 obstruction only at 0.1 um. A pin entered by a via from M5
gets an M4 pad and a minimum-area patch that reach into that band and onto
the stripes. We therefore block V4 over the pins and the band of both
register files, so that every pin is entered on M4 from the channel east of
the stack. The run record "Staging register file pins" gives the arithmetic.

Power grid
~~~~~~~~~~

The cell rails run on M1 and M2, and the straps on M9 only. A VSS and VDD
pair of 1.6 um M9 straps repeats every 6.9 um (27 periods of the reserved M7
tracks) across the whole L, over the macro rows and their channels as well.
These M9 straps are the block's supply pins. Single-cut via stacks join them
to the rails wherever they cross, and to the M4 supply pins of the SRAMs.
M3 to M7 carry no supply metal apart from these via stacks.

We put no straps on M8, although the requirement allows power there. The grid
builder needs the first strap layer above the rails to cross them, and with
straps on M8, which runs parallel to the rails, it stops with PDN-0179. An M8
mesh would also carry next to no current, because every M9 strap is fed
along its whole length as a pin.

The pitch comes from the reserved tracks and the macros. Each strap is
centred between two reserved tracks, and the stacks through M7 are one cut
wide, so a stack down to a rail never lands on a reserved track. A pair every
6.9 um crosses every macro with both nets, the 8.4 um staging macros
included, and the two straps of a pair stand 12 periods apart, which leaves
the 1 um that long M9 wires need between them. The same pitch crosses every
20 um channel between the macros of a pair at least twice for each net, so
the channel rails and the first-level bank mux on them are fed without a
strap of their own.

Over a macro the grid drops its stacks where the M4 supply pins meet a strap,
wherever that is, and for some outline sizes such a stack lands on a reserved
track. After the grid is built, we therefore take out every supply stack whose
M7 shape lies on a reserved track. The whole stack goes, from its M4 landing
up to the strap, and the pin keeps the stacks of its other straps. At the
current outline this takes out 3,032 shapes, and the grid stays connected. The
floorplan check confirms that no supply metal is left on a reserved track.

The budget is 2.5% of the typical supply of 0.70 V, 17.5 mV on each rail.
The platform's extraction rules give 31.3 ohm/um for an 18 nm M1 rail and
29.7 ohm/um for M2, 15.2 ohm/um for the pair, and 8.89 ohm/um for a 40 nm M9
wire, 0.36 ohm a square. Its via resistances add to 98 ohm for a single-cut
stack from M9 to M2.

A VDD rail feeds two half rows, 0.54 um of cells along each micrometre.
With local cell current density J and strap pitch P, the worst point lies
midway between two straps, and its drop is the rail term plus the via stack
that feeds the segment:

``dV = 0.54 J (15.2 P^2 / 8 + 98 P)``

We give this path 60% of the budget (10.5 mV) and keep the rest for the
straps and the chip's own feed.

.. list-table:: Strap pitch against the cell current it carries
   :header-rows: 1
   :widths: 20 26 26 28

   * - M9 pitch
     - Rail term (ohm um)
     - Via term (ohm um)
     - Largest local cell power at 10.5 mV
   * - 6.9 um (used)
     - 90
     - 676
     - 17.8 uW/um^2
   * - 20 um
     - 760
     - 1,960
     - 5.0 uW/um^2
   * - 30 um
     - 1,710
     - 2,940
     - 2.9 uW/um^2

At the pitch used, the rails carry about twelve times the power density of
the macros themselves (2.0 mW over 1,404.5 um^2 is 1.4 uW/um^2), so the
rail path is far from its limit even in the densest logic at the inner
corner. Any pitch up to about 30 um would still carry twice the macro
density. The cell power is not known until the workload runs on the routed
netlist, and the sign-off IR analysis then checks the real figure.

A 256x128 macro draws 2.86 mA at 0.70 V (0.8 mW for a 128x64 is 1.14 mA).
Spread over its 109 VDD pin stripes through single-cut stacks from M9 to M4
(46 ohm), one stack a stripe costs about 1.2 mV. At least two VDD straps
cross every macro, so a stripe normally has two stacks and half that drop.
A stack taken off a reserved track raises the drop of its stripe, and the
sign-off IR analysis covers that case.

Along a strap the drop depends on how far apart the chip feeds it. With
feeds every D and strap width W, a strap over a macro row carries its share
of the macro's current spread over the 84 um height. At least two VDD straps
share a macro, so that is at most 17 uA/um, which gives
``17 uA/um x 0.36 x D^2 / (8 W)``, 1.2 mV for D = 50 um and W = 1.6 um. This
term depends on the share of the layer given to power (46% of M9 here) and
not on the pitch itself. Sign-off feeds the block over its whole M9 pins,
which leaves this term out, so the chip's feed spacing is a condition on
integration.


Timing closure
~~~~~~~~~~~~~~

We repair setup at placement under the flow constraints, which leave
``scan_en`` free so that the shift paths get hold repair. After the clock
tree we read the constraints again, because the port budgets follow the
built tree, and repair setup once more. Hold is then repaired in all three
modes at once, each at the slow and the fast corner, with a margin of 10 ps.
The test modes need this repair in their own right. In them ``test_mode``
moves the APB domain onto ``clk`` behind the clock mux, about 40 ps later
than the mean arrival that the port budgets count from, and in the
functional mode the scan inputs into that domain and the resets are
crossings without a hold check. Every hold buffer keeps 10 ps of setup
slack, which the 5% sign-off derates need, and the later repairs keep the
buffers added for the test modes.

The hold margin comes from the flow's own timing against the sign-off
command's on one routed layout (record: Area and power recovery, Hold margin).
Timed the way the ECO stage now reads it, the flow's view of hold at FF stood
at most 3.2 ps above sign-off's over the ten worst endpoints of each side in
every mode, and at most 5.5 ps over every endpoint that sign-off reads below
40 ps. The choice of the port budgets' reference register can move a port
path by about 3 ps more. A margin of 10 ps covers both and leaves about 2 ps
for a later layout. Before the ECO read its constraints after extraction, its
view of port paths stood 12 to 14 ps above sign-off's, and the margin was
20 ps.

The tree builder clusters at most 30 registers on a leaf buffer. A leaf
buffer whose registers all lie in one channel region joins that region at
their centre, because the builder places no cell in a region that it does
not belong to. We clock each memory through a chain of BUFx12f of its own,
one every 60 um at most, from a net of the free tree that a buffer of x12 or
larger drives and that clocks no register or clock gate itself, since a
chain's input slows every edge on its source net. The chain has as many
buffers as the delay to its target needs, and we measure each chain once it
is built and legalized and build it again with the measured error, up to
four times. The target is 45 ps ahead of the registers' mean arrival: the
memories hold their inputs for 50 ps at every corner, and at the mean
nearly every data pin of the inverse memories took a hold buffer, while
their input paths keep at least 45 ps of setup and their outputs 155 ps of
hold (record: Memory clock chains, clock skew and hold buffers). These edits
come after the tree was balanced, so we even out the tree once more after
them, before setup and hold repair. Every stage estimates wires from the
platform's extraction rules. Estimates from the layer values put
the clock arrivals of a routed layout 6.7 ps (one standard deviation) from
the sign-off extraction, and the tree balanced on them widened by 12 ps once
routed (record: Clock tree balance).

Hold is repaired with the kit's hold delay cells as well as buffers. The
other weak cells of the library stay barred, as the platform has them.

The routed and filled layout then goes through an ECO stage. It extracts the
parasitics, reads the constraints of every mode, so that the port budgets
count from the same reference register as at sign-off, and repairs slew, load,
setup to a margin of 22 ps and hold to 10 ps in every mode at both corners,
legalizes the new and resized cells with all others locked, routes again the
nets whose pins changed, and fills the layout again. ``test_mode`` is
constant in every mode, so its nets get one more slew repair with the case
value lifted. The repairs see the nets that they create without wire, so
a second round repairs slew, load and hold once more on the extraction of
the first round's routes, leaving setup alone, and routes and extracts
again. The final database, the GDS and the sign-off run all take the
ECO's result.


Functional ECO: RAISED
----------------------

Release 1.5 adds the RAISED register to the routed layout of release 1.4
without a new layout. The RTL, scripts and layout of release 1.4 stay as they
are and ``make`` still builds them. The function change is a patch in
``eco/`` that ``make`` applies to a copy of the RTL and testbench, and the
ECO is a scripted stage on release 1.4's final database. This specification
and the interface page describe the patched design.

Function
~~~~~~~~

.. list-table:: Registers of the patch
   :header-rows: 1
   :widths: 34 10 14 42

   * - Register
     - Bits
     - Clock
     - Function
   * - ``u_core.u_seq.flag_pivot_subband``
     - 4 (new)
     - ``clk``, free
     - ``u_s`` of the update slot, loaded every cycle, so it belongs to the
       same step as ``flag_pivot_raised``
   * - ``u_apb.raised_backlog``
     - 16 (new)
     - ``clk``, free
     - subbands raised since the last flag transfer, reset by ``rst_n``,
       loaded like ``flag_backlog``
   * - ``u_apb.status_hold[20:5]``
     - 16 (new)
     - ``clk``, free
     - held copy of ``raised_backlog``, loaded with ``status_hold[4:0]``
   * - ``u_apb.status_flags[20:5]``
     - 16 (new)
     - APB
     - RAISED, reset by ``presetn``, set from ``status_hold[20:5]`` on a
       transfer, cleared by a write of one to 0x014
   * - ``u_apb.apb_prdata[15:0]``, ``u_apb.apb_pslverr``
     - 17 (changed)
     - APB
     - read data and error of the new address

The sequencer's subband enters ``giu_apb`` through one new port of
``giu_seq`` and ``giu_core``. ``status_send`` and the 31-cycle guard after a
core reset stay as they are: a subband bit is set only together with
PIVOT_RAISED in ``flag_backlog``, so the five flag bits still decide when a
transfer is sent. The APB read path gains one more decoded term in the
read-data multiplexer, in front of ``apb_prdata``, whose input has the
2.0 ns of the APB budget.

Steps on the database
~~~~~~~~~~~~~~~~~~~~~

The ECO stage reads release 1.4's ``6_final.odb`` and works as follows.

1. Synthesize the patched RTL with the release's synthesis script. This
   netlist is the ECO level's synthesized netlist for the equivalence checks.
2. Find the changed registers. Both synthesized netlists are simulated on
   the same 2^19 patterns, half of them sparse or dense, and a register
   whose data input takes other values than in release 1.4 is changed.
   Synthesis builds even the units that the patch leaves alone
   differently once the netlist around them changes, so structure alone
   would call thousands of registers changed. The simulation only
   proposes, and the equivalence checks prove the result.
3. Copy the fan-in cone of each new and each changed register, down to
   the ports, the registers, the memories and the released gates that
   have the same function on inputs that pair in the same way. Those are
   taken from the database by name. Every other gate of the cone is
   created, and a new gate reads an input port behind the port's buffer.
4. Connect the changed registers' data pins to their new cones and remove
   the gates of the old cones that then drive nothing.
5. Create each new register as the scan flop that the layout uses
   (``SDFHx1``). Synthesis maps every register to ``DFFHQNx1``, and the
   layout's swap to ``SDFHx1`` keeps its output QN and its function, so a
   copied cone reads and drives each register net with the polarity that
   both netlists give it.
6. Place each new cell at the middle of the placed pins that it connects,
   a new register at the cells of its data net.
7. Connect each new register's clock pin to the nearest leaf net of the
   register tree that its clock comes from (the free ``clk`` tree for the
   core side and the APB clock's tree for ``status_flags``). A leaf keeps
   to 30 flops and takes at most a quarter more than it clocks, or two,
   so that its delay moves little. The register then moves to the middle
   of its leaf's flops, so that its clock edge comes with theirs, and the
   copied gates settle again between the moved registers.
8. Stitch the new registers into the scan chains. Each chain takes six or
   seven, and the seven go to the shortest chains, so the chains of 2,347
   and 2,348 flops become chains of 2,354 and 2,355. Each register goes in
   after the nearest flop of a chain that still has room, never after a
   chain's last flop, and its scan enable joins the ``scan_en`` net of the
   nearest flop.
9. Legalize the new cells with every other cell locked and the padding
   rule applied.
10. Repair slew and load, and hold in ``func``, ``shift`` and ``capture`` at
    SS and FF with the release's margin of 10 ps, on the data nets that the
    ECO created or changed. Every other net, every clock net and every cell
    of the release is held, so repair neither resizes a released cell nor
    touches the clock tree. Legalize, route the changed nets
    incrementally, fill and extract. A second round repairs setup, slew
    and hold once more on that extraction and routes what it changed.
11. Write the final database, netlist, DEF and GDS of the ECO level, then
    its hand-off views. Sign-off and the project's own clock report then
    measure the slew and skew at the leaves that took new flops.

Frozen layout
~~~~~~~~~~~~~

The ECO level's sign-off configuration includes the same limits as release
1.4 and adds a ``[frozen]`` table that starts at release 1.4's final DEF.
It keeps the ports, pin shapes, pin order and outline, the placement of
every cell of release 1.4, and the clock tree. Added flops are new sinks of
the tree, and the gates removed from the old cones leave the placement, so
both are listed under ``except``. The ECO's own targets are bounds on the
frozen figures.

.. list-table:: ECO targets
   :header-rows: 1
   :widths: 28 14 58

   * - Figure
     - Bound
     - Reason
   * - ``cells_moved``
     - 0
     - no cell of release 1.4 may move
   * - ``cells_resized``
     - 0
     - repair works only on new nets and new cells
   * - ``cells_added``
     - 595
     - the 52 registers, the 422 cone gates that the released layout
       lacks (counted by the pairing of the synthesized
       patch), and at most two repair buffers for each new register (its
       data and scan inputs) and one for each of the 17 changed register
       inputs
   * - ``nets_rerouted``
     - 2,000
     - the nets of the new cells and the nets whose pins they join (1,174
       in the first complete build), the neighbours that the detailed router
       rips up and routes again with them, which it does on a routed layout
       whatever the wires' status (394 more in that build), and a quarter
       over that

The ECO level keeps every target of release 1.4 at or better than its limit:
setup at SS in ``func`` of +20 ps or more, hold and removal positive at FF in
every mode, clock skew at SS of 35 ps or less, the electrical, IR, SLVT and
clock-slew limits, clean DRC and LVS, 90% of the ``clk`` registers behind a
gate, workload power of 129.3 mW or less and at most 95,000 placed cells.


Functional ECO: mends
---------------------

Release 1.6 mends four faults of release 1.5 and times the scan enable, as
a second functional ECO on release 1.5's routed database. The patch
``eco/mends.patch`` applies after ``eco/raised.patch`` to the same copy of
the RTL, testbench and constraints, so releases 1.4 and 1.5 still build as
they are. This specification and the interface page describe the mended
design.

Function
~~~~~~~~

.. list-table:: Registers of the mends
   :header-rows: 1
   :widths: 34 10 56

   * - Register
     - Bits
     - Function
   * - ``u_core.u_drift.target[s][15:12]``, s = 2 to 15
     - 56
     - bits 19:16 of s x LIMIT, from ``target[s][11:8]`` (bits 15:12 of
       the product) and s x ``LIMIT[15:12]``, so the phases hold for every
       LIMIT up to 65535 (Events)
   * - ``u_core.u_seq.sts_busy``
     - 1
     - also high in the cycle of ``pass_discard`` and of ``flip_valid``,
       the two hand-overs whose next holder (the pending rebuilds, the
       pending flips) takes them one edge later
   * - ``u_apb.config_ack``
     - 1
     - moved only by an APB reset, so an item sent into a core held in
       reset waits there instead of being acknowledged and dropped
   * - ``u_apb.apb_prdata[5]``
     - 1
     - CFG_PENDING is also high while the APB side sees the core's need
       for a resend (``core_need_sync``)
   * - ``u_core.u_reduce.shift_d``, ``shift_q``
     - 24
     - a zero q takes the d side (Pivot)

The phase's top bits use a register a cycle old. After a new LIMIT the
count gate stays open for three edges, and the top bits are right from the
second. The matches of the first count after a new LIMIT come from the
limit itself (Functional ECO: first count after a new LIMIT). The choice of
the shifts for a q that is not zero is kept as nets of its own in the
RTL, and the zero q is added behind it, so that the ECO reuses the
released comparison instead of a copy.

``scan_en`` takes no case value in any mode. It is timed with the port
budgets of the limits, 0.3 ns in ``func`` and 3.0 ns in ``shift`` and
``capture``, so its tree to every scan-enable pin and clock-gate test
enable is timed in sign-off, and the ECO's repair sees it.

Steps on the database
~~~~~~~~~~~~~~~~~~~~~

The ECO stage runs release 1.5's steps on release 1.5's ``6_final.odb``,
with these differences.

1. The pairing compares the patched netlist with release 1.5's routed
   netlist, whose names are those of the database, and sees through its
   repair, hold and scan-path buffers.
2. Where no released gate has the same function on paired inputs, a
   patched net may take a released net with the same values on every
   pattern, if that net toggles in each of the eight rounds. The
   equivalence job and sign-off's equivalence check prove the result.
   CFG_PENDING's register changes only where the simulation does not
   look, so ``eco/mends_registers.txt`` lists it, and its cone is copied
   and its data net never taken by its values.
3. Copied gates read a released net behind one new buffer beside its
   driver, unless the net lost as many released loads, and the new driver
   of a changed register stands beside the register. Released drivers,
   which repair may not resize, then keep their load.
4. Released cells stay locked while repair runs. Released logic cells on
   the paths into the changed registers that still miss the setup margin
   take the SLVT cell of the same footprint, in place.
5. After routing, each leaf net of the ``scan_en`` tree with a
   scan-enable pin below 10 ps of hold, the ECO's hold margin, gets a
   delay cell ahead of its pins or of its driver, of the size that
   leaves the most of the smaller of hold and setup, and the changed nets
   are routed again.

The configuration ``signoff/giu_eco2.toml`` includes the same limits and
a ``[frozen]`` table that starts at release 1.5's final DEF and keeps the
ports, pins, pin order, outline, placement and clock tree, with the
removed gates of the old cones under ``except``.

.. list-table:: ECO targets of release 1.6
   :header-rows: 1
   :widths: 28 14 58

   * - Figure
     - Bound
     - Reason
   * - ``cells_moved``
     - 0
     - no cell of release 1.5 may move
   * - ``cells_resized``
     - 45
     - the SLVT cells of step 4 (33 in the build of these targets), and a
       third over
   * - ``cells_added``
     - 740
     - the 332 cone gates that the released layout lacks, the 202 buffers
       of step 3, a repair buffer and the 55 delay cells of step 5 (590 in
       that build), and a quarter over
   * - ``nets_rerouted``
     - 1,600
     - the 1,017 nets whose pins the stage changed, the neighbours that the
       detailed router routes again with them, and a margin

The release 1.6 level keeps release 1.5's targets. The newly timed
``scan_en`` paths into the APB domain have only about 15 ps between their
functional bound and their hold in the test modes, so the setup target of
+20 ps at SS in ``func`` can be missed on them while the limit of 0 ps
holds.

Functional ECO: first count after a new LIMIT
---------------------------------------------

Release 1.7 makes a new LIMIT apply from the next event counted, whichever
cycle that event falls in, as a third functional ECO on release 1.6's
routed database. The patch ``eco/restart.patch`` applies after the patches
of releases 1.5 and 1.6 to the same copy of the RTL, testbench and
constraints, and changes the drift monitor and the testbench alone.

Function
~~~~~~~~

The count edge at which ``limit_seen`` differs from ``cfg_limit`` restarts
the phase at 0. ``phase_next`` and ``match_next`` are computed a cycle ahead
from the phase before that edge, so without the mend they held the old
phase's next count for two more edges. An event at the second count edge
after the new LIMIT arrived took the old phase plus one, and one at the
third edge set the subbands due at that stale count. Release 1.7 loads both
registers at the restart edge.

.. list-table:: Registers of the mend
   :header-rows: 1
   :widths: 34 10 56

   * - Register
     - Bits
     - Function
   * - ``u_core.u_drift.phase_next``
     - 16
     - the first count, 1 (0 for a LIMIT of 1), at the restart edge
   * - ``u_core.u_drift.match_next``
     - 16
     - the subbands due at the first count, at the restart edge and at
       every edge where ``phase_next`` is 1

Subband s can fall due at count 1 only if s x LIMIT is below 32, so the
matches of the first count come from a 4 x 5-bit product of the new limit
and never from ``target``, whose top bits are right only from the second
count edge after a new LIMIT (Functional ECO: mends). For example, after
five leaves under a LIMIT of 17, a LIMIT of 16 and three more leaves make
subbands 1, 2 and 3 due. If the first of those leaves is taken in the cycle
in which the new value arrives, it is count 6 under the old LIMIT, and the
other two make subbands 1 and 2 due.

Steps on the database
~~~~~~~~~~~~~~~~~~~~~

The ECO stage runs release 1.6's steps on release 1.6's ``6_final.odb``,
with these differences.

1. The pairing compares the patched netlist with release 1.6's routed
   netlist. ``eco/restart_registers.txt`` lists the 32 changed registers,
   so their cones are copied and their data nets never taken by their
   values.
2. The scan-enable stage does not run. The ECO adds no register, and the
   ``scan_en`` tree keeps release 1.6's delay cells.

The configuration ``signoff/giu_eco3.toml`` includes the same limits and
a ``[frozen]`` table that starts at release 1.6's final DEF.

.. list-table:: ECO targets of release 1.7
   :header-rows: 1
   :widths: 28 14 58

   * - Figure
     - Bound
     - Reason
   * - ``cells_moved``
     - 0
     - no cell of release 1.6 may move
   * - ``cells_resized``
     - 0
     - no released cell changes its master
   * - ``cells_added``
     - 460
     - the 210 cone gates that the released layout lacks, 102 load
       buffers and 34 repair buffers (346 in the build of these
       targets), and a third over
   * - ``nets_rerouted``
     - 860
     - the 649 nets that the stage and the detailed router routed again
       in that build, and a third over

The release 1.7 level keeps the timing targets of release 1.6, and with
them the same miss of +20 ps on the ``scan_en`` paths into the APB domain.
