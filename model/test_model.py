"""Self-test of the reference model against a direct double-precision inverse."""

import os
import random
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import giu_model as gm  # noqa: E402

STEP_ERROR = 2.0 ** -12


def tolerance(kappa, steps):
    return (1.0 + kappa) * (steps + 1) * STEP_ERROR


def random_channels(rng, scale=2.0 ** 12.5, subbands=gm.SUBBANDS):
    def component():
        return max(-32767, min(32767, int(round(rng.gauss(0.0, scale)))))
    return [[(component(), component()) for _ in range(gm.ANTENNAS)] for _ in range(subbands)]


def direct_error(model, s):
    """Relative Frobenius error of the active copy, Frobenius condition number of G, steps."""
    values, mask = model.value(s)
    users = gm.users_of(mask)
    if not users:
        return 0.0, 1.0, 0
    band = model.subbands[s]
    h = np.array([[complex(*band.chan[u][n]) for u in users] for n in range(gm.ANTENNAS)])
    h *= 2.0 ** model.chexp[s]
    lam = model.lam[s] * 2.0 ** (16 + 2 * model.chexp[s])
    gram = h.conj().T @ h + lam * np.eye(len(users))
    exact = np.linalg.inv(gram)
    stored = np.array([[values[i][k] for k in users] for i in users])
    error = np.linalg.norm(stored - exact) / np.linalg.norm(exact)
    kappa = np.linalg.norm(gram) * np.linalg.norm(exact)
    return error, kappa, model.steps[s]


def send(model, kind, user, chan=None):
    for beat in gm.message(kind, user, chan):
        model.beat(*beat)
    model.idle()


class Checker:
    """Direct-inverse check with the largest condition number since the last rebuild."""

    def __init__(self):
        self.worst = 0.0
        self.worst_case = None
        self.history = {}

    def all_subbands(self, model, label):
        for s in range(gm.SUBBANDS):
            error, kappa, steps = direct_error(model, s)
            rebuilds = sum(1 for t in model.trace if t[0] == s and t[1] == "rebuild")
            last, worst_kappa = self.history.get(s, (rebuilds, 0.0))
            if last != rebuilds:
                worst_kappa = 0.0
            kappa = max(kappa, worst_kappa)
            self.history[s] = (rebuilds, kappa)
            limit = tolerance(kappa, steps)
            ratio = error / limit
            if ratio > self.worst:
                self.worst = ratio
                self.worst_case = (label, s, error, kappa, steps)
            assert error <= limit, "%s subband %d: error %.3e above %.3e (kappa %.1f, %d steps)" % (
                label, s, error, limit, kappa, steps)


# Arithmetic pieces

def test_reciprocal():
    worst = 0.0
    rng = random.Random(3)
    operands = [(1 << 23) + (i << 16) for i in range(128)]
    operands += [(1 << 23) + (i << 16) + 0xFFFF for i in range(128)]
    operands += [rng.randrange(1 << 23, 1 << 24) for _ in range(2000)]
    for m in operands:
        r, e = gm.recip(m, 0)
        exact = 2.0 ** 38 / m
        worst = max(worst, abs(r - exact) / exact)
        assert e == -38
    assert worst < 2.0 ** -13, worst
    assert gm.seed_table()[0] == 65281


def test_helpers():
    assert gm.bitlen(-32768) == 15 and gm.bitlen(32767) == 15
    assert gm.bitlen(0) == 0 and gm.bitlen(-1) == 0 and gm.bitlen(1) == 1
    assert gm.round_shift(5, 1) == 3 and gm.round_shift(-5, 1) == -2
    assert gm.align(-1, -4) == -1 and gm.align(3, 2) == 12
    v = gm.normalize([(65535, -3), (0, 0)], 0)
    assert v.mant[0] == (32767, -1) and v.exp == 1


