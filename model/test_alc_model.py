import math
import pathlib
import re
import os
import sys
from fractions import Fraction

import numpy as np
import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import alc_model as model

N = model.POINTS


def to_complex(values):
    return np.array([complex(i, q) for i, q in values])


def to_samples(values):
    return [(int(round(v.real)), int(round(v.imag))) for v in values]


def random_samples(rng, limit=20000):
    return [(int(i), int(q)) for i, q in rng.integers(-limit, limit + 1, size=(N, 2))]


def multitone(amplitude=1400.0, rng=None):
    # quadratic phases give a constant envelope of amplitude * sqrt(512)
    k = np.arange(N)
    phase = np.pi * k * k / N if rng is None else 2 * np.pi * rng.random(N)
    spectrum = amplitude * np.exp(1j * phase)
    return spectrum, np.fft.ifft(spectrum) * N


def delayed(signal, d):
    return [signal[(n - d) % N] for n in range(N)]


def zero_beats():
    return [0] * model.BEATS


# rounding and saturation

def rhe_reference(x, s):
    return round(Fraction(x, 2 ** s))


@pytest.mark.parametrize("x, s, expected", [
    (1, 1, 0), (3, 1, 2), (5, 1, 2), (7, 1, 4),
    (-1, 1, 0), (-3, 1, -2), (-5, 1, -2), (-7, 1, -4),
    (6, 2, 2), (-6, 2, -2), (2, 2, 0), (-2, 2, 0), (10, 2, 2), (-10, 2, -2),
    (7, 2, 2), (-7, 2, -2), (5, 2, 1), (-5, 2, -1), (-9, 2, -2),
    (-32768, 16, 0), (-32769, 16, -1), (-98304, 16, -2), (98304, 16, 2),
    (123, 0, 123), (-123, 0, -123),
])
def test_rhe_cases(x, s, expected):
    assert model.rhe(x, s) == expected


def test_rhe_matches_exact_rounding():
    rng = np.random.default_rng(11)
    for s in range(0, 20):
        for x in rng.integers(-(1 << 34), 1 << 34, size=200):
            assert model.rhe(int(x), s) == rhe_reference(int(x), s)
        for q in range(-9, 10):
            if s > 0:
                half = q * 2 ** s + 2 ** (s - 1)
                assert model.rhe(half, s) == rhe_reference(half, s)


def test_sat():
    assert model.sat(32767, 16) == 32767
    assert model.sat(32768, 16) == 32767
    assert model.sat(-32768, 16) == -32768
    assert model.sat(-32769, 16) == -32768
    assert model.sat(1 << 30, 24) == (1 << 23) - 1
    assert model.sat(-(1 << 30), 24) == -(1 << 23)
    assert model.sat(131072, 18) == 131071
    assert model.sat(-5, 18) == -5


def test_bitrev_and_parity():
    assert model.bitrev(1, 9) == 256
    assert model.bitrev(0b100110001, 9) == 0b100011001
    assert model.bitrev(5, 0) == 0
    assert all(model.bitrev(model.bitrev(k, 9), 9) == k for k in range(N))
    assert model.parity(0) == 0
    assert model.parity(0b111) == 1
    assert model.parity(0b101000011) == 0
    assert model.buffer_location(3) == (0, 1)
    assert model.buffer_location(256) == (1, 128)
    assert model.table_location(511) == (1, 255)


# twiddles and window

def test_twiddle_table():
    assert model.QUARTER[0] == 0
    assert model.QUARTER[128] == 32768
    assert model.QUARTER[64] == 23170
    assert model.twiddle(0) == (32768, 0)
    assert model.twiddle(128) == (0, 32768)
    assert model.twiddle(256) == (-32768, 0)
    assert model.twiddle(384) == (0, -32768)


def test_twiddle_symmetry():
    for m in range(N):
        c, s = model.twiddle(m)
        assert c == round(32768 * math.cos(2 * math.pi * m / N))
        assert s == round(32768 * math.sin(2 * math.pi * m / N))
        assert model.twiddle((N - m) % N) == (c, -s)
        assert model.twiddle((m + 128) % N) == (-s, c)
        assert model.twiddle((m + 256) % N) == (-c, -s)
        assert -65536 <= c < 65536 and -65536 <= s < 65536
        assert abs(c * c + s * s - (1 << 30)) < 2 ** 16
        assert model.w_forward(m) == (c, -s)
        assert model.w_inverse(m) == (c, s)


