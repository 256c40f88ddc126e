Grotto-GIU ports and registers
==============================

The Gram-inverse tracking updater (``giu``) keeps, for each of 16 subbands,
the regularized inverse Gram matrix of up to 16 users over 32 antenna ports.
Channel reports arrive on a 128-bit stream, and every join, leave or report
updates all 16 subbands by rank-one steps. The result of each subband is
published as one of two copies (ping-pong), and the precoder reads the active
copy over a request and response port. Configuration and status use APB on
their own clock.

This page describes what can be seen at the pins, in enough detail to write
a testbench from it. How the block computes its results is described in the
specification's plan (sections Arithmetic and Sequencing).

The block has one parameter, ``LANES`` (4 by default, or 2), the number of
complex multiply-accumulate lanes. It changes throughput only and never the
results.


Ports
-----

Every input and output is synchronous to the clock given in the table.
Every output except the three ready outputs comes straight from a register.
Each ready output is its ready register ANDed with a copy of its
synchronized reset, the core reset for ``rpt_ready`` and ``pc_req_ready`` and
the APB reset for ``apb_pready``. The copy clears at once with the reset
input, so each ready falls in the same instant as its reset input.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 10 55

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.1 GHz. Also the scan clock in test mode.
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low.
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 250 MHz, asynchronous to ``clk``.
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low.
   * - ``rpt_valid``
     - in
     - 1
     - clk
     - A report beat is offered.
   * - ``rpt_first``
     - in
     - 1
     - clk
     - The beat is a message header.
   * - ``rpt_last``
     - in
     - 1
     - clk
     - The beat is the last of its message.
   * - ``rpt_data``
     - in
     - 128
     - clk
     - Beat data.
   * - ``rpt_ready``
     - out
     - 1
     - clk
     - The offered beat is accepted at this edge.
   * - ``pc_req_valid``
     - in
     - 1
     - clk
     - Precoder read request.
   * - ``pc_req_subband``
     - in
     - 4
     - clk
     - Subband to read.
   * - ``pc_req_row``
     - in
     - 4
     - clk
     - Row (user) of the inverse.
   * - ``pc_req_col``
     - in
     - 2
     - clk
     - Column group: entries of columns 4c to 4c + 3.
   * - ``pc_req_last``
     - in
     - 1
     - clk
     - Last request of a session.
   * - ``pc_req_ready``
     - out
     - 1
     - clk
     - The request is accepted at this edge.
   * - ``pc_rsp_valid``
     - out
     - 1
     - clk
     - Response, exactly 3 cycles after the request was accepted.
   * - ``pc_rsp_data``
     - out
     - 128
     - clk
     - Four entries of the inverse, masked.
   * - ``pc_rsp_exp``
     - out
     - 8
     - clk
     - Signed exponent of the copy that was read.
   * - ``sts_irq``
     - out
     - 1
     - clk
     - Interrupt, a level.
   * - ``sts_busy``
     - out
     - 1
     - clk
     - Work is queued or in flight.
   * - ``sts_commit``
     - out
     - 1
     - clk
     - One-cycle pulse for every flip to a new copy.
   * - ``sts_commit_subband``
     - out
     - 4
     - clk
     - Subband of that flip.
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - pclk
     - APB control.
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - Byte address. Bits 1:0 are ignored.
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - Write data.
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - Read data.
   * - ``apb_pready``
     - out
     - 1
     - pclk
     - Transfer complete.
   * - ``apb_pslverr``
     - out
     - 1
     - pclk
     - Transfer refused.
   * - ``test_mode``
     - in
     - 1
     - static
     - Scan test mode. Held at 0 in normal operation.
   * - ``scan_en``
     - in
     - 1
     - clk
     - Scan shift enable.
   * - ``scan_in``
     - in
     - 8
     - clk
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 8
     - clk
     - Scan chain outputs.

A transfer on a valid and ready pair takes place at a rising clock edge at
which both are high. Cycles are counted between such edges, so "3 cycles after
acceptance" means that the response is sampled at the third rising edge after
the one that accepted the request. No ready output depends on the other
inputs in the same cycle, because each is a register gated only by its reset.

The control outputs (every ready and valid, ``sts_*`` and ``apb_pslverr``)
are never unknown from the first clock edge of a reset on. The data outputs
(``pc_rsp_data``, ``pc_rsp_exp`` and ``apb_prdata``) carry meaning only while
their qualifier is high, and they are never unknown then, even straight after
reset, because reads of memory that was never written are masked to zero.


