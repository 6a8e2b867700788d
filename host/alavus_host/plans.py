# ----------------------------------------------------------------------------
# plans.py : plan table entries from carrier frequencies and levels
# ----------------------------------------------------------------------------

import math
from dataclasses import dataclass

import numpy as np

from model import fixed, host as model_host, scenario

UPPER, LOWER = scenario.UPPER, scenario.LOWER

# samples of the synthetic carriers that the gain rule is applied to
GAIN_SAMPLES = 65536
GAIN_SEED = 1


@dataclass
class CarrierPlan:
    """Two carriers and a receive channel, frequencies relative to the composite centre (Hz)."""

    f1: float
    f2: float
    f_rx: float
    bandwidth: float
    enable: tuple = (1, 1, 0)        # T0, T1, T2
    side: tuple = (UPPER, UPPER)     # T0 and T1, then T2
    level1: float = -16.5            # carrier rms, dBFS
    level2: float = -16.5
    orthogonal: bool = True

    def frequency_plan(self):
        plan = scenario.FrequencyPlan("bench", self.f1, self.f2, self.f_rx, self.bandwidth,
                                      tuple(int(bool(e)) for e in self.enable),
                                      side=(self.side[0], self.side[0], self.side[1]))
        return plan

    def check(self):
        if len(self.enable) != 3 or not any(self.enable):
            raise ValueError("a plan enables at least one of its three terms")
        for level in (self.level1, self.level2):
            if not -60.0 <= level <= -3.0:
                raise ValueError("carrier level %.1f dBFS outside -60 to -3 dBFS" % level)
        if self.bandwidth <= 0 or self.bandwidth > scenario.SAMPLE_RATE:
            raise ValueError("carrier bandwidth %.0f Hz outside the sample rate" % self.bandwidth)


PRESETS = {name: plan for name, plan in scenario.PLANS.items()}


def from_preset(name, level1=-16.5, level2=-16.5, orthogonal=True):
    if name not in PRESETS:
        raise ValueError("unknown plan preset %r: %s" % (name, ", ".join(sorted(PRESETS))))
    plan = PRESETS[name]
    if any(plan.word_shift):
        raise ValueError("preset %r moves its NCO words off the spurs, a datapath test only" % name)
    return CarrierPlan(plan.f1, plan.f2, plan.f_rx, plan.bandwidth, plan.enable,
                       (plan.side[0], plan.side[2]), level1, level2, orthogonal)


# ============================================================================
# Rules
# ============================================================================
def nco_words(plan):
    """Word W of each term: its spur's offset from the channel centre in 234.375 Hz steps."""
    return plan.frequency_plan().words()


def level_rms(dbfs):
    return 10.0 ** (dbfs / 20.0)


def ortho_constant(plan):
    """R = 6 (P1 + P2) 2^14, the projection of T1 on T0 for Gaussian carriers."""
    if not plan.enable[1] or not plan.orthogonal:
        return 0
    power = level_rms(plan.level1) ** 2 + level_rms(plan.level2) ** 2
    return int(min(math.floor(6.0 * power * (1 << 14) + 0.5), (1 << model_host.ORTHO_BITS) - 1))


def synthetic_carriers(plan, samples=GAIN_SAMPLES, seed=GAIN_SEED):
    """Carriers made as the scenario makes them, clipped 12 dB above rms, at the plan's levels."""
    rng = np.random.default_rng(seed)
    carriers = []
    for level in (plan.level1, plan.level2):
        samples_iq = scenario.carrier(rng, samples, plan.bandwidth)
        scaled = scenario.to_complex(samples_iq) * (level_rms(level) / scenario.CARRIER_RMS)
        carriers.append(scenario.quantize(scaled))
    return np.stack(carriers, axis=1)


def gains(plan, ortho):
    """g0, g1, g2 by the scenario's rule, on synthetic carriers at the plan's levels."""
    return scenario.choose_gains(synthetic_carriers(plan), plan.frequency_plan(), ortho=ortho)


@dataclass
class PlanEntry:
    words: list          # NCO word per term
    gains: list
    ortho: int
    table: list          # the four plan table words


def compute(plan):
    plan.check()
    words = nco_words(plan)
    ortho = ortho_constant(plan)
    term_gains = gains(plan, ortho)
    frequency_plan = plan.frequency_plan()
    table = scenario.plan_words(frequency_plan, term_gains, ortho)
    return PlanEntry(words, term_gains, ortho, table)


def decode_plan_word(word):
    return {"enable": (word >> 31) & 1, "side": (word >> 30) & 1, "gain": (word >> 24) & 0xF,
            "word": word & 0x3FFFF}


# ============================================================================
# Coefficient sets
# ============================================================================
def zero_bank():
    return np.zeros((fixed.TERMS, fixed.TAPS, 2), dtype=np.int64)


def read_bank_file(path):
    """Text file of 24 lines 'term tap re im', Q3.15 values of 18 bits."""
    bank = zero_bank()
    seen = set()
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            text = line.split("#")[0].strip()
            if not text:
                continue
            fields = text.split()
            if len(fields) != 4:
                raise ValueError("%s:%d: expected term, tap, re and im" % (path, number))
            term, tap, re, im = (int(field, 0) for field in fields)
            if not (0 <= term < fixed.TERMS and 0 <= tap < fixed.TAPS):
                raise ValueError("%s:%d: term %d tap %d out of range" % (path, number, term, tap))
            for value in (re, im):
                if not -(1 << 17) <= value < (1 << 17):
                    raise ValueError("%s:%d: %d does not fit 18 bits" % (path, number, value))
            bank[term, tap] = (re, im)
            seen.add((term, tap))
    if len(seen) != fixed.TERMS * fixed.TAPS:
        raise ValueError("%s: %d of %d coefficients given" % (path, len(seen), fixed.TERMS * fixed.TAPS))
    return bank


def write_bank_file(path, bank, note=""):
    with open(path, "w") as handle:
        if note:
            handle.write("# %s\n" % note)
        for term in range(fixed.TERMS):
            for tap in range(fixed.TAPS):
                handle.write("%d %d %d %d\n" % (term, tap, int(bank[term, tap, 0]), int(bank[term, tap, 1])))
