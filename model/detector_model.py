#!/usr/bin/env python3
# ============================================================================
# detector_model.py -- bit-exact reference model of the detector
# ============================================================================
"""Bit-exact reference model of the two-track detector.

Run a test case folder and compare the result with its ext.memh:

    python3 model/detector_model.py tests/cases/workload

Write per-lane debug dumps as well, for all sectors or for one:

    python3 model/detector_model.py tests/cases/short --dump build/model/dump/short
    python3 model/detector_model.py tests/cases/short --dump DIR --sector 2

Each dump line is one step or window of one lane, with the sector number and
the step (or window) index in decimal and the words in zero-padded hex:

    forward_lane<k>.txt    sector step valid word
    warmup_lane<k>.txt     sector window phase word
    backward_lane<k>.txt   sector step valid beta_in beta_out
    extrinsic_lane<k>.txt  sector step word

The forward word is the 256-bit word of the forward buffer, state s in bits
16s+15:16s with the metric in 9:0 and the offset in 15:10. At an invalid step
it holds the metrics and offsets kept from the last valid step, which start
as EQUAL with offset 28 before a lane's first valid step. Warm-up and
backward words are 160 bits, state s in bits 10s+9:10s. beta_in is the
metric set entering the step from the right after the last rule, beta_out
the result of the step. Backward and extrinsic lines follow the processing
order, each window from step 63 down. A metric set that is not yet defined
(before the last rule of a share's last window) is written as x digits.
"""

import argparse
import os
import sys
from dataclasses import dataclass

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from case_files import INIT_OFFSET_RESET, N_ENGINES, read_case  # noqa: E402

# ============================================================================
# Constants
# ============================================================================

STATES = 16
WINDOW = 64
PHASES = 8

METRIC_MOD = 1024
METRIC_BOUND = 512
KNOWN_OTHER = 832
KNOWN_OTHER_EXACT = -192
OFFSET_MAX = 63
LLR_MAX = 31
LAMBDA_BOUND = 2048

CTL_SHIFT = 112
CTL_FIRST = 8
CTL_LAST = 9
CTL_NOAPR = 10
CTL_TERMINATED = 11

EXT_VALID = 12
EXT_FIRST_WINDOW = 13
EXT_LAST_WINDOW = 14
EXT_APR_ERROR = 15

FAULTS = ("tie_high", "offset_sign")


class BoundError(AssertionError):
    """A modulo comparison differs from the exact one."""


class FramingError(ValueError):
    """A sector's beats break the framing rules."""


def bit(value, index):
    return (value >> index) & 1


def signed(value, width):
    half = 1 << (width - 1)
    return ((value + half) & (2 * half - 1)) - half


def signed10(value):
    return signed(value, 10)


def clamp(value, low, high):
    return min(high, max(low, value))


# ============================================================================
# Trellis
# ============================================================================

def make_trellis():
    """Per-branch tables, branch b = 4 s + (a_0 + 2 a_1)."""
    start = np.arange(4 * STATES) >> 2
    inputs = np.stack([np.arange(4 * STATES) & 1, (np.arange(4 * STATES) >> 1) & 1], axis=1)
    end = inputs[:, 0] | (start & 1) << 1 | inputs[:, 1] << 2 | ((start >> 2) & 1) << 3
    level = np.zeros((4 * STATES, 2), dtype=np.int64)
    slope = np.zeros((4 * STATES, 2), dtype=np.int64)
    centre = np.zeros((4 * STATES, 2), dtype=np.int64)
    for r in range(2):
        x_now = 1 - 2 * inputs[:, r]
        x_prev = 1 - 2 * ((start >> (2 * r)) & 1)
        x_old = 1 - 2 * ((start >> (2 * r + 1)) & 1)
        level[:, r] = (x_now + 2 * x_prev + x_old) // 2
        slope[:, r] = (x_now - x_old) // 2
        centre[:, r] = x_prev
    return start, inputs, end, level, slope, centre