Number formats
--------------

An entry is a complex number with 16-bit two's complement I and Q
mantissas, packed as ``{I[15:0], Q[15:0]}``. A 128-bit word holds four entries,
and entry k sits in bits 32k + 31 to 32k, I in the upper half.

Channels
   Entry n of user j's channel on subband s has the value
   ``mantissa x 2^CHEXP_s``, with ``CHEXP_s`` a signed 6-bit register
   (-32 to 31). Any 16-bit mantissa is allowed, including -32768.

Regularization and floor
   The regularization of subband s is
   ``lambda_s = LAMBDA_s x 2^(16 + 2 CHEXP_s)`` and the pivot floor is
   ``FLOOR x 2^(16 + 2 CHEXP_s)``, so both are in the units of ``|h|^2`` on
   that subband. ``LAMBDA_s`` is never zero.

Inverse
   For subband s, H is the 32 x 16 matrix of the active users' channels,
   ``G = H^H H + lambda_s I`` and ``A = G^-1``. Rows and columns of inactive
   users are zero. Each copy of a subband's inverse has one signed 8-bit
   exponent E, and entry (i, k) has the value ``mantissa x 2^E``.

The inverse mantissas are rounded to nearest (half up) from a wider
accumulator and saturate at plus or minus 32767, so -32768 never appears in an
inverse. E is chosen before each update from bounds carried with the operands,
so no entry can overflow. The price is that the largest mantissa of a copy
often uses only 12 to 14 of the 15 magnitude bits.

The stored matrix is Hermitian only to within rounding: entry (k, i) is
computed separately from entry (i, k) and need not be its exact conjugate.
The Q half of a diagonal entry is not forced to zero either. Where the
precoder needs both halves, it should read them rather than mirror one.

Copy exponents lie in -128 to 127. For every ``CHEXP_s`` and ``LAMBDA_s`` in
range, the diagonal of A lies between about ``2^-98`` (16 users at full
scale, ``CHEXP_s = 31``) and ``2^48`` (``LAMBDA_s = 1``, ``CHEXP_s = -32``),
so E stays well inside that range.

For example, a response with ``pc_rsp_exp = 0xEE`` (-18) whose entry 0 is
``{16'd8176, 16'd0}`` carries ``8176 x 2^-18 = 0.03119``. That is what the
first join after reset returns for a single user whose 32 antennas all read
1.0 (mantissa 16384 with ``CHEXP_s = -14``) and ``LAMBDA_s = 0x0100``, which
make ``lambda_s = 0.0625`` and ``A = 1 / 32.0625``.


Report stream
-------------

Messages
~~~~~~~~

A message is a header beat, with ``rpt_first`` high, followed by the
channel beats of a join or a report. ``rpt_first`` is high on every header
and on no other beat, and ``rpt_last`` is high on the last beat of every
message.

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Message
     - Beats
     - Contents
   * - join, report
     - 129
     - Beat 0 is the header. Beat 1 + 8s + g carries antennas 4g to 4g + 3
       of subband s (s = 0 to 15, g = 0 to 7), antenna 4g + k in entry k.
       ``rpt_last`` is high on beat 128.
   * - leave
     - 1
     - The header alone, with ``rpt_first`` and ``rpt_last`` both high.

.. list-table:: Header beat
   :header-rows: 1
   :widths: 16 20 64

   * - Bits
     - Field
     - Values
   * - 1:0
     - kind
     - 1 join, 2 leave, 3 report (0 does not decode)
   * - 3:2
     -
     - must be 0
   * - 7:4
     - user j
     - 0 to 15
   * - 127:8
     -
     - must be 0

A header whose kind is 0, or which has a nonzero bit in 3:2 or 127:8, does
not decode.

Events
~~~~~~

A message becomes an event when its last beat is accepted. The event
enters a queue in which four events can wait, and an event leaves the queue
when its processing starts. The subbands are then processed in order 0 to
15. A message that is dropped queues nothing.

What an event does on a subband depends on whether user j is in the
subband's accepted user mask at the time that subband's pass starts:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Event
     - Outcome
   * - join of an inactive user
     - Join. j enters the mask.
   * - join of an active user
     - Processed as a report.
   * - report of an active user
     - Report: the old channel of j is replaced.
   * - report of an inactive user
     - Processed as a join. j enters the mask.
   * - leave of an active user
     - Leave. j leaves the mask.
   * - leave of an inactive user
     - No work on that subband. EVENT_ERROR is flagged once for the event.

