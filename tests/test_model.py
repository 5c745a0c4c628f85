# ============================================================================
# test_model.py -- checks of the reference model and its test cases
# ============================================================================

import filecmp
import os
import sys

import numpy as np
import pytest

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "model"))
sys.path.insert(0, HERE)

import gen_cases  # noqa: E402
from case_files import Settings, read_case  # noqa: E402
from channel import (Channel, ChannelConfig, build_sector, hard_decisions,  # noqa: E402
                     sector_truth)
from detector_model import METRIC_BOUND, DetectorModel, compare  # noqa: E402

CASE_FILES = ("counts.memh", "smp.memh", "apr.memh", "ext.memh", "sectors.memh")


# ============================================================================
# Fixtures
# ============================================================================

@pytest.fixture(scope="session")
def regenerated(tmp_path_factory):
    """All cases written afresh, with the statistics of its model run."""
    out_dir = tmp_path_factory.mktemp("cases")
    stats = {name: gen_cases.generate(name, str(out_dir)).stats for name in gen_cases.CASES}
    return out_dir, stats


def drift_errors(track_en, noise=10.0, n_steps=4096, seed=7, drift=0.2):
    config = ChannelConfig(noise=noise, drift_amplitude=drift, drift_period=4000.0)
    channel = Channel(seed, config)
    stimulus = build_sector(channel, n_steps, True, False, Settings((track_en,) * 4))
    beats = DetectorModel().run_sector(stimulus.sector)
    decisions = hard_decisions(stimulus, beats)
    assert np.all(decisions >= 0)
    return int(np.sum(decisions != sector_truth(stimulus))), decisions.size


# ============================================================================
# Exact modulo arithmetic
# ============================================================================

def test_modulo_equals_exact_on_all_cases(regenerated):
    _, stats = regenerated
    for name, case_stats in stats.items():
        assert case_stats.comparisons > 0, name
        assert case_stats.forward_max < METRIC_BOUND, name
        assert case_stats.backward_max < METRIC_BOUND, name
        assert case_stats.relative_max < METRIC_BOUND, name


def test_case_files_replay():
    sectors, expected = read_case(os.path.join(HERE, "cases", "short"))
    produced = DetectorModel().run(sectors)
    assert compare(expected, produced) == []


# ============================================================================
# Detection quality
# ============================================================================

def test_low_error_rate_at_moderate_noise():
    # One metric unit is about three natural LLR units at this noise, so a
    # priori values of mean 6 and spread 2 carry about the confidence they claim.
    config = ChannelConfig(noise=8.0, drift_amplitude=0.15, drift_period=1500.0,
                           apr_mean=6.0, apr_noise=2.0)
    channel = Channel(5, config)
    for noapr in (True, False):
        stimulus = build_sector(channel, 2048, noapr, True)
        beats = DetectorModel().run_sector(stimulus.sector)
        decisions = hard_decisions(stimulus, beats)
        errors = int(np.sum(decisions != sector_truth(stimulus)))
        print(f"noapr {int(noapr)}: {errors} bit errors in {decisions.size}")
        assert errors <= 0.005 * decisions.size


def test_tracking_beats_fixed_offset_under_drift():
    errors_on, n_bits = drift_errors(1)
    errors_off, _ = drift_errors(0)
    print(f"bit errors in {n_bits}: tracking {errors_on}, fixed offset {errors_off}")
    assert errors_on < 0.8 * errors_off


def test_tracking_loses_nothing_without_drift():
    errors_on, n_bits = drift_errors(1, drift=0.0)
    errors_off, _ = drift_errors(0, drift=0.0)
    print(f"bit errors in {n_bits}: tracking {errors_on}, fixed offset {errors_off}")
    assert errors_on <= errors_off


# ============================================================================
# The comparison can fail
# ============================================================================

@pytest.mark.parametrize("fault", ["tie_high", "offset_sign"])
def test_broken_model_fails_comparison(fault):
    sectors, expected = read_case(os.path.join(HERE, "cases", "short"))
    produced = DetectorModel(faults=[fault]).run(sectors)
    assert compare(expected, produced) != []


# ============================================================================
# Committed files
# ============================================================================

def test_cases_match_regeneration(regenerated):
    out_dir, _ = regenerated
    for name in gen_cases.CASES:
        for file_name in CASE_FILES:
            committed = os.path.join(HERE, "cases", name, file_name)
            fresh = os.path.join(out_dir, name, file_name)
            assert os.path.exists(committed), committed
            assert filecmp.cmp(committed, fresh, shallow=False), f"{name}/{file_name}"