BRANCH_START, BRANCH_INPUT, BRANCH_END, BRANCH_LEVEL, BRANCH_SLOPE, BRANCH_CENTRE = make_trellis()
BRANCH_SQUARES = np.sum(BRANCH_LEVEL * BRANCH_LEVEL, axis=1)
BRANCH_ZERO = 1 - BRANCH_INPUT

# candidate j of state n is the branch from the predecessor with s[1] = j[0], s[3] = j[1]
PREDECESSOR_BRANCH = np.array(
    [[4 * (bit(n, 1) | bit(j, 0) << 1 | bit(n, 3) << 2 | bit(j, 1) << 3)
      + bit(n, 0) + 2 * bit(n, 2)
      for j in range(4)]
     for n in range(STATES)])
PREDECESSOR = PREDECESSOR_BRANCH >> 2

# successors of s in the order a_0 + 2 a_1
SUCCESSOR_BRANCH = np.arange(4 * STATES).reshape(STATES, 4)
SUCCESSOR = BRANCH_END[SUCCESSOR_BRANCH]

STATE_INDEX = np.arange(STATES)
PHASE_INDEX = np.arange(PHASES)
WEIGHT0 = 15 - 2 * PHASE_INDEX
WEIGHT1 = 2 * PHASE_INDEX + 1

EQUAL = np.zeros(STATES, dtype=np.int64)
KNOWN0 = np.array([0] + [KNOWN_OTHER] * (STATES - 1), dtype=np.int64)
KNOWN0_EXACT = np.array([0] + [KNOWN_OTHER_EXACT] * (STATES - 1), dtype=np.int64)


# ============================================================================
# Step inputs and branch metrics
# ============================================================================

@dataclass
class Step:
    valid: int
    first: int
    last: int
    known: int
    noapr: int
    samples: tuple
    llr: tuple


def effective_llr(apr_word, track, noapr):
    if noapr:
        return 0
    llr = signed(apr_word >> (6 * track), 6)
    if bit(apr_word, 12 + track):
        return 0
    if bit(apr_word, 14 + track):
        return LLR_MAX if llr >= 0 else -LLR_MAX
    return max(llr, -LLR_MAX)


class StepMetrics:
    """Branch metric and offset update of each branch at each phase.

    gamma[p, b] and delta[p, b] are those of branch b when its start state
    has phase p.
    """

    def __init__(self, step, track_en):
        y = step.samples
        self.llr = step.llr

        # interpolated samples z[r, p]
        first = np.array([[y[0]], [y[2]]])
        second = np.array([[y[1]], [y[3]]])
        self.z = (WEIGHT0 * first + WEIGHT1 * second + 32) >> 6

        # channel and a priori terms
        self.gamma = (self.z[0][:, None] * BRANCH_LEVEL[:, 0]
                      + self.z[1][:, None] * BRANCH_LEVEL[:, 1]
                      - 3 * BRANCH_SQUARES
                      + (BRANCH_ZERO[:, 0] * step.llr[0] + BRANCH_ZERO[:, 1] * step.llr[1]))

        # timing error and offset step
        if track_en:
            error = (BRANCH_SLOPE[:, 0] * (self.z[0][:, None] - 6 * BRANCH_CENTRE[:, 0])
                     + BRANCH_SLOPE[:, 1] * (self.z[1][:, None] - 6 * BRANCH_CENTRE[:, 1]))
        else:
            error = np.zeros((PHASES, 4 * STATES), dtype=np.int64)
        self.delta = (error + 4) >> 3


# ============================================================================
# Compare-select with exact shadow
# ============================================================================

@dataclass
class Stats:
    comparisons: int = 0
    forward_max: int = 0
    backward_max: int = 0
    relative_max: int = 0
    lambda_max: int = 0
    forward_ties: int = 0
    offset_clamps: int = 0
    saturated: int = 0


