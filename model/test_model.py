#!/usr/bin/env python3
# Self-test of the reference model

import math
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import numpy as np

import dse_model as model
from dse_model import Config, LaneModel

FAULTS = {}
OMEGA = 2 * math.pi * 5e6 / 44.33e6
FREQ = int(round(5e6 / 44.33e6 * 65536))

# Tolerance of a tone's displacement, in 2^-8 baseband samples
TONE_TOLERANCE = 4


def lane():
    return LaneModel(**FAULTS)


def config(windows):
    return Config(freq=FREQ, windows=windows, taps=model.default_taps())


def tone(length, delay):
    return [int(round(12000 * math.cos(OMEGA * (n - delay)))) for n in range(length)]


def speckle(length, shift, seed=3):
    rng = np.random.default_rng(seed)
    positions = rng.uniform(-40, length + 40, length // 2)
    amplitudes = rng.normal(0.0, 1.0, length // 2)
    n = np.arange(length)[:, None]
    t = n - (positions[None, :] + shift)
    trace = np.sum(amplitudes * np.exp(-t * t / 288.0) * np.cos(OMEGA * t), axis=1)
    return [int(v) for v in np.round(2500 * trace / np.sqrt(np.mean(trace ** 2)))]


def words(cfg, rf):
    return [model.pack(s) for s in model.baseband(cfg, rf)]


def test_angle():
    assert abs(model.angle(30000, 0)) <= 1
    assert abs(model.angle(0, 30000) - 16384) <= 2
    assert model.angle(-30000, 0) == -32768
    assert abs(model.angle(30000, 30000) - 8192) <= 2
    assert abs(model.angle(30000, -30000) + 8192) <= 2


def test_tables():
    assert model.SINE[0] == 0 and model.SINE[256] == 32767 and model.SINE[768] == -32767
    assert abs(sum(model.default_taps()) - 32768) <= 4


def test_strain_of_a_ramp():
    strain = model.strain([10 * j for j in range(12)])
    assert strain[5] == 80 and strain[0] == 80 and strain[11] == 80
    assert model.strain([300]) == [0]


def test_tone_displacement():
    # A 5 MHz tone delayed by 1.2 RF samples is displaced by 0.3 baseband samples
    cfg = config(8)
    current = tone(cfg.rf_samples, 1.2)
    reference = words(cfg, tone(cfg.rf_samples, 0.0))
    output = lane().run_line(cfg, current, reference)
    expected = 0.3 * 256
    for result in output.results:
        assert abs(result.displacement - expected) <= TONE_TOLERANCE, \
            f"window {result.window}: {result.displacement}, expected {expected:.1f}"
        assert result.quality >= 250


def test_case1_whole_sample():
    # One baseband sample at 5 MHz is 0.451 carrier cycle, near the alias limit
    cfg = config(8)
    current = speckle(cfg.rf_samples, 4.0)
    reference = words(cfg, speckle(cfg.rf_samples, 0.0))
    output = lane().run_line(cfg, current, reference)
    for result in output.results:
        assert abs(result.displacement - 256) <= 16, f"window {result.window}: {result.displacement}, expected 256"
        assert result.final_offset == 1
    assert output.results[0].passes == 3


def test_case2_clipped_offset():
    # The last window of a line cannot start its reference later than N - 16
    cfg = config(8)
    lane_model = lane()
    current = [(100 * (m % 5), 50 * (m % 3)) for m in range(cfg.samples)]
    step, clipped = lane_model.track_pass(cfg, current, current, cfg.samples - 16, -3, 567, 1)
    assert clipped and step.offset == 0 and step.phase == 0 and step.displacement == 0

    # A seed of -3 at the line end is clipped, and the result follows the clipped offset
    def ramp(m):
        return 4.0 * -3.3 * m / cfg.samples

    rf_current = displaced(cfg.rf_samples, ramp)
    reference = words(cfg, displaced(cfg.rf_samples, lambda m: 0.0))
    output = lane().run_line(cfg, rf_current, reference)
    last = output.results[-1]
    assert last.seed <= -2 and last.clipped
    assert last.displacement > -2 * 256, f"last window reports {last.displacement}"
    unclipped = LaneModel(keep_seed_offset=True).run_line(cfg, rf_current, reference)
    assert unclipped.results[-1].displacement != last.displacement


def displaced(length, motion, seed=5):
    rng = np.random.default_rng(seed)
    positions = rng.uniform(-40, length + 40, length // 2)
    amplitudes = rng.normal(0.0, 1.0, length // 2)
    moved = positions + np.array([motion(p / 4.0) for p in positions])
    n = np.arange(length)[:, None]
    t = n - moved[None, :]
    trace = np.sum(amplitudes * np.exp(-t * t / 50.0) * np.cos(OMEGA * t), axis=1)
    scale = 2500 / np.sqrt(np.mean(np.sum(amplitudes * np.exp(-(n - positions) ** 2 / 50.0)
                                          * np.cos(OMEGA * (n - positions)), axis=1) ** 2))
    return [int(v) for v in np.round(trace * scale)]


def test_zero_vector():
    # Silence window 2 but for its last baseband sample, which leaves no lag-one product
    cfg = config(4)
    current = [0 if 52 <= n < 124 else v for n, v in enumerate(speckle(cfg.rf_samples, 1.0))]
    reference = words(cfg, speckle(cfg.rf_samples, 0.0))
    samples = model.baseband(cfg, current)
    assert all(s == (0, 0) for s in samples[16:31]) and samples[31] != (0, 0)
    assert model.angle(0, 0) == 0 and model.angle(0, 0, skip_zero_vector=True) != 0
    assert model.reciprocal(cfg, samples, 2) == (1 << 24) // (4 * FREQ)

    # Iterating on the zero vector must change the window's displacement
    right = lane().run_line(cfg, current, reference).results[2]
    wrong = LaneModel(skip_zero_vector=True).run_line(cfg, current, reference).results[2]
    assert right.displacement != wrong.displacement, f"window 2 gives {right.displacement} either way"


def test_seeds_and_underrun():
    cfg = config(4)
    current = speckle(cfg.rf_samples, 2.0)
    reference = words(cfg, speckle(cfg.rf_samples, 0.0))
    lane_model = lane()
    first = lane_model.run_line(cfg, current, reference)
    assert lane_model.seeds_valid
    flags = [False, True, False, False]
    second = lane_model.run_line(cfg, current, reference, flags)
    late = second.results[1]
    assert late.underrun and late.quality == 0 and late.displacement == 256 * late.seed
    assert late.seed == first.results[0].final_offset
    lane_model.run_line(config(5), speckle(config(5).rf_samples, 0.0), words(config(5), speckle(192, 0.0)))
    assert lane_model.seeds_valid
    broken = lane_model.run_line(config(4), current[:150], reference)
    assert broken.windows == 3 and len(broken.writeback) == 37
    assert not lane_model.seeds_valid


def rotated(samples, turns, keep=16):
    # Reference = current samples turned by a fixed phase, zero after the first few
    c, s = math.cos(2 * math.pi * turns), math.sin(2 * math.pi * turns)
    out = []
    for index, (i, q) in enumerate(samples):
        if index % 16 >= keep:
            out.append((0, 0))
        else:
            out.append((int(round(i * c - q * s)), int(round(i * s + q * c))))
    return out


def test_revision_b():
    cfg = config(8)
    rng = np.random.default_rng(7)
    current = [(int(a), int(b)) for a, b in rng.integers(-3000, 3000, size=(cfg.samples, 2))]
    m0 = 32

    # Clamp at 16: a shift from 16 to 17 realigns in revision A only
    turns = ((4 * FREQ * 16) % 65536) / 65536 + 0.4
    reference = rotated(current, turns)
    reference = reference[16:] + reference[:16]
    step_a, _ = LaneModel("A").track_pass(cfg, current, reference, m0, 16, 567, 1)
    step_b, _ = LaneModel("B").track_pass(cfg, current, reference, m0, 16, 567, 1)
    assert step_a.near and step_a.shift == 1 and step_a.realign
    assert step_b.near and step_b.shift == 1 and not step_b.realign

    # Realign on low quality away from the alias limit in revision B only
    reference = rotated(current, 0.05, keep=5)
    step_a, _ = LaneModel("A").track_pass(cfg, current, reference, m0, 0, 8192, 1)
    step_b, _ = LaneModel("B").track_pass(cfg, current, reference, m0, 0, 8192, 1)
    assert step_a.low and not step_a.near and step_a.shift != 0 and not step_a.realign
    assert step_b.low and not step_b.near and step_b.realign

    # Same reach in both revisions
    assert model.reach(cfg, 2, "B") == 63 and model.reach(cfg, 2, "A") == 63


def test_faults_are_detected():
    # The case-1 check must catch a model that drops the NCO term or flips its sign
    saved = dict(FAULTS)
    for sign, fault in ((0, "without the NCO term"), (-1, "with the NCO term sign flipped")):
        FAULTS["nco_sign"] = sign
        try:
            test_case1_whole_sample()
        except AssertionError as failure:
            print(f"    case 1 check {fault} fails, as it must: {failure}")
            continue
        finally:
            FAULTS.clear()
            FAULTS.update(saved)
        raise AssertionError(f"case 1 check passes on a model {fault}")


def main():
    if "--fault" in sys.argv:
        FAULTS["nco_sign"] = -1
        print("model under test has the sign of the NCO-term removal flipped")
    tests = [(name, value) for name, value in globals().items() if name.startswith("test_") and callable(value)]
    passed = 0
    failed = 0
    for name, test in tests:
        print(f"{name} ...", flush=True)
        try:
            test()
        except AssertionError as failure:
            failed += 1
            print(f"{name} FAILED: {failure}")
            continue
        passed += 1
        print(f"{name} passed")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
