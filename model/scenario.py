# ----------------------------------------------------------------------------
# scenario.py : synthetic carriers, PIM channel and host setups
# ----------------------------------------------------------------------------

import math
from dataclasses import dataclass, field

import numpy as np

from model import fixed, host

# ----------------------------------------------------------------------------
# Rates and levels
# ----------------------------------------------------------------------------

SAMPLE_RATE = 30.72e6
OVERSAMPLE = 8                          # PIM is formed at 245.76 MS/s
RASTER = 15e3
NCO_LSB = 2 * SAMPLE_RATE / fixed.PHASE_MOD     # 234.375 Hz
FULL_SCALE = 1 << 15

CARRIER_RMS = 0.15                      # per carrier, -16.5 dBFS
CARRIER_PEAK = 0.6                      # magnitude clip, 12 dB above rms
PIM_RMS = 10 ** (-40 / 20)              # receive PIM, -40 dBFS
NOISE_RMS = 10 ** (-80 / 20)            # receive noise, -80 dBFS
CHANNEL_HALF = 9e6                      # measured receive channel, +-9 MHz
RX_PASS = 10e6                          # receive filter, flat to 10 MHz
RX_STOP = 12.5e6                        # and zero from 12.5 MHz

UPPER, LOWER = 0, 1


# ----------------------------------------------------------------------------
# Frequency plans
# ----------------------------------------------------------------------------

@dataclass
class FrequencyPlan:
    name: str
    f1: float                   # carrier 1, relative to the composite centre
    f2: float
    f_rx: float                 # receive channel centre
    bandwidth: float            # occupied bandwidth of each carrier
    enable: tuple               # T0, T1, T2
    side: tuple = (UPPER, UPPER, UPPER)
    word_shift: tuple = (0, 0, 0)   # test plans only: NCO words moved off the spur

    def spur(self, term):
        f_p, f_q = (self.f1, self.f2) if self.side[term] == UPPER else (self.f2, self.f1)
        if term == 2:
            return 3 * f_p - 2 * f_q
        return 2 * f_p - f_q

    def words(self):
        words = []
        for t in range(3):
            steps = (self.spur(t) - self.f_rx) / NCO_LSB
            if abs(steps - round(steps)) > 1e-6:
                raise ValueError("%s: T%d frequency is not on the NCO grid" % (self.name, t))
            words.append((int(round(steps)) + self.word_shift[t]) % fixed.PHASE_MOD)
        return words

    def check_raster(self):
        for value in (self.f1, self.f2, self.f_rx):
            if abs(value / RASTER - round(value / RASTER)) > 1e-9:
                raise ValueError("%s: %.0f Hz is off the 15 kHz raster" % (self.name, value))


PLANS = {
    # IM3 upper in the receive channel, 1.5 MHz below its centre
    "im3": FrequencyPlan("im3", 17.1e6, -17.1e6, 52.8e6, 2.7e6, (1, 1, 0)),
    # IM5 upper in the receive channel, 1.2 MHz above its centre
    "im5": FrequencyPlan("im5", 17.1e6, -17.1e6, 84.3e6, 2.7e6, (0, 0, 1)),
    # carriers 9.99 MHz apart, IM3 and IM5 both in the channel
    "im3im5": FrequencyPlan("im3im5", 4.995e6, -4.995e6, 19.98e6, 1.8e6, (1, 1, 1)),
    # datapath test: three different NCO words (T1 moved 480 kHz off its spur)
    "three_nco": FrequencyPlan("three_nco", 4.995e6, -4.995e6, 19.98e6, 1.8e6, (1, 1, 1),
                               word_shift=(0, 2048, 0)),
    # IM3 plan with the receive channel 960 kHz lower (word + 4096)
    "im3_shifted": FrequencyPlan("im3_shifted", 17.1e6, -17.1e6, 51.84e6, 2.7e6, (1, 1, 0)),
}


def spur_band(plan, term):
    """In-channel frequency range of a term's spur (Hz, receive baseband)."""
    centre = plan.spur(term) - plan.f_rx
    order = 5 if term == 2 else 3
    half = order * plan.bandwidth / 2
    return max(centre - half, -CHANNEL_HALF), min(centre + half, CHANNEL_HALF)


# ----------------------------------------------------------------------------
# Carriers
# ----------------------------------------------------------------------------

