N_LANES = 6
CAPACITY = {4: 2, 5: 2, 6: 3, 7: 4}
USERS = 4
BUFFER_CHIPS = 4096
SEGMENT_CHIPS = 512
SEGMENTS = 5
SLOT_CHIPS = 2560
FRAME_CHIPS = 38400
SLOTS_PER_FRAME = 15
TAPS = 8
ELEMENTS = 16
FILTER_SPAN = SEGMENT_CHIPS + TAPS - 1

EXP_MIN = -512
EXP_MAX = 511
RS_CAP = 47
RS_OPERAND = 1 << 46
LANE_LIMIT = 1 << 31
DIV_LIMIT = 1 << 30

# start exponent of x for a user without x_valid. it is kept far below any
# weight because ADD takes the larger exponent, and a start exponent of 0 would
# round the first x update of every realistic channel to zero.
X_START_EXP = -256


# number rules

def check_exp(e):
    assert EXP_MIN <= e <= EXP_MAX, "exponent %d out of 10-bit range" % e
    return e


def rs(v, s):
    assert -RS_OPERAND < v < RS_OPERAND, "rs operand %d out of range" % v
    if s > RS_CAP:
        s = RS_CAP
    if s > 0:
        return (v + (1 << (s - 1))) >> s
    return v << -s


def sat(v, n):
    top = (1 << (n - 1)) - 1
    if v > top:
        return top
    if v < -top - 1:
        return -top - 1
    return v


def mag(v):
    return v if v >= 0 else -v - 1


def bitlen(m):
    assert m >= 0
    return m.bit_length()


def norm(values, e):
    check_exp(e)
    top = max((mag(v) for v in values), default=0)
    s = bitlen(top) - 11 if top > 0 else 0
    return [sat(rs(v, s), 12) for v in values], check_exp(e + s)


def add(a, ea, b, eb):
    check_exp(ea)
    check_exp(eb)
    e = max(ea, eb)
    return rs(a, e - ea) + rs(b, e - eb), e


def div(n, en, d, ed):
    assert 0 < n < DIV_LIMIT and 0 < d < DIV_LIMIT, "div operands %d, %d" % (n, d)
    check_exp(en)
    check_exp(ed)
    nb = bitlen(n)
    db = bitlen(d)
    q = ((n << (30 - nb)) << 10) // (d << (30 - db))
    assert (1 << 9) <= q < (1 << 11)
    return q, check_exp(nb - db - 10 + en - ed)


def lane(v):
    assert -LANE_LIMIT < v < LANE_LIMIT, "lane sum %d out of range" % v
    return v


def norm_complex(vector, e):
    flat = [c for pair in vector for c in pair]
    mantissas, exp = norm(flat, e)
    return list(zip(mantissas[0::2], mantissas[1::2])), exp


def add_complex(a, ea, b, eb):
    out = []
    e = max(check_exp(ea), check_exp(eb))
    for (ar, ai), (br, bi) in zip(a, b):
        out.append((add(ar, ea, br, eb)[0], add(ai, ea, bi, eb)[0]))
    return out, e


# words

def sext(v, n):
    v &= (1 << n) - 1
    return v - (1 << n) if v >> (n - 1) else v


def unpack_chip(word):
    return (sext(word, 8), sext(word >> 8, 8), sext(word >> 16, 8), sext(word >> 24, 8))


def pack_chip(a0r, a0i, a1r, a1i):
    return (a0r & 0xFF) | (a0i & 0xFF) << 8 | (a1r & 0xFF) << 16 | (a1i & 0xFF) << 24


def unpack_element(word):
    return (sext(word, 12), sext(word >> 16, 12))


def pack_element(re, im):
    return (re & 0xFFFF) | (im & 0xFFFF) << 16


def antenna(buf, n, ant):
    word = buf[n % BUFFER_CHIPS]
    shift = 16 * ant
    return (sext(word >> shift, 8), sext(word >> (shift + 8), 8))


# correlation and matrix

