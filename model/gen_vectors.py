#!/usr/bin/env python3
"""Write the testbench command streams and expected results into tb/vectors/."""

import argparse
import math
import os
import random
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import giu_model as gm  # noqa: E402

OP_BEAT = 0x01
OP_WRITE = 0x02
OP_IDLE = 0x03
OP_CHECK = 0x04
OP_END = 0x05
OP_READ = 0x06

STATUS = 0x008
CTRL = 0x004
FLOOR = 0x00C
LIMIT = 0x010


def lambda_addr(s):
    return 0x100 + 4 * s


def chexp_addr(s):
    return 0x180 + 4 * s


class Run:
    """A command stream and the expected results that the model gives for it."""

    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.model = gm.Giu()
        self.commands = []
        self.expected = []
        self.checks = 0

    def command(self, op, aux=0, data=0):
        self.commands.append("%02x%02x%032x" % (op, aux, data))

    def beat(self, first, last, data):
        self.command(OP_BEAT, (first & 1) | ((last & 1) << 1), data)
        self.model.beat(first, last, data)

    def send(self, kind, user, chan=None):
        for beat in gm.message(kind, user, chan):
            self.beat(*beat)

    def write(self, addr, value):
        refused = self.model.apb_write(addr, value)
        self.command(OP_WRITE, 1 if refused else 0, (addr << 32) | value)
        return refused

    def read(self, addr, mask=0xFFFFFFFF):
        value, refused = self.model.apb_read(addr)
        self.command(OP_READ, 1 if refused else 0, (mask << 64) | (addr << 32) | value)
        return value

    def idle(self):
        self.command(OP_IDLE)
        self.model.idle()

    def check(self, s):
        self.command(OP_CHECK, s)
        self.expected += ["%032x" % line for line in self.model.check_lines(s)]
        self.checks += 1

    def check_all(self):
        self.idle()
        for s in range(gm.SUBBANDS):
            self.check(s)

    def status(self, expected_flags):
        """Read STATUS, compare with the model's flags and clear them."""
        self.idle()
        assert self.model.flags == expected_flags, (self.name, hex(self.model.flags), hex(expected_flags))
        self.read(STATUS, gm.FLAG_BITS)
        if expected_flags:
            self.write(STATUS, gm.FLAG_BITS)
            self.idle()

    def channels(self, scale=2.0 ** 12.5):
        def component():
            return max(-32767, min(32767, int(round(self.rng.gauss(0.0, scale)))))
        return [[(component(), component()) for _ in range(gm.ANTENNAS)] for _ in range(gm.SUBBANDS)]

    def rebuilds(self):
        return [t[0] for t in self.model.trace if t[1] == "rebuild"]

    def discards(self):
        return [t for t in self.model.trace if t[1] != "rebuild" and not t[3]]

    def write_files(self, folder):
        self.command(OP_END)
        with open(os.path.join(folder, self.name + ".cmd.hex"), "w") as out:
            out.write("\n".join(self.commands) + "\n")
        with open(os.path.join(folder, self.name + ".exp.hex"), "w") as out:
            out.write("\n".join(self.expected) + "\n")


def join_leave():
    run = Run("join_leave", 101)
    run.idle()

    for u in range(gm.USERS):
        run.send(gm.JOIN, u, run.channels())
        if u in (0, 1, 7, 15):
            run.check_all()
        if u == 0:
            run.send(gm.REPORT, 0, run.channels())
            run.check_all()

    for n, u in enumerate((3, 0, 15, 7, 9, 12, 1, 6)):
        run.send(gm.REPORT, u, run.channels())
        if n in (3, 7):
            run.check_all()

    for n, u in enumerate((5, 14, 0, 9, 2, 11, 7, 13, 1, 8, 15, 4, 10, 3, 12, 6)):
        run.send(gm.LEAVE, u)
        if n in (7, 14, 15):
            run.check_all()

    run.status(0)
    assert not run.discards()
    assert run.rebuilds() == [1, 2], run.rebuilds()
    return run