Every pass that completes makes its new copy active (a flip), and
``sts_commit`` pulses with the subband. A pass is discarded, without a flip,
when its Schur pivot is at or below zero or below the floor, or when a report
or leave finds the diagonal entry of j at or below zero. The new channel is
still stored, the mask still changes, PASS_DISCARDED is flagged, and a
rebuild of that subband becomes pending.

A rebuild recomputes one subband's inverse from its stored channels and
accepted mask, and ends with a flip and a ``sts_commit`` pulse like a pass. A
rebuild never discards. Where it meets a pivot below ``lambda_s``, it uses
``lambda_s`` instead and flags PIVOT_RAISED. A rebuild of s becomes pending
when:

* a pass on s is discarded,
* ``LAMBDA_s`` or ``CHEXP_s`` takes a new value in the core,
* the update count of s expires.

The update count is one shared event counter, cleared by a core reset and
incremented when an event is taken for processing. Subband s falls due when,
after the increment, the counter modulo ``LIMIT`` equals
``(s x LIMIT) >> 4``. With the reset value ``LIMIT = 256``, subband 1 falls due
at the 16th event after reset, subband 2 at the 32nd, and subband 0 at the
256th. Rebuilds do not move these phases. Every event taken counts, a leave of
an inactive user included, and a new LIMIT value restarts the counter at 0.

Events are processed in arrival order on every subband. A pending rebuild of
s runs before the next pass on s, including the pass of the event that made
the count expire, and every later event on s waits until the rebuild has
committed. While no event waits, the lowest-numbered pending rebuild runs.
Only one rebuild runs at a time.

Throughput
~~~~~~~~~~

With four lanes the block completes back-to-back reports of 16 active users
at one report every 6,000 ``clk`` cycles or less, sustained, and with two
lanes every 12,000. The figure is the mean interval between the final commits
of successive reports (the ``sts_commit`` of subband 15), measured over at
least 16 reports at the reset value of ``LIMIT``, so that a count-limit rebuild
falls inside the window, while the precoder reads a full inverse (64 words of
one subband) every 1,000 cycles.

Framing and discard rules
~~~~~~~~~~~~~~~~~~~~~~~~~

After a core reset the ingress discards beats until the next beat with
``rpt_first``, which it decodes as a header. Discarded beats are dropped,
and errors are not flagged again while discarding. Most errors below start
the same discard. An early ``rpt_last`` does not, because it ends the
message, and the next beat must then be a header.

.. list-table::
   :header-rows: 1
   :widths: 34 18 48

   * - Case
     - Flag
     - Outcome
   * - Header does not decode
     - HEADER_ERROR
     - Header and following beats discarded.
   * - ``rpt_first`` on a beat inside a message
     - FRAMING_ERROR
     - The message in progress is dropped, and that beat is decoded as a new
       header (which can also give HEADER_ERROR).
   * - ``rpt_last`` on a join or report header, or on a channel beat before
       beat 128
     - FRAMING_ERROR
     - The message is dropped. The next beat is expected to be a header.
   * - ``rpt_last`` low on the expected last beat (beat 128, or the header of
       a leave)
     - FRAMING_ERROR
     - The message is dropped, and beats are discarded.
   * - Beat without ``rpt_first`` where a header is expected
     - FRAMING_ERROR
     - Beats are discarded.

For example, a join cut short by ``rpt_last`` on beat 10 flags
FRAMING_ERROR once. If the source then sends beat 11 without ``rpt_first``,
that beat flags FRAMING_ERROR a second time and starts the discard, and the
next header is decoded normally.

Channel beats of a dropped message may already have been written to the
staging buffer. They are overwritten by the next message, and the staging
space they used stays free.

Back-pressure
~~~~~~~~~~~~~

The staging buffer holds one report. The next report can stream in while
the current one is processed, because the buffer space of a subband is
released as soon as that subband's pass has read it. ``rpt_ready`` is low:

* while ``rst_n`` is asserted,
* until the core has received its configuration after a core or APB reset
  (see Resets),
* for beat k after a header (k = 1 to 128), unless the beat before it had
  ``rpt_last``, while the previous report's data for subband (k - 1) div 8 is
  still unread, whether beat k is a channel beat, a discarded beat or a new
  header,