def test_single_user_value():
    model = gm.Giu()
    chan = [[(1 << 14, 0)] * gm.ANTENNAS for _ in range(gm.SUBBANDS)]
    model.chexp = [-14] * gm.SUBBANDS
    send(model, gm.JOIN, 0, chan)
    values, mask = model.value(0)
    expected = 1.0 / (32.0 + 256.0 * 2.0 ** (16 - 28))
    assert mask == 1
    assert abs(values[0][0].real - expected) / expected < 2.0 ** -10


# Direct-inverse checks

def test_join_report_leave():
    rng = random.Random(11)
    model = gm.Giu()
    checker = Checker()
    for u in range(gm.USERS):
        send(model, gm.JOIN, u, random_channels(rng))
        checker.all_subbands(model, "join %d" % u)
    for u in range(gm.USERS):
        send(model, gm.REPORT, u, random_channels(rng))
        checker.all_subbands(model, "report %d" % u)
    for u in range(gm.USERS):
        send(model, gm.LEAVE, u)
        checker.all_subbands(model, "leave %d" % u)
    assert all(band.mask == 0 for band in model.subbands)
    assert model.flags == 0
    return checker


def test_rebuild_resets_steps():
    rng = random.Random(12)
    model = gm.Giu()
    checker = Checker()
    for u in range(8):
        send(model, gm.JOIN, u, random_channels(rng))
    for n in range(8):
        send(model, gm.REPORT, n % 8, random_channels(rng))
    before = direct_error(model, 4)
    assert model.apb_write(0x110, 0x0200) is False
    model.idle()
    after = direct_error(model, 4)
    checker.all_subbands(model, "lambda change")
    assert after[2] == 8 and before[2] == 16
    assert after[0] < before[0]
    return checker


def test_zero_channel():
    rng = random.Random(13)
    model = gm.Giu()
    checker = Checker()
    for u in range(4):
        send(model, gm.JOIN, u, random_channels(rng))
    zero = [[(0, 0)] * gm.ANTENNAS for _ in range(gm.SUBBANDS)]
    send(model, gm.REPORT, 2, zero)
    checker.all_subbands(model, "zero report")
    send(model, gm.JOIN, 5, zero)
    checker.all_subbands(model, "zero join")
    values, _ = model.value(0)
    lam = 256.0 * 2.0 ** 16
    assert abs(values[5][5].real * lam - 1.0) < 2.0 ** -9
    return checker


def test_lone_user_large_exponent():
    # A join onto an empty copy at exponent 0 has q = 0, whose input scales
    # 2 CHEXP_s and EX + 2 CHEXP_s lie far above d at a large CHEXP_s
    model = gm.Giu()
    for s in range(gm.SUBBANDS):
        assert model.apb_write(0x180 + 4 * s, 31 - s) is False
        assert model.apb_write(0x100 + 4 * s, 1) is False
    model.idle()
    chan = [[(100, 0)] * gm.ANTENNAS for _ in range(gm.SUBBANDS)]
    send(model, gm.JOIN, 0, chan)
    values, mask = model.value(0)
    expected = 1.0 / ((32 * 100 ** 2 + (1 << 16)) * 2.0 ** 62)
    assert mask == 1 and abs(expected - 5.624e-25) < 5e-29
    assert abs(values[0][0].real - expected) / expected < 9.8e-4, values[0][0].real
    checker = Checker()
    checker.all_subbands(model, "join at CHEXP_s = 31 - s")
    for s in range(gm.SUBBANDS):
        model.apb_write(0x100 + 4 * s, 2)
    model.idle()
    checker.all_subbands(model, "rebuild at CHEXP_s = 31 - s")
    return checker