def rebuild():
    run = Run("rebuild", 202)

    # Count limit and refused writes
    assert run.write(LIMIT, 16) is False
    assert run.write(LIMIT, 15) is True
    assert run.write(lambda_addr(3), 0) is True
    run.idle()
    run.read(LIMIT)
    run.read(lambda_addr(3))

    for u in range(4):
        run.send(gm.JOIN, u, run.channels())
    run.check_all()
    assert run.rebuilds() == [1, 2, 3, 4], run.rebuilds()
    run.status(0)

    # Floor above a weak user's pivot
    run.write(FLOOR, 0x2000)
    run.idle()
    run.send(gm.JOIN, 4, run.channels(scale=2.0 ** 8))
    assert len(run.discards()) == gm.SUBBANDS
    run.status(gm.PASS_DISCARDED)
    run.check_all()
    run.send(gm.REPORT, 4, run.channels(scale=2.0 ** 8))
    assert len(run.discards()) == 2 * gm.SUBBANDS
    run.status(gm.PASS_DISCARDED)

    # Zero channel, its pivot is lambda exactly
    zero = [[(0, 0)] * gm.ANTENNAS for _ in range(gm.SUBBANDS)]
    run.send(gm.REPORT, 2, zero)
    assert len(run.discards()) == 3 * gm.SUBBANDS
    run.status(gm.PASS_DISCARDED)
    run.check_all()
    run.write(FLOOR, 0)
    run.idle()

    # Regularization and channel exponent changes
    before = len(run.rebuilds())
    run.write(lambda_addr(6), 0x0400)
    run.write(chexp_addr(9), 0x3E)
    run.idle()
    assert run.rebuilds()[before:] == [6, 9], run.rebuilds()[before:]
    run.check(6)
    run.check(9)
    run.write(lambda_addr(6), 0x0600)
    run.idle()
    assert run.rebuilds()[before:] == [6, 9, 6], run.rebuilds()[before:]
    run.check(6)

    for u in (5, 6, 7):
        run.send(gm.JOIN, u, run.channels())
    run.send(gm.REPORT, 0, run.channels())
    run.send(gm.LEAVE, 2)
    run.check_all()
    run.status(0)

    # Count-limit phases at LIMIT = 32, subband s is due at event 2s
    run.write(LIMIT, 32)
    run.idle()
    before = len(run.rebuilds())
    for u in (1, 3, 5, 6, 7, 0, 1, 3, 5, 6, 7, 0, 1, 3, 5, 6):
        run.send(gm.REPORT, u, run.channels())
    assert run.rebuilds()[before:] == list(range(1, 9)), run.rebuilds()[before:]
    run.check_all()
    run.status(0)

    # User 3 reports user 0's channel at a small lambda, so the rebuild pivot is raised
    run.write(FLOOR, 0x2000)
    for s in range(gm.SUBBANDS):
        run.write(lambda_addr(s), 4)
    run.idle()
    run.status(0)
    discards = len(run.discards())
    run.send(gm.REPORT, 3, [list(band.chan[0]) for band in run.model.subbands])
    assert len(run.discards()) == discards + gm.SUBBANDS
    run.status(gm.PASS_DISCARDED | gm.PIVOT_RAISED)
    run.check_all()
    return run


def workload():
    run = Run("workload", 303)
    for s in range(gm.SUBBANDS):
        run.write(lambda_addr(s), 0x00C0 + 0x18 * s)
    run.idle()

    for u in range(gm.USERS):
        run.send(gm.JOIN, u, run.channels())
    for n in range(24):
        run.send(gm.REPORT, n % gm.USERS, run.channels())
    run.check_all()
    run.status(0)
    assert run.rebuilds()[gm.SUBBANDS:] == [1, 2], run.rebuilds()
    return run