def _spectrum_mask(length, rate, pass_edge, stop_edge):
    freq = np.fft.fftfreq(length, 1 / rate)
    mask = np.zeros(length)
    a = np.abs(freq)
    mask[a <= pass_edge] = 1.0
    edge = (a > pass_edge) & (a < stop_edge)
    mask[edge] = 0.5 * (1 + np.cos(np.pi * (a[edge] - pass_edge) / (stop_edge - pass_edge)))
    return mask


def quantize(signal):
    """Full-scale complex signal to 16-bit IQ ints, round half up and saturate."""
    re = np.floor(signal.real * FULL_SCALE + 0.5)
    im = np.floor(signal.imag * FULL_SCALE + 0.5)
    return fixed.iq((np.clip(re, -FULL_SCALE, FULL_SCALE - 1), np.clip(im, -FULL_SCALE, FULL_SCALE - 1)))


def carrier(rng, samples, bandwidth):
    """Band-limited complex Gaussian carrier at 30.72 MS/s, clipped, as 16-bit IQ."""
    noise = rng.normal(size=samples) + 1j * rng.normal(size=samples)
    mask = _spectrum_mask(samples, SAMPLE_RATE, 0.45 * bandwidth, 0.5 * bandwidth)
    shaped = np.fft.ifft(np.fft.fft(noise) * mask)
    shaped *= CARRIER_RMS / np.sqrt(np.mean(np.abs(shaped) ** 2))
    magnitude = np.abs(shaped)
    over = magnitude > CARRIER_PEAK
    shaped[over] *= CARRIER_PEAK / magnitude[over]
    return quantize(shaped)


def to_complex(samples):
    samples = np.asarray(samples)
    return (samples[..., 0] + 1j * samples[..., 1]) / FULL_SCALE


def upsample(signal, factor):
    """Band-limited interpolation by FFT zero padding."""
    length = len(signal)
    spectrum = np.fft.fft(signal)
    half = length // 2
    padded = np.zeros(length * factor, dtype=complex)
    padded[:half] = spectrum[:half]
    padded[-(length - half):] = spectrum[half:]
    return np.fft.ifft(padded) * factor


# ----------------------------------------------------------------------------
# PIM source and receive channel
# ----------------------------------------------------------------------------

@dataclass
class PimSource:
    """Parallel Hammerstein source of orders 3 and 5 with drifting coefficients."""
    taps3: tuple = ((0, 1.0), (8, 0.25 * np.exp(0.8j)), (16, 0.08 * np.exp(-1.9j)))
    taps5: tuple = ((0, 1.0 * np.exp(0.6j)), (8, 0.3 * np.exp(-0.4j)))
    order5: float = 1.0             # order-5 weight relative to order 3
    drift_gain: float = 0.10        # relative amplitude drift
    drift_phase: float = 0.25       # phase drift, rad
    drift_period: float = 262144    # samples at 30.72 MS/s
    delay: int = 8 * 200 + 3        # passive delay, 245.76 MS/s samples (200 3/8 samples)
    phase: float = 2.1              # passive path phase, rad
    delay_step_at: int = -1         # index where the path becomes longer
    delay_step: int = 0             # extra delay after that index, 245.76 MS/s samples
    level_step_at: int = -1         # index where both carriers change level
    level_step_db: float = 0.0
    pim_rms: float = PIM_RMS
    noise_rms: float = NOISE_RMS
    seed: int = 1


def _drift(samples_high, source, rng):
    t = np.arange(samples_high) / OVERSAMPLE
    start = rng.uniform(0, 2 * np.pi, size=4)
    gains = []
    for order in range(2):
        period = source.drift_period * (1.0 + 0.37 * order)
        amplitude = 1 + source.drift_gain * np.sin(2 * np.pi * t / period + start[2 * order])
        angle = source.drift_phase * np.sin(2 * np.pi * t / (1.21 * period) + start[2 * order + 1])
        gains.append(amplitude * np.exp(1j * angle))
    return gains


def _shift(signal, delay):
    out = np.zeros_like(signal)
    if delay < len(signal):
        out[delay:] = signal[:len(signal) - delay]
    return out


def _memory(signal, taps):
    out = np.zeros_like(signal)
    for delay, weight in taps:
        out += weight * _shift(signal, delay)
    return out