class Selector:
    """Compare-select on 10-bit metrics, checked against unbounded sums.

    The exact shadows are int64. No share can overflow them, since it has at
    most 65,536 steps and no branch metric exceeds 150 in size.
    """

    def __init__(self, stats, tie_high=False):
        self.stats = stats
        self.tie_high = tie_high

    def check(self, modular, exact, kind):
        if (np.abs(exact) >= METRIC_BOUND).any() or (modular != exact).any():
            worst = int(np.abs(exact).max())
            raise BoundError(f"{kind}: candidate difference {worst} breaks the modulo compare")

    def select(self, sums, exact, kind):
        """Winner per row: not less than any other, lowest index among equals."""
        if (exact % METRIC_MOD != sums).any():
            raise BoundError(f"{kind}: metric differs from its exact shadow")
        modular = signed10(sums[:, :, None] - sums[:, None, :])
        difference = exact[:, :, None] - exact[:, None, :]
        self.check(modular, difference, kind)
        self.stats.comparisons += sums.shape[0] * 6
        spread = int(difference.max())
        if kind == "forward":
            self.stats.forward_max = max(self.stats.forward_max, spread)
        else:
            self.stats.backward_max = max(self.stats.backward_max, spread)

        undefeated = (modular >= 0).all(axis=2)
        if kind == "forward":
            self.stats.forward_ties += int(np.sum(undefeated.sum(axis=1) > 1))
        if self.tie_high:
            return 3 - undefeated[:, ::-1].argmax(axis=1)
        return undefeated.argmax(axis=1)

    def relative(self, metrics, exact, kind):
        """Metrics relative to state 0, read as 10-bit two's complement."""
        modular = signed10(metrics - metrics[0])
        difference = exact - exact[0]
        self.check(modular, difference, kind)
        self.stats.comparisons += STATES
        self.stats.relative_max = max(self.stats.relative_max, int(np.abs(difference).max()))
        return modular


# ============================================================================
# Engine
# ============================================================================

@dataclass
class ForwardWord:
    metric: np.ndarray
    exact: np.ndarray
    offset: np.ndarray

    def pack(self):
        word = 0
        for s in range(STATES):
            word |= (int(self.offset[s]) << 10 | int(self.metric[s])) << (16 * s)
        return word


def pack_metrics(metrics):
    if metrics is None:
        return "x" * 40
    word = 0
    for s in range(STATES):
        word |= int(metrics[s]) << (10 * s)
    return f"{word:040x}"