def errors():
    run = Run("errors", 404)
    run.write(CTRL, gm.FLAG_BITS)
    run.idle()
    run.send(gm.JOIN, 0, run.channels())
    run.send(gm.JOIN, 1, run.channels())
    run.status(0)

    # Header that does not decode, then stray beats
    run.beat(1, 1, gm.header(0, 2))
    run.beat(0, 0, 0x1234)
    run.beat(0, 1, 0x5678)
    run.status(gm.HEADER_ERROR)
    run.beat(1, 0, gm.header(gm.JOIN, 2) | (1 << 64))
    for beat in gm.message(gm.JOIN, 2, run.channels())[1:]:
        run.beat(*beat)
    run.status(gm.HEADER_ERROR)

    # Early rpt_last
    beats = gm.message(gm.JOIN, 2, run.channels())
    for first, last, data in beats[:10]:
        run.beat(first, last, data)
    run.beat(0, 1, beats[10][2])
    run.status(gm.FRAMING_ERROR)

    # rpt_first inside a message starts the next one
    for beat in gm.message(gm.JOIN, 3, run.channels())[:50]:
        run.beat(*beat)
    run.send(gm.REPORT, 0, run.channels())
    run.status(gm.FRAMING_ERROR)

    # rpt_last missing on the last beat, then a beat where a header is expected
    beats = gm.message(gm.REPORT, 1, run.channels())
    for first, last, data in beats[:-1]:
        run.beat(first, last, data)
    run.beat(0, 0, beats[-1][2])
    run.beat(0, 1, 0)
    run.status(gm.FRAMING_ERROR)
    run.send(gm.LEAVE, 1)
    run.beat(0, 1, 0)
    run.status(gm.FRAMING_ERROR)

    # Event errors
    assert run.model.subbands[0].mask == 0x1
    run.send(gm.JOIN, 1, run.channels())
    run.send(gm.JOIN, 0, run.channels())
    run.status(0)
    run.send(gm.LEAVE, 9)
    run.status(gm.EVENT_ERROR)
    run.send(gm.REPORT, 4, run.channels())
    run.check_all()

    # Valid traffic after the errors
    run.send(gm.REPORT, 1, run.channels())
    run.send(gm.JOIN, 5, run.channels())
    run.send(gm.LEAVE, 0)
    run.check_all()
    run.status(0)
    assert run.model.subbands[0].mask == 0x32
    return run


# Range of the error bound, from the specification (Grotto-GIU
# specification, Range of the error bound): lambda_s at least the largest
# eigenvalue of H^H H over EIGEN_RANGE
EIGEN_RANGE = 3

# The earlier, too wide range of lambda_s at least P_max / 511, kept for the
# stimulus that reaches the arithmetic's corners outside the range
OLD_POWER_RANGE = 511


def power(h):
    return sum(re * re + im * im for re, im in h)


def largest_eigenvalue(channels):
    h = np.array([[complex(re, im) for re, im in chan] for chan in channels])
    return float(np.linalg.eigvalsh(h.conj() @ h.T)[-1])


def edge_lambda(user_sets):
    """Smallest LAMBDA_s whose lambda_s is at least the largest eigenvalue of H^H H over EIGEN_RANGE for every set."""
    top = max(largest_eigenvalue(channels) for channels in user_sets)
    value = math.ceil(top / (EIGEN_RANGE * 65536.0))
    assert value <= 0xFFFF, value
    return value


def old_edge_lambda(powers):
    """Smallest LAMBDA_s whose lambda_s is at least the largest power over OLD_POWER_RANGE."""
    return math.ceil(max(powers) / (OLD_POWER_RANGE * 65536.0))


def correlated(rng, reference, ratio_db, rho):
    """Channels ratio_db below the reference with correlation rho in every subband."""
    chan = []
    for h in reference:
        href = [complex(re, im) for re, im in h]
        noise = [complex(rng.gauss(0.0, 1.0), rng.gauss(0.0, 1.0)) for _ in href]
        href_norm = math.sqrt(sum(abs(z) ** 2 for z in href))
        overlap = sum(a.conjugate() * b for a, b in zip(href, noise)) / href_norm ** 2
        noise = [b - overlap * a for a, b in zip(href, noise)]
        noise_norm = math.sqrt(sum(abs(z) ** 2 for z in noise))
        gain = href_norm * 10.0 ** (-ratio_db / 20.0)
        mixed = [gain * (rho * a / href_norm + math.sqrt(1.0 - rho * rho) * b / noise_norm)
                 for a, b in zip(href, noise)]
        chan.append([(max(-32767, min(32767, round(z.real))), max(-32767, min(32767, round(z.imag))))
                     for z in mixed])
    return chan


def within_old_edge(h, lam):
    return power(h) <= OLD_POWER_RANGE * 65536 * lam


