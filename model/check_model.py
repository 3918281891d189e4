#!/usr/bin/env python3
# Reference model self-check

import argparse
import math
import sys

import numpy as np

import channelizer
import detector
import ingress
import mpd
import stf
from fixed import round_half_up, unpack_sample
from prototype import prototype_coefficients
from records import record_beats, snapshot_beats

RNG_SEED = 2024
CHANNEL_RATE = 20e6


def make_beats(signal, channels):
    """Pack a signal into beats at the rated input, N beats in every 15 cycles."""
    real = np.round(signal.real).astype(np.int64).tolist()
    imag = np.round(signal.imag).astype(np.int64).tolist()
    beats = []
    for j in range(len(real) // 2):
        data = ingress.pack_beat((real[2 * j], imag[2 * j]), (real[2 * j + 1], imag[2 * j + 1]))
        beats.append((15 * (j // channels) + (8 // channels) * (j % channels), data))
    return beats


def check_tables(channels):
    ingress.check_rotation_table(channels)
    stf.check_sign_table()
    return f"rotation factors at {channels} channels and the STF sign table match their definitions"


def check_rotation(rng, channels):
    real = rng.integers(-30000, 30000, 4096)
    imag = rng.integers(-30000, 30000, 4096)
    rotated_real, rotated_imag = ingress.rotate(real, imag, channels)
    n = np.arange(len(real))
    exact = (real + 1j * imag) * np.exp(-1j * np.pi * n / channels)
    exact_real = np.clip(exact.real, -32768, 32767)
    exact_imag = np.clip(exact.imag, -32768, 32767)
    error = max(np.abs(rotated_real - exact_real).max(), np.abs(rotated_imag - exact_imag).max())
    assert error <= 2.0, f"rotation differs from exp(-j*pi*n/{channels}) by {error:.2f} LSB"
    return f"rotation within {error:.2f} LSB of exp(-j*pi*n/{channels}), saturation included"


def check_transform(rng, channels):
    u_real = rng.integers(-20000, 20000, (512, channels))
    u_imag = rng.integers(-20000, 20000, (512, channels))
    x_real, x_imag = channelizer.transform(u_real, u_imag)

    # Check that a 4-point transform has no diagonal terms, so T_b = 32768*A_b
    if channels == 4:
        t_real, t_imag = channelizer.transform_exact(u_real, u_imag)
        assert not np.any(t_real % 32768) and not np.any(t_imag % 32768), "a 4-point transform has B_b != 0"

    # Scale the inverse FFT to the transform's fixed gain of 1/8
    reference = np.fft.ifft(u_real + 1j * u_imag, axis=1) * channels / 8
    error = max(np.abs(x_real - reference.real).max(), np.abs(x_imag - reference.imag).max())
    assert error <= 1.0, f"transform differs from the {channels}-point inverse FFT by {error:.2f} LSB"
    return f"transform within {error:.2f} LSB of numpy's {channels}-point inverse FFT, scaled by {channels}/8"


def check_filter_bank(rng, channels):
    coefficients = prototype_coefficients(channels)
    frames = 256
    real = rng.integers(-8000, 8000, channels * frames)
    imag = rng.integers(-8000, 8000, channels * frames)
    x_real, x_imag = channelizer.channelize(real, imag, coefficients, channels)

    # Filter at full rate, modulate to each bin, keep the last sample of every frame
    x = real + 1j * imag
    h = np.array(coefficients) / 32768
    j = np.arange(64)
    worst = 0.0
    for b in range(channels):
        taps = h * np.exp(2j * np.pi * b * j / channels)
        full = np.convolve(x, taps)[:len(x)]
        expected = full[channels - 1::channels]
        channel = (b - channels // 2) % channels
        error = max(np.abs(x_real[:, channel] - expected.real).max(),
                    np.abs(x_imag[:, channel] - expected.imag).max())
        worst = max(worst, error)
    assert worst <= 2.0, f"filter bank differs from a float filter bank by {worst:.2f} LSB"
    return f"polyphase filter and transform within {worst:.2f} LSB of a float 64-tap filter bank"


def check_prototype(channels):
    coefficients = prototype_coefficients(channels)
    total = sum(coefficients)
    assert abs(total - 32768) <= 16, f"coefficients sum to {total}"
    assert coefficients == coefficients[::-1], "prototype is not symmetric"

    # Expect branch gain 8/N, which the transform's 1/8 brings back to unity
    level = 10000 * 8 // channels
    u_real, _ = channelizer.polyphase(np.full(channels * 32, 10000), np.zeros(channels * 32, dtype=np.int64),
                                      coefficients, channels)
    steady = u_real[-1]
    assert np.all(np.abs(steady - level) <= level * 0.05), f"constant 10000 gives branch outputs {steady}"
    return f"prototype sums to {total}, constant 10000 gives branch outputs {steady.min()} to {steady.max()}"


def check_channel_centres(rng, channels):
    coefficients = prototype_coefficients(channels)
    rate = stf.input_rate_hz(channels)
    worst_margin = None
    for channel in range(channels):
        wave = stf.stf_waveform(stf.channel_centre_hz(channel, channels), rate) * 4000
        real, imag = ingress.rotate(np.round(wave.real).astype(np.int64), np.round(wave.imag).astype(np.int64),
                                    channels)
        x_real, x_imag = channelizer.channelize(real, imag, coefficients, channels)
        power = (x_real[20:].astype(float) ** 2 + x_imag[20:] ** 2).mean(axis=0)
        others = np.delete(power, channel).max()
        margin = 10 * math.log10(power[channel] / max(others, 1e-3))
        assert np.argmax(power) == channel and margin > 20, \
            f"an STF at the centre of channel {channel} lands in channel {np.argmax(power)}, " \
            f"{margin:.1f} dB above the next"
        worst_margin = margin if worst_margin is None else min(worst_margin, margin)
    return f"an STF at each channel centre lands in that channel, {worst_margin:.1f} dB above any other"


def check_tones(rng, channels):
    """A tone at each channel centre comes out of that channel at its input amplitude."""
    coefficients = prototype_coefficients(channels)
    rate = stf.input_rate_hz(channels)
    amplitude = 10000
    n = np.arange(channels * 200)
    worst_gain = 0.0
    worst_margin = None
    for channel in range(channels):
        wave = amplitude * np.exp(2j * np.pi * stf.channel_centre_hz(channel, channels) / rate * n)
        real, imag = ingress.rotate(np.round(wave.real).astype(np.int64), np.round(wave.imag).astype(np.int64),
                                    channels)
        x_real, x_imag = channelizer.channelize(real, imag, coefficients, channels)
        magnitude = np.sqrt(x_real[40:].astype(float) ** 2 + x_imag[40:] ** 2).mean(axis=0)
        gain_error = abs(magnitude[channel] / amplitude - 1)
        others = np.delete(magnitude, channel).max()
        margin = 20 * math.log10(magnitude[channel] / max(others, 0.5))
        assert np.argmax(magnitude) == channel, \
            f"a tone at the centre of channel {channel} lands in channel {np.argmax(magnitude)}"
        assert gain_error <= 0.02, f"a tone of {amplitude} at channel {channel} comes out at {magnitude[channel]:.0f}"
        assert margin > 40, f"a tone at channel {channel} is only {margin:.1f} dB above the next channel"
        worst_gain = max(worst_gain, gain_error)
        worst_margin = margin if worst_margin is None else min(worst_margin, margin)
    return (f"a tone at each channel centre lands in that channel within {100 * worst_gain:.2f}% of its "
            f"amplitude, {worst_margin:.1f} dB above any other")


def cordic_error(c_real, c_imag):
    expected = math.atan2(c_imag, c_real) / (2 * math.pi) * 65536
    return abs((detector.cordic_angle(c_real, c_imag) - expected + 32768) % 65536 - 32768)


def random_vectors(rng, low, high, count):
    vectors = []
    for _ in range(count):
        magnitude = rng.uniform(low, high)
        angle = rng.uniform(-math.pi, math.pi)
        vectors.append((int(magnitude * math.cos(angle)), int(magnitude * math.sin(angle))))
    return vectors


def check_cordic(rng):
    """Hold the CORDIC to 2 LSB from |Cr| = 2**15, the least that passes the test with s > 0 and T >= 16."""
    edges = [(1 << 18, 0), (0, 1 << 18), (-(1 << 18), 0), (0, -(1 << 18)), (-(1 << 18), 1), (-(1 << 18), -1),
             ((1 << 19) - 1, (1 << 19) - 1), (-(1 << 19), -(1 << 19)), (-(1 << 19), 0)]
    vectors = edges + random_vectors(rng, 1 << 15, (1 << 19) - 1, 20000)
    worst = max(cordic_error(*vector) for vector in vectors)
    assert worst <= 2, f"CORDIC differs from atan2 by {worst:.2f} LSB"
    small = max(cordic_error(*vector) for vector in random_vectors(rng, 2896, 1 << 12, 2000))
    return f"CORDIC within {worst:.2f} LSB of atan2 over {len(vectors)} vectors ({small:.1f} LSB near |Cr| = 2**12)"


def check_metric_and_normalize(rng):
    for _ in range(20000):
        power = int(rng.integers(1, 1 << 37))
        c_real = int(rng.integers(-power, power + 1))
        c_imag = int(rng.integers(-power, power + 1))
        c_real_rounded, c_imag_rounded, p_rounded = detector.normalize(c_real, c_imag, power)
        shift = max(0, power.bit_length() - 18)
        assert p_rounded < 1 << 19
        assert abs(c_real_rounded - c_real / 2 ** shift) <= 0.5 or abs(c_real_rounded) == (1 << 19) - 1 \
            or c_real_rounded == -(1 << 19)
        value = detector.metric(c_real_rounded, c_imag_rounded, p_rounded)
        expected = 256 * (c_real_rounded ** 2 + c_imag_rounded ** 2) / p_rounded ** 2
        assert value == min(65535, math.floor(expected)), f"metric {value} against {expected}"

        # Check that saturating Cr never changes the test
        threshold = int(rng.integers(0, 256))
        unsaturated = [round_half_up(c, shift) for c in (c_real, c_imag)]
        wide = 256 * (unsaturated[0] ** 2 + unsaturated[1] ** 2) >= threshold * p_rounded ** 2
        narrow = 256 * (c_real_rounded ** 2 + c_imag_rounded ** 2) >= threshold * p_rounded ** 2
        assert wide == narrow, "saturating Cr changed the plateau test"
    return "normalization, metric and the saturation claim hold over 20000 random operands"


def detector_events(signal, channels, plateau_length=32):
    configuration = mpd.Configuration(channels=channels, coefficients=prototype_coefficients(channels),
                                      snapshot_enable=0, plateau_length=[plateau_length] * channels)
    events, _ = mpd.run(configuration, make_beats(signal, channels), 0)
    return events


def check_detector(rng, channels):
    frames = 2000
    noise = rng.normal(0, 200, channels * frames) + 1j * rng.normal(0, 200, channels * frames)

    # Fire once on an STF from frame 500 with a known carrier offset
    offset_hz = 100e3
    target = channels - 3
    signal = noise.copy()
    wave = stf.preamble(target, channels, offset_hz, 2, rng) * 1000
    start = 500 * channels
    signal[start:start + len(wave)] += wave
    events = detector_events(signal, channels)
    assert [event.channel for event in events] == [target], \
        f"STF on channel {target} fires {[(event.channel, event.frame) for event in events]}"
    event = events[0]
    assert 500 + 16 <= event.frame < 500 + 160, f"STF from frame 500 fires at frame {event.frame}"
    assert 255 - 31 <= event.mark_index <= 255, f"mark index {event.mark_index} lies outside the plateau"
    cfo_hz = event.cfo * CHANNEL_RATE / (16 * 65536)
    assert abs(cfo_hz - offset_hz) < 10e3, f"CFO {cfo_hz:.0f} Hz for an offset of {offset_hz:.0f} Hz"

    # Fire nowhere on noise, nor on an OFDM burst without STF
    quiet = detector_events(noise, channels)
    assert not quiet, f"noise fires {[(event.channel, event.frame) for event in quiet]}"
    burst = noise.copy()
    rate = stf.input_rate_hz(channels)
    data = stf.ofdm_standin(stf.channel_centre_hz(2, channels), rate, 0.0, 6, rng) * 1000
    burst[start:start + len(data)] += data
    burst_events = detector_events(burst, channels)
    assert not burst_events, f"an OFDM burst fires {[(event.channel, event.frame) for event in burst_events]}"
    return (f"STF from frame 500 fires channel {target} once at frame {event.frame}, mark index "
            f"{event.mark_index}, CFO {cfo_hz / 1e3:.1f} kHz for 100 kHz; noise and an OFDM burst fire nothing")


def check_records():
    event = detector.Event(channel=3, frame=0, mark_timestamp=0x123456789ABC, cfo=-2, metric=300,
                           peak=(1 << 21) + 0x1234 * 64, mark_index=-5, snapshot=True, fill=256, distance=3)
    beat0, beat1 = record_beats(event, 5)
    assert beat0 == 0xA557_1234_5678_9ABC, f"beat 0 is {beat0:016X}"
    assert beat1 == 0xFFFE_012C_9234_FFFB, f"beat 1 is {beat1:016X}"
    words = [(i, -i) for i in range(256)]
    beats = snapshot_beats(words)
    assert unpack_sample(beats[1] & 0xFFFFFFFF) == (2, -2) and unpack_sample(beats[1] >> 32) == (3, -3)
    return "record beats and snapshot packing match the interface layout"


CHECKS = [
    ("tables", lambda rng, channels: check_tables(channels)),
    ("rotation", check_rotation),
    ("transform", check_transform),
    ("filter bank", check_filter_bank),
    ("prototype", lambda rng, channels: check_prototype(channels)),
    ("channel centres", check_channel_centres),
    ("tones", check_tones),
    ("cordic", lambda rng, channels: check_cordic(rng)),
    ("metric", lambda rng, channels: check_metric_and_normalize(rng)),
    ("detector", check_detector),
    ("records", lambda rng, channels: check_records()),
]


FAULTS = ("transform-sign", "stf-sign", "cordic-sign", "rotation-sign")


def break_model(name):
    """Inject one deliberate fault to show that the checks catch it."""
    if name == "transform-sign":
        channelizer.FACTORS[2] = (0, -1, False)
    elif name == "stf-sign":
        stf.SIGN_TABLE[5] = (-1, -1)
    elif name == "cordic-sign":
        detector.CORDIC_ANGLES[1] = -detector.CORDIC_ANGLES[1]
    elif name == "rotation-sign":
        ingress.ROTATION[2] = (11585, 11585)


def main():
    parser = argparse.ArgumentParser(description="Check the reference model against float computations")
    parser.add_argument("--channels", type=int, choices=mpd.CHANNEL_COUNTS, default=mpd.CHANNELS,
                        help=f"channel count to check (default {mpd.CHANNELS})")
    parser.add_argument("--break", dest="fault", choices=FAULTS, help="inject a deliberate fault first")
    arguments = parser.parse_args()
    print(f"checking the model at {arguments.channels} channels")
    if arguments.fault:
        print(f"injecting fault {arguments.fault}")
        break_model(arguments.fault)

    passed = 0
    failed = 0
    for name, check in CHECKS:
        rng = np.random.default_rng(RNG_SEED)
        try:
            detail = check(rng, arguments.channels)
            print(f"PASS {name}: {detail}")
            passed += 1
        except AssertionError as error:
            print(f"FAIL {name}: {error}")
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