class Engine:
    """One lane: forward recursion, warm-up, backward recursion and bit LLRs."""

    def __init__(self, lane, selector, offset_sign=False):
        self.lane = lane
        self.selector = selector
        self.offset_sign = offset_sign
        self.held = ForwardWord(EQUAL, EQUAL, np.full(STATES, INIT_OFFSET_RESET))

    # ------------------------------------------------------------------------
    # Forward recursion
    # ------------------------------------------------------------------------

    def forward_step(self, word, metrics):
        start = PREDECESSOR
        phase = word.offset[start] >> 3
        gamma = metrics.gamma[phase, PREDECESSOR_BRANCH]
        delta = metrics.delta[phase, PREDECESSOR_BRANCH]
        if self.offset_sign:
            delta = -delta

        sums = (word.metric[start] + gamma) % METRIC_MOD
        exact = word.exact[start] + gamma
        unclamped = word.offset[start] - delta
        offsets = np.clip(unclamped, 0, OFFSET_MAX)

        j = self.selector.select(sums, exact, "forward")
        chosen = unclamped[STATE_INDEX, j]
        self.selector.stats.offset_clamps += int(np.sum((chosen < 0) | (chosen > OFFSET_MAX)))
        return ForwardWord(sums[STATE_INDEX, j], exact[STATE_INDEX, j], offsets[STATE_INDEX, j])

    def forward(self, steps, metrics, settings):
        """Forward word of each step of the sector."""
        words = []
        word = self.held
        for i, step in enumerate(steps):
            if not step.valid:
                words.append(word)
                continue
            if step.first:
                start = np.full(STATES, settings.init_offset[self.lane])
                if step.known:
                    word = ForwardWord(KNOWN0, KNOWN0_EXACT, start)
                else:
                    word = ForwardWord(EQUAL, EQUAL, start)
            words.append(word)
            word = self.forward_step(word, metrics[i])
        self.held = word
        return words

    # ------------------------------------------------------------------------
    # Backward recursion
    # ------------------------------------------------------------------------

    def backward_step(self, beta, beta_exact, metrics, phases):
        gamma = metrics.gamma[phases[:, None], SUCCESSOR_BRANCH]
        sums = (beta[SUCCESSOR] + gamma) % METRIC_MOD
        exact = beta_exact[SUCCESSOR] + gamma
        j = self.selector.select(sums, exact, "backward")
        return sums[STATE_INDEX, j], exact[STATE_INDEX, j]

    @staticmethod
    def end_metrics(step, following):
        if step.last:
            return (KNOWN0, KNOWN0_EXACT) if step.known else (EQUAL, EQUAL)
        return following

    def warm_up(self, steps, metrics, phase):
        """Backward metrics at the start of a window, from EQUAL at its end."""
        beta = (EQUAL, EQUAL)
        phases = np.full(STATES, phase)
        for step, step_metrics in zip(reversed(steps), reversed(metrics)):
            beta = self.end_metrics(step, beta)
            if step.valid:
                beta = self.backward_step(*beta, step_metrics, phases)
        return beta

    # ------------------------------------------------------------------------
    # Bit LLRs
    # ------------------------------------------------------------------------

    def extrinsic(self, word, beta, metrics):
        alpha_rel = self.selector.relative(word.metric, word.exact, "alpha")
        beta_rel = self.selector.relative(beta[0], beta[1], "beta")
        phase = word.offset[BRANCH_START] >> 3
        gamma = metrics.gamma[phase, np.arange(4 * STATES)]
        value = alpha_rel[BRANCH_START] + gamma + beta_rel[BRANCH_END]
        if np.any(np.abs(value) >= LAMBDA_BOUND):
            raise BoundError("branch sum outside 12 bits")
        stats = self.selector.stats
        stats.lambda_max = max(stats.lambda_max, int(np.max(np.abs(value))))

        result = []
        for t in range(2):
            best_zero = int(np.max(value[BRANCH_INPUT[:, t] == 0]))
            best_one = int(np.max(value[BRANCH_INPUT[:, t] == 1]))
            extrinsic = best_zero - best_one - metrics.llr[t]
            stats.saturated += abs(extrinsic) > LLR_MAX
            result.append(clamp(extrinsic, -LLR_MAX, LLR_MAX))
        return result

    # ------------------------------------------------------------------------
    # Sector
    # ------------------------------------------------------------------------

    def run_sector(self, steps, settings, apr_errors, dump=None, sector_number=0):
        """Extrinsic lane word of each valid step, keyed by step."""
        track_en = settings.track_en[self.lane]
        metrics = [StepMetrics(step, track_en) if step.valid else None for step in steps]
        words = self.forward(steps, metrics, settings)
        n_windows = len(steps) // WINDOW
        if dump:
            for i, word in enumerate(words):
                dump.line("forward", self.lane,
                          f"{sector_number} {i} {steps[i].valid} {word.pack():064x}")

        # warm-up of each window
        warm = []
        for v in range(n_windows):
            if v == 0:
                phase = settings.init_offset[self.lane] >> 3
            else:
                phase = int(words[WINDOW * (v - 1)].offset[0]) >> 3
            window = slice(WINDOW * v, WINDOW * (v + 1))
            warm.append(self.warm_up(steps[window], metrics[window], phase))
            if dump:
                dump.line("warmup", self.lane,
                          f"{sector_number} {v} {phase} {pack_metrics(warm[-1][0])}")

        # backward recursion and bit LLRs
        lane_words = {}
        for v in range(n_windows):
            window_steps = steps[WINDOW * v:WINDOW * (v + 1)]
            first_window = any(step.first for step in window_steps)
            last_window = any(step.last for step in window_steps)
            status = (1 << EXT_VALID
                      | first_window << EXT_FIRST_WINDOW
                      | last_window << EXT_LAST_WINDOW
                      | apr_errors[v] << EXT_APR_ERROR)

            beta = warm[v + 1] if v + 1 < n_windows else (None, None)
            for i in reversed(range(WINDOW * v, WINDOW * (v + 1))):
                step = steps[i]
                beta_in = self.end_metrics(step, beta)
                beta = beta_in
                if step.valid:
                    if beta_in[0] is None:
                        raise FramingError(f"lane {self.lane} step {i}: valid step "
                                           "after the share's last step")
                    extrinsic = self.extrinsic(words[i], beta_in, metrics[i])
                    lane_words[i] = (extrinsic[0] & 63) | (extrinsic[1] & 63) << 6 | status
                    phases = words[i].offset >> 3
                    beta = self.backward_step(*beta_in, metrics[i], phases)
                if dump:
                    dump.line("backward", self.lane,
                              f"{sector_number} {i} {step.valid} "
                              f"{pack_metrics(beta_in[0])} {pack_metrics(beta[0])}")
                    dump.line("extrinsic", self.lane,
                              f"{sector_number} {i} {lane_words.get(i, 0):04x}")
        return lane_words