def test_window():
    values = [model.window(n) for n in range(-32, 32)]
    assert model.window(0) == 32768
    assert model.window(-32) == 0
    assert all(model.window(n) == model.window(-n) for n in range(1, 32))
    assert all(0 <= v <= 32768 for v in values)
    for n in range(-32, 32):
        cosine = round(32768 * math.cos(2 * math.pi * n / 64))
        assert model.window(n) == (32768 + cosine) // 2
    assert model.window(1) == 32689
    assert model.window(-31) == 79
    with pytest.raises(ValueError):
        model.window(32)


# butterfly and transforms

def test_butterfly():
    one = (32768, 0)
    assert model.butterfly((100, -50), (20, 30), one) == ((60, -10), (40, -40))
    # (3 + 0) / 2 and (3 - 0) / 2 round to even
    assert model.butterfly((3, 1), (0, 0), one) == ((2, 0), (2, 0))
    assert model.butterfly((1, 0), (2, 0), one) == ((2, 0), (0, 0))
    assert model.butterfly((-1, 0), (-2, 0), one) == ((-2, 0), (0, 0))
    # -j rotates v = (0, 2) to (2, 0)
    assert model.butterfly((0, 0), (0, 2), model.w_forward(128)) == ((1, 0), (-1, 0))
    # v rotated to 46340 on I overflows the half sum
    v = (32767, 32767)
    upper, lower = model.butterfly((32767, 0), v, model.w_forward(64))
    assert upper == (32767, 0) and lower == (-6786, 0)


def test_forward_against_fft():
    rng = np.random.default_rng(1)
    for _ in range(3):
        x = random_samples(rng)
        result = model.to_bins(model.forward(x))
        expected = np.fft.fft(to_complex(x)) / N
        error = np.abs(to_complex(result) - expected)
        assert error.max() < 2.5


def test_forward_places_tone_at_bitrev():
    tone = to_samples(16384 * np.exp(2j * np.pi * 5 * np.arange(N) / N))
    buf = model.forward(tone)
    peak = max(range(N), key=lambda p: abs(complex(*buf[p])))
    assert peak == model.bitrev(5, 9)
    assert abs(complex(*buf[peak]) - 16384) <= 2


def test_inverse_against_ifft():
    rng = np.random.default_rng(2)
    for _ in range(3):
        spectrum = random_samples(rng)
        result = model.inverse(model.to_positions(spectrum))
        expected = np.fft.ifft(to_complex(spectrum))
        error = np.abs(to_complex(result) - expected)
        assert error.max() < 2.5


def test_inverse_of_forward():
    rng = np.random.default_rng(3)
    x = random_samples(rng, limit=32767)
    y = model.inverse(model.forward(x))
    error = np.abs(to_complex(y) - to_complex(x) / N)
    assert error.max() < 2.5


def test_transform_does_not_modify_input():
    rng = np.random.default_rng(4)
    x = random_samples(rng)
    kept = list(x)
    model.forward(x)
    model.inverse(x)
    assert x == kept


# packing and capture

def test_word_and_beat_packing():
    assert model.pack_word((1, -1)) == 0xFFFF0001
    assert model.unpack_word(0x80007FFF) == (32767, -32768)
    samples = [(j - 4, 1000 * j - 32768) for j in range(8)]
    beat = model.pack_beat(samples)
    assert beat >> 256 == 0
    assert (beat >> 64) & 0xFFFFFFFF == model.pack_word(samples[2])
    assert model.unpack_beat(beat) == samples
    assert model.unpack_accumulator(model.pack_accumulator((-1, (1 << 23) - 1))) == (-1, (1 << 23) - 1)
    assert model.pack_accumulator((-1, 0)) == 0xFFFFFF