* for a header while the event queue is full.

``rpt_ready`` is a register and may be low in other cycles around these
cases, but a beat is never refused for any other reason. The source need not
hold a beat that has not been accepted.


Precoder port
-------------

A request names a subband, a row i and a column group c. The response
carries entries (i, 4c) to (i, 4c + 3) of the active copy of that subband,
in entries 0 to 3 of ``pc_rsp_data``, and the exponent of that copy in
``pc_rsp_exp``.

The response arrives exactly 3 cycles after the request is accepted. The
port is fully pipelined: a request can be accepted in every cycle, and the
responses come in request order. ``pc_req_ready`` depends on the core reset
alone. It is low while ``rst_n`` is asserted and rises at the third ``clk``
edge after its release. It does not wait for the configuration, and an APB
reset leaves it high. The updater never holds the precoder off.

When a request is accepted, the active copy of its subband, that copy's
user mask and its exponent are sampled and travel with the request. Every
entry whose row user or column user is not in that mask is returned as zero.
After a core reset every mask is empty, so every response is zero until
users have joined.

A session is a run of requests on one subband, from the first accepted
request up to and including the one with ``pc_req_last``. At most one session
is open. A request on another subband ends the open session and opens a new
one, and a request with ``pc_req_last`` and no open session is a session of
one request. No subband flips while a session on it is open, so every
response of a session comes from the same copy. A precoder that keeps a
session open stalls the updates of that subband, and soon all updates,
because later passes wait for the flip.

Back-to-back sessions on the same subband do not block a flip. The flip can
take place in the first cycle with no session open, which is the cycle in
which the next session's first request is accepted, and a request accepted in
the cycle of a flip sees the new copy.


Status outputs
--------------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Output
     - Behaviour
   * - ``sts_commit``, ``sts_commit_subband``
     - High for one cycle, in the cycle after a flip, with the subband that
       flipped. At most one flip happens per cycle, and every flip gives
       exactly one pulse. Requests accepted from the cycle before the pulse
       on see the new copy.
   * - ``sts_busy``
     - High while an event is queued, a pass or rebuild is in flight or
       pending, or a flip has not yet happened. It follows the event queue
       by up to three cycles, so it can still be low just after the last
       beat of a message is accepted. Once it has risen and fallen again,
       every result of that message is visible to the precoder. It falls
       at the earliest in the cycle after the last flip's ``sts_commit``
       pulse.
   * - ``sts_irq``
     - High while any STATUS flag k (k = 0 to 4) that is enabled by
       ``CTRL[k]`` is set in the core's copy of the flags.

RAISED adds no interrupt of its own. Each of its bits is set in the same
cycle as PIVOT_RAISED, whose enable ``CTRL[4]`` already covers it.

The core keeps its own copy of the five flags for ``sts_irq``. A flag event
sets both copies, and a write of one to a STATUS bit clears both. The core's
copy is cleared by a core reset, but STATUS is not, so after ``rst_n`` alone
``sts_irq`` is low while STATUS still shows the earlier flags. The core's copy
is also cleared while the core sees an APB reset, so after ``presetn`` both
copies are clear and ``sts_irq`` never rises for a flag that STATUS no longer
shows. Flags that the core raised shortly before or during an APB reset and
had not yet sent can still reach STATUS and RAISED after it (see Resets)
without the core's copy, so software reads STATUS once after an APB reset.


APB registers
-------------

The APB port follows APB with ``pready`` and ``pslverr``, and has no wait
states: every access completes in its access phase with ``apb_pready`` high,
except while the APB domain is in reset, when ``apb_pready`` is low. Read
data is valid in the access phase. It shows the register as it stood in the
setup phase. A write takes effect at the end of its
access phase in the APB domain and reaches the core later (see Configuration
transfer).