# ============================================================================
# Detector
# ============================================================================

class Dump:
    """Per-lane debug files, written only for the selected sectors."""

    def __init__(self, folder, sectors=None):
        os.makedirs(folder, exist_ok=True)
        self.folder = folder
        self.sectors = sectors
        self.files = {}

    def wants(self, sector_number):
        return self.sectors is None or sector_number in self.sectors

    def line(self, kind, lane, text):
        key = (kind, lane)
        if key not in self.files:
            path = os.path.join(self.folder, f"{kind}_lane{lane}.txt")
            self.files[key] = open(path, "w", newline="\n")
        self.files[key].write(text + "\n")

    def close(self):
        for handle in self.files.values():
            handle.close()


def lane_steps(sector, lane):
    """Step-control bits, samples and effective a priori of one lane."""
    first_control = sector.smp[0] >> CTL_SHIFT
    last_share = max(k for k in range(N_ENGINES) if bit(first_control, k))
    steps = []
    for i, beat in enumerate(sector.smp):
        control = beat >> CTL_SHIFT
        valid = bit(control, lane)
        last = bit(control, 4 + lane)
        first = bit(control, CTL_FIRST)
        noapr = bit(control, CTL_NOAPR)
        terminated = bit(control, CTL_TERMINATED)
        known = terminated & ((first & (lane == 0)) | (last & (lane == last_share)))
        lane_word = (beat >> (28 * lane)) & ((1 << 28) - 1)
        samples = tuple(signed(lane_word >> (7 * q), 7) for q in range(4))
        apr_word = 0 if noapr else (sector.apr[i][1] >> (16 * lane)) & 0xFFFF
        llr = (effective_llr(apr_word, 0, noapr), effective_llr(apr_word, 1, noapr))
        steps.append(Step(valid, first, last, known, noapr, samples, llr))
    return steps


def check_framing(sector):
    n_beats = len(sector.smp)
    if n_beats == 0 or n_beats % WINDOW:
        raise FramingError(f"sector of {n_beats} beats")
    for i, beat in enumerate(sector.smp):
        control = beat >> CTL_SHIFT
        if bit(control, CTL_FIRST) != (i == 0):
            raise FramingError(f"first bit at beat {i}")
        if bit(control, CTL_LAST) != (i == n_beats - 1):
            raise FramingError(f"last bit at beat {i}")
    noapr = bit(sector.smp[0] >> CTL_SHIFT, CTL_NOAPR)
    if not noapr and len(sector.apr) != n_beats:
        raise FramingError(f"{len(sector.apr)} a priori beats for {n_beats} sample beats")