def test_floor_discards():
    rng = random.Random(14)
    model = gm.Giu()
    checker = Checker()
    for u in range(4):
        send(model, gm.JOIN, u, random_channels(rng))
    model.apb_write(0x00C, 0x2000)
    weak = random_channels(rng, scale=2.0 ** 8)
    commits = len(model.commits)
    send(model, gm.JOIN, 4, weak)
    assert model.flags & gm.PASS_DISCARDED
    assert model.flags & gm.PIVOT_RAISED == 0
    assert len(model.commits) - commits == gm.SUBBANDS
    assert all(band.mask == 0x1F for band in model.subbands)
    checker.all_subbands(model, "floor")
    return checker


def test_count_limit():
    rng = random.Random(15)
    model = gm.Giu()
    assert model.apb_write(0x010, 15) is True
    assert model.apb_write(0x010, 16) is False
    send(model, gm.JOIN, 0, random_channels(rng))
    rebuilt = [s for s, kind, _, _ in model.trace if kind == "rebuild"]
    assert rebuilt == [1], rebuilt
    send(model, gm.JOIN, 1, random_channels(rng))
    rebuilt = [s for s, kind, _, _ in model.trace if kind == "rebuild"]
    assert rebuilt == [1, 2], rebuilt

    model = gm.Giu()
    for n in range(32):
        send(model, gm.JOIN if n < 4 else gm.REPORT, n % 4, random_channels(rng))
    rebuilt = [s for s, kind, _, _ in model.trace if kind == "rebuild"]
    assert rebuilt == [1, 2], rebuilt


def test_report_keeps_user():
    # Design review R1: one user reports a new channel.
    model = gm.Giu()
    model.chexp = [-14] * gm.SUBBANDS
    old = [[(1 << 14, 0)] * gm.ANTENNAS for _ in range(gm.SUBBANDS)]
    new = [[(0, 1 << 14)] * 16 + [(1 << 14, 0)] * 16 for _ in range(gm.SUBBANDS)]
    send(model, gm.JOIN, 7, old)
    send(model, gm.REPORT, 7, new)
    values, mask = model.value(3)
    assert mask == 1 << 7
    expected = 1.0 / (32.0 + 256.0 * 2.0 ** (16 - 28))
    assert abs(values[7][7].real - expected) / expected < 2.0 ** -9
    checker = Checker()
    checker.all_subbands(model, "R1")
    return checker


def test_users_40_db_apart():
    rng = random.Random(16)
    model = gm.Giu()
    for u in range(8):
        send(model, gm.JOIN, u, random_channels(rng))
    for u in range(8, 16):
        send(model, gm.JOIN, u, random_channels(rng, scale=2.0 ** 12.5 / 100.0))
    for u in range(16):
        send(model, gm.REPORT, u, random_channels(rng, scale=2.0 ** 12.5 / (1.0 if u < 8 else 100.0)))
    checker = Checker()
    checker.all_subbands(model, "40 dB")

    # The copy exponent follows the weak users, so the strong block keeps few bits
    strong = 0.0
    for s in range(gm.SUBBANDS):
        values, _ = model.value(s)
        band = model.subbands[s]
        h = np.array([[complex(*band.chan[u][n]) for u in range(gm.USERS)] for n in range(gm.ANTENNAS)])
        exact = np.linalg.inv(h.conj().T @ h + model.lam[s] * 2.0 ** 16 * np.eye(gm.USERS))
        delta = np.array(values)[:8, :8] - exact[:8, :8]
        strong = max(strong, np.linalg.norm(delta) / np.linalg.norm(exact[:8, :8]))
    print("info test_users_40_db_apart: strong-user block error up to %.3e" % strong)
    return checker


def users_40_db_apart_small_lambda(variant, label):
    rng = random.Random(17)
    model = gm.Giu(variant=variant)
    for s in range(gm.SUBBANDS):
        model.apb_write(0x100 + 4 * s, 1)
    model.idle()
    for u in range(8):
        send(model, gm.JOIN, u, random_channels(rng))
    for u in range(8, 16):
        send(model, gm.JOIN, u, random_channels(rng, scale=2.0 ** 12.5 / 100.0))
    checker = Checker()
    checker.all_subbands(model, label)
    return checker