.. list-table::
   :header-rows: 1
   :widths: 13 13 10 13 51

   * - Address
     - Register
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x47495501
     - Identification.
   * - 0x004
     - CTRL
     - RW
     - 0x00000000
     - [7:0] interrupt enable, bit k for STATUS flag k. Bits 7:5 are stored
       and enable nothing.
   * - 0x008
     - STATUS
     - RO, W1C
     - 0x00000000
     - [0] HEADER_ERROR, [1] FRAMING_ERROR, [2] EVENT_ERROR,
       [3] PASS_DISCARDED, [4] PIVOT_RAISED: sticky, write one to clear.
       [5] CFG_PENDING, read only.
   * - 0x00C
     - FLOOR
     - RW
     - 0x00000000
     - [15:0] pivot floor.
   * - 0x010
     - LIMIT
     - RW
     - 0x00000100
     - [15:0] update count limit, 16 to 65535.
   * - 0x014
     - RAISED
     - RO, W1C
     - 0x00000000
     - [15:0] bit s set when a rebuild of subband s has raised a pivot:
       sticky, write one to clear.
   * - 0x100 + 4s
     - LAMBDA_s
     - RW
     - 0x00000100
     - [15:0] regularization of subband s, never 0.
   * - 0x180 + 4s
     - CHEXP_s
     - RW
     - 0x00000000
     - [5:0] signed channel exponent of subband s.

Bits that are not listed read as zero, and writes to them are ignored.
CHEXP_s reads back as the six stored bits, not sign-extended. A write to ID
is ignored without an error.

``apb_pslverr`` is high in the access phase, and the register keeps its
value, for:

* a read or write of an address that is not in the table (a read returns 0),
* a write of 0 to a LAMBDA register,
* a write of less than 16 to LIMIT.

A flag event and a write that clears the same STATUS or RAISED bit in the
same ``pclk`` cycle leave the bit set. A write to RAISED is never refused, and
a zero bit in it changes nothing.

RAISED tells software which subbands set PIVOT_RAISED. A rebuild step of
subband s that raises its pivot sets RAISED[s] in the same ``pclk`` cycle as
PIVOT_RAISED, because both travel in one flag transfer. Raises that happen
before that transfer is sent, on one subband or several and in consecutive
cycles or not, all arrive together in it, so none is lost. Whenever
PIVOT_RAISED is set by a raise, the raise's subband is set in RAISED too, and
every set bit of RAISED stands for at least one raise since it was last
cleared, except after a core reset (see Resets). Clearing one of the two
leaves the other as it is.

Every STATUS flag, and with PIVOT_RAISED the raise's bit of RAISED, can be
read at most 10 ``pclk`` cycles after ``sts_irq`` rises for it (with its CTRL
bit set), or after its event. The bound covers a transfer that is still
outstanding when the event happens. It does
not hold in the 31 ``clk`` cycles after a core reset, when nothing is sent.
An interrupt handler can therefore see ``sts_irq`` high before STATUS and
RAISED show the flag.

Software handles a raise in this order: write one to PIVOT_RAISED, read
RAISED, write the value read back to RAISED, and only then raise
``LAMBDA_s`` of each subband that it showed. A raise that arrives after the
read keeps its bit, or sets it again, and sets PIVOT_RAISED again, so it is
handled in the next round. Clearing RAISED after the new ``LAMBDA_s`` has
been written would lose a raise made with the new value.

Configuration transfer
~~~~~~~~~~~~~~~~~~~~~~

The registers live in the APB domain, and the core uses its own copy of
CTRL, FLOOR, LIMIT, every LAMBDA_s and every CHEXP_s. A write marks its
register for transfer, and the registers are sent one at a time by a request
and acknowledge handshake across the clocks, in a free order. So
``LAMBDA_s`` and ``CHEXP_s`` written together can give a committed copy
built from either new value alone before the one built from both. The core applies a received
value 4 ``clk`` cycles after it arrives, and only if it has seen no APB reset
in those cycles. CFG_PENDING is high from the write until every marked value
has been applied in the core, so software (and the testbench) can poll STATUS
to know that a value is in use. A write of one to a STATUS flag also holds
CFG_PENDING high until the clear has reached the core's copy of the flags. A
write to RAISED does not. When a register is written again before its
transfer, the core ends with the last value written.

A pass uses the values of ``LAMBDA_s``, ``CHEXP_s`` and FLOOR that the
core holds when the pass's Gram step starts, and keeps them to its end. A new
value of ``LAMBDA_s`` or ``CHEXP_s`` in the core makes a rebuild of s pending,
and the rebuild uses the new value. A rebuild samples ``LAMBDA_s`` and
``CHEXP_s`` once, when its first step starts, and uses them for all its
steps. A new LIMIT applies from the next event
counted (the counter restarts at 0), and a new FLOOR from the next pass that
starts. A value written again unchanged has no effect, so the resend after a
reset queues rebuilds only where a value really changes. The first resend
after a core reset queues no rebuild, because every mask is empty.