def correlate(buf, S, diag_load):
    x0 = [antenna(buf, S + n, 0) for n in range(FILTER_SPAN)]
    x1 = [antenna(buf, S + n, 1) for n in range(FILTER_SPAN)]

    def acc(p, q, dp, dq):
        re = 0
        im = 0
        for n in range(SEGMENT_CHIPS):
            ar, ai = p[n + dp]
            br, bi = q[n + dq]
            re += ar * br + ai * bi
            im += ai * br - ar * bi
        return [lane(re), lane(im)]

    values = []
    for lag in range(8):
        values.append(acc(x0, x0, lag, 0))
    for lag in range(8):
        values.append(acc(x1, x1, lag, 0))
    for lag in range(-7, 8):
        values.append(acc(x0, x1, max(lag, 0), max(-lag, 0)))

    load = diag_load & 0xFFFFFF
    values[0][0] = lane(values[0][0] + load)
    values[8][0] = lane(values[8][0] + load)

    flat = [c for pair in values for c in pair]
    mantissas, exp = norm(flat, 0)
    rm = list(zip(mantissas[0::2], mantissas[1::2]))
    return rm, check_exp(exp - 9)


def conj(c):
    return (c[0], -c[1])


def matrix(rm):
    R = [[None] * ELEMENTS for _ in range(ELEMENTS)]
    for i in range(ELEMENTS):
        a, k = divmod(i, 8)
        for j in range(ELEMENTS):
            b, m = divmod(j, 8)
            if a == b:
                base = 8 * a
                lag = k - m
                R[i][j] = rm[base + lag] if lag >= 0 else conj(rm[base - lag])
            elif a == 0:
                R[i][j] = rm[23 + k - m]
            else:
                R[i][j] = conj(rm[23 + m - k])
    return R


def matrix_pass(R, v):
    out = []
    for row in R:
        re = 0
        im = 0
        for (rr, ri), (vr, vi) in zip(row, v):
            re += rr * vr - ri * vi
            im += rr * vi + ri * vr
        out.append((lane(re), lane(im)))
    return out


# solve

def energy(vector):
    return sum(re * re + im * im for re, im in vector)


def solve_user(R, er, h, eh, x, ex, x_valid, n_iter):
    eR = check_exp(er)
    check_exp(eh)
    zero = [(0, 0)] * ELEMENTS

    if not x_valid:
        xm = list(zero)
        ex = X_START_EXP
        rm = list(h)
        er = eh
    else:
        xm = list(x)
        check_exp(ex)
        qw = matrix_pass(R, xm)
        rw, e = add_complex(h, eh, [(-re, -im) for re, im in qw], eR + ex)
        rm, er = norm_complex(rw, e)

    pm = list(rm)
    ep = er
    rho = energy(rm)
    erho = check_exp(2 * er)
    iterations = 0

    for _ in range(n_iter):
        qw = matrix_pass(R, pm)
        qm, eq = norm_complex(qw, eR + ep)
        sigma = sum(pr * qr + pi * qi for (pr, pi), (qr, qi) in zip(pm, qm))
        esigma = check_exp(ep + eq)
        if rho == 0 or sigma <= 0:
            break

        am, ea = div(rho, erho, sigma, esigma)

        step = [(am * re, am * im) for re, im in pm]
        xw, e = add_complex(xm, ex, step, ea + ep)
        xm, ex = norm_complex(xw, e)

        step = [(-am * re, -am * im) for re, im in qm]
        rw, e = add_complex(rm, er, step, ea + eq)
        rm, er = norm_complex(rw, e)

        rho_next = energy(rm)
        erho_next = check_exp(2 * er)
        if rho_next == 0:
            bm, eb = 0, 0
        else:
            bm, eb = div(rho_next, erho_next, rho, erho)

        step = [(bm * re, bm * im) for re, im in pm]
        pw, e = add_complex(rm, er, step, eb + ep)
        pm, ep = norm_complex(pw, e)

        rho = rho_next
        erho = erho_next
        iterations += 1

    return dict(x=xm, ex=ex, r=rm, er=er, p=pm, ep=ep, iterations=iterations)


