#!/usr/bin/env python3
# ============================================================================
# gen_cases.py -- writes the detector test cases into tests/cases
# ============================================================================
"""Writes the test case folders under tests/cases, from fixed seeds.

    python3 tests/gen_cases.py                  all cases into tests/cases
    python3 tests/gen_cases.py --out DIR short  one case into DIR/short

Expected extrinsic beats come from model/detector_model.py.
"""

import argparse
import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "model"))

from case_files import N_ENGINES, Sector, Settings, write_case  # noqa: E402
from channel import (CTL_SHIFT, Channel, ChannelConfig, beat_control, build_sector,  # noqa: E402
                     lane_apr_word, lane_sample_word, make_framing)
from detector_model import DetectorModel  # noqa: E402

CASES_DIR = os.path.join(HERE, "cases")


def settings(track_en=(1, 1, 1, 1), init_offset=(28, 28, 28, 28)):
    return Settings(tuple(track_en), tuple(init_offset))


# ============================================================================
# Cases
# ============================================================================

def workload():
    channel = Channel(1101, ChannelConfig(noise=8.0, drift_amplitude=0.18, drift_period=1200.0))
    rng = np.random.RandomState(1102)

    # The register port takes about 60 det_clk cycles a write, so a sector of
    # 256 beats leaves room for four writes before the next one: offsets
    # change in even sectors, tracking enables in odd ones.
    track_off = {3: 2, 4: 2, 7: 0, 8: 0}
    init_offset = (28,) * 4
    stimuli = []
    for s in range(12):
        noapr = s % 2 == 0
        terminated = (s % 2 == 0) != (s >= 6)
        track_en = [1, 1, 1, 1]
        if s in track_off:
            track_en[track_off[s]] = 0
        if s > 0 and s % 2 == 0:
            init_offset = tuple(int(x) for x in rng.randint(12, 45, size=4))
        stimuli.append(build_sector(channel, 1024, noapr, terminated,
                                    settings(track_en, init_offset)))
    return stimuli


def uneven():
    channel = Channel(1201, ChannelConfig(noise=8.0))
    plan = [
        (6 * 64 + 44, False, True, settings(init_offset=(28, 20, 36, 28))),
        (3 * 64, True, False, settings(init_offset=(30, 30, 30, 30))),
        (5 * 64, False, False, settings((1, 1, 0, 1), (28, 24, 28, 32))),
        (3 * 64 + 17, True, True, settings(init_offset=(26, 28, 30, 40))),
    ]
    return [build_sector(channel, n, noapr, terminated, config)
            for n, noapr, terminated, config in plan]


def flags():
    quiet = Channel(1301, ChannelConfig(noise=8.0, flag_rate=0.10, llr_min_rate=0.03))
    noisy = Channel(1302, ChannelConfig(noise=14.0, flag_rate=0.10, llr_min_rate=0.03))
    return [build_sector(quiet, 512, False, True, settings()),
            build_sector(noisy, 512, False, False, settings(init_offset=(32, 24, 28, 28)))]


def apr_error():
    channel = Channel(1401, ChannelConfig(noise=8.0))
    wrong = {70: 71, 95: 31, 126: 0x8000 | 126}
    return [build_sector(channel, 512, False, False, settings(), step_errors=wrong),
            build_sector(channel, 512, False, True, settings())]


def settings_case():
    channel = Channel(1501, ChannelConfig(noise=8.0, drift_amplitude=0.2, drift_period=900.0))
    return [build_sector(channel, 512, True, False, settings((1, 0, 1, 0))),
            build_sector(channel, 512, False, True, settings(init_offset=(0, 63, 10, 50))),
            build_sector(channel, 512, False, False, settings((0, 0, 0, 0), (40, 16, 28, 5)))]


def passes():
    channel = Channel(1601, ChannelConfig(noise=9.0))
    config = settings(init_offset=(30, 26, 28, 33))
    first = build_sector(channel, 1024, True, True, config)
    second = build_sector(channel, 1024, False, True, config, reuse=first)
    return [first, second]


def short():
    channel = Channel(1701, ChannelConfig(noise=8.0))
    rng = np.random.RandomState(1702)
    stimuli = []
    for s in range(8):
        noapr = s in (0, 2, 3, 6)
        terminated = s in (0, 1, 4, 6)
        track_en = [1, 1, 1, 1] if s % 3 else [int(x) for x in rng.randint(0, 2, size=4)]
        init_offset = [int(x) for x in rng.randint(0, 64, size=4)]
        stimuli.append(build_sector(channel, 256, noapr, terminated,
                                    settings(track_en, init_offset)))
    return stimuli


# Sample and a priori draws of the stress case, one kind per block of steps
STRESS_BLOCK = 16
EXTREME_SAMPLES = np.array([-64, -63, -62, -61, 60, 61, 62, 63])
EXTREME_LLRS = np.array([-32, -31, -30, 29, 30, 31])


