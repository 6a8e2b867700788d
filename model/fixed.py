# ----------------------------------------------------------------------------
# fixed.py : bit-exact fixed-point model of the canceller
# ----------------------------------------------------------------------------

import heapq
import math
from dataclasses import dataclass, field

import numpy as np

from model import host
from model.gen_tables import nco_table

# ----------------------------------------------------------------------------
# Parameters
# ----------------------------------------------------------------------------

DEPTH = 1127           # release 2 (1,024 in release 1)
TERMS = 3
TAPS = 8
PLANS = 64
PHASE_BITS = 18
PHASE_MOD = 1 << PHASE_BITS

LMS_BLOCK = 64           # L
LMS_SLOT = 256
LMS_APPLY = 248          # apply index offset inside the slot
LMS_HISTORY = TAPS - 1

BYPASS_MARGIN = 16

EST_LENGTH = 512         # N
EST_WINDOW = 282         # W (256 in release 1)
EST_PEAK_TAP = 3         # FIR tap of the correlation peak after a result
EST_LATENCY = 16384      # grant index to result index
EST_RETRY = 4096
EST_LAMBDA = 0x0800      # EST_LAMBDA reset value, lock when |rho|^2 >= LAMBDA / 2^16
EST_RELOCK_RUN = 16      # present samples before a relock request

# estimate request sources, in priority order, and outcomes
EST_HOST, EST_RELOCK, EST_RETRY_SOURCE = 0, 1, 2
EST_NONE, EST_APPLIED, EST_NO_LOCK, EST_REFUSED, EST_CANCELLED = 0, 1, 2, 3, 4

IM3, IM5 = 0, 1

PAD = 16                 # zero history ahead of sample arrays
PAD_SUB = 32             # zero history ahead of sub-sample arrays

COS_TABLE, SIN_TABLE = (np.array(table, dtype=np.int64) for table in nco_table())


# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------

def rnd(value, shift):
    """Round half up, floor((v + 2^(s-1)) / 2^s); works on ints and int64 arrays."""
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, width):
    low, high = -(1 << (width - 1)), (1 << (width - 1)) - 1
    if isinstance(value, np.ndarray):
        return np.clip(value, low, high)
    return min(max(value, low), high)


def iq(values):
    """Stacks (re, im) into the model's int64 IQ layout (..., 2)."""
    return np.stack([np.asarray(values[0], dtype=np.int64), np.asarray(values[1], dtype=np.int64)], axis=-1)


def word_to_iq(words):
    words = np.asarray(words, dtype=np.int64)
    re = (words >> 16) & 0xFFFF
    im = words & 0xFFFF
    return iq((re - ((re >> 15) << 16), im - ((im >> 15) << 16)))


def iq_to_word(samples):
    samples = np.asarray(samples, dtype=np.int64)
    return ((samples[..., 0] & 0xFFFF) << 16) | (samples[..., 1] & 0xFFFF)


# ----------------------------------------------------------------------------
# Datapath blocks
# ----------------------------------------------------------------------------

def delay_line(written, delay, n):
    """e(n) = tx(n - D), or 0 when that slot has not been written since reset."""
    source = n - delay
    out = np.zeros((len(n), 2), dtype=np.int64)
    valid = source >= 0
    out[valid] = written[source[valid]]
    return out


def interpolate(e_at):
    """Half-band interpolator; e_at(k) gives e(n - k). Returns X(2n), X(2n+1) interleaved."""
    even = e_at(3)
    odd = sat(rnd(150 * (e_at(3) + e_at(2)) - 25 * (e_at(4) + e_at(1)) + 3 * (e_at(5) + e_at(0)), 8), 16)
    out = np.empty((2 * len(even), 2), dtype=np.int64)
    out[0::2] = even
    out[1::2] = odd
    return out


def _square(p):
    a, b = p[:, 0], p[:, 1]
    return sat(rnd(a * a - b * b, 13), 18), sat(rnd(2 * a * b, 13), 18)


def im3_terms(p, q, g0, g1, ortho=0):
    """T0 = p^2 conj(q) and T1 = T0 (2|p|^2 + 3|q|^2 - R), both Q1.17.

    R (UQ3.14, 0 to 2^17 - 1) is the plan's orthogonalization constant, so T1
    is T1 - rho T0 with rho = R 2^(g1 - 14) in the units of the two terms.
    """
    a, b = p[:, 0], p[:, 1]
    c, d = q[:, 0], q[:, 1]
    s1r, s1i = _square(p)

    t0_re = sat(rnd(s1r * c + s1i * d, 15 - g0), 18)
    t0_im = sat(rnd(s1i * c - s1r * d, 15 - g0), 18)

    mm = sat(rnd(2 * (a * a + b * b) + 3 * (c * c + d * d), 16), 18) - ortho
    t1_re = sat(rnd(t0_re * mm, 14 - g1), 18)
    t1_im = sat(rnd(t0_im * mm, 14 - g1), 18)
    return iq((t0_re, t0_im)), iq((t1_re, t1_im))