# filter and reconvolution

def filter_segment(buf, a, w):
    chips = [unpack_chip(buf[(a + n) % BUFFER_CHIPS]) for n in range(FILTER_SPAN)]
    out = []
    for i in range(SEGMENT_CHIPS):
        re = 0
        im = 0
        for k in range(TAPS):
            c = chips[i + k]
            for ant in range(2):
                wr, wi = w[8 * ant + k]
                xr = c[2 * ant]
                xi = c[2 * ant + 1]
                re += wr * xr + wi * xi
                im += wr * xi - wi * xr
        out.append((lane(re), lane(im)))
    return out


def reconvolve_segment(buf, a, h, eh, t_hist, t):
    check_exp(eh)
    assert len(t_hist) == TAPS - 1 and len(t) == SEGMENT_CHIPS
    chips = list(t_hist) + list(t)
    shift = 7 - eh
    for i in range(SEGMENT_CHIPS):
        est = []
        for ant in range(2):
            re = 0
            im = 0
            for k in range(TAPS):
                hr, hi = h[8 * ant + k]
                tr, ti = chips[i + 7 - k]
                re += hr * tr - hi * ti
                im += hr * ti + hi * tr
            est.append(sat(rs(lane(re), shift), 12))
            est.append(sat(rs(lane(im), shift), 12))
        n = (a + i) % BUFFER_CHIPS
        old = unpack_chip(buf[n])
        buf[n] = pack_chip(*(sat(o - e, 8) for o, e in zip(old, est)))


# codes

_x_cache = {}
_y_bits = None


def _lfsr(state, taps, length):
    bits = []
    for _ in range(length):
        bits.append(state & 1)
        feedback = 0
        for tap in taps:
            feedback ^= (state >> tap) & 1
        state = (state >> 1) | (feedback << 24)
    return bits


def _sequences(number):
    global _y_bits
    length = FRAME_CHIPS + 32
    if _y_bits is None:
        _y_bits = _lfsr((1 << 25) - 1, (0, 1, 2, 3), length)
    if number not in _x_cache:
        x = _lfsr((number & 0xFFFFFF) | 1 << 24, (0, 3), length)
        y = _y_bits
        c1 = [x[i] ^ y[i] for i in range(FRAME_CHIPS)]
        c2 = [x[i + 4] ^ x[i + 7] ^ x[i + 18] ^ y[i + 4] ^ y[i + 6] ^ y[i + 17]
              for i in range(FRAME_CHIPS)]
        _x_cache[number] = (c1, c2)
    return _x_cache[number]


def scrambling(number, phi):
    c1, c2 = _sequences(number)
    sr = 1 - 2 * c1[phi]
    si = sr * (1 - 2 * (phi & 1)) * (1 - 2 * c2[phi & ~1])
    return sr, si


def bitrev(v, m):
    out = 0
    for _ in range(m):
        out = out << 1 | (v & 1)
        v >>= 1
    return out


def ovsf(sf_log2, code, i):
    sf = 1 << sf_log2
    ones = bin(bitrev(code, sf_log2) & (i % sf)).count("1")
    return -1 if ones & 1 else 1


# user configuration

# the spreading factor field is 3 bits wide, so SF 256 (log2 8) is written as 0
def code_word(sf_log2, code, branch, gain, enable=1):
    return (enable & 1) | (sf_log2 & 7) << 1 | (code & 0xFF) << 4 | (branch & 1) << 12 | (gain & 0xFF) << 16


def user_config(u, words):
    ctrl, offset, scramble, dpcch = words[:4]
    codes = []
    for word in words[4:8]:
        codes.append(dict(enable=word & 1, sf_log2=((word >> 1) & 7) or 8, code=(word >> 4) & 0xFF,
                          branch=(word >> 12) & 1, gain=(word >> 16) & 0xFF))
    return dict(user=u, enable=ctrl & 1, offset=offset & 0x3FF, scrambling=scramble & 0xFFFFFF,
                dpcch_gain=dpcch & 0xFF, codes=codes)