def test_users_40_db_apart_small_lambda():
    # The same spread with LAMBDA = 1, so the weak users set the condition number.
    return users_40_db_apart_small_lambda(set(), "40 dB, LAMBDA 1")


def edge_lambdas(model, users):
    """Smallest LAMBDA_s of each subband with lambda_s at least P_max / 511, the earlier edge."""
    lambdas = []
    for band in model.subbands:
        strongest = max(sum(re * re + im * im for re, im in band.chan[u]) for u in users)
        lambdas.append(int(np.ceil(strongest / (511 * 65536.0))))
    return lambdas


def test_range_edge():
    # Users 40 dB apart, users 0 and 3 with equal channels, at the earlier edge,
    # outside the range, where the check passes only because kappa is large
    rng = random.Random(21)
    model = gm.Giu()
    checker = Checker()
    chans = [random_channels(rng, scale=2.0 ** 12.5 / (100.0 if u >= 8 else 1.0)) for u in range(gm.USERS)]
    chans[3] = chans[0]
    for u in range(gm.USERS):
        send(model, gm.JOIN, u, chans[u])
    for s, value in enumerate(edge_lambdas(model, range(gm.USERS))):
        model.apb_write(0x100 + 4 * s, value)
    model.idle()
    checker.all_subbands(model, "edge rebuild")
    for u in (0, 8, 3):
        send(model, gm.REPORT, u, chans[u])
        checker.all_subbands(model, "edge report %d" % u)
    for u in (0, 9):
        send(model, gm.LEAVE, u)
        checker.all_subbands(model, "edge leave %d" % u)
    return checker


# Range of the error bound: lambda_s at least the largest eigenvalue of H^H H over 3
EIGEN_RANGE = 3


def range_lambdas(chans):
    lambdas = []
    for s in range(gm.SUBBANDS):
        h = np.array([[complex(*chan[s][n]) for chan in chans] for n in range(gm.ANTENNAS)])
        top = np.linalg.eigvalsh(h.conj().T @ h)[-1]
        lambdas.append(int(np.ceil(top / (EIGEN_RANGE * 65536.0))))
    assert max(lambdas) <= 0xFFFF
    return lambdas


def correlated_channels(rng, users, rho):
    """Channels with correlation rho between any two users, from one shared part."""
    shared = random_channels(rng, scale=2.0 ** 11)
    chans = []
    for _ in range(users):
        own = random_channels(rng, scale=2.0 ** 11)
        chans.append([[(round(np.sqrt(rho) * a[0] + np.sqrt(1.0 - rho) * b[0]),
                        round(np.sqrt(rho) * a[1] + np.sqrt(1.0 - rho) * b[1]))
                       for a, b in zip(hs, ho)] for hs, ho in zip(shared, own)])
    return chans


def edge_events(chans, lambdas, checker, label, rebuild=True):
    """Joins, a rebuild, reports of the same channels and leaves, at the given LAMBDA_s."""
    model = gm.Giu()
    for s in range(gm.SUBBANDS):
        model.apb_write(0x100 + 4 * s, lambdas[s] + (1 if rebuild else 0))
    model.idle()
    users = range(len(chans))
    for u in users:
        send(model, gm.JOIN, u, chans[u])
        checker.all_subbands(model, "%s join %d" % (label, u))
    if rebuild:
        for s in range(gm.SUBBANDS):
            model.apb_write(0x100 + 4 * s, lambdas[s])
        model.idle()
        checker.all_subbands(model, "%s rebuild" % label)
    for u in users[:4]:
        send(model, gm.REPORT, u, chans[u])
        checker.all_subbands(model, "%s report %d" % (label, u))
    for u in users[:3]:
        send(model, gm.LEAVE, u)
        checker.all_subbands(model, "%s leave %d" % (label, u))
    return model