Resets
------

Both resets are asserted asynchronously and released synchronously inside
the block. Each may be asserted alone or together with the other, and each
clock must keep running while its reset is asserted.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * -
     - ``rst_n`` alone
     - ``presetn`` alone
   * - Minimum length
     - 4 ``clk`` cycles
     - 4 ``pclk`` cycles
   * - Ports during reset
     - ``rpt_ready`` and ``pc_req_ready`` low from the instant ``rst_n``
       falls. ``pc_rsp_valid``, ``sts_commit`` and ``sts_busy`` low from the
       first ``clk`` edge (a response or pulse sampled at that edge is still
       delivered), and ``sts_irq`` from the second, because it is
       registered from the core's copy of the flags. APB works normally.
     - ``apb_pready`` low from the instant ``presetn`` falls, so no APB
       access completes, not even one already in its access phase.
       ``rpt_ready`` and ``sts_irq`` fall within 3 ``clk`` cycles, when the
       core sees the APB reset. ``pc_req_ready`` stays high and precoder
       reads go on.
   * - State lost
     - Every user (accepted masks cleared, and every copy's mask and exponent
       set to 0, so the precoder reads zeros), the event queue, the message in progress, responses in
       flight, pending rebuilds, the event counter and the core's copy of the
       configuration and flags. Stored channels and inverse words stay in
       memory but are masked.
     - Every APB register returns to its reset value, STATUS and RAISED
       included, and the core's copy of the flags is cleared. A value in
       transfer that the core has not yet applied is dropped.
   * - State kept
     - APB registers, STATUS and RAISED.
     - Users, inverses and pending work in the core. A pass or rebuild in
       flight runs to its end with the values it sampled.
   * - After release
     - ``pc_req_ready`` rises at the third ``clk`` edge after release. The
       ingress discards beats until a beat with ``rpt_first``.
     - ``apb_pready`` rises at the third ``pclk`` edge after release.

After either reset the APB domain sends the whole configuration to the
core again. Until that resend has completed, the core keeps ``rpt_ready``
low and starts no pass or rebuild. CFG_PENDING is high meanwhile. After a
core reset, every STATUS read whose setup phase ends 3 ``pclk`` cycles
(12 ns) or more after the first ``clk`` edge of the reset shows CFG_PENDING
as 1, until the core holds its configuration again. A configuration item
that reaches the core during a core reset waits there and is applied after
the release. The
precoder port does not wait for the resend. After a core reset it reads zeros
until users have joined, and through an APB reset it goes on reading the
current inverses. After an APB reset alone the resend carries the reset
values, so a subband whose ``LAMBDA_s`` or ``CHEXP_s`` had been programmed
gets a rebuild.

Flag events that the core raises while the APB domain is in reset, or in the
few cycles before, may or may not appear in STATUS and RAISED after the
reset. A transfer that reaches the APB side during the reset is dropped, and
one that reaches it later is taken, and which of the two happens depends on
the phase of the clocks. Every event raised after ``apb_pready`` has risen
again is delivered. A core reset drops the events that the core has not yet
sent, and sends nothing for 31 ``clk`` cycles after its release. Because the
core's request toggle returns to its reset value, the APB side can take the
last transfer before the reset a second time, which sets again the STATUS
and RAISED bits that that transfer carried, even if software has cleared
them since. A transfer that the reset cuts off before the APB side has seen
it is lost. Software that needs STATUS and RAISED to show only raises after a
core reset clears both once CFG_PENDING has fallen after the reset.

A beat offered in the first cycle after ``rst_n`` rises is not accepted,
and waits for the resend. A precoder request offered in that cycle is
accepted at the fourth ``clk`` edge after release, once ``pc_req_ready`` has
risen, and its response is zero. An APB access started in the first cycle
after ``presetn`` rises is held by ``apb_pready`` until the APB domain leaves
reset, and then completes normally. A read of STATUS or RAISED held so
returns zero in the flag bits, because the register was loaded before any
flag transfer could be taken. The read returns CFG_PENDING as 1, since the
whole configuration is marked for the resend from the reset on. An APB access
in the first cycle after ``rst_n`` rises completes at once. STATUS and RAISED
then read what they held before the core reset, or that value with the bits
of the last transfer before the reset set again, which lands by the fourth
``pclk`` edge after the first ``clk`` edge of the reset.