def pim(composite, source, rng):
    """y = f3 * |x|^2 x + f5 * |x|^4 x with slowly drifting f3, f5."""
    power = np.abs(composite) ** 2
    gain3, gain5 = _drift(len(composite), source, rng)
    order3 = _memory(power * composite, source.taps3) * gain3
    order5 = _memory(power * power * composite, source.taps5) * gain5
    return order3 + source.order5 * order5


def receive(signal_high, f_rx):
    """Receive channel at f_rx: shift to baseband, filter, decimate to 30.72 MS/s."""
    rate = SAMPLE_RATE * OVERSAMPLE
    t = np.arange(len(signal_high)) / rate
    shifted = signal_high * np.exp(-2j * np.pi * f_rx * t)
    # zero padding keeps the end of the record from wrapping onto its start
    padded = np.concatenate([shifted, np.zeros(8192, dtype=complex)])
    mask = _spectrum_mask(len(padded), rate, RX_PASS, RX_STOP)
    filtered = np.fft.ifft(np.fft.fft(padded) * mask)[:len(shifted)]
    return filtered[::OVERSAMPLE]


@dataclass
class BranchSignals:
    tx: np.ndarray              # (N, 2, 2) int
    rx: np.ndarray              # (N, 2) int
    pim: np.ndarray             # (N,) complex, in-channel PIM without noise
    noise: np.ndarray           # (N,) complex, rx - pim before quantization