def im5_term(p, q, g2):
    """T2 = p^3 conj(q)^2, Q1.17."""
    a, b = p[:, 0], p[:, 1]
    c, d = q[:, 0], q[:, 1]
    s1r, s1i = _square(p)

    s3r = sat(rnd(s1r * a - s1i * b, 15), 18)
    s3i = sat(rnd(s1r * b + s1i * a, 15), 18)

    s2cr = sat(rnd(c * c - d * d, 13), 18)
    s2ci = sat(rnd(-2 * c * d, 13), 18)

    t2_re = sat(rnd(s3r * s2cr - s3i * s2ci, 17 - g2), 18)
    t2_im = sat(rnd(s3r * s2ci + s3i * s2cr, 17 - g2), 18)
    return iq((t2_re, t2_im))


def basis(x1, x2, params):
    """T0, T1, T2 for a run of sub-samples; a disabled term is 0, and T1 takes T0 before T0's enable."""
    length = len(x1)
    zero = np.zeros((length, 2), dtype=np.int64)
    terms = [zero, zero, zero]

    if params.enable[0] or params.enable[1]:
        p, q = (x2, x1) if params.side[0] else (x1, x2)
        t0, t1 = im3_terms(p, q, params.gain[0], params.gain[1] & 7, params.ortho)
        terms[0] = t0 if params.enable[0] else zero
        terms[1] = t1 if params.enable[1] else zero

    if params.enable[2]:
        p, q = (x2, x1) if params.side[2] else (x1, x2)
        terms[2] = im5_term(p, q, params.gain[2])
    return terms


def nco_phase(word, offset, m):
    """Phase word from the absolute sub-sample index m = 2n + s."""
    return (word * (m % PHASE_MOD) + offset) % PHASE_MOD


def nco(term, phase):
    """Rotates a term by the table entry at phase >> 8."""
    addr = phase >> 8
    cos, sin = COS_TABLE[addr], SIN_TABLE[addr]
    tr, ti = term[:, 0], term[:, 1]
    return iq((sat(rnd(tr * cos - ti * sin, 15), 18), sat(rnd(tr * sin + ti * cos, 15), 18)))


def decimate(v_at):
    """Half-band decimator; v_at(j) gives v(2n + j). Returns u(n), Q1.17."""
    acc = (256 * v_at(-4) + 150 * (v_at(-5) + v_at(-3)) - 25 * (v_at(-7) + v_at(-1))
           + 3 * (v_at(-9) + v_at(1)))
    return sat(rnd(acc, 9), 18)


def fir(A, u_at):
    """est(n) = sat18(rnd(sum_t sum_k A[t,k] u_t(n-k), 17)); u_at(t, k) gives u_t(n - k)."""
    length = len(u_at(0, 0))
    acc_re = np.zeros(length, dtype=np.int64)
    acc_im = np.zeros(length, dtype=np.int64)
    for t in range(TERMS):
        for k in range(TAPS):
            ar, ai = int(A[t, k, 0]), int(A[t, k, 1])
            if ar == 0 and ai == 0:
                continue
            u = u_at(t, k)
            acc_re += ar * u[:, 0] - ai * u[:, 1]
            acc_im += ar * u[:, 1] + ai * u[:, 0]
    return sat(rnd(iq((acc_re, acc_im)), 17), 18)


def subtract(rx, est, bypass):
    r = sat(rx - est, 16)
    r[bypass] = rx[bypass]
    return r