# Subband and Gram ratio g_1 / g_0 that give a join's raw b a largest entry
# of bit length 12, against the copy that three reports leave there
TINY_B_SUBBAND = 5
TINY_B_RATIO = 0.86 / 166


def gram_ratio_channel(band, ratio):
    """Channel in the span of users 0 and 1 whose Gram column is (1, ratio) up to scale, at user 0's power."""
    h0 = [complex(re, im) for re, im in band.chan[0]]
    h1 = [complex(re, im) for re, im in band.chan[1]]
    m00 = sum(abs(z) ** 2 for z in h0)
    m11 = sum(abs(z) ** 2 for z in h1)
    m01 = sum(a.conjugate() * b for a, b in zip(h0, h1))
    det = m00 * m11 - abs(m01) ** 2
    a = (m11 - m01 * ratio) / det
    b = (m00 * ratio - m01.conjugate()) / det
    h = [a * x + b * y for x, y in zip(h0, h1)]
    gain = math.sqrt(m00 / sum(abs(z) ** 2 for z in h))
    return [(round((gain * z).real), round((gain * z).imag)) for z in h]


def strong_weak():
    run = Run("strong_weak", 505)

    # Subbands 0 to 5 and 12 to 15 at the edge of the range, 6 to 11 at the reset lambda
    spread = range(12)
    equal = range(12, 16)
    strong = run.channels()
    weak = correlated(run.rng, strong, 40.0, 0.7)
    weak = [strong[s] if s in equal else weak[s] for s in range(gm.SUBBANDS)]
    second = correlated(run.rng, weak, -40.0, 0.7)
    second = [weak[s] if s in equal else second[s] for s in range(gm.SUBBANDS)]
    third = correlated(run.rng, weak, -40.0, 0.7)
    third = [weak[s] if s in equal else third[s] for s in range(gm.SUBBANDS)]
    lambdas = []
    for s in range(gm.SUBBANDS):
        if 6 <= s < 12:
            lambdas.append(gm.LAMBDA_RESET)
        else:
            lambdas.append(edge_lambda([(c[s], weak[s]) for c in (strong, second, third)]))
        run.write(lambda_addr(s), lambdas[s] + 1)
    run.idle()

    # Join both, report and leave the strong user, join it again
    run.send(gm.JOIN, 0, strong)
    run.send(gm.JOIN, 1, weak)
    run.check_all()
    run.send(gm.REPORT, 0, second)
    run.check_all()
    run.send(gm.LEAVE, 0)
    run.check_all()
    run.send(gm.JOIN, 0, third)
    run.check_all()

    # Rebuild every subband at the final lambda
    for s in range(gm.SUBBANDS):
        run.write(lambda_addr(s), lambdas[s])
    run.idle()
    run.check_all()
    assert all(band.mask == 0x3 for band in run.model.subbands)
    assert all(s in spread or weak[s] == strong[s] for s in range(gm.SUBBANDS))

    # The rest of the run sits at the earlier edge of P_max / 511, outside the
    # range, where the copies reach the corners of the arithmetic below.
    for s in range(gm.SUBBANDS):
        if not 6 <= s < 12:
            lambdas[s] = old_edge_lambda([power(c[s]) for c in (strong, weak, second, third)])
            run.write(lambda_addr(s), lambdas[s])
    run.idle()

    # Three more reports of the strong user leave its diagonal entry at 0 or 1
    # on the edge subbands, because each report's exponent follows 1 / a_jj.
    for _ in range(3):
        stronger = correlated(run.rng, weak, -40.0, 0.7)
        stronger = [strong[s] if s in equal else stronger[s] for s in range(gm.SUBBANDS)]
        assert all(within_old_edge(stronger[s], lambdas[s]) for s in range(gm.SUBBANDS))
        run.send(gm.REPORT, 0, stronger)
    run.check_all()
    copy = run.model.subbands[TINY_B_SUBBAND].active
    assert copy.mant[0][0] == (0, 0) and copy.mant[0][1] == (-1, 0), "the copy to craft the join against moved"

    # A join whose raw b is about 2^-15 of its usual size on one subband, then the
    # strong user's leave, which finds a_jj at 0 there and is discarded
    third = run.channels()
    third = [h if within_old_edge(h, lambdas[s]) else list(weak[s]) for s, h in enumerate(third)]
    third[TINY_B_SUBBAND] = gram_ratio_channel(run.model.subbands[TINY_B_SUBBAND], TINY_B_RATIO)
    assert within_old_edge(third[TINY_B_SUBBAND], lambdas[TINY_B_SUBBAND])
    run.send(gm.JOIN, 2, third)
    run.check_all()
    discards = len(run.discards())
    run.send(gm.LEAVE, 0)
    assert (TINY_B_SUBBAND, gm.LEAVE, 0, False) in run.discards()[discards:], run.discards()[discards:]
    run.check_all()

    # Three users with exactly equal channels, rebuilt at the earlier edge
    same = run.channels()
    run.send(gm.REPORT, 1, same)
    run.send(gm.REPORT, 2, same)
    run.send(gm.JOIN, 3, same)
    for s in range(gm.SUBBANDS):
        run.write(lambda_addr(s), old_edge_lambda([power(same[s])]))
    run.idle()
    run.check_all()
    assert all(band.mask == 0xE for band in run.model.subbands)
    return run


