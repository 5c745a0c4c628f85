# ============================================================================
# channel.py -- two-track readback and sector stimulus
# ============================================================================
"""Two-track channel and sector framing for the detector's test cases."""

import math
from dataclasses import dataclass, field

import numpy as np

from case_files import N_ENGINES, Sector, Settings

# ============================================================================
# Constants
# ============================================================================

WINDOW = 64

LEVEL = 24
SAMPLE_MIN = -64
SAMPLE_MAX = 63
LLR_MIN = -32
LLR_MAX = 31

PULSE_REACH = 8
ROLLOFF = 0.5
GUARD_BITS = 12

CTL_SHIFT = 112
CTL_FIRST = 8
CTL_LAST = 9
CTL_NOAPR = 10
CTL_TERMINATED = 11


@dataclass
class ChannelConfig:
    noise: float = 6.0              # sample steps, one standard deviation
    drift_amplitude: float = 0.15   # bits
    drift_period: float = 1500.0    # bits
    apr_mean: float = 8.0           # a priori LLR of a bit 0
    apr_noise: float = 8.0          # a priori spread, one standard deviation
    flag_rate: float = 0.0          # share of a priori lane words with flags
    llr_min_rate: float = 0.0       # share of a priori LLRs pinned to -32


@dataclass
class Framing:
    n_steps: int
    n_windows: int
    share_windows: list
    share_start: list
    share_steps: list
    n_beats: int

    def sector_step(self, lane, step):
        return WINDOW * self.share_start[lane] + step


@dataclass
class SectorStimulus:
    sector: Sector
    framing: Framing
    bits: np.ndarray
    samples: np.ndarray
    llr: np.ndarray = None
    flags: np.ndarray = None
    drift: np.ndarray = field(default=None, repr=False)


# ============================================================================
# Framing
# ============================================================================