class DetectorModel:
    """Sectors in, extrinsic beats out, in the order they leave the detector."""

    def __init__(self, faults=(), dump=None):
        unknown = set(faults) - set(FAULTS)
        if unknown:
            raise ValueError(f"unknown faults {sorted(unknown)}")
        self.stats = Stats()
        selector = Selector(self.stats, tie_high="tie_high" in faults)
        self.engines = [Engine(k, selector, offset_sign="offset_sign" in faults)
                        for k in range(N_ENGINES)]
        self.dump = dump
        self.sector_number = 0

    def apr_errors(self, sector):
        n_windows = len(sector.smp) // WINDOW
        errors = [0] * n_windows
        if bit(sector.smp[0] >> CTL_SHIFT, CTL_NOAPR):
            return errors
        for i, (step, _) in enumerate(sector.apr):
            if step != i:
                errors[i // WINDOW] = 1
        return errors

    def run_sector(self, sector):
        check_framing(sector)
        dump = self.dump if self.dump and self.dump.wants(self.sector_number) else None
        apr_errors = self.apr_errors(sector)

        lane_words = []
        for engine in self.engines:
            steps = lane_steps(sector, engine.lane)
            lane_words.append(engine.run_sector(steps, sector.settings, apr_errors,
                                                dump, self.sector_number))

        # merge, windows in order and steps in reverse
        beats = []
        for v in range(len(sector.smp) // WINDOW):
            for i in reversed(range(WINDOW * v, WINDOW * (v + 1))):
                if not (sector.smp[i] >> CTL_SHIFT) & 0xF:
                    continue
                data = 0
                for k in range(N_ENGINES):
                    data |= lane_words[k].get(i, 0) << (16 * k)
                beats.append((i, data))
        self.sector_number += 1
        return beats

    def run(self, sectors):
        return [self.run_sector(sector) for sector in sectors]


# ============================================================================
# Command line
# ============================================================================

def compare(expected, produced):
    """Return a list of mismatch descriptions, at most a few per sector."""
    problems = []
    for s, (want, got) in enumerate(zip(expected, produced)):
        if len(want) != len(got):
            problems.append(f"sector {s}: {len(got)} beats, expected {len(want)}")
        shown = 0
        for n, (w, g) in enumerate(zip(want, got)):
            if w != g and shown < 4:
                problems.append(f"sector {s} beat {n}: step {g[0]} data {g[1]:016x}, "
                                f"expected step {w[0]} data {w[1]:016x}")
                shown += 1
    if len(expected) != len(produced):
        problems.append(f"{len(produced)} sectors, expected {len(expected)}")
    return problems


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Bit-exact reference model of the two-track detector. Runs "
                    "a test case folder, compares with its ext.memh and, with "
                    "--dump, writes per-lane forward words, warm-up results, "
                    "backward metrics and extrinsic lane words.",
        epilog="Dump file formats are given in the module docstring.")
    parser.add_argument("case", help="test case folder, e.g. tests/cases/short")
    parser.add_argument("--dump", metavar="DIR", help="write debug dumps to DIR")
    parser.add_argument("--sector", type=int, action="append",
                        help="dump only this sector (repeatable)")
    parser.add_argument("--fault", action="append", default=[], choices=FAULTS,
                        help="run a deliberately broken model")
    args = parser.parse_args(argv)

    sectors, expected = read_case(args.case)
    dump = Dump(args.dump, set(args.sector) if args.sector else None) if args.dump else None
    model = DetectorModel(args.fault, dump)
    try:
        produced = model.run(sectors)
    except BoundError as error:
        print(f"FAIL bound: {error}")
        return 2
    finally:
        if dump:
            dump.close()

    stats = model.stats
    n_beats = sum(len(beats) for beats in produced)
    print(f"{len(sectors)} sectors, {n_beats} extrinsic beats, "
          f"{stats.comparisons} checked comparisons, largest candidate difference "
          f"{stats.forward_max} forward and {stats.backward_max} backward")
    print(f"forward ties {stats.forward_ties}, offset clamps {stats.offset_clamps}, "
          f"saturated extrinsic values {stats.saturated}")
    problems = compare(expected, produced)
    for problem in problems:
        print(problem)
    print("PASS" if not problems else "FAIL")
    return 0 if not problems else 1


if __name__ == "__main__":
    sys.exit(main())