def test_range_sweep():
    # 2 to 16 users with exactly equal channels, and with correlation 0.99, at the edge
    worst = Checker()
    for users in range(2, gm.USERS + 1):
        rng = random.Random(800 + users)
        same = random_channels(rng, scale=2.0 ** 11)
        for rebuild in (True, False):
            checker = Checker()
            edge_events([same] * users, range_lambdas([same] * users), checker,
                        "%d equal users" % users, rebuild)
            if checker.worst > worst.worst:
                worst = checker
        checker = Checker()
        chans = correlated_channels(rng, users, 0.99)
        edge_events(chans, range_lambdas(chans), checker, "%d users at correlation 0.99" % users)
        if checker.worst > worst.worst:
            worst = checker
    return worst


def test_four_equal_users_old_edge_fails():
    # The earlier range, lambda_s at least P_max / 511, let four equal users in
    rng = random.Random(804)
    same = random_channels(rng, scale=2.0 ** 11)
    power = [sum(re * re + im * im for re, im in same[s]) for s in range(gm.SUBBANDS)]
    lambdas = [int(np.ceil(p / (511 * 65536.0))) for p in power]
    try:
        edge_events([same] * 4, lambdas, Checker(), "4 equal users at P_max / 511")
    except AssertionError:
        return
    raise AssertionError("four equal users at the earlier edge met the bound")


def test_wide_diagonal_users_40_db_apart_small_lambda():
    return users_40_db_apart_small_lambda({"wide_diagonal"}, "wide diagonal, 40 dB, LAMBDA 1")


def test_wide_diagonal_equal_rebuild():
    # Users 0 and 3 with equal channels and user 4 27 dB down, rebuilt at LAMBDA 1
    rng = random.Random(700)
    model = gm.Giu(variant={"wide_diagonal"})
    chans = [random_channels(rng, scale=2.0 ** 8 if u == 4 else 2.0 ** 12.5) for u in range(8)]
    chans[3] = chans[0]
    for u in range(8):
        send(model, gm.JOIN, u, chans[u])
    for s in range(gm.SUBBANDS):
        model.apb_write(0x100 + 4 * s, 1)
    model.idle()
    checker = Checker()
    checker.all_subbands(model, "wide diagonal, equal channels at LAMBDA 1")
    return checker


# Framing, registers and event errors

def test_ingress_rules():
    rng = random.Random(18)
    model = gm.Giu()
    chan = random_channels(rng)
    model.beat(0, 0, 0)
    assert model.flags == 0
    model.beat(1, 1, gm.header(gm.JOIN, 2) | (1 << 9))
    assert model.flags == gm.HEADER_ERROR
    beats = gm.message(gm.JOIN, 3, chan)
    for beat in beats[:10]:
        model.beat(*beat)
    model.beat(0, 1, 0)
    assert model.flags == gm.HEADER_ERROR | gm.FRAMING_ERROR
    assert model.subbands[0].mask == 0
    model.flags = 0
    model.beat(0, 0, 0)
    assert model.flags == gm.FRAMING_ERROR
    model.flags = 0
    for beat in beats[:50]:
        model.beat(*beat)
    for beat in gm.message(gm.JOIN, 4, chan):
        model.beat(*beat)
    assert model.flags == gm.FRAMING_ERROR
    assert model.subbands[0].mask == 1 << 4
    model.flags = 0
    send(model, gm.LEAVE, 9)
    assert model.flags == gm.EVENT_ERROR
    model.flags = 0
    send(model, gm.JOIN, 4, chan)
    assert model.flags == 0 and model.trace[-1][1] == gm.REPORT
    send(model, gm.REPORT, 6, chan)
    assert model.trace[-1][1] == gm.JOIN and model.subbands[0].mask == 0x50


