#!/usr/bin/env python3
# Reference model self-check

import argparse
import math
import multiprocessing
import sys
from dataclasses import replace
from fractions import Fraction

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


# Angle unit of the CORDIC's z, and the error bound that the specification states
TURN = 1 << detector.ANGLE_BITS
CFO_STEP = 1 << (detector.ANGLE_BITS - detector.CFO_BITS)
CORDIC_BOUND = TURN >> 24
CORDIC_RANDOM = 1_000_000
WORKERS = 4

# Largest C component (39 bits signed), and the vectors of the worst errors
# found by scanning the angle in steps of 2**-28 turn and searching near the worst
C_LOW = -(1 << 38)
C_HIGH = (1 << 38) - 1
WORST_VECTORS = [
    (304684161, 1029606116), (1029606116, -304684161), (304684160, -1029606115), (1029606115, 304684160),
    (728040768, 215444029), (215444029, -728040768), (215450022, 728040603), (728041904, 215444365),
    (1029603961, -304692066), (304692066, 1029603961), (1046619622, 239810069), (514801967, 152346026),
]

# C and CFO of three records worked through by hand
RECORD_VECTORS = [((-101, -294), -19835), ((-4351, 73), 32593), ((2651650, -68494), -269)]


def true_angle(c_real, c_imag):
    """Angle of C in 2**-28 of a turn; atan2 of doubles is exact to about 1e-7 of that unit here."""
    return math.atan2(c_imag, c_real) / (2 * math.pi) * TURN


def wrapped(value, period):
    return (value + period / 2) % period - period / 2


def cordic_trial(vectors):
    """Largest error of z, ranges of x, y and z, and the C whose CFO misses the nearest step."""
    worst = (0.0, None)
    x_high = y_high = z_high = 0
    z_low = 0
    misses = []
    near_half = 0
    for c_real, c_imag in vectors:
        trace = []
        z = detector.cordic_rotate(c_real, c_imag, trace)
        x_high = max(x_high, max(x for x, _, _ in trace))
        assert min(x for x, _, _ in trace) >= 0
        y_high = max(y_high, max(abs(y) for _, y, _ in trace))
        z_low = min(z_low, min(z for _, _, z in trace))
        z_high = max(z_high, max(z for _, _, z in trace))
        angle = true_angle(c_real, c_imag)
        error = abs(wrapped(z - angle, TURN))
        if error > worst[0]:
            worst = (error, (c_real, c_imag))

        # Expect the nearest CFO unless the angle lies within the bound of a half step
        steps = angle / CFO_STEP
        if abs(steps - math.floor(steps) - 0.5) * CFO_STEP <= CORDIC_BOUND:
            near_half += 1
            continue
        nearest = wrapped(math.floor(steps + 0.5), 1 << detector.CFO_BITS)
        if detector.cordic_angle(c_real, c_imag) != nearest:
            misses.append((c_real, c_imag))
    return worst, (x_high, y_high, z_low, z_high), misses, near_half


def random_c(rng, count):
    """Nonzero C of every scale: both components uniform below 2**k, with k uniform from 0 to 38."""
    vectors = []
    while len(vectors) < count:
        scales = rng.integers(0, 39, count)
        c_real = rng.integers(C_LOW, C_HIGH, count, endpoint=True) >> (38 - scales)
        c_imag = rng.integers(C_LOW, C_HIGH, count, endpoint=True) >> (38 - scales)
        vectors += [(a, b) for a, b in zip(c_real.tolist(), c_imag.tolist()) if a or b]
    return vectors[:count]


def edge_c():
    """Axes, diagonals and the edges of the normalization at every scale, and the worst vectors found."""
    vectors = []
    for k in range(39):
        for m in ((1 << k) - 1, 1 << k, min((1 << k) + 1, C_HIGH)):
            for a, b in ((m, 0), (0, m), (m, m), (m, 1), (m, -1), (m, m - 1), (m - 1, m)):
                vectors += [(a, b), (-a, b), (a, -b), (-a, -b)]
    vectors += [(C_LOW, 0), (C_LOW, C_LOW), (C_LOW, C_HIGH), (C_HIGH, C_LOW), (0, C_LOW), (C_LOW, -1)]
    for c_real, c_imag in WORST_VECTORS:
        for shift in range(9):
            vectors += [(c_real << shift, c_imag << shift), ((c_real << shift) + (1 << shift) - 1, c_imag << shift)]
    return [(a, b) for a, b in vectors if (a or b) and C_LOW <= min(a, b) and max(a, b) <= C_HIGH]