def equal_rebuild():
    run = Run("equal_rebuild", 602)

    # Users 0 and 3 have equal channels, user 4 is 27 dB below the others
    chans = [run.channels(scale=2.0 ** 8 if u == 4 else 2.0 ** 12.5) for u in range(8)]
    chans[3] = chans[0]
    for u in range(8):
        run.send(gm.JOIN, u, chans[u])
    run.check_all()
    run.status(0)

    # Rebuild at LAMBDA_s = 1 in subbands 0 to 7 and 3 in 8 to 15
    for s in range(gm.SUBBANDS):
        run.write(lambda_addr(s), 1 if s < 8 else 3)
    run.idle()
    run.check_all()
    run.status(gm.PIVOT_RAISED)

    # Four users with exactly equal channels, rebuilt at the earlier edge
    for u in range(8):
        run.send(gm.LEAVE, u)
    same = run.channels()
    edge = [old_edge_lambda([power(same[s])]) for s in range(gm.SUBBANDS)]
    for s in range(gm.SUBBANDS):
        run.write(lambda_addr(s), edge[s] + 1)
    run.idle()
    for u in range(4):
        run.send(gm.JOIN, u, same)
    for s in range(gm.SUBBANDS):
        run.write(lambda_addr(s), edge[s])
    run.idle()
    run.check_all()
    assert all(band.mask == 0xF for band in run.model.subbands)
    return run


RUNS = {
    "join_leave": join_leave,
    "rebuild": rebuild,
    "workload": workload,
    "errors": errors,
    "strong_weak": strong_weak,
    "equal_rebuild": equal_rebuild,
}