def test_registers():
    model = gm.Giu()
    assert model.apb_read(0x000) == (gm.ID_VALUE, False)
    assert model.apb_write(0x104, 0) is True and model.lam[1] == 0x100
    assert not model.subbands[1].pending
    assert model.apb_write(0x104, 0x80) is False and model.subbands[1].pending
    assert model.apb_write(0x1FC, 1) is True and model.apb_read(0x1FC) == (0, True)
    assert model.apb_write(0x000, 5) is False
    assert model.apb_write(0x184, 0x3F) is False and model.chexp[1] == -1
    assert model.apb_read(0x184) == (0x3F, False)
    model.flags = gm.EVENT_ERROR
    assert not model.irq()
    model.apb_write(0x004, gm.EVENT_ERROR)
    assert model.irq()
    model.apb_write(0x008, gm.EVENT_ERROR)
    assert not model.irq() and model.apb_read(0x008) == (0, False)


# Committed vectors

def condition_number(model, s):
    """2-norm condition number of G, the quantity that the range of the error bound limits."""
    band = model.subbands[s]
    users = gm.users_of(band.active.mask)
    if not users:
        return 1.0
    h = np.array([[complex(*band.chan[u][n]) for u in users] for n in range(gm.ANTENNAS)])
    eigenvalues = np.linalg.eigvalsh(h.conj().T @ h) + model.lam[s] * 65536.0
    return eigenvalues[-1] / eigenvalues[0]