def branch_signals(plan, source, samples):
    """Carriers, PIM through the passive path and the receive channel."""
    rng = np.random.default_rng(source.seed)
    tx1 = carrier(rng, samples, plan.bandwidth)
    tx2 = carrier(rng, samples, plan.bandwidth)
    if source.level_step_at >= 0:
        gain = 10 ** (source.level_step_db / 20)
        for tx in (tx1, tx2):
            tx[source.level_step_at:] = quantize(to_complex(tx[source.level_step_at:]) * gain)

    # composite at 245.76 MS/s
    rate = SAMPLE_RATE * OVERSAMPLE
    t = np.arange(samples * OVERSAMPLE) / rate
    composite = (upsample(to_complex(tx1), OVERSAMPLE) * np.exp(2j * np.pi * plan.f1 * t)
                 + upsample(to_complex(tx2), OVERSAMPLE) * np.exp(2j * np.pi * plan.f2 * t))

    # passive path, with an optional step in its length
    y = pim(composite, source, rng) * np.exp(1j * source.phase)
    delayed = _shift(y, source.delay)
    if source.delay_step_at >= 0:
        later = _shift(y, source.delay + source.delay_step)
        cut = source.delay_step_at * OVERSAMPLE
        delayed[cut:] = later[cut:]

    # receive channel and levels
    pim_rx = receive(delayed, plan.f_rx)
    settled = pim_rx[source.delay // OVERSAMPLE + 64:]
    pim_rx *= source.pim_rms / np.sqrt(np.mean(np.abs(settled) ** 2))
    noise = source.noise_rms / np.sqrt(2) * (rng.normal(size=samples) + 1j * rng.normal(size=samples))
    rx = quantize(pim_rx + noise)
    tx = np.stack([tx1, tx2], axis=1)
    return BranchSignals(tx, rx, pim_rx, noise)


# ----------------------------------------------------------------------------
# Gains
# ----------------------------------------------------------------------------

def _interpolated(samples):
    """Carrier at 61.44 MS/s through the datapath's interpolator, full-scale units."""
    e = np.concatenate([np.zeros(5, dtype=complex), to_complex(samples)])
    odd = (150 * (e[2:-3] + e[3:-2]) - 25 * (e[1:-4] + e[4:-1]) + 3 * (e[:-5] + e[5:])) / 256
    out = np.empty(2 * len(odd), dtype=complex)
    out[0::2] = e[2:-3]
    out[1::2] = odd
    return out


ORTHO_SAMPLES = 65536    # carrier samples the host takes rho from


def choose_ortho(tx, plan, samples=ORTHO_SAMPLES):
    """Orthogonalization constant R of T1 (UQ3.14) from the first carrier samples.

    rho = <T1, T0> / <T0, T0> is real because T1 is T0 times the real
    envelope factor, so R is the mean of 2|p|^2 + 3|q|^2 weighted by |T0|^2.
    For complex Gaussian carriers of powers P1 and P2 it is 6 (P1 + P2).
    """
    if not plan.enable[1]:
        return 0
    x1, x2 = _interpolated(tx[:samples, 0]), _interpolated(tx[:samples, 1])
    p, q = (x1, x2) if plan.side[0] == UPPER else (x2, x1)
    weight = np.abs(p * p * np.conj(q)) ** 2
    envelope = 2 * np.abs(p) ** 2 + 3 * np.abs(q) ** 2
    rho = np.sum(weight * envelope) / np.sum(weight)
    return int(min(max(math.floor(rho * (1 << 14) + 0.5), 0), (1 << host.ORTHO_BITS) - 1))


def choose_gains(tx, plan, headroom=0.8, ortho=0):
    """Largest g0, g1, g2 that keep every term magnitude below the headroom.

    The terms are heavy-tailed (T2 is a fifth power), and a clipped peak costs
    far more than the few bits lost by sizing on the largest value, so the
    gains are set from the maximum over the interpolated sub-samples (peaks
    between samples are larger), not from a quantile. The magnitude is used
    because the NCO rotates the I/Q components into each other.
    """
    x1, x2 = _interpolated(tx[:, 0]), _interpolated(tx[:, 1])

    def shift_for(values, low, high):
        return int(min(max(math.floor(math.log2(headroom / np.max(np.abs(values)))), low), high))

    gains = [0, 0, 0]
    p, q = (x1, x2) if plan.side[0] == UPPER else (x2, x1)
    t0 = p * p * np.conj(q)
    gains[0] = shift_for(t0, 0, 15)
    t1 = t0 * (2 * np.abs(p) ** 2 + 3 * np.abs(q) ** 2 - ortho / (1 << 14)) * 2.0 ** gains[0]
    gains[1] = shift_for(t1, 0, 7)
    p, q = (x1, x2) if plan.side[2] == UPPER else (x2, x1)
    gains[2] = shift_for(p ** 3 * np.conj(q) ** 2, 0, 15)
    return gains


def plan_words(plan, gains, ortho=0):
    words = plan.words()
    return ([host.plan_word(plan.enable[t], plan.side[t], gains[t], words[t]) for t in range(3)]
            + [host.ortho_word(ortho)])


def plan_settings(tx, plan, orthogonal=True):
    """Gains and R of a plan for the branch's carriers; R = 0 leaves T1 plain."""
    ortho = choose_ortho(tx, plan) if orthogonal else 0
    return choose_gains(tx, plan, ortho=ortho), ortho


# ----------------------------------------------------------------------------
# Scenario: four branches and a host setup
# ----------------------------------------------------------------------------

LMS_MU = 0x4000          # 0.25
LMS_C = 1024             # 2^-6 of the block energy scale (2^16 = 1.0)


@dataclass
class Scenario:
    name: str
    samples: int
    signals: list                        # BranchSignals per branch
    plans: list                          # per branch: list of FrequencyPlan, plan number = position
    gains: list                          # per branch and plan
    orthos: list                         # per branch and plan: R of T1
    setup: fixed.Setup = field(default_factory=fixed.Setup)
    sources: list = field(default_factory=list)
    notes: dict = field(default_factory=dict)

    def stimulus(self):
        tx = np.stack([s.tx for s in self.signals], axis=1)
        rx = np.stack([s.rx for s in self.signals], axis=1)
        return fixed.Stimulus(tx, rx)


def build(name, samples, branch_plans, sources, orthogonal=True):
    """Signals for four branches; branch_plans[b][0] is the plan the PIM is made with."""
    signals, gains, orthos = [], [], []
    for b in range(4):
        plan = branch_plans[b][0]
        signal = branch_signals(plan, sources[b], samples)
        signals.append(signal)
        settings = [plan_settings(signal.tx, p, orthogonal) for p in branch_plans[b]]
        gains.append([g for g, _ in settings])
        orthos.append([r for _, r in settings])
    return Scenario(name, samples, signals, branch_plans, gains, orthos, sources=sources)


def branch_plan_words(scenario, branch, number):
    return plan_words(scenario.plans[branch][number], scenario.gains[branch][number],
                      scenario.orthos[branch][number])


def write_plan_tables(scenario, index=0):
    for b in range(4):
        for number in range(len(scenario.plans[b])):
            for t, word in enumerate(branch_plan_words(scenario, b, number)):
                scenario.setup.write(index, host.plan_table_address(b, number, t), word)


def lms_commands(scenario, mu=LMS_MU, c=LMS_C, index=0):
    scenario.setup.command(index, host.LMS_MU, 0, data0=mu)
    scenario.setup.command(index, host.LMS_C, 0, data0=c)
    scenario.setup.command(index, host.LMS_CTRL, 0, data0=1)


def nominal_delay(source):
    """Delay-line setting that lines u up with the passive path (u lags e by 5 samples)."""
    return int(round(source.delay / OVERSAMPLE)) - 5


# ----------------------------------------------------------------------------
# Coefficients from the floating-point model
# ----------------------------------------------------------------------------

def fit_coefficients(scenario, branch, plan_number, delay, offsets, start=None, stop=None):
    """Least-squares FIR coefficients (Q3.15 ints) for one plan, from the float model's u."""
    from model import floatmodel

    setup = fixed.Setup()
    for number in range(len(scenario.plans[branch])):
        for t, word in enumerate(branch_plan_words(scenario, branch, number)):
            setup.write(0, host.plan_table_address(branch, number, t), word)
    setup.command(0, host.PLAN_SELECT, branch, plan_number)
    setup.command(0, host.DELAY, branch, data0=delay)
    setup.command(0, host.PHASE, branch, data0=offsets[0], data1=offsets[1])
    _, models = floatmodel.run(scenario.stimulus(), setup, branches=[branch])
    model = models[branch]

    start = delay + 64 if start is None else start
    stop = scenario.samples if stop is None else stop
    terms = [t for t in range(fixed.TERMS) if scenario.plans[branch][plan_number].enable[t]]
    columns = []
    for t in terms:
        u = model.u[t][fixed.PAD:]
        for k in range(fixed.TAPS):
            columns.append(np.concatenate([np.zeros(k, dtype=complex), u[:len(u) - k]])[start:stop])
    # a small ridge term keeps the weakly excited tap combinations from fitting noise
    matrix = np.array(columns).T
    target = model.rx[start:stop]
    gram = matrix.conj().T @ matrix
    ridge = 1e-4 * np.real(np.trace(gram)) / len(gram)
    solution = np.linalg.solve(gram + ridge * np.eye(len(gram)), matrix.conj().T @ target) * 2 ** 17

    A = np.zeros((fixed.TERMS, fixed.TAPS, 2), dtype=np.int64)
    for i, t in enumerate(terms):
        values = solution[i * fixed.TAPS:(i + 1) * fixed.TAPS]
        A[t, :, 0] = np.clip(np.floor(values.real + 0.5), -(1 << 17), (1 << 17) - 1)
        A[t, :, 1] = np.clip(np.floor(values.imag + 0.5), -(1 << 17), (1 << 17) - 1)
    return A


# ----------------------------------------------------------------------------
# Host programs
# ----------------------------------------------------------------------------

class HostProgram:
    """Host script lines, with the same content as a model Setup."""

    def __init__(self):
        self.lines = []
        self.seq = 0
        self.queued = []

    def comment(self, text):
        self.lines.append("# " + text)

    def write(self, addr, data):
        self.lines.append("W %04x %08x" % (addr, data & 0xFFFFFFFF))

    def write_error(self, addr, data):
        self.lines.append("E %04x %08x" % (addr, data & 0xFFFFFFFF))

    def read(self, addr, expected, mask=None):
        text = "R %04x %08x" % (addr, expected)
        self.lines.append(text if mask is None else text + " %08x" % mask)

    def command(self, index, kind, branch, plan=0, data0=0, data1=0, relative=False, seq=None):
        if seq is None:
            self.seq = (self.seq + 1) & 0xFF
            seq = self.seq

        # A full queue refuses the issue, so the host first waits for the
        # oldest command it has not yet seen applied.
        if len(self.queued) >= host.QUEUE_DEPTH:
            self.wait_applied(self.queued[0])
        self.queued.append(seq)

        where = ("+%d" % index) if relative else ("%d" % index)
        self.lines.append("C %s %d %d %d %x %x %d" % (where, kind, branch, plan, data0, data1, seq))
        return seq

    def wait_applied(self, seq):
        self.lines.append("A %d" % seq)
        if seq in self.queued:
            del self.queued[:self.queued.index(seq) + 1]

    def wait_index(self, index):
        self.lines.append("T %d" % index)

    def coefficients(self, address, A):
        for t in range(fixed.TERMS):
            for k in range(fixed.TAPS):
                for imag in range(2):
                    self.write(address(t, k, imag), int(A[t, k, imag]) & 0x3FFFF)

    def text(self):
        return "\n".join(self.lines) + "\n"


# ----------------------------------------------------------------------------
# CI case: four branches, two plans each, fitted starting coefficients
# ----------------------------------------------------------------------------

def ci_short(samples=6144):
    branch_plans = [
        [PLANS["im3"], PLANS["im5"]],
        [PLANS["im5"], PLANS["im3"]],
        [PLANS["im3im5"], PLANS["three_nco"]],
        [PLANS["three_nco"], PLANS["im3im5"]],
    ]
    sources = [PimSource(seed=200 + b, delay=8 * (60 + 23 * b) + (1 + 3 * b) % 8) for b in range(4)]
    scenario = build("ci_short", samples, branch_plans, sources)
    program = HostProgram()
    start = max(1536, samples // 4)

    program.comment("identity")
    program.read(host.REG_ID, 0x50494D31)

    # A lead of 64 samples covers the four register writes of each command.
    # Their sequence numbers are kept clear of those the tests start from.
    program.comment("LMS step size, constant and global enable")
    program.command(64, host.LMS_MU, 0, data0=LMS_MU, relative=True, seq=250)
    program.command(64, host.LMS_C, 0, data0=LMS_C, relative=True, seq=251)
    program.command(64, host.LMS_CTRL, 0, data0=1, relative=True, seq=252)

    program.comment("plan tables")
    for b in range(4):
        for number in range(len(branch_plans[b])):
            for t, word in enumerate(branch_plan_words(scenario, b, number)):
                program.write(host.plan_table_address(b, number, t), word)

    delays, offsets = [], []
    for b in range(4):
        delays.append(nominal_delay(sources[b]) - 3)
        offsets.append(((0x9E37 * (b + 1)) % fixed.PHASE_MOD, (0x7F4A * (b + 3)) % fixed.PHASE_MOD))

    program.comment("shadow sets with plan 0 coefficients, bank of plan 1")
    for b in range(4):
        A0 = fit_coefficients(scenario, b, 0, delays[b], offsets[b])
        A1 = fit_coefficients(scenario, b, 1, delays[b], offsets[b])
        program.coefficients(lambda t, k, imag, b=b: host.shadow_address(b, t, k, imag), A0)
        program.coefficients(lambda t, k, imag, b=b: host.bank_address(b, 1, t, k, imag), A1)
        scenario.notes["A%d" % b] = A0

    program.comment("the active plan's bank refuses writes")
    program.write_error(host.bank_address(0, 0, 0, 0, 0), 0x00001)


    program.comment("start every branch")
    for b in range(4):
        program.command(start, host.PLAN_SELECT, b, 0)
        program.command(start, host.DELAY, b, data0=delays[b])
        program.command(start, host.PHASE, b, data0=offsets[b][0], data1=offsets[b][1])
        program.command(start, host.COMMIT, b)
        program.command(start + 8, host.BYPASS, b, data0=0)
        last = program.command(start + 8, host.LMS_EN, b, data0=1)

    # The queue is served in issue order and its head waits for its index,
    # so these commands are issued in index order.
    later = start + (samples - start) // 3
    program.comment("bypass pulse on branch 2, relative to the current index")
    program.command(400, host.BYPASS, 2, data0=1, relative=True)
    program.command(520, host.BYPASS, 2, data0=0, relative=True)
    program.comment("plan switch and return on branch 0, new offsets on branch 1, and on")
    program.comment("branch 3 one sample more delay, then a new shadow set")
    program.command(later, host.PLAN_SELECT, 0, 1)
    delay_step = program.command(later + 200, host.DELAY, 3, data0=delays[3] + 1)
    program.command(later + 300, host.PHASE, 1, data0=(offsets[1][0] + 0x2000) % fixed.PHASE_MOD,
                    data1=offsets[1][1])
    program.command(later + 1008, host.PLAN_SELECT, 0, 0)
    program.wait_applied(delay_step)
    program.coefficients(lambda t, k, imag: host.shadow_address(3, t, k, imag),
                         np.asarray(scenario.notes["A3"]) // 2)
    last = program.command(later + 1500, host.COMMIT, 3)
    program.wait_applied(last)
    program.wait_index(samples - 1)

    scenario.notes["program"] = program
    return scenario