def stress_samples(rng, n_steps):
    """Samples of each step, shape (n, 4), drawn block by block.

    Saturated samples drive the interpolated values to their ends, small ones
    leave the decisions open and the extrinsic values unsaturated, and coarse
    levels give equal candidate sums.
    """
    samples = np.zeros((n_steps, 4), dtype=int)
    for start in range(0, n_steps, STRESS_BLOCK):
        size = min(STRESS_BLOCK, n_steps - start)
        kind = rng.randint(6)
        if kind == 0:
            block = rng.choice(EXTREME_SAMPLES, size=(size, 4))
        elif kind == 1:
            level = rng.choice(EXTREME_SAMPLES, size=(size, 2))
            block = np.repeat(level, 2, axis=1)
        elif kind == 2:
            block = rng.randint(-64, 64, size=(size, 4))
        elif kind == 3:
            block = rng.randint(-6, 7, size=(size, 4))
        elif kind == 4:
            block = 8 * rng.randint(-3, 4, size=(size, 4))
        else:
            block = path_samples(rng, size)
        samples[start:start + size] = block
    return samples


def path_samples(rng, size):
    """Saturated samples of the target levels of random bits, shape (size, 4).

    They favour one path by the most a step allows, so the metrics of a step
    spread towards their bound.
    """
    flips = rng.uniform(size=(2, size + 2)) < 0.15
    bits = (rng.randint(0, 2, size=(2, 1)) + np.cumsum(flips, axis=1)) % 2
    x = 1 - 2 * bits
    block = np.zeros((size, 4), dtype=int)
    for track in range(2):
        level = x[track, 2:] + 2 * x[track, 1:-1] + x[track, :-2]
        value = np.where(level > 0, 63, np.where(level < 0, -64, 0))
        block[:, 2 * track] = value
        block[:, 2 * track + 1] = value
    return block


def stress_apriori(rng, n_steps):
    """A priori LLRs, shape (2, n), and flags of each step."""
    llr = np.zeros((2, n_steps), dtype=int)
    for start in range(0, n_steps, STRESS_BLOCK):
        size = min(STRESS_BLOCK, n_steps - start)
        kind = rng.randint(5)
        if kind == 0:
            block = rng.choice(EXTREME_LLRS, size=(2, size))
        elif kind == 1:
            block = rng.randint(-32, 32, size=(2, size))
        elif kind == 2:
            block = rng.randint(-3, 4, size=(2, size))
        elif kind == 3:
            block = np.zeros((2, size), dtype=int)
        else:
            block = np.repeat(rng.choice([-32, 31], size=(2, 1)), size, axis=1)
        llr[:, start:start + size] = block
    flags = np.where(rng.uniform(size=n_steps) < 0.08, rng.randint(1, 16, size=n_steps), 0)
    return llr, flags


def stress_sector(rng, n_steps, noapr, terminated, config):
    framing = make_framing(n_steps)
    samples = stress_samples(rng, n_steps)
    llr, flags = stress_apriori(rng, n_steps)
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
            apr_data |= lane_apr_word(llr[0][position], llr[1][position], flags[position]) << (16 * k)
        smp.append(beat)
        if not noapr:
            apr.append((i, apr_data))
    return Sector(smp, apr, config)


def stress():
    """Extreme and random samples and a priori, sectors of unlike lengths.

    The first sector has 17 windows in each share, so step indices pass 1023.
    The lengths differ in their window count modulo four, so that sectors
    start at every slot of the rotation and shares of one to 17 windows
    follow one another.
    """
    rng = np.random.RandomState(1801)
    plan = [
        (68 * 64, False, True),
        (64, True, False),
        (5 * 64 + 30, False, True),
        (11 * 64, True, False),
        (2 * 64, False, True),
        (13 * 64 + 1, False, False),
        (9 * 64 + 63, False, True),
        (3 * 64, True, True),
        (16 * 64, False, False),
    ]
    sectors = []
    for n_steps, noapr, terminated in plan:
        track_en = [int(x) for x in rng.randint(0, 2, size=4)]
        init_offset = [int(x) for x in rng.choice([0, 7, 8, 31, 32, 55, 56, 63], size=4)]
        sectors.append(stress_sector(rng, n_steps, noapr, terminated,
                                     settings(track_en, init_offset)))
    return sectors


CASES = {
    "workload": workload,
    "uneven": uneven,
    "flags": flags,
    "apr_error": apr_error,
    "settings": settings_case,
    "passes": passes,
    "short": short,
    "stress": stress,
}


# ============================================================================
# Writing
# ============================================================================

def generate(name, out_dir=CASES_DIR):
    """Write one case folder and return the model that produced it."""
    stimuli = CASES[name]()
    sectors = [stimulus if isinstance(stimulus, Sector) else stimulus.sector
               for stimulus in stimuli]
    model = DetectorModel()
    ext_beats = model.run(sectors)
    write_case(os.path.join(out_dir, name), sectors, ext_beats)
    return model


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the detector test cases.")
    parser.add_argument("names", nargs="*", help=f"cases to write, default all: {' '.join(CASES)}")
    parser.add_argument("--out", default=CASES_DIR, help="folder of the case folders")
    args = parser.parse_args(argv)
    unknown = [name for name in args.names if name not in CASES]
    if unknown:
        parser.error(f"unknown case {' '.join(unknown)}")
    for name in args.names or CASES:
        model = generate(name, args.out)
        stats = model.stats
        print(f"{name:10s} {model.sector_number:3d} sectors, largest candidate difference "
              f"{stats.forward_max} forward, {stats.backward_max} backward")
    return 0


if __name__ == "__main__":
    sys.exit(main())