def sym_word(soft, user, k, s, index):
    return (soft & 0xFFFF) | user << 16 | k << 18 | s << 20 | index << 23


def phase(slot_num, s, i):
    return (slot_num * SLOT_CHIPS + SEGMENT_CHIPS * s + i) % FRAME_CHIPS


# despreading and rebuild

def despread_segment(z, ex, user_cfg, slot_num, s):
    check_exp(ex)
    shift = -(ex + 8)
    codes = [c if c["enable"] else None for c in user_cfg["codes"]]
    acc = [0] * 4
    acc_dpcch = 0
    words = []
    decisions = dict(codes=[[] if c else None for c in codes], dpcch=[])

    for i in range(SEGMENT_CHIPS):
        zr = sat(rs(z[i][0], shift), 16)
        zi = sat(rs(z[i][1], shift), 16)
        sr, si = scrambling(user_cfg["scrambling"], phase(slot_num, s, i))
        dr = zr * sr + zi * si
        di = zi * sr - zr * si
        chip = SEGMENT_CHIPS * s + i

        for k, c in enumerate(codes):
            if c is None:
                continue
            m = c["sf_log2"]
            value = di if c["branch"] else dr
            acc[k] += ovsf(m, c["code"], chip) * value
            if (chip + 1) % (1 << m) == 0:
                soft = sat(rs(acc[k], m), 16)
                words.append(sym_word(soft, user_cfg["user"], k, s, i >> m))
                decisions["codes"][k].append(1 if soft >= 0 else -1)
                acc[k] = 0

        acc_dpcch += di
        if (chip + 1) % 256 == 0:
            decisions["dpcch"].append(1 if sat(rs(acc_dpcch, 8), 16) >= 0 else -1)
            acc_dpcch = 0

    return words, decisions


def rebuild_segment(decisions, user_cfg, slot_num, s):
    out = []
    dpcch_gain = user_cfg["dpcch_gain"]
    for i in range(SEGMENT_CHIPS):
        chip = SEGMENT_CHIPS * s + i
        ti = 0
        tq = dpcch_gain * decisions["dpcch"][i >> 8]
        for k, c in enumerate(user_cfg["codes"]):
            if not c["enable"]:
                continue
            m = c["sf_log2"]
            value = c["gain"] * decisions["codes"][k][i >> m] * ovsf(m, c["code"], chip)
            if c["branch"]:
                tq += value
            else:
                ti += value
        sr, si = scrambling(user_cfg["scrambling"], phase(slot_num, s, i))
        out.append((sat(ti * sr - tq * si, 12), sat(ti * si + tq * sr, 12)))
    return out


# power order

def power_key(eh, tap_energy):
    if tap_energy == 0:
        return (0, -10 ** 6, 0)
    n = bitlen(tap_energy)
    return (1, 2 * eh + n, tap_energy << (28 - n))


def power_order(users, eh, tap_energy):
    return sorted(users, key=lambda u: (power_key(eh[u], tap_energy[u]), -u), reverse=True)


def segment_needs(off_u, s, off_v):
    n = (off_u + SEGMENT_CHIPS * s + FILTER_SPAN - 1 - off_v) // SEGMENT_CHIPS + 1
    return min(max(n, 0), SEGMENTS)


# registers

REG_ID = 0x000
REG_CTRL = 0x004
REG_STATUS = 0x008
REG_CONFIG = 0x00C
REG_CG_ITER = 0x010
REG_DIAG_LOAD = 0x014
REG_SLOT_NUM = 0x018
REG_SKIPPED = 0x01C
REG_FIFO_DROPS = 0x020
REG_OVERRUNS = 0x024
REG_ABANDONS = 0x028
REG_SLOTS = 0x02C
REG_SLOT_CYCLES = 0x030
REG_TAP_STATE = 0x034
REG_RESTARTS = 0x038
USER_BASE = 0x100
USER_STRIDE = 0x40

