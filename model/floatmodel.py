# ----------------------------------------------------------------------------
# floatmodel.py : floating-point twin of the canceller model
# ----------------------------------------------------------------------------

import numpy as np

from model import fixed, host

# Values keep the integer scales of the bit-exact model (X in 2^15 units, T, v
# and u in 2^17 units, A in 2^15 units), so coefficients of the two models can
# be compared directly. Nothing is rounded or saturated.


def interpolate(e_at):
    even = e_at(3)
    odd = (150 * (e_at(3) + e_at(2)) - 25 * (e_at(4) + e_at(1)) + 3 * (e_at(5) + e_at(0))) / 256
    out = np.empty(2 * len(even), dtype=complex)
    out[0::2] = even
    out[1::2] = odd
    return out


def im3_terms(p, q, g0, g1, ortho=0):
    s1 = p * p / 2 ** 13
    t0 = s1 * np.conj(q) / 2 ** (15 - g0)
    mm = (2 * np.abs(p) ** 2 + 3 * np.abs(q) ** 2) / 2 ** 16 - ortho
    t1 = t0 * mm / 2 ** (14 - g1)
    return t0, t1


def im5_term(p, q, g2):
    s1 = p * p / 2 ** 13
    s3 = s1 * p / 2 ** 15
    s2c = np.conj(q) ** 2 / 2 ** 13
    return s3 * s2c / 2 ** (17 - g2)


def basis(x1, x2, params):
    zero = np.zeros(len(x1), dtype=complex)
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


def nco(term, phase):
    return term * np.exp(2j * np.pi * phase / fixed.PHASE_MOD)


def decimate(v_at):
    return (256 * v_at(-4) + 150 * (v_at(-5) + v_at(-3)) - 25 * (v_at(-7) + v_at(-1))
            + 3 * (v_at(-9) + v_at(1))) / 512


def fir(A, u_at):
    acc = np.zeros(len(u_at(0, 0)), dtype=complex)
    for t in range(fixed.TERMS):
        for k in range(fixed.TAPS):
            if A[t, k] != 0:
                acc += A[t, k] * u_at(t, k)
    return acc / 2 ** 17


def subtract(rx, est, bypass):
    r = rx - est
    r[bypass] = rx[bypass]
    return r


def lms_delta(u_block, r_block, mu, c, energy_shift=18):
    length = len(r_block)
    energy = 0.0
    grad = np.zeros((fixed.TERMS, fixed.TAPS), dtype=complex)
    for t in range(fixed.TERMS):
        for k in range(fixed.TAPS):
            u = u_block[t, fixed.LMS_HISTORY - k:fixed.LMS_HISTORY - k + length]
            energy += float(np.sum(np.abs(u) ** 2))
            grad[t, k] = np.sum(np.conj(u) * r_block)
    delta = (mu / 2 ** 16) * grad * 2 ** 17 / (energy + c * 2 ** energy_shift)
    return delta, {"energy": energy}


def estimate(rx, u_ref_at, u_im5_at, n0, delay, nominal, words, offsets, lam=fixed.EST_LAMBDA,
             length=fixed.EST_LENGTH, window=fixed.EST_WINDOW, depth=fixed.DEPTH, ref_group=fixed.IM3,
             tap=fixed.EST_PEAK_TAP, u_pair_at=None):
    start = fixed.window_start(nominal, window, depth, tap)
    lags = np.arange(start - delay, start - delay + window)
    i = np.arange(length)
    rx_block = rx(n0 + i)
    u_rows = u_ref_at(n0 + i[None, :] - lags[:, None])
    corr = np.conj(u_rows) @ rx_block
    powers = np.abs(corr) ** 2
    energies = np.sum(np.abs(u_rows) ** 2, axis=1)
    normalized = np.divide(powers, energies, out=np.zeros_like(powers), where=energies > 0)
    best = int(np.argmax(normalized))
    k_star = int(lags[best])
    erx = float(np.sum(np.abs(rx_block) ** 2))
    eu = float(np.sum(np.abs(u_rows[best]) ** 2))
    lock = powers[best] > 0 and powers[best] * 2 ** 16 >= lam * erx * eu

    def angle(value):
        return (np.angle(value) / (2 * np.pi) * fixed.PHASE_MOD) % fixed.PHASE_MOD

    word_ref, word_im5 = words
    offset3, offset5 = offsets
    peak = corr[best]
    if u_pair_at is not None:
        u1 = u_pair_at(n0 + i - k_star)
        e1 = float(np.sum(np.abs(u1) ** 2))
        if e1 > 0:
            peak = e1 * peak - np.sum(np.conj(u_rows[best]) * u1) * np.sum(np.conj(u1) * rx_block)
    theta = angle(peak)
    result = {"lock": bool(lock), "k": k_star, "delay": delay + k_star, "theta": theta,
              "offset3": offset3, "offset5": offset5}
    if ref_group == fixed.IM3:
        result["offset3"] = (offset3 + theta - 2 * word_ref * k_star) % fixed.PHASE_MOD
        if u_im5_at is not None:
            theta5 = angle(np.sum(rx_block * np.conj(u_im5_at(n0 + i - k_star))))
            result["offset5"] = (offset5 + theta5 - 2 * word_im5 * k_star) % fixed.PHASE_MOD
    else:
        result["offset5"] = (offset5 + theta - 2 * word_ref * k_star) % fixed.PHASE_MOD
    return result


class FloatBranch(fixed.Branch):
    """Same structure, schedule and control as the bit-exact branch."""

    def _input(self, samples, present):
        samples = np.array(samples, dtype=np.int64)
        samples[~present] = 0
        return samples[:, 0] + 1j * samples[:, 1]

    def _signal(self, length):
        return np.zeros(length, dtype=complex)

    def _coefficients(self, shape):
        return np.zeros(shape, dtype=complex)

    def _set_part(self, array, index, imag, value):
        value = host.sign_extend(value, 18)
        if imag:
            array[index] = array[index].real + 1j * value
        else:
            array[index] = value + 1j * array[index].imag

    def _delay_line(self, written, delay, n):
        source = n - delay
        out = np.zeros(len(n), dtype=complex)
        valid = source >= 0
        out[valid] = written[source[valid]]
        return out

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
        return lms_delta(u_block, r_block, mu, c, self.options.energy_shift)

    def _lms_apply(self, A, delta):
        return A + delta

    def _estimate(self, request, reference, ref_group, im5_at, params):
        return estimate(lambda index: self.rx[index], self._u_reader(reference), im5_at,
                        request["n0"], request["delay"], request["nominal"],
                        (params.word[reference], params.word[2]), request["offset"],
                        lam=request["lambda"], ref_group=ref_group, tap=self.options.peak_tap,
                        u_pair_at=self._pair_reader(reference, params))


def run(stimulus, setup, options=None, branches=range(4)):
    """Float twin of fixed.run."""
    present = stimulus.presence()
    residual = np.zeros(stimulus.rx.shape[:2], dtype=complex)
    results = {}
    for b in branches:
        branch = FloatBranch(b, stimulus.tx[:, b], stimulus.rx[:, b], fixed.branch_presence(present, b),
                             fixed.branch_events(setup, b), options, rx_present=present[:, 2])
        results[b] = branch
    fixed.run_branches(list(results.values()), options)
    for b, branch in results.items():
        residual[:, b] = branch.r
    return residual, results
