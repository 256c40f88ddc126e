"""Bit-exact reference model of the Gram-inverse tracking updater."""

USERS = 16
SUBBANDS = 16
ANTENNAS = 32
GROUPS = 8

JOIN = 1
LEAVE = 2
REPORT = 3

HEADER_ERROR = 1 << 0
FRAMING_ERROR = 1 << 1
EVENT_ERROR = 1 << 2
PASS_DISCARDED = 1 << 3
PIVOT_RAISED = 1 << 4
FLAG_BITS = 0x1F

ID_VALUE = 0x47495501
LAMBDA_RESET = 0x0100
LIMIT_RESET = 0x0100
ACC_BITS = 40


# Integer helpers

def bitlen(x):
    return (x if x >= 0 else ~x).bit_length()


def clamp16(v):
    return min(max(v, -32767), 32767)


def round_shift(v, k):
    if k > 0:
        return (v + (1 << (k - 1))) >> k
    return v << -k


def align(x, n):
    return x << n if n >= 0 else x >> -n


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(a):
    return (a[0], -a[1])


def neg(a):
    return (-a[0], -a[1])


def cadd(a, b):
    return (a[0] + b[0], a[1] + b[1])


def cbitlen(a):
    return max(bitlen(a[0]), bitlen(a[1]))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def check_acc(v):
    limit = 1 << (ACC_BITS - 1)
    assert -limit <= v[0] < limit and -limit <= v[1] < limit, "accumulator overflow"


class Vector:
    """Normalized vector: 16-bit mantissas and one exponent."""

    def __init__(self, mant, exp, length):
        self.mant = mant
        self.exp = exp
        self.length = length


def normalize(raw, scale, forced_zero=()):
    raw = [(0, 0) if n in forced_zero else v for n, v in enumerate(raw)]
    length = max((cbitlen(v) for v in raw), default=0)
    k = length - 15 if length else 0
    mant = [(clamp16(round_shift(v[0], k)), clamp16(round_shift(v[1], k))) for v in raw]
    return Vector(mant, scale + k, length)


