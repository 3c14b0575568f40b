"""Bit-exact reference model of Bodensee-ACQ.

Transform data are lists of (I, Q) integer pairs. Only the code-spectrum
generator uses floating point, because the code spectra are computed off the
block.
"""

import cmath
import math
from collections import namedtuple

SIZE = 256
STAGES = 8
SEGMENTS = 4
SEGMENT_LENGTH = 128
DOPPLER_INDICES = 8
HYPOTHESES = SEGMENTS * DOPPLER_INDICES
LIST_ENTRIES = 4
LAGS = 128
BURST_LIMIT = 512
FRAME_ADVANCE = 128
FRAMES_PER_BURST = 3
WORD_MIN = -32768
WORD_MAX = 32767

Frame = namedtuple("Frame", "number samples shift")
Candidate = namedtuple(
    "Candidate", "hypothesis score code_phase doppler exponent early prompt late")


def bitrev8(value):
    result = 0
    for bit in range(8):
        result = (result << 1) | ((value >> bit) & 1)
    return result


def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def stage_shift(largest):
    if largest >= 16384:
        return 2
    if largest >= 8192:
        return 1
    return 0


def largest_component(data):
    return max(max(abs(re), abs(im)) for re, im in data)


def check_words(data, where):
    for address, (re, im) in enumerate(data):
        if not (WORD_MIN <= re <= WORD_MAX and WORD_MIN <= im <= WORD_MAX):
            raise OverflowError(f"{where}: address {address} holds ({re}, {im})")


# twiddles

def twiddle_table():
    quarter = [math.floor(32767 * math.cos(math.pi * m / 128) + 0.5) for m in range(65)]
    cosine = []
    sine = []
    for k in range(128):
        if k <= 64:
            cosine.append(quarter[k])
            sine.append(quarter[64 - k])
        else:
            cosine.append(-quarter[128 - k])
            sine.append(quarter[k - 64])
    return quarter, cosine, sine


QUARTER, COSINE, SINE = twiddle_table()


# transforms

def forward_transform(samples, first_shift=None):
    """Return (held, exponent, shifts) for a frame of 256 (i, q) samples."""
    data = [(128 * i, 128 * q) for i, q in samples]
    if len(data) != SIZE:
        raise ValueError("a frame holds 256 samples")
    shifts = []

    for stage in range(STAGES):
        span = 128 >> stage
        shift = stage_shift(largest_component(data))
        if stage == 0 and first_shift is not None and first_shift != shift:
            raise ValueError(f"first-stage shift {first_shift} disagrees with the frame ({shift})")
        shifts.append(shift)

        output = list(data)
        for a in range(SIZE):
            if a & span:
                continue
            b = a + span
            k = (a % span) << stage
            ar, ai = data[a]
            br, bi = data[b]
            vr = ar - br
            vi = ai - bi
            wr = COSINE[k]
            wi = -SINE[k]
            output[a] = (rnd(ar + br, shift), rnd(ai + bi, shift))
            output[b] = (rnd(vr * wr - vi * wi, 15 + shift), rnd(vr * wi + vi * wr, 15 + shift))
        check_words(output, f"forward stage {stage}")
        data = output

    return data, sum(shifts), shifts


def inverse_transform(bank, first_shift=None):
    """Return (correlation, exponent, shifts) for a filled bank."""
    data = list(bank)
    shifts = []

    for stage in range(STAGES):
        span = 1 << stage
        shift = stage_shift(largest_component(data))
        if stage == 0 and first_shift is not None and first_shift != shift:
            raise ValueError(f"first-stage shift {first_shift} disagrees with the bank ({shift})")
        shifts.append(shift)

        output = list(data)
        for a in range(SIZE):
            if a & span:
                continue
            b = a + span
            k = (a % span) << (7 - stage)
            ar, ai = data[a]
            br, bi = data[b]
            wr = COSINE[k]
            wi = SINE[k]
            pr = br * wr - bi * wi
            pi = br * wi + bi * wr
            output[a] = (rnd((ar << 15) + pr, 15 + shift), rnd((ai << 15) + pi, 15 + shift))
            output[b] = (rnd((ar << 15) - pr, 15 + shift), rnd((ai << 15) - pi, 15 + shift))
        check_words(output, f"inverse stage {stage}")
        data = output

    return data, sum(shifts), shifts


def fill(held, spectra, segment, doppler):
    """Return (bank, first_shift) for one code segment and Doppler bin."""
    bank = []
    for a in range(SIZE):
        cr, ci = spectra[segment][(bitrev8(a) - doppler) % SIZE]
        hr, hi = held[a]
        bank.append((rnd(hr * cr + hi * ci, 8), rnd(hi * cr - hr * ci, 8)))
    check_words(bank, "fill")
    return bank, stage_shift(largest_component(bank))


# detection

def magnitude_squared(correlation):
    values = [re * re + im * im for re, im in correlation[:LAGS + 1]]
    if max(values) >= 1 << 30:
        raise OverflowError("magnitude squared reaches 2^30")
    return values