def test_capture_selects_samples():
    beats = [model.pack_beat([(c, j) for j in range(8)]) for c in range(256)]
    buf = model.capture(beats)
    for n in range(N):
        p = (n % 8) // 2
        assert buf[n] == (64 * p + n // 8, n % 8)


def test_capture_of_periodic_stream():
    rng = np.random.default_rng(5)
    signal = random_samples(rng, limit=32767)
    assert model.capture(model.stream_beats(signal)) == signal
    with pytest.raises(ValueError):
        model.capture(model.stream_beats(signal)[:255])


# registers

def test_register_reset_values():
    regs = model.Registers()
    assert regs.control_word() == 0x400
    assert regs.tone_power == 0x4000
    assert regs.step == 5
    assert regs.ref_bin == 0
    assert regs.xspec_shift == 6
    assert regs.threshold == 0
    assert regs.fields()["update_interval"] == 16
    assert model.Registers(tone_power=0xF000).fields()["tone_power"] == -4096
    assert model.Registers(update_log2=7).fields()["update_interval"] == 128
    assert model.Registers(update_log2=15).fields()["update_interval"] == 256
    assert model.Registers(update_log2=2).fields()["update_interval"] == 4


# iteration

def test_reset_state():
    alc = model.Alc()
    assert alc.accumulators == [(0, 0)] * N
    assert alc.corrections == [(16384, 0)] * N
    assert (alc.delay, alc.peak, alc.completed, alc.started) == (0, 0, 0, 0)


@pytest.mark.parametrize("d", [0, 1, 37, 300, 511])
def test_delay_found(d):
    rng = np.random.default_rng(6 + d)
    _, signal = multitone(350.0, rng)
    reference = to_samples(signal)
    observation = delayed(reference, d)
    alc = model.Alc()
    result = alc.iteration(model.stream_beats(observation), model.stream_beats(reference), model.Registers(xspec_shift=2))
    assert result.delay == d
    assert alc.delay == d
    cr, ci = result.correlation[d]
    assert result.peak == cr * cr + ci * ci
    assert alc.peak == result.peak
    assert result.peak == max(r * r + i * i for r, i in result.correlation)


def test_delay_of_delayed_reference():
    _, signal = multitone()
    observation = to_samples(signal)
    reference = delayed(observation, 20)
    alc = model.Alc()
    result = alc.iteration(model.stream_beats(observation), model.stream_beats(reference), model.Registers(xspec_shift=6))
    assert result.delay == N - 20


def test_peak_tie_takes_smallest_delay():
    correlation = [(0, 0)] * N
    correlation[40] = (3, 4)
    correlation[9] = (-5, 0)
    correlation[300] = (0, -5)
    assert model.find_peak(correlation) == (9, 25)
    assert model.find_peak([(0, 0)] * N) == (0, 0)


def test_rotation_uses_previous_delay():
    _, signal = multitone()
    reference = to_samples(signal)
    observation = delayed(reference, 45)
    obs_beats = model.stream_beats(observation)
    ref_beats = model.stream_beats(reference)
    regs = model.Registers(xspec_shift=6)
    alc = model.Alc()
    first = alc.iteration(obs_beats, ref_beats, regs)
    second = alc.iteration(obs_beats, ref_beats, regs)
    assert first.delay == second.delay == 45
    assert first.cross == second.cross
    assert first.rotated == first.cross
    # forward rounding leaves about 3e-4 of relative error per bin
    for (ar, ai), (cr, ci) in zip(second.rotated, second.cross):
        magnitude = math.hypot(cr, ci)
        assert ar > 0
        assert abs(ai) <= 2 + 1e-3 * magnitude
        assert abs(ar - magnitude) <= 2 + 1e-3 * magnitude


def test_bin_pass_arithmetic():
    rng = np.random.default_rng(9)
    observation = random_samples(rng, limit=12000)
    reference = random_samples(rng, limit=12000)
    obs_beats = model.stream_beats(observation)
    ref_beats = model.stream_beats(reference)
    regs = model.Registers(xspec_shift=5, tone_power=-700)
    alc = model.Alc()
    alc.delay = 77
    probe = alc.iteration(obs_beats, ref_beats, regs)
    threshold = int(np.median([abs(i) + abs(q) for i, q in probe.rotated]))

    regs.threshold = threshold
    alc.reset()
    alc.delay = 77
    result = alc.iteration(obs_beats, ref_beats, regs)
    assert result.rotated == probe.rotated

    o = to_complex(result.observation_spectrum)
    r = to_complex(result.reference_spectrum)
    p = o * np.conj(r)
    cross = to_complex(result.cross)
    # np.round rounds half to even, and these products are exact in float64
    assert np.array_equal(cross.real, np.clip(np.round(p.real / 32), -32768, 32767))
    assert np.array_equal(cross.imag, np.clip(np.round(p.imag / 32), -32768, 32767))

    k = np.arange(N)
    rotation = cross * np.exp(2j * np.pi * k * 77 / N)
    assert np.abs(to_complex(result.rotated) - rotation).max() < 1.5

    zeroed = 0
    for a, e, m in zip(result.rotated, result.errors, result.accumulators):
        if abs(a[0]) + abs(a[1]) < threshold:
            assert e == (0, 0)
            zeroed += 1
        else:
            assert e == (-700 - a[0], -a[1])
        assert m == e
    assert 0 < zeroed < N
    assert not result.update
    assert result.taps is None and result.gain is None and result.frame is None
    assert result.corrections == [(16384, 0)] * N


def test_unity_correction_frame():
    alc = model.Alc()
    regs = model.Registers(update_log2=0, threshold=0x1FFFF, ref_bin=100)
    result = alc.iteration(zero_beats(), zero_beats(), regs)
    assert result.update
    assert result.corrections == [(16384, 0)] * N
    assert result.accumulators == [(0, 0)] * N
    assert result.taps[32] == (65536, 0)
    assert all(tap == (0, 0) for n, tap in enumerate(result.taps) if n != 32)
    assert result.gain == (65536, 0)
    assert len(result.frame) == 65
    assert result.frame[32] == 65536
    assert result.frame[64] == 65536
    assert all(word == 0 for n, word in enumerate(result.frame[:64]) if n != 32)


def test_unity_frame_with_tap_shift():
    alc = model.Alc()
    regs = model.Registers(update_log2=0, threshold=0x1FFFF, tap_shift=1)
    result = alc.iteration(zero_beats(), zero_beats(), regs)
    # Q1.17 cannot hold 1.0, so unity saturates
    assert result.taps[32] == (131071, 0)
    assert result.gain == (131071, 0)
    assert result.frame[32] == 131071


def test_taps_of_shaped_correction():
    rng = np.random.default_rng(10)
    k = np.arange(N)
    shape = 16384 * (1 + 0.1 * np.cos(2 * np.pi * 3 * k / N)) * np.exp(0.3j * np.sin(2 * np.pi * k / N))
    corrections = to_samples(shape)
    alc = model.Alc()
    alc.corrections = list(corrections)
    for tap_shift in range(4):
        regs = model.Registers(update_log2=0, threshold=0x1FFFF, tap_shift=tap_shift, ref_bin=int(rng.integers(N)))
        result = alc.iteration(zero_beats(), zero_beats(), regs)
        assert result.corrections == corrections
        impulse = np.fft.ifft(to_complex(corrections))
        for index, n in enumerate(range(-32, 32)):
            expected = impulse[n % N] * model.window(n) / 2 ** (13 - tap_shift)
            expected = complex(min(max(expected.real, -131072), 131071), min(max(expected.imag, -131072), 131071))
            assert abs(complex(*result.taps[index]) - expected) < 2 ** (tap_shift + 2) * 1.5
        i, q = corrections[regs.ref_bin]
        assert result.gain == (model.sat(i << (2 + tap_shift), 18), model.sat(q << (2 + tap_shift), 18))
        assert result.frame == model.frame_words(result.taps, result.gain)


def test_frame_word_packing():
    taps = [(n, -n) for n in range(-32, 32)]
    words = model.frame_words(taps, (-131072, 131071))
    assert words[0] == ((32 & 0x3FFFF) << 18) | ((-32) & 0x3FFFF)
    assert words[33] == (0x3FFFF << 18) | 1
    assert words[64] == (0x1FFFF << 18) | 0x20000
    assert all(0 <= word < 1 << 36 for word in words)
    assert [model.unpack_tap(word) for word in words[:64]] == taps


def test_correction_saturates():
    alc = model.Alc()
    regs = model.Registers(update_log2=0, step=0, tone_power=32767)
    result = alc.iteration(zero_beats(), zero_beats(), regs)
    assert result.corrections == [(32767, 0)] * N
    assert result.gain == (131068, 0)

    alc.reset()
    regs = model.Registers(update_log2=0, step=0, tone_power=-32768)
    first = alc.iteration(zero_beats(), zero_beats(), regs)
    assert first.corrections == [(-16384, 0)] * N
    second = alc.iteration(zero_beats(), zero_beats(), regs)
    assert second.corrections == [(-32768, 0)] * N


def test_accumulator_saturates():
    top = (1 << 23) - 1
    alc = model.Alc()
    alc.accumulators = [(top - 100, 0)] * N
    result = alc.iteration(zero_beats(), zero_beats(), model.Registers(tone_power=32767))
    assert not result.update
    assert result.accumulators == [(top, 0)] * N

    alc.accumulators = [(-top + 100, 0)] * N
    result = alc.iteration(zero_beats(), zero_beats(), model.Registers(tone_power=-32768))
    assert result.accumulators == [(-top - 1, 0)] * N


def test_accumulator_saturates_on_quadrature():
    _, signal = multitone()
    reference = to_samples(signal)
    # observation = j * reference, so every rotated bin lies on +Q
    observation = [(-q, i) for i, q in reference]
    bottom = -(1 << 23)
    alc = model.Alc()
    alc.accumulators = [(0, bottom + 5)] * N
    result = alc.iteration(model.stream_beats(observation), model.stream_beats(reference), model.Registers(xspec_shift=6, threshold=100))
    levelled = 0
    for a, e, m in zip(result.rotated, result.errors, result.accumulators):
        if e != (0, 0):
            assert a[1] > 100
            assert m[1] == bottom
            levelled += 1
        else:
            assert m[1] == bottom + 5
    assert levelled > N // 2


def test_update_interval():
    alc = model.Alc()
    regs = model.Registers(update_log2=2)
    updates = [alc.iteration(zero_beats(), zero_beats(), regs).update for _ in range(8)]
    assert updates == [False, False, False, True] * 2
    assert alc.completed == 8 and alc.started == 8
    assert alc.iteration_word() == (8 << 16) | 8

    regs = model.Registers(update_log2=12)
    alc.completed = 254
    assert not alc.iteration(zero_beats(), zero_beats(), regs).update
    assert alc.iteration(zero_beats(), zero_beats(), regs).update


@pytest.mark.parametrize("tone_power, step, change", [(1003, 2, 502), (1001, 2, 500), (-1001, 3, -250), (5, 0, 10)])
def test_update_clears_accumulators(tone_power, step, change):
    alc = model.Alc()
    regs = model.Registers(update_log2=1, tone_power=tone_power, step=step)
    first = alc.iteration(zero_beats(), zero_beats(), regs)
    assert first.accumulators == [(tone_power, 0)] * N
    assert first.corrections == [(16384, 0)] * N
    second = alc.iteration(zero_beats(), zero_beats(), regs)
    assert second.accumulators == [(0, 0)] * N
    assert second.corrections == [(16384 + change, 0)] * N


def test_counts_wrap_and_abort():
    alc = model.Alc()
    alc.completed = 65535
    alc.started = 65535
    alc.iteration(zero_beats(), zero_beats(), model.Registers())
    assert (alc.completed, alc.started) == (0, 0)

    alc.accumulators = [(5, -5)] * N
    corrections = list(alc.corrections)
    alc.delay = 12
    alc.peak = 999
    alc.abort()
    assert (alc.completed, alc.started) == (0, 1)
    assert alc.accumulators == [(5, -5)] * N
    assert alc.corrections == corrections
    assert (alc.delay, alc.peak) == (12, 999)
    alc.abort(started=False)
    assert alc.started == 1


def test_closed_loop_levels_response():
    spectrum, signal = multitone(1000.0)
    reference = to_samples(signal)
    ref_beats = model.stream_beats(reference)
    k = np.arange(N)
    frequency = np.where(k < N // 2, k, k - N) / N
    channel = 10 ** (2 * frequency * 2 / 20) * np.exp(-2j * np.pi * k * 3 / N)
    regs = model.Registers(update_log2=0, step=1, xspec_shift=6, tone_power=12000, threshold=1000)
    alc = model.Alc()
    for _ in range(20):
        correction = to_complex(alc.corrections) / 16384
        observed = np.fft.ifft(spectrum * channel * correction) * N
        observed = np.clip(observed.real, -32768, 32767) + 1j * np.clip(observed.imag, -32768, 32767)
        result = alc.iteration(model.stream_beats(to_samples(observed)), ref_beats, regs)
    assert result.delay == 3
    level = np.abs(channel * to_complex(result.corrections))
    assert level.max() / level.min() < 1.01
    rotated = to_complex(result.rotated)
    assert np.abs(rotated - 12000).max() < 60


# rom table in the rtl
def test_twiddle_rom_table_matches_model():
    path = pathlib.Path(__file__).resolve().parent.parent / "rtl" / "alc_twiddle_rom.sv"
    entries = re.findall(r"8'd(\d+): quarter_wave = 17'd(\d+);", path.read_text())
    table = {int(index): int(value) for index, value in entries}
    assert sorted(table) == list(range(129))
    assert [table[i] for i in range(129)] == model.QUARTER
