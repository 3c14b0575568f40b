import math
import random

import pytest

import acq_model as model

NO_DOPPLER = (1 << 8) | 0


def code_burst(chips, first_code_sample, amplitude=100):
    code = [chip for segment in chips for chip in segment]
    return [(amplitude * code[(n + first_code_sample) % len(code)], 0) for n in range(512)]


@pytest.fixture(scope="module")
def chips():
    return model.random_code(random.Random(7))


@pytest.fixture(scope="module")
def spectra(chips):
    return model.spectra_from_image(model.code_image(model.code_spectra(chips)))


def test_twiddle_table_follows_formula():
    assert model.QUARTER[0] == 32767
    assert model.QUARTER[32] == 23170
    assert model.QUARTER[64] == 0
    for k in range(128):
        angle = math.pi * k / 128
        assert model.COSINE[k] == math.floor(32767 * math.cos(angle) + 0.5), k
        assert model.SINE[k] == math.floor(32767 * math.sin(angle) + 0.5), k


def test_forward_then_inverse_restores_impulse():
    samples = [(0, 0)] * 256
    samples[37] = (100, -50)
    held, forward_exponent, _ = model.forward_transform(samples)
    correlation, inverse_exponent, _ = model.inverse_transform(held)

    power = [re * re + im * im for re, im in correlation]
    assert power.index(max(power)) == 37
    assert max(power[:37] + power[38:]) <= 4

    # the round trip gives 256 * 128 * sample before scaling, less about 0.05%
    # because the twiddles peak at 32767 / 32768
    scale = 2 ** (forward_exponent + inverse_exponent)
    re, im = correlation[37]
    assert re * scale == pytest.approx(256 * 128 * 100, rel=1e-3)
    assert im * scale == pytest.approx(-256 * 128 * 50, rel=1e-3)


def test_code_phase_of_frame_one(chips, spectra):
    # burst X: sample 0 holds code sample 0, and frame 1 is swept first
    frames = model.capture([code_burst(chips, 0)])[0]
    best = model.sweep(frames[1], spectra, NO_DOPPLER).entries[0]
    assert (best.code_phase, best.doppler) == (0, 0)


def test_code_phase_of_frame_zero(chips, spectra):
    # burst Y: sample 0 holds code sample 128
    frames = model.capture([code_burst(chips, 128)])[0]
    best = model.sweep(frames[0], spectra, NO_DOPPLER).entries[0]
    assert (best.code_phase, best.doppler) == (128, 0)


def test_equal_scores_rank_by_hypothesis():
    candidates = model.CandidateList()
    for hypothesis in (9, 3, 30, 4, 12, 0):
        candidates.insert(model.Candidate(hypothesis, 1000, 0, 0, 0, 0, 0, 0))
    candidates.insert(model.Candidate(31, 1001, 0, 0, 0, 0, 0, 0))
    assert [entry.hypothesis for entry in candidates.entries] == [31, 0, 3, 4]


def test_list_is_emptied_per_sweep(chips, spectra):
    strong = model.capture([code_burst(chips, 0)])[0][0]
    silent = model.Frame(0, [(0, 0)] * 256, 0)
    candidates = model.CandidateList()
    model.sweep(strong, spectra, NO_DOPPLER, candidates)
    model.sweep(silent, spectra, NO_DOPPLER, candidates)

    assert [entry.hypothesis for entry in candidates.entries] == [0, 1, 2, 3]
    assert all(entry.score == 0 for entry in candidates.entries)
    words = candidates.registers()
    assert words[0] == 1 << 31
    assert words[1:4] == [0, 0, 0]


@pytest.mark.parametrize("length, frames", [
    (100, 0), (255, 0), (256, 1), (300, 1), (383, 1), (384, 2), (511, 2), (512, 3), (600, 3)])
def test_frames_formed_by_burst_length(length, frames):
    burst = [(1, 1)] * length
    assert len(model.capture([burst])[0]) == frames


def test_fill_beyond_sixteen_bits_is_refused():
    held = [(-32768, -32768)] * 256
    spectra = [[(-128, -128)] * 256] * 4
    with pytest.raises(OverflowError):
        model.fill(held, spectra, 0, 0)