def cordic_bound():
    """Bound on the error of z, in 2**-28 of a turn.

    Each step but the first truncates x and y by less than 1 each, which turns
    the vector by at most asin(sqrt(2) / |v|). |v| starts at 2**29 or more and
    loses less than 2 a step. The residual angle after step i is at most
    max(r - a_i, a_i) plus that turn, from r after step i - 1 (pi/2 at the
    start), and the angle table is off by its rounding. The normalization's
    truncation turns C by as much as a step.
    """
    unit = TURN / (2 * math.pi)
    shortest = 2 ** (detector.CORDIC_SCALE_BITS - 1) - 2 * len(detector.CORDIC_ANGLES)
    turn = math.asin(math.sqrt(2) / shortest) * unit
    residual = math.pi / 2 * unit
    rounding = 0.0
    for i, table in enumerate(detector.CORDIC_ANGLES):
        exact = math.atan(2.0 ** -i) * unit
        rounding += abs(table - exact)
        residual = max(residual - exact, exact) + (turn if i else 0.0)
    steps = len(detector.CORDIC_ANGLES) - 1
    return rounding + residual + steps * turn + turn


def check_cordic(rng):
    # Check the angle table and the worked vectors
    for i, table in enumerate(detector.CORDIC_ANGLES):
        formula = math.floor(math.atan(2.0 ** -i) / (2 * math.pi) * TURN + 0.5)
        assert table == formula, f"CORDIC angle {i} is {table}, the formula gives {formula}"
    for vector, expected in RECORD_VECTORS:
        value = detector.cordic_angle(*vector)
        assert value == expected, f"C = {vector} gives CFO {value}, expected {expected}"
    assert detector.cordic_angle(0, 0) == 0

    # Measure over random C of every scale and the edge cases
    vectors = random_c(rng, CORDIC_RANDOM) + edge_c()
    batches = [vectors[i::WORKERS * 8] for i in range(WORKERS * 8)]
    with multiprocessing.get_context("fork").Pool(WORKERS) as pool:
        results = pool.map(cordic_trial, batches)
    worst, worst_vector = max((result[0] for result in results), key=lambda item: item[0])
    x_high = max(result[1][0] for result in results)
    y_high = max(result[1][1] for result in results)
    z_low = min(result[1][2] for result in results)
    z_high = max(result[1][3] for result in results)
    misses = [vector for result in results for vector in result[2]]
    near_half = sum(result[3] for result in results)

    # Hold z to the stated bound, which the analysis also gives
    bound = cordic_bound()
    assert bound < CORDIC_BOUND, f"the analysis bounds the error at {bound:.2f}, above {CORDIC_BOUND}"
    assert worst <= CORDIC_BOUND, f"z is {worst:.2f} x 2**-28 turn off for C = {worst_vector}"
    assert not misses, f"{len(misses)} CFOs miss the nearest step, C = {misses[:3]}"

    # Hold x, y and z to the ranges that the analysis gives: x never falls, and
    # |y| never grows past the larger of |y| and x >> i, which is 2**30 at most
    gain = math.prod(math.sqrt(1 + 4.0 ** -i) for i in range(len(detector.CORDIC_ANGLES)))
    x_bound = math.ceil(gain * (math.sqrt(2) * 2 ** detector.CORDIC_SCALE_BITS + 2 * len(detector.CORDIC_ANGLES)))
    y_bound = 1 << detector.CORDIC_SCALE_BITS
    z_span = sum(detector.CORDIC_ANGLES)
    assert x_high <= x_bound, f"x reaches {x_high}, bound {x_bound}"
    assert y_high <= y_bound, f"|y| reaches {y_high}, bound {y_bound}"
    assert -z_span <= z_low and z_high <= TURN // 2 + z_span, f"z spans {z_low} to {z_high}"
    widths = [x_bound.bit_length() + 1, y_bound.bit_length() + 1, max(z_span, TURN // 2 + z_span).bit_length() + 1]
    return (f"z within {worst:.2f} x 2**-28 turn of atan2 over {len(vectors)} C (bound {CORDIC_BOUND}, "
            f"analysis {bound:.2f}), worst at C = {worst_vector}; CFO the nearest step except {near_half} "
            f"C near a half step; x in [0, {x_high}], |y| <= {y_high}, z in [{z_low}, {z_high}], so x, y and z "
            f"need {widths[0]}, {widths[1]} and {widths[2]} bits signed; the three worked vectors match")


def check_metric_and_normalize(rng):
    powers = [256, 257, (1 << 18) - 1, 1 << 18, (1 << 37) - 1]
    for _ in range(20000):
        power = int(rng.integers(1, 1 << 37))
        c_real = int(rng.integers(-power, power + 1))
        c_imag = int(rng.integers(-power, power + 1))
        c_real_rounded, c_imag_rounded, p_rounded = detector.normalize(c_real, c_imag, power)
        shift = max(0, power.bit_length() - 18)
        assert p_rounded < 1 << 19
        assert abs(c_real_rounded - c_real / 2 ** shift) <= 0.5 or abs(c_real_rounded) == (1 << 19) - 1 \
            or c_real_rounded == -(1 << 19)

        # Check that saturating Cr never changes the test
        threshold = int(rng.integers(0, 256))
        unsaturated = [round_half_up(c, shift) for c in (c_real, c_imag)]
        wide = 256 * (unsaturated[0] ** 2 + unsaturated[1] ** 2) >= threshold * p_rounded ** 2
        narrow = 256 * (c_real_rounded ** 2 + c_imag_rounded ** 2) >= threshold * p_rounded ** 2
        assert wide == narrow, "saturating Cr changed the plateau test"

    # Check the metric of the full C and P against exact fractions, C of every scale
    operands = []
    for _ in range(20000):
        power = int(rng.integers(256, 1 << 37))
        scale = int(rng.integers(0, 39))
        operands.append((int(rng.integers(C_LOW, C_HIGH, endpoint=True)) >> (38 - scale),
                         int(rng.integers(C_LOW, C_HIGH, endpoint=True)) >> (38 - scale), power))
    for power in powers:
        operands += [(16 * power, 0, power), (16 * power - 1, 0, power), (0, -16 * power, power),
                     (power, power, power), (C_LOW, C_LOW, power), (1, 0, power)]
    saturated = 0
    for c_real, c_imag, power in operands:
        exact = Fraction(256 * (c_real ** 2 + c_imag ** 2), power ** 2)
        expected = min(65535, math.floor(exact))
        saturated += expected == 65535
        value = detector.metric(c_real, c_imag, power)
        assert value == expected, f"metric of C = ({c_real}, {c_imag}), P = {power} is {value}, expected {expected}"
    assert detector.metric(2651650, -68494, 134970) == 65535
    return (f"normalization and the saturation claim for the plateau test hold over 20000 random operands; "
            f"the metric of the full C and P is exact over {len(operands)} operands, {saturated} saturated")


def check_mark_index():
    """Raise the plateau length in a long plateau, so that the mark lies far before the firing sample."""
    period = [(round(1000 * value.real), round(1000 * value.imag)) for value in stf.stf_period_20msps()]
    results = []
    for hold, post_trigger, snapshot in ((500, 64, False), (500, 64, True), (33100, 64, False), (33100, 255, True)):
        settings = detector.ChannelSettings(enable=True, snapshot_enable=False, threshold=0x80, plateau_length=2,
                                            power_min=16, post_trigger=post_trigger, holdoff=0)
        model = detector.ChannelModel(0, settings)
        events = []
        for n in range(hold + 300):
            if n == hold:
                model.settings = replace(settings, plateau_length=255, snapshot_enable=snapshot)
            event = model.take(period[n % 16], n, n)
            if event:
                events.append(event)
        assert len(events) == 2, f"{len(events)} events, expected 2"

        # Expect 255 - a - d, d counted from the mark and saturating
        last = events[-1]
        distance = min(last.frame - last.mark_timestamp, detector.DISTANCE_LIMIT)
        expected = 255 - last.keep_after - distance if snapshot else 255 - distance
        assert last.distance == distance and last.mark_index == expected, \
            f"mark {last.frame - last.mark_timestamp} samples back gives d {last.distance}, index " \
            f"{last.mark_index}, expected {distance} and {expected}"
        beat1 = record_beats(last, 0)[1]
        assert beat1 & 0xFFFF == expected & 0xFFFF
        results.append(f"d = {last.distance}{' with a = ' + str(last.keep_after) if snapshot else ''} "
                       f"gives {last.mark_index} (0x{beat1 & 0xFFFF:04X})")
    assert events[-1].mark_index == -detector.DISTANCE_LIMIT, "the lowest index is not -32767"
    return "; ".join(results)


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
    ("index", lambda rng, channels: check_mark_index()),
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