def make_framing(n_steps):
    n_windows = -(-n_steps // WINDOW)
    base, extra = divmod(n_windows, N_ENGINES)
    share_windows = [base + (1 if k < extra else 0) for k in range(N_ENGINES)]
    share_start = [sum(share_windows[:k]) for k in range(N_ENGINES)]
    share_steps = [WINDOW * w for w in share_windows]
    last_share = max(k for k in range(N_ENGINES) if share_windows[k])
    share_steps[last_share] -= WINDOW * n_windows - n_steps
    n_beats = WINDOW * share_windows[0]
    return Framing(n_steps, n_windows, share_windows, share_start, share_steps, n_beats)


def beat_control(framing, step, noapr, terminated):
    control = 0
    for k in range(N_ENGINES):
        if step < framing.share_steps[k]:
            control |= 1 << k
        if step == framing.share_steps[k] - 1:
            control |= 1 << (4 + k)
    control |= (step == 0) << CTL_FIRST
    control |= (step == framing.n_beats - 1) << CTL_LAST
    control |= noapr << CTL_NOAPR
    control |= terminated << CTL_TERMINATED
    return control


# ============================================================================
# Readback
# ============================================================================

def raised_cosine(t):
    t = np.asarray(t, dtype=float)
    denominator = 1.0 - (2.0 * ROLLOFF * t) ** 2
    singular = np.abs(denominator) < 1e-9
    safe = np.where(singular, 1.0, denominator)
    value = np.sinc(t) * np.cos(math.pi * ROLLOFF * t) / safe
    limit = math.pi / 4.0 * np.sinc(1.0 / (2.0 * ROLLOFF))
    return np.where(singular, limit, value)


def pulse(t):
    """[1 2 1] response in levels, 1 at the centre of the middle tap."""
    return 0.5 * raised_cosine(t + 1.0) + raised_cosine(t) + 0.5 * raised_cosine(t - 1.0)


def readback(levels, times):
    """Noiseless readback of one track at the given times in bit units.

    levels[j] is the +1/-1 level of bit j - GUARD_BITS.
    """
    taps = np.arange(-PULSE_REACH, PULSE_REACH + 1)
    nearest = np.floor(times).astype(int)
    index = nearest[:, None] + taps[None, :]
    value = pulse(times[:, None] - index)
    return np.sum(levels[index + GUARD_BITS] * value, axis=1)


class Channel:
    """Random bits, readback samples and a priori LLRs, from one seed."""

    def __init__(self, seed, config=None):
        self.rng = np.random.RandomState(seed)
        self.config = config or ChannelConfig()

    def bits(self, n_steps, terminated):
        bits = self.rng.randint(0, 2, size=(2, n_steps + 2 * GUARD_BITS))
        if terminated:
            bits[:, :GUARD_BITS] = 0
            bits[:, GUARD_BITS + n_steps - 2:GUARD_BITS + n_steps] = 0
        return bits

    def drift(self, n_steps):
        config = self.config
        start = self.rng.uniform(0.0, config.drift_period)
        steps = np.arange(n_steps)
        angle = 2.0 * math.pi * (steps + start) / config.drift_period
        return config.drift_amplitude * np.sin(angle)

    def samples(self, bits, drift):
        """Samples y_r0, y_r1 of both readers for each step, shape (n, 4).

        Step k is centred on bit k - 1, the middle tap of its target.
        """
        n_steps = len(drift)
        centre = np.arange(n_steps) - 1.0 + drift
        columns = []
        for track in range(2):
            levels = 1.0 - 2.0 * bits[track]
            for shift in (-0.25, 0.25):
                value = LEVEL * readback(levels, centre + shift)
                value += self.config.noise * self.rng.standard_normal(n_steps)
                columns.append(np.clip(np.rint(value), SAMPLE_MIN, SAMPLE_MAX))
        return np.stack(columns, axis=1).astype(int)

    def apriori(self, sector_bits):
        """6-bit a priori LLRs and flags of the sector's bits, shape (2, n)."""
        config = self.config
        n_steps = sector_bits.shape[1]
        level = 1.0 - 2.0 * sector_bits
        value = config.apr_mean * level + config.apr_noise * self.rng.standard_normal((2, n_steps))
        llr = np.clip(np.rint(value), LLR_MIN, LLR_MAX).astype(int)
        if config.llr_min_rate:
            pinned = self.rng.uniform(size=(2, n_steps)) < config.llr_min_rate
            llr[pinned] = LLR_MIN
        flags = np.zeros(n_steps, dtype=int)
        if config.flag_rate:
            flagged = self.rng.uniform(size=n_steps) < config.flag_rate
            flags[flagged] = self.rng.randint(1, 16, size=int(flagged.sum()))
            for track in range(2):
                known = flagged & ((flags >> (2 + track)) & 1).astype(bool)
                size = self.rng.randint(0, 33, size=n_steps)
                sure = np.where(sector_bits[track] == 0, np.minimum(size, LLR_MAX), -size)
                llr[track][known] = sure[known]
        return llr, flags


# ============================================================================
# Sector beats
# ============================================================================

def lane_sample_word(samples):
    word = 0
    for q, value in enumerate(samples):
        word |= (int(value) & 127) << (7 * q)
    return word


def lane_apr_word(llr0, llr1, flags):
    return (int(llr0) & 63) | (int(llr1) & 63) << 6 | int(flags) << 12


def build_sector(channel, n_steps, noapr, terminated, settings=None,
                 step_errors=None, reuse=None):
    """Sample and a priori beats of one sector.

    reuse: a SectorStimulus whose bits and samples are sent again.
    step_errors: beat index to wrong apr_step.
    """
    framing = make_framing(n_steps)
    if reuse is None:
        bits = channel.bits(n_steps, terminated)
        drift = channel.drift(n_steps)
        samples = channel.samples(bits, drift)
    else:
        bits = reuse.bits
        drift = reuse.drift
        samples = reuse.samples
    sector_bits = bits[:, GUARD_BITS:GUARD_BITS + n_steps]
    llr = flags = None
    if not noapr:
        llr, flags = channel.apriori(sector_bits)

    smp = []
    apr = []
    for i in range(framing.n_beats):
        beat = beat_control(framing, i, noapr, terminated) << CTL_SHIFT
        apr_data = 0
        for k in range(N_ENGINES):
            if i >= framing.share_steps[k]:
                continue
            position = framing.sector_step(k, i)
            beat |= lane_sample_word(samples[position]) << (28 * k)
            if not noapr:
                apr_word = lane_apr_word(llr[0][position], llr[1][position], flags[position])
                apr_data |= apr_word << (16 * k)
        smp.append(beat)
        if not noapr:
            step = (step_errors or {}).get(i, i)
            apr.append((step, apr_data))

    sector = Sector(smp, apr, settings or Settings())
    return SectorStimulus(sector, framing, bits, samples, llr, flags, drift)


def sector_truth(stimulus):
    """True bits of both tracks for each sector step, shape (2, n)."""
    n_steps = stimulus.framing.n_steps
    return stimulus.bits[:, GUARD_BITS:GUARD_BITS + n_steps]


def effective_apriori(llr, flags, track):
    if (flags >> track) & 1:
        return 0
    if (flags >> (2 + track)) & 1:
        return LLR_MAX if llr >= 0 else -LLR_MAX
    return max(llr, -LLR_MAX)


def hard_decisions(stimulus, beats):
    """Bit decisions sign(E_t + L_t) for each sector step, shape (2, n).

    Steps without an extrinsic value are left at -1.
    """
    framing = stimulus.framing
    decisions = np.full((2, framing.n_steps), -1, dtype=int)
    for step, data in beats:
        for k in range(N_ENGINES):
            word = (data >> (16 * k)) & 0xFFFF
            if not (word >> 12) & 1:
                continue
            position = framing.sector_step(k, step)
            for track in range(2):
                field_value = (word >> (6 * track)) & 63
                extrinsic = field_value - 64 if field_value >= 32 else field_value
                apriori = 0
                if stimulus.llr is not None:
                    apriori = effective_apriori(int(stimulus.llr[track][position]),
                                                int(stimulus.flags[position]), track)
                decisions[track][position] = 1 if extrinsic + apriori < 0 else 0
    return decisions