ID_VALUE = 0x524F5345
STATUS_OVERRUN = 1 << 0
STATUS_ABANDONED = 1 << 1
STATUS_FIFO_DROP = 1 << 2
STATUS_RESTART = 1 << 3
STATUS_SLOT_BUSY = 1 << 8

COUNTERS = {REG_SKIPPED: "skipped", REG_OVERRUNS: "overruns", REG_ABANDONS: "abandons",
            REG_SLOTS: "slots", REG_RESTARTS: "restarts"}

USER_MASKS = [0x1, 0x3FF, 0xFFFFFF, 0xFF, 0xFF1FFF, 0xFF1FFF, 0xFF1FFF, 0xFF1FFF]


def user_reg(u, index):
    return USER_BASE + USER_STRIDE * u + 4 * index


class Engine:
    def __init__(self, n_lanes=N_LANES, cancel=True):
        self.n_lanes = n_lanes
        self.capacity = CAPACITY[n_lanes]
        self.cancel = cancel

        self.ctrl = 0x2
        self.cg_iter = 5
        self.diag_load = 0
        self.slot_num = 0
        self.user_regs = [[0] * 8 for _ in range(USERS)]
        self.status = 0
        self.count = dict(skipped=0, overruns=0, abandons=0, slots=0, restarts=0)

        self.mem = [None] * 256
        self.ptr = [0] * USERS
        self.taps_in_use = [0] * USERS
        self.new_taps = [0] * USERS
        self.eh_new = [0] * USERS
        self.eh = [0] * USERS
        self.energy_new = [0] * USERS
        self.energy = [0] * USERS
        self.message = None

        self.x_valid = [0] * USERS
        self.ex = [0] * USERS
        self.er = [0] * USERS
        self.ep = [0] * USERS

        self.carry = [False] * USERS
        self.history = [[(0, 0)] * (TAPS - 1) for _ in range(USERS)]

        self.buf = [0] * BUFFER_CHIPS
        self.W = 0
        self.wait_sos = True
        self.slot = None
        self.next_sos = None

        self.sym = []
        self.trace = []

    # registers

    def write_reg(self, addr, data, strobe=0xF):
        if strobe == 0:
            return
        data &= 0xFFFFFFFF
        if addr == REG_CTRL:
            self.ctrl = data & 0x3
        elif addr == REG_STATUS:
            self.status &= ~(data & 0xF)
        elif addr == REG_CG_ITER:
            self.cg_iter = data & 0xF
        elif addr == REG_DIAG_LOAD:
            self.diag_load = data & 0xFFFFFF
        elif addr == REG_SLOT_NUM:
            self.slot_num = data & 0xF
        elif addr in COUNTERS:
            self.count[COUNTERS[addr]] = 0
        elif USER_BASE <= addr < USER_BASE + USERS * USER_STRIDE:
            u, rest = divmod(addr - USER_BASE, USER_STRIDE)
            if rest % 4 == 0 and rest // 4 < 8:
                self.user_regs[u][rest // 4] = data & USER_MASKS[rest // 4]

    def tap_state(self):
        value = 0
        for u in range(USERS):
            value |= self.taps_in_use[u] << u
            value |= self.new_taps[u] << (4 + u)
            value |= self.ptr[u] << (8 + u)
            value |= self.x_valid[u] << (12 + u)
        return value

    def read_reg(self, addr):
        if addr == REG_ID:
            return ID_VALUE
        if addr == REG_CTRL:
            return self.ctrl
        if addr == REG_STATUS:
            return self.status | (STATUS_SLOT_BUSY if self.slot else 0)
        if addr == REG_CONFIG:
            return self.n_lanes | self.capacity << 4
        if addr == REG_CG_ITER:
            return self.cg_iter
        if addr == REG_DIAG_LOAD:
            return self.diag_load
        if addr == REG_SLOT_NUM:
            return self.slot_num
        if addr in COUNTERS:
            return self.count[COUNTERS[addr]] & 0xFFFF
        if addr == REG_FIFO_DROPS:
            return 0
        if addr == REG_SLOT_CYCLES:
            return 0 if not self.trace else None
        if addr == REG_TAP_STATE:
            return self.tap_state()
        if USER_BASE <= addr < USER_BASE + USERS * USER_STRIDE:
            u, rest = divmod(addr - USER_BASE, USER_STRIDE)
            if rest % 4 == 0 and rest // 4 < 8:
                return self.user_regs[u][rest // 4]
        return 0

    # tap receiver

    def h_base(self, u):
        return 64 * u + (48 if self.ptr[u] else 0)

    def p_base(self, u):
        return 64 * u + (0 if self.ptr[u] else 48)

    def tap_word(self, first, data):
        data &= 0xFFFFFFFF
        if first:
            u = data & 3
            self.new_taps[u] = 0
            self.message = dict(user=u, eh=sext(data >> 16, 10), words=[])
            return
        if self.message is None:
            return
        u = self.message["user"]
        words = self.message["words"]
        self.mem[self.p_base(u) + len(words)] = data
        words.append(unpack_element(data))
        if len(words) == ELEMENTS:
            self.new_taps[u] = 1
            self.eh_new[u] = self.message["eh"]
            self.energy_new[u] = energy(words)
            self.message = None

    def taps(self, u):
        base = self.h_base(u)
        return [unpack_element(self.mem[base + i]) for i in range(ELEMENTS)]

    def vector(self, u, offset):
        base = 64 * u + offset
        return [unpack_element(self.mem[base + i]) for i in range(ELEMENTS)]

    def store(self, base, vector):
        for i, (re, im) in enumerate(vector):
            self.mem[base + i] = pack_element(re, im)

    # chip writer

    def chip(self, sos, data):
        if self.wait_sos and not sos:
            return
        if sos:
            self.wait_sos = False
            self.W = -(-self.W // SEGMENT_CHIPS) * SEGMENT_CHIPS
            S = self.W
        self.buf[self.W % BUFFER_CHIPS] = data & 0xFFFFFFFF
        self.W += 1
        if sos:
            self.sos(S)
        self.correlate_slot()

    def sos(self, S):
        if self.slot is not None:
            self.next_sos = S
        elif self.ctrl & 1:
            self.begin_slot(S)

    def begin_slot(self, S):
        users = [user_config(u, self.user_regs[u]) for u in range(USERS)]
        self.slot = dict(S=S, slot_num=self.slot_num, users=users, n_iter=self.cg_iter,
                         diag_load=self.diag_load, rm=None)
        self.slot_num = (self.slot_num + 1) % SLOTS_PER_FRAME
        self.correlate_slot()

    # the correlation takes the slot's first chips as soon as they are in, as the design
    # does, since chips that arrive during the solve may overwrite them later
    def correlate_slot(self):
        slot = self.slot
        if slot is None or slot["rm"] is not None or self.W - slot["S"] < FILTER_SPAN:
            return
        assert not self.overrun("correlation"), "chips of the slot were overwritten before the correlation"
        slot["rm"], slot["er"] = correlate(self.buf, slot["S"], slot["diag_load"])

    # oldest chip still needed, or None when the slot needs no chip
    def oldest_needed(self, stage, order=(), done=None):
        slot = self.slot
        S = slot["S"]
        users = slot["users"]
        if stage == "correlation":
            return S
        if stage == "choice":
            offsets = [users[u]["offset"] for u in range(USERS)
                       if users[u]["enable"] and (self.taps_in_use[u] or self.new_taps[u])]
        else:
            offsets = [users[u]["offset"] + SEGMENT_CHIPS * done[u] for u in order
                       if done[u] < SEGMENTS]
        return S + min(offsets) if offsets else None

    def overrun(self, stage, order=(), done=None):
        oldest = self.oldest_needed(stage, order, done)
        return oldest is not None and self.W - oldest > BUFFER_CHIPS

    def antenna_restart(self):
        if self.slot is not None:
            self.count["restarts"] += 1
            self.status |= STATUS_RESTART
            self.carry = [False] * USERS
        self.slot = None
        self.next_sos = None
        self.wait_sos = True

    # slot

    def run_slot(self, rng=None):
        slot = self.slot
        if slot is None:
            return False
        S = slot["S"]
        users = slot["users"]
        span = self.W - S
        assert slot["rm"] is not None, "correlation not ready"
        assert not self.overrun("choice"), "chips of the slot were overwritten before the choice"
        trace = dict(S=S, slot_num=slot["slot_num"], solve={}, jobs=[])

        # correlation
        rm, eR = slot["rm"], slot["er"]
        R = matrix(rm)
        trace.update(rm=rm, er=eR)

        # tap exchange and participants
        if self.message is not None:
            self.message = None
            self.count["abandons"] += 1
            self.status |= STATUS_ABANDONED
        swap = [u for u in range(USERS) if self.new_taps[u]]
        for u in swap:
            self.ptr[u] ^= 1
            self.eh[u] = self.eh_new[u]
            self.energy[u] = self.energy_new[u]
            self.new_taps[u] = 0
            self.taps_in_use[u] = 1
        enabled = [u for u in range(USERS) if users[u]["enable"]]
        ready = [u for u in enabled if self.taps_in_use[u]]
        order = power_order(ready, self.eh, self.energy)[:self.capacity]
        self.count["skipped"] += len(enabled) - len(order)
        trace.update(swap=swap, order=order)

        # solve
        for u in order:
            x = self.vector(u, 16) if self.x_valid[u] else None
            result = solve_user(R, eR, self.taps(u), self.eh[u], x, self.ex[u],
                                self.x_valid[u], slot["n_iter"])
            self.store(64 * u + 16, result["x"])
            self.store(64 * u + 32, result["r"])
            self.store(self.p_base(u), result["p"])
            self.ex[u] = result["ex"]
            self.er[u] = result["er"]
            self.ep[u] = result["ep"]
            self.x_valid[u] = 1
            trace["solve"][u] = result

        # segment jobs
        done = {u: 0 for u in order}
        assert not self.overrun("jobs", order, done), "chips of the slot were overwritten during the solve"
        while any(done[u] < SEGMENTS for u in order):
            candidates = []
            for position, u in enumerate(order):
                s = done[u]
                if s == SEGMENTS:
                    continue
                off = users[u]["offset"]
                if span < off + SEGMENT_CHIPS * s + FILTER_SPAN:
                    continue
                if all(done[v] >= segment_needs(off, s, users[v]["offset"])
                       for v in order[:position]):
                    candidates.append(u)
            assert candidates, "no segment job ready: chips missing"
            u = rng.choice(candidates) if rng else candidates[0]
            self.segment_job(trace, slot, u, done[u])
            done[u] += 1

        # end of slot
        for u in range(USERS):
            self.carry[u] = u in order
        self.count["slots"] += 1
        self.trace.append(trace)
        self.slot = None
        if self.next_sos is not None:
            S_next = self.next_sos
            self.next_sos = None
            if self.ctrl & 1:
                self.begin_slot(S_next)
        return True

    def segment_job(self, trace, slot, u, s):
        cfg = slot["users"][u]
        a = slot["S"] + cfg["offset"] + SEGMENT_CHIPS * s
        w = self.vector(u, 16)
        z = filter_segment(self.buf, a, w)
        words, decisions = despread_segment(z, self.ex[u], cfg, slot["slot_num"], s)
        self.sym.extend(words)
        t = rebuild_segment(decisions, cfg, slot["slot_num"], s)
        if s == 0 and not self.carry[u]:
            self.history[u] = [(0, 0)] * (TAPS - 1)
        if self.cancel:
            reconvolve_segment(self.buf, a, self.taps(u), self.eh[u], self.history[u], t)
        trace["jobs"].append(dict(user=u, segment=s, a=a, ex=self.ex[u], z=z, words=words,
                                  history=self.history[u], t=t))
        self.history[u] = t[-(TAPS - 1):]

    def sym_words(self, u):
        return [w for w in self.sym if (w >> 16) & 3 == u]