def lms_delta(u_block, r_block, mu, c, grad_shift=8, rec_bits=30, energy_shift=18):
    """Block LMS step; u_block[t] covers n0-7 .. n0+L-1, r_block covers n0 .. n0+L-1.

    grad_shift, rec_bits and energy_shift are the specification's 8, 30 and
    18; other values are for comparison runs only. LMS_C has the scale of Es.
    """
    length = len(r_block)
    rr, ri = r_block[:, 0], r_block[:, 1]
    energy = 0
    grad = np.zeros((TERMS, TAPS, 2), dtype=np.int64)
    for t in range(TERMS):
        for k in range(TAPS):
            u = u_block[t, LMS_HISTORY - k:LMS_HISTORY - k + length]
            ur, ui = u[:, 0], u[:, 1]
            energy += int(np.sum(ur * ur + ui * ui))
            grad[t, k, 0] = np.sum(ur * rr + ui * ri)
            grad[t, k, 1] = np.sum(ur * ri - ui * rr)

    es = energy >> energy_shift
    den = min(max(es + c, 1), (1 << 24) - 1)
    rec = min((1 << rec_bits) // den, (1 << 24) - 1)
    kk = (rec * mu) >> 16
    gr = sat(rnd(grad, grad_shift), 24)
    delta = sat(rnd(gr * kk, rec_bits - grad_shift + energy_shift - 17), 24)
    return delta, {"energy": energy, "den": den, "kk": kk}


def lms_apply(A, delta):
    return sat(A + delta, 18)


# ----------------------------------------------------------------------------
# Estimator
# ----------------------------------------------------------------------------

CORDIC_STEPS = 22
EST_SOLVE_BITS = 17      # pair fit operands are cut to 18 bits signed
CORDIC_TURN_BITS = 24
CORDIC_ATAN = [math.floor(math.atan(2.0 ** -i) / (2 * math.pi) * (1 << CORDIC_TURN_BITS) + 0.5)
               for i in range(CORDIC_STEPS)]


def phase_angle(re, im):
    """Angle of (re, im) in 2^18 units per turn, by a vectoring CORDIC on integers."""
    re, im = int(re), int(im)
    magnitude = max(abs(re), abs(im))
    if magnitude == 0:
        return 0
    shift = magnitude.bit_length() - 30
    if shift >= 0:
        x, y = re >> shift, im >> shift
    else:
        x, y = re << -shift, im << -shift
    z = 0
    if x < 0:
        x, y, z = -x, -y, 1 << (CORDIC_TURN_BITS - 1)
    for i in range(CORDIC_STEPS):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + CORDIC_ATAN[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - CORDIC_ATAN[i]
    drop = CORDIC_TURN_BITS - PHASE_BITS
    return rnd(z, drop) % PHASE_MOD


def correlate(rx, u_ref, lags):
    """R(k') = sum_i rx(n0+i) conj(u_ref(n0+i-k')); u_ref rows are per lag. Exact ints."""
    rr, ri = rx[:, 0], rx[:, 1]
    ur, ui = u_ref[..., 0], u_ref[..., 1]
    re = ur @ rr + ui @ ri
    im = ur @ ri - ui @ rr
    return [(int(a), int(b)) for a, b in zip(re, im)]


def solve_shift(values, bits=EST_SOLVE_BITS):
    """Right shift that brings every value into bits + 1 bits signed (one's-complement magnitudes)."""
    magnitude = 0
    for value in values:
        magnitude |= value if value >= 0 else ~value
    return max(magnitude.bit_length() - bits, 0)


def pair_numerator(r0, r1, g01, e1):
    """E1 R0 - G01 R1 on operands cut to 18 bits, the IM3 weight of the T0, T1 least-squares fit.

    R0 and R1 are the correlations of the receive block with T0 and T1 at the peak lag, G01 =
    sum conj(T0) T1 and E1 = sum abs(T1)^2. The determinant of the 2x2 fit is real and positive,
    so the numerator has the angle of the T0 weight. None when E1 does not survive the cut.
    """
    shift = solve_shift((*r0, *r1))
    r0r, r0i, r1r, r1i = (value >> shift for value in (*r0, *r1))
    shift = solve_shift((e1, *g01))
    e1s, gr, gi = (value >> shift for value in (e1, *g01))
    if e1s == 0:
        return None
    return e1s * r0r + gi * r1i - gr * r1r, e1s * r0i - gr * r1i - gi * r1r


def normalized_peak(powers, energies):
    """Index of the largest |R|^2 / Eu, the first on a tie; 0 when every |R|^2 is zero.

    The candidate j replaces the best b when |R(j)|^2 Eu(b) > |R(b)|^2 Eu(j), exact in integers.
    """
    best = None
    for j, (power, energy) in enumerate(zip(powers, energies)):
        if best is None:
            if power > 0:
                best = j
        elif power * energies[best] > powers[best] * energy:
            best = j
    return 0 if best is None else best


def window_start(nominal, window=EST_WINDOW, depth=DEPTH, tap=EST_PEAK_TAP):
    """D0, the window centred on the new delay of the nominal, reaching DEPTH - 1 after the tap."""
    return min(max(nominal + tap - window // 2, 0), depth - window + tap)


def estimate(rx, u_ref_at, u_im5_at, n0, delay, nominal, words, offsets, lam=EST_LAMBDA,
             length=EST_LENGTH, window=EST_WINDOW, depth=DEPTH, ref_group=IM3, tap=EST_PEAK_TAP,
             u_pair_at=None):
    """Delay and phase estimate; u_ref_at(index array) returns the reference term's u.

    u_pair_at reads T1 when the reference is T0 and T1 is enabled; the IM3 phase then comes
    from the joint fit of T0 and T1 at the peak lag.
    """
    start = window_start(nominal, window, depth, tap)
    lags = np.arange(start - delay, start - delay + window)
    i = np.arange(length)
    rx_block = rx(n0 + i)
    u_rows = u_ref_at(n0 + i[None, :] - lags[:, None])
    corr = correlate(rx_block, u_rows, lags)

    powers = [a * a + b * b for a, b in corr]
    energies = [int(e) for e in np.sum(u_rows.astype(np.int64) ** 2, axis=(1, 2))]
    best = normalized_peak(powers, energies)
    k_star = int(lags[best])

    erx = int(np.sum(rx_block.astype(object) ** 2))
    u_best = u_rows[best]
    eu = int(np.sum(u_best.astype(object) ** 2))
    lock = powers[best] > 0 and powers[best] * (1 << 16) >= lam * erx * eu

    word_ref, word_im5 = words
    offset3, offset5 = offsets
    peak = corr[best]
    if u_pair_at is not None:
        u1 = u_pair_at(n0 + i - k_star)
        r1 = correlate(rx_block, u1[None, ...], [k_star])[0]
        g01 = correlate(u1, u_best[None, ...], [k_star])[0]
        e1 = int(np.sum(u1.astype(object) ** 2))
        peak = pair_numerator(peak, r1, g01, e1) or peak
    theta = phase_angle(*peak)
    result = {"lock": lock, "k": k_star, "delay": delay + k_star, "theta": theta,
              "power": powers[best], "erx": erx, "eu": eu, "offset3": offset3, "offset5": offset5}

    if ref_group == IM3:
        result["offset3"] = (offset3 + theta - 2 * word_ref * k_star) % PHASE_MOD
        if u_im5_at is not None:
            u5 = u_im5_at(n0 + i - k_star)
            theta5 = phase_angle(*correlate(rx_block, u5[None, ...], [k_star])[0])
            result["theta5"] = theta5
            result["offset5"] = (offset5 + theta5 - 2 * word_im5 * k_star) % PHASE_MOD
    else:
        result["offset5"] = (offset5 + theta - 2 * word_ref * k_star) % PHASE_MOD
    return result


# ----------------------------------------------------------------------------
# Branch state
# ----------------------------------------------------------------------------

@dataclass
class PlanParams:
    enable: list = field(default_factory=lambda: [0, 0, 0])
    side: list = field(default_factory=lambda: [0, 0, 0])
    gain: list = field(default_factory=lambda: [0, 0, 0])
    word: list = field(default_factory=lambda: [0, 0, 0])
    ortho: int = 0

    @classmethod
    def from_words(cls, words):
        params = cls()
        if len(words) > host.ORTHO_WORD:
            params.ortho = int(words[host.ORTHO_WORD]) & ((1 << host.ORTHO_BITS) - 1)
        for t, value in enumerate(words[:TERMS]):
            value = int(value)
            params.enable[t] = (value >> 31) & 1
            params.side[t] = (value >> 30) & 1
            params.gain[t] = (value >> 24) & 0xF
            params.word[t] = value & 0x3FFFF
        return params

    def reference_term(self):
        for t in range(TERMS):
            if self.enable[t]:
                return t
        return None


@dataclass
class Options:
    estimator: bool = True           # comparison only when False: ESTIMATE has no effect
    accumulator_nco: bool = False    # comparison only: phase accumulator instead of absolute index
    common_offset: bool = False      # comparison only: IM5 offset follows the IM3 estimate
    relock_phase: bool = False       # comparison only: relock results apply the measured phase
    peak_tap: int = 3                # estimator puts the correlation peak at this FIR tap
    grad_shift: int = 8              # LMS gradient rounding (other values: comparison only)
    rec_bits: int = 30               # LMS reciprocal numerator (other values: comparison only)
    energy_shift: int = 18           # LMS block energy scale (other values: comparison only)
    lam: int = EST_LAMBDA            # EST_LAMBDA after reset
    est_latency: int = EST_LATENCY
    est_retry: int = EST_RETRY


class Branch:
    """One branch of the canceller, run over a whole stimulus."""

    def __init__(self, branch, tx, rx, present, events, options=None, rx_present=None):
        self.branch = branch
        self.options = options or Options()
        self.samples = len(rx)
        length = self.samples

        # carriers zero while the branch is absent, receive while its own
        # sample is absent
        self.present = np.asarray(present, dtype=bool)
        self.rx_present = self.present if rx_present is None else np.asarray(rx_present, dtype=bool)
        self.tx = [self._input(tx[:, c], self.present) for c in range(2)]
        self.rx = self._input(rx, self.rx_present)
        self.run = _run_length(self.present)

        # datapath arrays
        self.e = [self._signal(length + PAD) for _ in range(2)]
        self.v = [self._signal(2 * length + PAD_SUB) for _ in range(TERMS)]
        self.u = [self._signal(length + PAD) for _ in range(TERMS)]
        self.est = self._signal(length)
        self.r = self._signal(length)
        self.bypass = np.zeros(length, dtype=bool)
        self.lms_ok = np.zeros(length, dtype=bool)
        self.lms_en_trace = np.zeros(length, dtype=bool)

        # reset state
        self.A = self._coefficients((TERMS, TAPS))
        self.H = self._coefficients((TERMS, TAPS))
        self.B = self._coefficients((PLANS, TERMS, TAPS))
        self.PT = np.zeros((PLANS, TERMS + 1), dtype=np.int64)
        self.plan = 0
        self.params = PlanParams()
        self.delay = 0
        self.offset = [0, 0]
        self.force = 1
        self.lms_en = 0
        self.lms_global = 0
        self.lms_mu = 0
        self.lms_c = 0
        self.lms_reset = 0
        self.nco_acc = [0, 0, 0]
        self.est_force = False
        self.est_lambda = self.options.lam

        # logs
        self.invalid_marks = []
        self.lms_regs = [(-(1 << 40), 0, 0)]
        self.lms_log = []
        self.est_log = []
        self.command_log = []
        self.write_errors = []
        self.history = []

        self.events = []
        self.event_count = 0
        self.position = 0
        self.estimator = None
        for index, order, item in events:
            self._push(index, order, item)

        # relock requests: run(n) reaching 16 again after the first time
        reached = np.flatnonzero(self.run == EST_RELOCK_RUN)
        for index in reached[1:]:
            self._push(int(index), 1, ("relock",))

        # commands that cancel a running estimate of the branch
        self.est_disturb = sorted(index for index, _, item in events if item[0] == "command"
                                  and item[1].kind in (host.DELAY, host.PHASE, host.PLAN_SELECT))
        for j in range(branch, (length + LMS_SLOT) // LMS_SLOT + 1, 4):
            apply_index = LMS_SLOT * j + LMS_APPLY
            if apply_index < length:
                self._push(apply_index, 3, ("lms", j))

    # arithmetic hooks, overridden by the floating-point twin

    def _input(self, samples, present):
        samples = np.array(samples, dtype=np.int64)
        samples[~present] = 0
        return samples

    def _signal(self, length):
        return np.zeros((length, 2), dtype=np.int64)

    def _coefficients(self, shape):
        return np.zeros(shape + (2,), dtype=np.int64)

    def _set_part(self, array, index, imag, value):
        array[index + (imag,)] = host.sign_extend(value, 18)

    # event queue

    def _push(self, index, order, item):
        heapq.heappush(self.events, (index, order, self.event_count, item))
        self.event_count += 1

    # main loop

    def simulate(self):
        self.advance(self.samples)
        return self

    def advance(self, stop):
        """Computes the samples up to stop - 1, with every event before stop."""
        stop = min(stop, self.samples)
        while self.position < stop:
            if self.events and self.events[0][0] <= self.position:
                _, _, _, item = heapq.heappop(self.events)
                self._event(self.position, item)
                continue
            next_index = min(self.events[0][0], stop) if self.events else stop
            self._segment(self.position, next_index)
            self.position = next_index

    def events_at(self, n):
        """Takes the events of index n; the samples before n are computed."""
        while self.events and self.events[0][0] <= n:
            _, _, _, item = heapq.heappop(self.events)
            self._event(n, item)

    def next_event(self):
        return self.events[0][0] if self.events else None

    def _event(self, n, item):
        kind = item[0]
        if kind == "write":
            self._register_write(n, item[1], item[2])
        elif kind == "command":
            self._command(n, item[1])
        elif kind == "lms":
            self._lms_slot(n, item[1])
        elif kind == "relock":
            if self.estimator is not None:
                self.estimator.request(self.branch, n, EST_RELOCK, self.delay)
        elif kind == "est_force":
            self.est_force = item[1]
        elif kind == "est_apply":
            self._estimate_apply(n, item[1])

    # segment of samples with constant state

    def _bypass_at(self, n):
        return (self.force == 1) | self.est_force | (self.run[n] < self.delay + BYPASS_MARGIN)

    def _segment(self, start, stop):
        n = np.arange(start, stop)

        # delay lines
        for c in range(2):
            self.e[c][PAD + start:PAD + stop] = self._delay_line(self.tx[c], self.delay, n)

        # interpolator
        x = [self._interpolate(lambda k, c=c: self.e[c][PAD + start - k:PAD + stop - k]) for c in range(2)]

        # basis and NCO
        m = np.arange(2 * start, 2 * stop)
        terms = self._basis(x[0], x[1], self.params)
        for t in range(TERMS):
            group = IM5 if t == 2 else IM3
            word = self.params.word[t]
            if self.options.accumulator_nco:
                phase = (self.nco_acc[t] + word * np.arange(len(m)) + self.offset[group]) % PHASE_MOD
                self.nco_acc[t] = (self.nco_acc[t] + word * len(m)) % PHASE_MOD
            else:
                phase = nco_phase(word, self.offset[group], m)
            self.v[t][PAD_SUB + 2 * start:PAD_SUB + 2 * stop] = self._nco(terms[t], phase)

        # half-band decimator
        for t in range(TERMS):
            self.u[t][PAD + start:PAD + stop] = self._decimate(
                lambda j, t=t: self.v[t][PAD_SUB + 2 * start + j:PAD_SUB + 2 * stop + j:2])

        # bypass rule
        bypass = self._bypass_at(n)
        self.bypass[start:stop] = bypass
        self.lms_ok[start:stop] = (~bypass & bool(self.lms_global) & bool(self.lms_en)
                                   & (not self.lms_reset))
        self.lms_en_trace[start:stop] = bool(self.lms_en)

        # FIR and subtract
        est = self._fir(self.A, lambda t, k: self.u[t][PAD + start - k:PAD + stop - k])
        self.est[start:stop] = est
        self.r[start:stop] = self._subtract(self.rx[start:stop], est, bypass)

    # block hooks

    def _delay_line(self, written, delay, n):
        return delay_line(written, delay, n)

    def _interpolate(self, e_at):
        return interpolate(e_at)

    def _basis(self, x1, x2, params):
        return basis(x1, x2, params)

    def _nco(self, term, phase):
        return nco(term, phase)

    def _decimate(self, v_at):
        return decimate(v_at)

    def _fir(self, A, u_at):
        return fir(A, u_at)

    def _subtract(self, rx, est, bypass):
        return subtract(rx, est, bypass)

    def _lms_delta(self, u_block, r_block, mu, c):
        return lms_delta(u_block, r_block, mu, c, self.options.grad_shift, self.options.rec_bits,
                         self.options.energy_shift)

    def _lms_apply(self, A, delta):
        return lms_apply(A, delta)

    # register writes

    def _register_write(self, n, addr, data):
        kind, branch, fields = host.decode_address(addr)
        if kind == "lms_read_only":
            self.write_errors.append((n, addr))
            return
        if kind == "global":
            if addr == host.REG_RESET_CTRL:
                self.lms_reset = 1 if data & host.RESET_LMS else 0
            elif addr == host.REG_EST_LAMBDA:
                self.est_lambda = data & 0xFFFF
            return
        if branch != self.branch:
            return
        if kind == "shadow":
            term, tap, imag = fields
            self._set_part(self.H, (term, tap), imag, data)
        elif kind == "plan_table":
            plan, term = fields
            self.PT[plan, term] = data & 0xFFFFFFFF
        elif kind == "bank":
            plan, term, tap, imag = fields
            if plan == self.plan:
                self.write_errors.append((n, addr))
            else:
                self._set_part(self.B, (plan, term, tap), imag, data)

    # staged commands

    def _command(self, n, cmd):
        self.command_log.append((n, cmd))
        if cmd.kind in host.LMS_INVALIDATING:
            self.invalid_marks.append(n)

        if cmd.kind == host.PLAN_SELECT:
            self.B[self.plan] = self.A
            self.plan = cmd.plan
            self.A = self.B[self.plan].copy()
            self.params = PlanParams.from_words(self.PT[self.plan])
        elif cmd.kind == host.COMMIT:
            self.A = self.H.copy()
        elif cmd.kind == host.DELAY:
            self.delay = _delay_value(cmd.data0)
        elif cmd.kind == host.PHASE:
            self.offset = [cmd.data0 & (PHASE_MOD - 1), cmd.data1 & (PHASE_MOD - 1)]
        elif cmd.kind == host.BYPASS:
            self.force = cmd.data0 & 1
        elif cmd.kind == host.LMS_EN:
            self.lms_en = cmd.data0 & 1
        elif cmd.kind == host.LMS_MU:
            self.lms_mu = cmd.data0 & 0xFFFF
            self.lms_regs.append((n, self.lms_mu, self.lms_c))
        elif cmd.kind == host.LMS_C:
            self.lms_c = cmd.data0 & 0xFFFFF
            self.lms_regs.append((n, self.lms_mu, self.lms_c))
        elif cmd.kind == host.LMS_CTRL:
            self.lms_global = cmd.data0 & 1
        elif cmd.kind == host.ESTIMATE and self.estimator is not None:
            self.estimator.request(self.branch, n, EST_HOST, _delay_value(cmd.data0))
        self.history.append((n, self.delay, tuple(self.offset), self.plan))

    # block LMS

    def _lms_slot(self, n, slot):
        n0 = LMS_SLOT * slot
        first = n0 - LMS_HISTORY
        entry = {"slot": slot, "index": n, "valid": False}
        self.lms_log.append(entry)
        if first < 0:
            return

        ok_now = (not self._bypass_at(n)) and self.lms_global and self.lms_en and not self.lms_reset
        marks = any(first <= mark <= n for mark in self.invalid_marks)
        valid = bool(ok_now) and bool(np.all(self.lms_ok[first:n])) and not marks
        entry["valid"] = valid
        if not valid:
            return

        mu, c = self._lms_registers(first)
        u_block = np.stack([self.u[t][PAD + first:PAD + n0 + LMS_BLOCK] for t in range(TERMS)])
        r_block = self.r[n0:n0 + LMS_BLOCK]
        delta, info = self._lms_delta(u_block, r_block, mu, c)
        self.A = self._lms_apply(self.A, delta)
        entry.update(info)

    def _lms_registers(self, n):
        """LMS_MU and LMS_C in effect at sample n, the block's first history sample."""
        mu, c = 0, 0
        for index, value_mu, value_c in self.lms_regs:
            if index <= n:
                mu, c = value_mu, value_c
        return mu, c

    # estimator: the shared Estimator grants, this branch measures and applies

    def estimate_request(self, grant, nominal):
        """What a grant at this index measures: delay, offsets, plan and lambda in force now."""
        return {"grant": grant, "n0": grant + DEPTH + self.options.peak_tap, "nominal": nominal, "delay": self.delay,
                "offset": tuple(self.offset), "params": self.params,
                "reference": self.params.reference_term(), "lambda": self.est_lambda}

    def estimate_result(self, request, measured_phase=True):
        """Correlation of the captured block; "applied" holds the new delay and offsets on lock.

        Without measured_phase (relock requests) the offsets take the NCO ramp over the delay
        change only.
        """
        params = request["params"]
        reference = request["reference"]
        ref_group = IM5 if reference == 2 else IM3
        im5_at = None
        if ref_group == IM3 and params.enable[2]:
            im5_at = self._u_reader(2)
        result = self._estimate(request, reference, ref_group, im5_at, params)
        result["reference"] = reference
        if result["lock"]:
            shift = self.options.peak_tap
            word3 = params.word[reference] if ref_group == IM3 else params.word[0]
            new_delay = min(max(result["delay"] - shift, 0), DEPTH - 1)
            offset3, offset5 = result["offset3"], result["offset5"]
            applied = new_delay - result["delay"]
            if ref_group == IM3:
                offset3 = (offset3 - 2 * word3 * applied) % PHASE_MOD
            if ref_group == IM5 or params.enable[2]:
                offset5 = (offset5 - 2 * params.word[2] * applied) % PHASE_MOD
            if self.options.common_offset and ref_group == IM3:
                change = (offset3 - request["offset"][0]) % PHASE_MOD
                offset5 = (request["offset"][1] + change) % PHASE_MOD
            if not measured_phase:
                step = new_delay - request["delay"]
                offset3, offset5 = request["offset"]
                if ref_group == IM3:
                    offset3 = (offset3 - 2 * word3 * step) % PHASE_MOD
                if params.enable[2]:
                    offset5 = (offset5 - 2 * params.word[2] * step) % PHASE_MOD
            result["applied"] = (new_delay, offset3, offset5)
        return result

    def _estimate_apply(self, n, applied):
        self.delay, offset3, offset5 = applied
        self.offset = [offset3, offset5]
        self.invalid_marks.append(n)
        self.history.append((n, self.delay, tuple(self.offset), self.plan))

    def estimate_cancel_index(self, grant, result_index):
        """First index in (grant, result_index] with a DELAY, PHASE or PLAN_SELECT, or absent."""
        candidates = [i for i in self.est_disturb if grant < i <= result_index]
        stop = min(result_index + 1, self.samples)
        absent = np.flatnonzero(~self.present[grant + 1:stop])
        if len(absent):
            candidates.append(grant + 1 + int(absent[0]))
        return min(candidates) if candidates else None

    def _u_reader(self, term):
        array = self.u[term]

        def read(index):
            index = np.asarray(index)
            out = np.zeros(index.shape + array.shape[1:], dtype=array.dtype)
            valid = index >= 0
            out[valid] = array[PAD + index[valid]]
            return out
        return read

    def _pair_reader(self, reference, params):
        return self._u_reader(1) if reference == 0 and params.enable[1] else None

    def _estimate(self, request, reference, ref_group, im5_at, params):
        return estimate(lambda index: self.rx[index], self._u_reader(reference), im5_at,
                        request["n0"], request["delay"], request["nominal"],
                        (params.word[reference], params.word[2]), request["offset"],
                        lam=request["lambda"], ref_group=ref_group, tap=self.options.peak_tap,
                        u_pair_at=self._pair_reader(reference, params))


# ----------------------------------------------------------------------------
# Shared estimator
# ----------------------------------------------------------------------------

class Estimator:
    """Requests, grants and results of the one estimator of the four branches."""

    def __init__(self, models, options=None):
        self.options = options or Options()
        self.models = {model.branch: model for model in models}
        self.pending = {}          # branch -> request
        self.raised = []           # requests raised at the current index
        self.retry = {}            # branch -> (index, nominal)
        self.running = None
        self.last_grant = 3
        self.log = []
        self.dropped = {b: 0 for b in self.models}
        for model in models:
            model.estimator = self

    def request(self, branch, n, source, nominal, measured_phase=None):
        """A host request and its retries apply the measured phase, a relock request and its retries not."""
        if measured_phase is None:
            measured_phase = source == EST_HOST or (source == EST_RELOCK and self.options.relock_phase)
        self.raised.append({"branch": branch, "raised": n, "source": source, "nominal": nominal,
                            "measured_phase": measured_phase})

    def wakeup(self, n):
        """Next index after n at which the estimator acts by itself."""
        times = [retry[0] for retry in self.retry.values()]
        if self.running is not None:
            times.append(self.running["end"])
        elif self.pending:
            times.append(n + 1)
        times = [t for t in times if t > n]
        return min(times) if times else None

    def prepare(self, n):
        """A result due at n is measured and handed to its branch before the branch's events at n."""
        job = self.running
        if job is None or job["end"] != n or job["cancelled"]:
            return
        model = self.models[job["branch"]]
        result = model.estimate_result(job["request"], job["item"]["measured_phase"])
        job["result"] = result
        if result["lock"]:
            model._push(n, -1, ("est_apply", result["applied"]))

    def step(self, n):
        """Steps 2 to 4 of an index: end, requests, grant."""
        job = self.running
        if job is not None and job["end"] == n:
            self._end(n, job)

        for branch, (index, nominal, measured_phase) in list(self.retry.items()):
            if index == n:
                del self.retry[branch]
                self.request(branch, n, EST_RETRY_SOURCE, nominal, measured_phase)

        chosen = {}
        for item in self.raised:
            best = chosen.get(item["branch"])
            if best is None or item["source"] < best["source"]:
                chosen[item["branch"]] = item
        self.raised = []
        for branch in sorted(chosen):
            item = chosen[branch]
            busy = self.running is not None and self.running["branch"] == branch
            if branch in self.pending or busy:
                self.dropped[branch] += 1
                self.log.append(dict(item, outcome="dropped"))
                continue
            self.pending[branch] = item
            self.retry.pop(branch, None)
            if item["source"] == EST_HOST:
                self.models[branch]._push(n + 1, 0, ("est_force", True))

        if self.running is None and self.pending:
            order = [(self.last_grant + step) % 4 for step in range(1, 5)]
            self._grant(n, next(b for b in order if b in self.pending))

    def _grant(self, n, branch):
        item = self.pending.pop(branch)
        self.last_grant = branch
        model = self.models[branch]
        request = model.estimate_request(n, item["nominal"])
        job = {"branch": branch, "item": item, "request": request, "grant": n,
               "result_index": n + self.options.est_latency, "cancelled": False}
        if request["reference"] is None:
            job["end"] = n
            self._end(n, job, EST_REFUSED)
            return
        cancel = model.estimate_cancel_index(n, job["result_index"])
        job["cancelled"] = cancel is not None
        job["end"] = cancel if cancel is not None else job["result_index"]
        self.running = job

    def _end(self, n, job, outcome=None):
        model = self.models[job["branch"]]
        result = job.get("result", {})
        if outcome is None:
            if job["cancelled"]:
                outcome = EST_CANCELLED
            else:
                outcome = EST_APPLIED if result.get("lock") else EST_NO_LOCK
        entry = dict(result)
        entry.update({"branch": job["branch"], "source": job["item"]["source"],
                      "raised": job["item"]["raised"], "grant": job["grant"], "n0": job["request"]["n0"],
                      "nominal": job["item"]["nominal"], "result_index": n, "outcome": outcome,
                      "refused": outcome == EST_REFUSED})
        model.est_log.append(entry)
        self.log.append(entry)
        self.running = None
        if job["item"]["source"] == EST_HOST:
            model._push(n + 1, 0, ("est_force", False))
        if outcome == EST_NO_LOCK:
            self.retry[job["branch"]] = (n + self.options.est_retry, job["item"]["nominal"],
                                         job["item"]["measured_phase"])


def run_branches(models, options=None):
    """Runs the branches side by side, sharing one estimator, or each alone without it."""
    options = options or Options()
    if not options.estimator:
        for model in models:
            model.simulate()
        return None
    estimator = Estimator(models, options)
    samples = min(model.samples for model in models)
    n = 0
    while n < samples:
        for model in models:
            model.advance(n)
        estimator.prepare(n)
        for model in models:
            model.events_at(n)
        estimator.step(n)
        times = [t for t in (model.next_event() for model in models) if t is not None]
        wake = estimator.wakeup(n)
        if wake is not None:
            times.append(wake)
        n = max(n + 1, min(times)) if times else samples
    for model in models:
        model.advance(samples)
    return estimator


def _delay_value(data):
    """DATA0 of a DELAY or ESTIMATE command, a 32-bit value clipped to DEPTH - 1."""
    return min(data & 0xFFFFFFFF, DEPTH - 1)


def _run_length(present):
    """Consecutive present samples ending at each index."""
    present = np.asarray(present, dtype=bool)
    index = np.arange(len(present))
    last_absent = np.where(present, -1, index)
    last_absent = np.maximum.accumulate(last_absent)
    return index - last_absent


# ----------------------------------------------------------------------------
# Whole canceller
# ----------------------------------------------------------------------------

@dataclass
class Stimulus:
    tx: np.ndarray           # (N, 4, 2, 2) int: sample, branch, carrier, re/im
    rx: np.ndarray           # (N, 4, 2) int
    present: np.ndarray = None   # (N, 3) bool: TXA, TXB, RX

    def presence(self):
        if self.present is None:
            return np.ones((len(self.rx), 3), dtype=bool)
        return np.asarray(self.present, dtype=bool)


@dataclass
class Setup:
    writes: list = field(default_factory=list)      # (index, addr, data)
    commands: list = field(default_factory=list)    # host.Command, applied index, in log order

    def write(self, index, addr, data):
        self.writes.append((index, addr, data))

    def command(self, index, kind, branch, plan=0, data0=0, data1=0, seq=0):
        self.commands.append(host.Command(index, kind, branch, plan, data0, data1, seq))


def branch_events(setup, branch):
    events = []
    for index, addr, data in setup.writes:
        events.append((index, 0, ("write", addr, data)))
    for cmd in setup.commands:
        if cmd.branch == branch or host.is_global(cmd.kind):
            events.append((cmd.index, 1, ("command", cmd)))
    return events


def branch_presence(present, branch):
    tx_group = 0 if branch < 2 else 1
    return present[:, tx_group] & present[:, 2]


def run(stimulus, setup, options=None, branches=range(4), model=Branch):
    """Runs every branch; returns the residual (N, 4, 2) and the branch objects."""
    present = stimulus.presence()
    residual = np.zeros(stimulus.rx.shape, dtype=np.int64)
    results = {b: model(b, stimulus.tx[:, b], stimulus.rx[:, b], branch_presence(present, b),
                        branch_events(setup, b), options, rx_present=present[:, 2]) for b in branches}
    run_branches(list(results.values()), options)
    for b, branch in results.items():
        residual[:, b] = branch.r
    return residual, results