def seed_table():
    return [(2 * (1 << 24) + (257 + 2 * i)) // (2 * (257 + 2 * i)) for i in range(128)]


SEEDS = seed_table()


def recip(mant24, exp):
    assert mant24 == 0 or (1 << 23) <= mant24 < (1 << 24)
    seed = SEEDS[(mant24 >> 16) & 0x7F]
    product = mant24 * seed
    t = product >> 23
    d = 131072 - t
    assert 0 <= d < (1 << 18)
    y1 = seed * d
    r = (y1 + 65536) >> 17
    return min(r, 32767), -(exp + 38)


def recip_diag(mant, exp):
    length = bitlen(mant)
    return recip(align(mant, 24 - length), exp + length - 24)


class Copy:
    """One ping-pong copy of a subband's inverse."""

    def __init__(self):
        self.mant = [[(0, 0)] * USERS for _ in range(USERS)]
        self.mask = 0
        self.exp = 0
        self.lmax = 0
        self.diagonal = [0] * USERS

    def clear(self):
        self.mask = 0
        self.exp = 0
        self.lmax = 0

    def entry(self, i, k):
        if (self.mask >> i) & 1 and (self.mask >> k) & 1:
            return self.mant[i][k]
        return (0, 0)

    def visible(self):
        return [[self.entry(i, k) for k in range(USERS)] for i in range(USERS)]


class Subband:
    def __init__(self):
        self.chan = [[(0, 0)] * ANTENNAS for _ in range(USERS)]
        self.mask = 0
        self.copies = [Copy(), Copy()]
        self.pointer = 0
        self.pending = False

    @property
    def active(self):
        return self.copies[self.pointer]

    @property
    def other(self):
        return self.copies[self.pointer ^ 1]


def users_of(mask):
    return [u for u in range(USERS) if (mask >> u) & 1]


class Giu:
    """Whole block: configuration, ingress, event order, drift monitor and datapath."""

    def __init__(self, variant=None):
        self.variant = variant or set()
        self.flags = 0
        self.ctrl = 0
        self.floor = 0
        self.limit = LIMIT_RESET
        self.lam = [LAMBDA_RESET] * SUBBANDS
        self.chexp = [0] * SUBBANDS
        self.phase = 0
        self.subbands = [Subband() for _ in range(SUBBANDS)]
        self.commits = []
        self.trace = []
        self.steps = [0] * SUBBANDS
        self.ingress_state = "discard"
        self.message = None

    # APB registers

    def apb_write(self, addr, value):
        addr &= 0xFFC
        value &= 0xFFFFFFFF
        if addr == 0x000:
            return False
        if addr == 0x004:
            self.ctrl = value & 0xFF
            return False
        if addr == 0x008:
            self.flags &= ~(value & FLAG_BITS)
            return False
        if addr == 0x00C:
            self.floor = value & 0xFFFF
            return False
        if addr == 0x010:
            if (value & 0xFFFF) < 16:
                return True
            if self.limit != value & 0xFFFF:
                self.phase = 0
            self.limit = value & 0xFFFF
            return False
        if 0x100 <= addr < 0x140:
            s = (addr - 0x100) >> 2
            if (value & 0xFFFF) == 0:
                return True
            if self.lam[s] != value & 0xFFFF:
                self.subbands[s].pending = True
            self.lam[s] = value & 0xFFFF
            return False
        if 0x180 <= addr < 0x1C0:
            s = (addr - 0x180) >> 2
            new = to_signed(value & 0x3F, 6)
            if self.chexp[s] != new:
                self.subbands[s].pending = True
            self.chexp[s] = new
            return False
        return True

    def apb_read(self, addr):
        addr &= 0xFFC
        if addr == 0x000:
            return ID_VALUE, False
        if addr == 0x004:
            return self.ctrl, False
        if addr == 0x008:
            return self.flags, False
        if addr == 0x00C:
            return self.floor, False
        if addr == 0x010:
            return self.limit, False
        if 0x100 <= addr < 0x140:
            return self.lam[(addr - 0x100) >> 2], False
        if 0x180 <= addr < 0x1C0:
            return self.chexp[(addr - 0x180) >> 2] & 0x3F, False
        return 0, True

    def irq(self):
        return (self.flags & self.ctrl & FLAG_BITS) != 0

    # Report stream

    def beat(self, first, last, data):
        if first:
            if self.ingress_state == "message":
                self.flags |= FRAMING_ERROR
            self._header(last, data)
            return
        if self.ingress_state == "discard":
            return
        if self.ingress_state == "header":
            self.flags |= FRAMING_ERROR
            self.ingress_state = "discard"
            return
        kind, user, beats = self.message
        index = len(beats) + 1
        beats.append(data)
        if last and index < 128:
            self.flags |= FRAMING_ERROR
            self.ingress_state = "header"
            return
        if index == 128:
            if not last:
                self.flags |= FRAMING_ERROR
                self.ingress_state = "discard"
                return
            self.ingress_state = "header"
            self.event(kind, user, self._unpack(beats))

    def _header(self, last, data):
        kind = data & 3
        user = (data >> 4) & 0xF
        if kind == 0 or (data & 0xC) or (data >> 8):
            self.flags |= HEADER_ERROR
            self.ingress_state = "discard"
            return
        if kind == LEAVE:
            if not last:
                self.flags |= FRAMING_ERROR
                self.ingress_state = "discard"
                return
            self.ingress_state = "header"
            self.event(LEAVE, user, None)
            return
        if last:
            self.flags |= FRAMING_ERROR
            self.ingress_state = "header"
            return
        self.ingress_state = "message"
        self.message = (kind, user, [])

    @staticmethod
    def _unpack(beats):
        chan = []
        for s in range(SUBBANDS):
            h = []
            for g in range(GROUPS):
                word = beats[s * GROUPS + g]
                for k in range(4):
                    entry = (word >> (32 * k)) & 0xFFFFFFFF
                    h.append((to_signed(entry >> 16, 16), to_signed(entry, 16)))
            chan.append(h)
        return chan

    # Event order and drift monitor

    def event(self, kind, user, chan):
        self.phase = self.phase + 1
        if self.phase >= self.limit:
            self.phase = 0
        for s in range(SUBBANDS):
            if self.phase == (s * self.limit) >> 4:
                self.subbands[s].pending = True

        if kind == LEAVE and any(not (band.mask >> user) & 1 for band in self.subbands):
            self.flags |= EVENT_ERROR
        for s in range(SUBBANDS):
            if self.subbands[s].pending:
                self.rebuild(s)
            self.run_pass(s, kind, user, chan[s] if chan else None)

    def idle(self):
        while True:
            waiting = [s for s in range(SUBBANDS) if self.subbands[s].pending]
            if not waiting:
                return
            self.rebuild(waiting[0])

    # Precoder view

    def read_word(self, s, row, col):
        copy = self.subbands[s].active
        word = 0
        for k in range(4):
            re, im = copy.entry(row, 4 * col + k)
            word |= (((re & 0xFFFF) << 16) | (im & 0xFFFF)) << (32 * k)
        return word

    def check_lines(self, s):
        copy = self.subbands[s].active
        lines = [((copy.mask & 0xFFFF) << 8) | (copy.exp & 0xFF)]
        for row in range(USERS):
            for col in range(4):
                lines.append(self.read_word(s, row, col))
        return lines

    def value(self, s):
        copy = self.subbands[s].active
        scale = 2.0 ** copy.exp
        return [[complex(e[0], e[1]) * scale for e in row] for row in copy.visible()], copy.mask

    # Passes

    def run_pass(self, s, kind, j, h):
        band = self.subbands[s]
        if kind == JOIN and (band.mask >> j) & 1:
            kind = REPORT
        elif kind == REPORT and not (band.mask >> j) & 1:
            kind = JOIN
        elif kind == LEAVE and not (band.mask >> j) & 1:
            return

        x = band.active
        assert x.mask == band.mask, "pass started with a stale copy"
        if kind == LEAVE:
            band.mask &= ~(1 << j)
        else:
            band.chan[j] = list(h)
            band.mask |= 1 << j

        if kind == JOIN:
            result = self.join_step(s, x, x.mask, j, h, band.chan, rebuild=False)
        elif kind == REPORT:
            result = self.report(s, x, j, h, band.chan)
        else:
            result = self.leave(s, x, j)

        self.trace.append((s, kind, j, result is not None))
        if result is None:
            self.flags |= PASS_DISCARDED
            band.pending = True
            return
        y = band.other
        y.mant, y.mask, y.exp, y.lmax, y.diagonal = result
        band.pointer ^= 1
        self.steps[s] += 1
        self.commits.append(s)

    def rebuild(self, s):
        band = self.subbands[s]
        y = band.other
        y.clear()
        for u in users_of(band.mask):
            result = self.join_step(s, y, y.mask, u, band.chan[u], band.chan, rebuild=True)
            y.mant, y.mask, y.exp, y.lmax, y.diagonal = result
        band.pointer ^= 1
        band.pending = False
        self.steps[s] = len(users_of(band.mask))
        self.trace.append((s, "rebuild", None, True))
        self.commits.append(s)

    # Shared steps

    def gram(self, s, users, h, chan):
        graw = [(0, 0)] * USERS
        for i in users:
            acc = (0, 0)
            for n in range(ANTENNAS):
                acc = cadd(acc, cmul(conj(chan[i][n]), h[n]))
            graw[i] = acc
        draw = sum(v[0] * v[0] + v[1] * v[1] for v in h) + (self.lam[s] << 16)
        return normalize(graw, 2 * self.chexp[s]), draw

    @staticmethod
    def product(a, mask, g, ex, forced_zero):
        braw = [(0, 0)] * USERS
        for i in users_of(mask):
            acc = (0, 0)
            for k in range(USERS):
                acc = cadd(acc, cmul(a[i][k], g.mant[k]))
            check_acc(acc)
            braw[i] = acc
        return normalize(braw, ex + g.exp, forced_zero)

    def pivot(self, s, g, b, draw, rebuild):
        sd = 2 * self.chexp[s]
        q = 0
        for i in range(USERS):
            q += cmul(conj(g.mant[i]), b.mant[i])[0]
        sq = g.exp + b.exp
        # A zero q keeps the input scales of g and b, which say nothing of its size
        if q == 0:
            sc = sd + bitlen(draw) - 46
        else:
            sc = max(sd + bitlen(draw), sq + bitlen(q)) - 46
        sig = align(draw, sd - sc) - align(q, sq - sc)
        floor = align(self.floor << 16, sd - sc)
        lam = align(self.lam[s] << 16, sd - sc)
        if rebuild:
            if sig < lam:
                sig = lam
                self.flags |= PIVOT_RAISED
        elif sig <= 0 or sig < floor:
            return None
        length = bitlen(sig)
        mant = sig >> (length - 24) if length >= 24 else sig << (24 - length)
        return recip(mant, sc + length - 24)

    def product_bound(self, left, right):
        # A row read from memory counts with the LMAX of its copy, not 15.
        # With 15 every report and leave would lose the unused top bits of
        # the copy for good, about four bits a pass.
        if "literal_products" in self.variant:
            return 31
        return left + right + 1

    def update(self, x, j, new_mask, n, minus, plus, border, corner):
        """One UPDATE phase into a fresh matrix for copy Y.

        minus = (cp, a, EX) for the -cp_i conj(a_k) term, plus = (c, b) for
        c_i conj(b_k), border = c for row and column j, corner = (r_m, e_r).
        """
        ex, lx = x.exp, x.lmax
        addend = lx != 0
        if j is not None and not (x.mask & ~(1 << j)):
            # Only the corner is written, so it alone sets the exponent
            top = corner[1] + 15
        else:
            bounds = []
            if addend:
                bounds.append(ex + lx)
            if minus:
                bounds.append(minus[0].exp + minus[2] + self.product_bound(15, lx))
            if plus:
                bounds.append(plus[0].exp + plus[1].exp + 31)
            if border:
                bounds.append(border.exp + 15)
            if corner:
                bounds.append(corner[1] + 15)
            top = max(bounds)
        low = top - 30
        shift = 15 + n
        new_exp = min(max(top + n - 15, -128), 127)

        a_in = x.visible()
        out = [[(0, 0)] * USERS for _ in range(USERS)]
        diagonal = [0] * USERS
        wide = "wide_diagonal" in self.variant
        lmax = 0
        for i in users_of(new_mask):
            for k in users_of(new_mask):
                acc = (0, 0)
                border_entry = j is not None and (i == j or k == j)
                if border_entry:
                    if "no_border" in self.variant:
                        pass
                    elif i == j and k == j:
                        acc = (align(corner[0], corner[1] - low), 0)
                    elif k == j:
                        v = neg(border.mant[i])
                        acc = (align(v[0], border.exp - low), align(v[1], border.exp - low))
                    else:
                        v = neg(conj(border.mant[k]))
                        acc = (align(v[0], border.exp - low), align(v[1], border.exp - low))
                else:
                    if addend and wide and i == k:
                        acc = (align(x.diagonal[i], ex - 16 - low), 0)
                    elif addend:
                        v = a_in[i][k]
                        acc = (align(v[0], ex - low), align(v[1], ex - low))
                    if minus:
                        cp, a_vec, a_exp = minus
                        v = neg(cmul(cp.mant[i], conj(a_vec[k])))
                        e = cp.exp + a_exp
                        acc = cadd(acc, (align(v[0], e - low), align(v[1], e - low)))
                    if plus:
                        c, b = plus
                        v = cmul(c.mant[i], conj(b.mant[k]))
                        e = c.exp + b.exp
                        acc = cadd(acc, (align(v[0], e - low), align(v[1], e - low)))
                check_acc(acc)
                m = (clamp16(round_shift(acc[0], shift)), clamp16(round_shift(acc[1], shift)))
                if wide and i == k:
                    limit = (1 << 31) - 1
                    diagonal[i] = min(max(round_shift(acc[0], shift - 16), -limit), limit)
                    m = (clamp16(round_shift(diagonal[i], 16)), 0)
                out[i][k] = m
                lmax = max(lmax, cbitlen(m))
        return out, new_mask, new_exp, lmax, diagonal

    def join_step(self, s, x, mask, j, h, chan, rebuild):
        users = [u for u in users_of(mask) if u != j]
        g, draw = self.gram(s, users, h, chan)
        a = x.visible()
        b = self.product(a, mask, g, x.exp, {j})
        pivot = self.pivot(s, g, b, draw, rebuild)
        if pivot is None:
            return None
        r_m, e_r = pivot
        c = normalize([(r_m * v[0], r_m * v[1]) for v in b.mant], e_r + b.exp)
        return self.update(x, j, mask | (1 << j), 2, None, (c, b), c, (r_m, e_r))

    def _row(self, x, j):
        a = x.visible()
        vec = [conj(a[j][k]) for k in range(USERS)]
        if "wide_diagonal" in self.variant:
            diag, exp = x.diagonal[j], x.exp - 16
        else:
            diag, exp = a[j][j][0], x.exp
        if diag <= 0:
            return None
        return vec, recip_diag(diag, exp)

    def report(self, s, x, j, h, chan):
        mask = x.mask
        users = [u for u in users_of(mask) if u != j]
        g, draw = self.gram(s, users, h, chan)
        row = self._row(x, j)
        if row is None:
            return None
        a_vec, (ia_m, e_ia) = row
        a = x.visible()
        b = self.product(a, mask, g, x.exp, {j})

        acc = (0, 0)
        for k in range(USERS):
            acc = cadd(acc, cmul(conj(a_vec[k]), g.mant[k]))
        check_acc(acc)
        sv = normalize([acc], x.exp + g.exp)
        t = normalize([neg((ia_m * sv.mant[0][0], ia_m * sv.mant[0][1]))], sv.exp + e_ia)

        if "no_correction" not in self.variant:
            top = max(b.exp + 15, x.exp + t.exp + self.product_bound(x.lmax, 15))
            low = top - 30
            raw = []
            for i in range(USERS):
                if i == j:
                    raw.append((0, 0))
                    continue
                v = b.mant[i]
                p = cmul(a_vec[i], t.mant[0])
                e = x.exp + t.exp
                raw.append((align(v[0], b.exp - low) + align(p[0], e - low),
                            align(v[1], b.exp - low) + align(p[1], e - low)))
            b = normalize(raw, low, {j})

        pivot = self.pivot(s, g, b, draw, rebuild=False)
        if pivot is None:
            return None
        r_m, e_r = pivot
        c = normalize([(r_m * v[0], r_m * v[1]) for v in b.mant], e_r + b.exp)
        cp = normalize([(ia_m * v[0], ia_m * v[1]) for v in a_vec], e_ia + x.exp)
        return self.update(x, j, mask, 3, (cp, a_vec, x.exp), (c, b), c, (r_m, e_r))

    def leave(self, s, x, j):
        row = self._row(x, j)
        if row is None:
            return None
        a_vec, (ia_m, e_ia) = row
        cp = normalize([(ia_m * v[0], ia_m * v[1]) for v in a_vec], e_ia + x.exp)
        return self.update(x, None, x.mask & ~(1 << j), 2, (cp, a_vec, x.exp), None, None, None)


# Message encoding

def header(kind, user):
    return (kind & 3) | ((user & 0xF) << 4)


def pack_word(entries):
    word = 0
    for k, (re, im) in enumerate(entries):
        word |= (((re & 0xFFFF) << 16) | (im & 0xFFFF)) << (32 * k)
    return word


def channel_beats(chan):
    beats = []
    for s in range(SUBBANDS):
        for g in range(GROUPS):
            beats.append(pack_word(chan[s][4 * g:4 * g + 4]))
    return beats


def message(kind, user, chan=None):
    """Beats of one well-formed message as (first, last, data)."""
    if kind == LEAVE:
        return [(1, 1, header(kind, user))]
    data = channel_beats(chan)
    beats = [(1, 0, header(kind, user))]
    beats += [(0, 1 if n == len(data) - 1 else 0, w) for n, w in enumerate(data)]
    return beats