The minimum lengths give every register of the domain at least four clock
edges in reset, counting the two edges of synchronized release, which is more
than the deepest pipeline that a reset must empty (the three-cycle precoder
response). They need not cover the handshake between the clocks, because the
resend after either reset replaces any configuration transfer that a reset
cut off, at whatever point it was cut. A core reset shorter than one ``pclk``
period is still seen by the APB side, because the core asks for the resend
with a level that stays high from its reset until a full resend has
completed.


Where requests meet
-------------------

The table gives, for every resource that two requests can reach in the
same cycle or the same address, the outcome that the testbench can rely on.
Where the order is free, a test must not depend on it.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Requests
     - Outcome
   * - Precoder and updater read or write on one inverse macro in one cycle
     - The precoder always wins and its latency never changes. The updater's
       read waits for a free cycle, and its write waits in an 8-entry queue.
       They never meet on one address: the precoder reads only active copies,
       and the updater writes only the other copy of its subband.
   * - A flip of s and an open precoder session on s
     - The flip waits until the session has ended.
   * - A precoder request accepted in the cycle of a flip of its subband
     - It sees the new copy, mask and exponent.
   * - A flip of s and the last writes of the pass on s
     - The updater asks for the flip, and sets the new copy's mask, exponent
       and LMAX, only after the pass's last write has left the datapath and
       been presented to the inverse bank. The flip then waits until no
       write of s is queued or presented in that cycle. A precoder request
       accepted in the cycle of the flip reads every word of the new copy as
       written, the last one included.
   * - Ingress writes and Gram-step reads of the staging buffer
     - They never meet on one entry, because subband s is written only
       after the previous report's pass on s has read it. Both can take
       place in one cycle on different entries.
   * - The two flight slots
     - They never share a macro. The Gram slot owns the channel macros and
       the staging buffer, the update slot the inverse macros.
   * - A rebuild step's first read of its own copy and that copy's earlier
       writes
     - The read waits until no write of that subband remains in the
       datapath, the write pipeline or the queue.
   * - A rebuild of s and events on s
     - The rebuild runs first. Every later event waits on s until the
       rebuild has committed, while other subbands go on.
   * - A count expiry, a discard and a configuration change on one subband
     - One pending rebuild covers all of those that arrive before its first
       step starts. The pending state is cleared when that step starts, so a
       cause that arrives later queues another rebuild.
   * - A change of ``LAMBDA_s`` or ``CHEXP_s`` while a rebuild of s runs
     - The running rebuild keeps the values it sampled at its first step and
       commits a copy built from them alone. The change queues a second
       rebuild of s, which runs after it.
   * - An APB write and the core's use of that value
     - A pass uses the value sampled at the start of its Gram step. A new
       ``LAMBDA_s`` or ``CHEXP_s`` queues a rebuild of s. Whether a message
       that arrives while CFG_PENDING is high sees the new value is free, so
       a test that predicts results bit for bit changes ``LAMBDA_s`` and
       ``CHEXP_s`` only while ``sts_busy`` is low and waits for CFG_PENDING
       to clear before the next message.
   * - An APB write during the resend after a reset
     - The core ends with the last value written.
   * - A flag event and a STATUS or RAISED write that clears it, in one
       cycle
     - The flag stays set.
   * - A flag event in the core while a write of one to the same STATUS bit
       crosses to the core's copy of the flags
     - STATUS keeps the flag, but the core's copy can lose it, so
       ``sts_irq`` can stay low while STATUS shows an enabled flag. Software
       reads STATUS again after each clear and handles what it shows.
   * - Pivots raised on several subbands, or on one subband again, before
       the flag transfer that carries the first
     - The transfer carries all of them, and sets every raised subband's
       RAISED bit in one ``pclk`` cycle.
   * - ``rst_n`` and a message in progress
     - The message is dropped and queues no event.
   * - ``rst_n`` and precoder responses in flight
     - Those responses are not delivered.


Test mode
---------

``test_mode`` is held at 0 in normal operation. With it high, the APB
domain runs on ``clk``, the reset synchronizers are bypassed, and every clock
gate is enabled by ``scan_en``. The reset copies that gate the three ready
outputs have no bypass, so in test mode too a ready output stays low until
the second ``clk`` edge after its reset is released. The block has eight scan chains from
``scan_in[k]`` to ``scan_out[k]``. They are stitched in the layout, so
``scan_out`` is tied to 0 in the RTL.