def replay(name, folder):
    """Run a command stream through a fresh model as the testbench would see it."""
    with open(os.path.join(folder, name + ".cmd.hex")) as stream:
        commands = [int(line, 16) for line in stream.read().split()]
    with open(os.path.join(folder, name + ".exp.hex")) as stream:
        expected = [int(line, 16) for line in stream.read().split()]
    model = gm.Giu()
    position = 0
    commits = [0] * gm.SUBBANDS
    worst_kappa = [1.0] * gm.SUBBANDS
    worst = (0.0, None)
    checks = []
    for word in commands:
        op, aux, data = word >> 136, (word >> 128) & 0xFF, word & ((1 << 128) - 1)
        if op == 0x01:
            model.beat(aux & 1, (aux >> 1) & 1, data)
        elif op == 0x02:
            assert model.apb_write((data >> 32) & 0xFFF, data & 0xFFFFFFFF) == bool(aux & 1)
        elif op == 0x03:
            model.idle()
        elif op == 0x04:
            s = aux & 0xF
            block = expected[position:position + 65]
            position += 65
            assert model.check_lines(s) == block, "%s: check %d differs" % (name, position // 65)
            commits[s] = model.commits.count(s)
            error, kappa, _ = direct_error(model, s)
            worst_kappa[s] = max(worst_kappa[s], kappa)
            limit = tolerance(worst_kappa[s], commits[s])
            assert error <= limit, "%s subband %d: %.3e above %.3e" % (name, s, error, limit)
            if error / limit > worst[0]:
                worst = (error / limit, (s, error, limit, worst_kappa[s], commits[s]))
            checks.append((error, limit, condition_number(model, s)))
        elif op == 0x05:
            break
        elif op == 0x06:
            value, refused = model.apb_read((data >> 32) & 0xFFF)
            mask = (data >> 64) & 0xFFFFFFFF
            assert refused == bool(aux & 1)
            assert value & mask == data & mask, "%s: read of 0x%03x" % (name, (data >> 32) & 0xFFF)
        else:
            raise AssertionError("%s: opcode %02x" % (name, op))
    assert op == 0x05 and position == len(expected), name
    return worst, checks


VECTORS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tb", "vectors")


def test_vectors():
    folder = VECTORS
    for name in ("join_leave", "rebuild", "workload", "errors", "strong_weak"):
        (ratio, case), checks = replay(name, folder)
        s, error, limit, kappa, commits = case
        print("info test_vectors %s: worst %.3e of tolerance %.3e at subband %d (kappa %.1f, %d commits), "
              "largest kappa_2 %.1f" % (name, error, limit, s, kappa, commits, max(c[2] for c in checks)))

    # The first five checks of every subband in run strong_weak, the part at the edge of the range
    (_, _), checks = replay("strong_weak", folder)
    edge = [c for n, c in enumerate(checks[:80]) if not 6 <= n % 16 < 12]
    error, limit, _ = max(edge, key=lambda c: c[0] / c[1])
    print("info test_vectors strong_weak at the edge: worst %.3e of tolerance %.3e, largest kappa_2 %.2f" % (
        error, limit, max(c[2] for c in edge)))
    assert max(c[2] for c in edge) <= 4.0 + 1e-9


def test_vectors_equal_rebuild():
    replay("equal_rebuild", VECTORS)


# Expected failure

def test_border_removed_fails():
    model = gm.Giu(variant={"no_border"})
    model.chexp = [-14] * gm.SUBBANDS
    old = [[(1 << 14, 0)] * gm.ANTENNAS for _ in range(gm.SUBBANDS)]
    send(model, gm.JOIN, 7, old)
    try:
        Checker().all_subbands(model, "no border")
    except AssertionError:
        return
    raise AssertionError("the direct-inverse check passed a model without the border term")


def test_correction_removed_fails():
    rng = random.Random(19)
    model = gm.Giu(variant={"no_correction"})
    for u in range(4):
        send(model, gm.JOIN, u, random_channels(rng))
    send(model, gm.REPORT, 1, random_channels(rng))
    try:
        Checker().all_subbands(model, "no correction")
    except AssertionError:
        return
    raise AssertionError("the direct-inverse check passed a report without the correction of b")


def test_literal_product_bound_fails():
    # A bound of 31 for the row read from memory loses about four bits a report
    rng = random.Random(20)
    model = gm.Giu(variant={"literal_products"})
    checker = Checker()
    for u in range(8):
        send(model, gm.JOIN, u, random_channels(rng))
    try:
        for u in range(4):
            send(model, gm.REPORT, u, random_channels(rng))
            checker.all_subbands(model, "literal bound")
    except AssertionError:
        return
    raise AssertionError("the direct-inverse check passed the literal product bound")


EXPECTED_MISSES = {
    "test_users_40_db_apart_small_lambda",
    "test_vectors_equal_rebuild",
    "test_wide_diagonal_equal_rebuild",
}

TESTS = [
    test_helpers,
    test_reciprocal,
    test_single_user_value,
    test_join_report_leave,
    test_rebuild_resets_steps,
    test_zero_channel,
    test_lone_user_large_exponent,
    test_floor_discards,
    test_count_limit,
    test_report_keeps_user,
    test_users_40_db_apart,
    test_users_40_db_apart_small_lambda,
    test_range_edge,
    test_range_sweep,
    test_four_equal_users_old_edge_fails,
    test_wide_diagonal_users_40_db_apart_small_lambda,
    test_wide_diagonal_equal_rebuild,
    test_ingress_rules,
    test_registers,
    test_vectors,
    test_vectors_equal_rebuild,
    test_border_removed_fails,
    test_correction_removed_fails,
    test_literal_product_bound_fails,
]


def main():
    passed = failed = missed = 0
    for test in TESTS:
        name = test.__name__
        try:
            checker = test()
        except AssertionError as error:
            if name in EXPECTED_MISSES:
                missed += 1
                print("MISS %s: %s" % (name, error))
            else:
                failed += 1
                print("FAIL %s: %s" % (name, error))
            continue
        passed += 1
        if isinstance(checker, Checker) and checker.worst_case:
            label, s, error, kappa, steps = checker.worst_case
            print("pass %s: worst %.3e of tolerance %.3e at %s subband %d (kappa %.1f, %d steps)" % (
                name, error, tolerance(kappa, steps), label, s, kappa, steps))
        else:
            print("pass %s" % name)
    print("%d passed, %d failed, %d listed misses" % (passed, failed, missed))
    if missed:
        print("listed misses: %s" % ", ".join(sorted(EXPECTED_MISSES)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