def detect(correlation):
    """Return (lag, early, prompt, late, peak) of one inverse transform."""
    power = magnitude_squared(correlation)
    lag = 0
    for candidate in range(1, LAGS):
        if power[candidate] > power[lag]:
            lag = candidate
    early = power[lag - 1] >> 6 if lag > 0 else 0
    return lag, early, power[lag] >> 6, power[lag + 1] >> 6, power[lag]


def hypothesis_doppler(hypothesis, doppler_register):
    base = doppler_register & 0xFF
    step = (doppler_register >> 8) & 0xFF
    return (base + (hypothesis & 7) * step) % SIZE


def code_phase(segment, frame_number, lag):
    return 128 * ((segment - frame_number) % SEGMENTS) + lag


class CandidateList:

    def __init__(self):
        self.entries = []

    def clear(self):
        self.entries = []

    def insert(self, candidate):
        self.entries.append(candidate)
        self.entries.sort(key=lambda entry: (-entry.score, entry.hypothesis))
        del self.entries[LIST_ENTRIES:]

    def registers(self):
        """Return the 16 words CAND0_INFO .. CAND3_LATE."""
        words = []
        for index in range(LIST_ENTRIES):
            if index >= len(self.entries):
                words.extend([0, 0, 0, 0])
                continue
            entry = self.entries[index]
            info = (1 << 31) | (entry.exponent << 24) | (entry.doppler << 16) | entry.code_phase
            words.extend([info, entry.early, entry.prompt, entry.late])
        return words


def run_hypothesis(held, forward_exponent, frame_number, spectra, doppler_register, hypothesis):
    segment = hypothesis >> 3
    doppler = hypothesis_doppler(hypothesis, doppler_register)
    bank, shift = fill(held, spectra, segment, doppler)
    correlation, inverse_exponent, _ = inverse_transform(bank, shift)
    lag, early, prompt, late, peak = detect(correlation)
    return Candidate(
        hypothesis=hypothesis,
        score=peak << (2 * inverse_exponent),
        code_phase=code_phase(segment, frame_number, lag),
        doppler=doppler,
        exponent=forward_exponent + inverse_exponent,
        early=early,
        prompt=prompt,
        late=late)


def sweep(frame, spectra, doppler_register, candidates=None):
    """Sweep one frame over all 32 hypotheses and return the candidate list."""
    if candidates is None:
        candidates = CandidateList()
    candidates.clear()

    held, forward_exponent, _ = forward_transform(frame.samples, frame.shift)
    for hypothesis in range(HYPOTHESES):
        candidates.insert(run_hypothesis(
            held, forward_exponent, frame.number, spectra, doppler_register, hypothesis))
    return candidates


# capture

def frame_shift(samples):
    return stage_shift(128 * max(max(abs(i), abs(q)) for i, q in samples))


def capture(bursts):
    """Return, for each burst, the list of frames that it forms.

    Samples past the 512th are dropped, and a lone even sample at the end is
    never written, so only complete ring words count.
    """
    result = []
    for burst in bursts:
        written = min(len(burst), BURST_LIMIT) & ~1
        frames = []
        for number in range(FRAMES_PER_BURST):
            first = FRAME_ADVANCE * number
            if first + SIZE > written:
                break
            samples = list(burst[first:first + SIZE])
            frames.append(Frame(number, samples, frame_shift(samples)))
        result.append(frames)
    return result


# code spectra

def random_code(rng, amplitude=1):
    """Return four segments of 128 random +-amplitude chips."""
    return [[amplitude * rng.choice((-1, 1)) for _ in range(SEGMENT_LENGTH)]
            for _ in range(SEGMENTS)]


def segment_spectrum(chips):
    spectrum = []
    for k in range(SIZE):
        total = 0j
        for n, chip in enumerate(chips):
            total += chip * cmath.exp(-2j * math.pi * k * n / SIZE)
        spectrum.append(total)
    return spectrum


def saturate8(value):
    return max(-128, min(127, value))


def code_spectra(segments):
    """Quantize the zero-padded DFT of each segment to signed 8-bit I/Q with one common scale."""
    spectra = [segment_spectrum(chips) for chips in segments]
    largest = max(max(abs(z.real), abs(z.imag)) for spectrum in spectra for z in spectrum)
    scale = 127 / largest
    return [[(saturate8(math.floor(z.real * scale + 0.5)), saturate8(math.floor(z.imag * scale + 0.5)))
             for z in spectrum] for spectrum in spectra]


def code_image(spectra):
    """Pack four spectra into the 512 code memory words."""
    words = []
    for spectrum in spectra:
        for m in range(SIZE // 2):
            low_i, low_q = spectrum[2 * m]
            high_i, high_q = spectrum[2 * m + 1]
            words.append((low_i & 0xFF) | (low_q & 0xFF) << 8 | (high_i & 0xFF) << 16 | (high_q & 0xFF) << 24)
    return words


def signed8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def spectra_from_image(words):
    spectra = []
    for segment in range(SEGMENTS):
        spectrum = []
        for word in words[128 * segment:128 * segment + 128]:
            spectrum.append((signed8(word), signed8(word >> 8)))
            spectrum.append((signed8(word >> 16), signed8(word >> 24)))
        spectra.append(spectrum)
    return spectra


def sample_word(i, q):
    return (q & 0xFF) << 8 | (i & 0xFF)