README = """Testbench vectors
=================

Every file in this folder is generated by model/gen_vectors.py from the
reference model (``python3 model/gen_vectors.py`` from the repository root)
and must not be edited by hand. The seeds are fixed, so the files are
reproducible.

For each run there is a command stream ``RUN.cmd.hex`` and the expected
results ``RUN.exp.hex``, both read with ``$readmemh``. A command is one
144-bit word: the opcode in bits 143:136, an auxiliary byte in 135:128 and
128 bits of data.

.. list-table::
   :header-rows: 1
   :widths: 8 18 74

   * - Opcode
     - Command
     - Fields and action
   * - 01
     - beat
     - aux[0] ``rpt_first``, aux[1] ``rpt_last``, data is ``rpt_data``. The
       beat is offered until it is accepted.
   * - 02
     - APB write
     - data[43:32] address, data[31:0] value. aux[0] is set when
       ``apb_pslverr`` is expected.
   * - 03
     - wait idle
     - Wait until every earlier beat is accepted, STATUS.CFG_PENDING reads 0,
       and ``sts_busy`` has been low for 16 cycles.
   * - 04
     - check subband
     - aux[3:0] is the subband. Its 64 words are read in one session in
       address order (row x 4 + column group) and compared with the next
       block of the expected file.
   * - 05
     - end of run
     - The expected file must be used up.
   * - 06
     - APB read
     - data[43:32] address, data[31:0] expected value, data[95:64] compare
       mask. aux[0] is set when ``apb_pslverr`` is expected.

The expected file holds 65 lines of 128 bits for every check. The first
line carries the copy exponent in bits 7:0 and the copy's user mask in bits
23:8. The next 64 lines are the words exactly as ``pc_rsp_data`` returns
them, and every response of the check must carry the exponent of the first
line in ``pc_rsp_exp``.

The streams start from the reset state and change ``LAMBDA_s``, ``CHEXP_s``,
FLOOR and LIMIT only while the block is idle, with a wait idle before the
next beat, so the results do not depend on cycle timing.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Run
     - Contents
   * - join_leave
     - Joins of users 0 to 15, reports of eight users, and leaves back to
       none. User 0 also reports alone, right after its join. All subbands
       are checked after that report, after the 1st, 2nd, 8th and 16th join,
       the 4th and 8th of the later reports and the 8th, 15th and 16th leave.
   * - rebuild
     - LIMIT = 16, so that every event makes one subband due, with refused
       writes of LIMIT = 15 and ``LAMBDA_3`` = 0. A FLOOR above the pivot of
       a weak user discards its join and its report on every subband, and so
       does a report of a zero channel. New values of ``LAMBDA_6`` and
       ``CHEXP_9`` each queue a rebuild, and so does a second ``LAMBDA_6``
       write that changes bit 9 alone. LIMIT = 32 then restarts the phase,
       and 16 reports make subbands 1 to 8 due at events 2 to 16, each
       checked after a different history. At the end every ``LAMBDA_s`` is set
       to 4 and user 3 reports user 0's channel, so the rebuild pivot falls
       below lambda and is raised. STATUS is read and cleared after each step.
   * - workload
     - All ``LAMBDA_s`` programmed, 16 joins and 24 back-to-back reports, so
       the count-limit rebuilds of subbands 1 (event 16) and 2 (event 32)
       fall inside the reports. One final check of all subbands.
   * - errors
     - A header that does not decode, an early ``rpt_last``, ``rpt_first``
       inside a message, a missing ``rpt_last``, a beat where a header is
       expected, a join of an active user and a leave of an inactive user,
       each followed by a STATUS read, then valid events and checks.
   * - strong_weak
     - Two users 40 dB apart with correlation 0.7. User 0 (strong) joins,
       user 1 joins, user 0 reports, leaves and joins again, and every
       subband is then rebuilt at its final ``LAMBDA_s``. Subbands 0 to 5
       and 12 to 15 sit at the edge of the range of the error bound
       (``LAMBDA_s`` the smallest value with lambda_s at least the largest
       eigenvalue of ``H^H H`` over 3, for every pair of channels that the
       run gives the two users), and 6 to 11 at the reset lambda. In 12 to
       15 both users have exactly equal channels. All subbands are checked
       after each event and after the rebuild. The edge subbands are then
       rebuilt at the earlier edge of the strongest channel power over 511,
       outside the range, and the rest of the run stays there. The strong
       user reports three more times, which leaves its diagonal entry at 0
       or 1 on those subbands. User 2 joins with a channel in the span of
       users 0 and 1 whose Gram column makes the largest raw entry of b 12
       bits long on subband 5, and the strong user's leave finds its
       diagonal entry at 0 there and is discarded. At the end users 1 to 3
       have exactly equal channels and every subband is rebuilt at the
       earlier edge for them, where a rebuild step on subband 13 meets a q
       longer than d.
   * - equal_rebuild
     - Eight users join, of which users 0 and 3 have exactly equal channels
       and user 4 is 27 dB below the others. Every subband is then rebuilt
       at ``LAMBDA_s = 1`` (subbands 0 to 7) or 3 (8 to 15), outside the
       range of the error bound, and checked. All users then leave, four
       users join with exactly equal channels, and every subband is rebuilt
       at the earlier edge of their channel power over 511 and checked. That
       edge lies outside the range too, by a factor of about 680 in
       ``LAMBDA_s``.
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                     "..", "tb", "vectors"))
    parser.add_argument("runs", nargs="*", default=sorted(RUNS))
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for name in args.runs:
        run = RUNS[name]()
        run.write_files(args.out)
        print("%s: %d commands, %d checks" % (name, len(run.commands), run.checks))
    with open(os.path.join(args.out, "README.rst"), "w") as out:
        out.write(README)


if __name__ == "__main__":
    main()
