# Polyphase prototype filter

import numpy as np

TAPS = 64
CHANNEL_SPACING_HZ = 20e6
CUTOFF_HZ = 10e6
GAIN = 32768


def sample_rate_hz(channels):
    return CHANNEL_SPACING_HZ * channels


def prototype_float(channels):
    """Windowed sinc lowpass with a Hamming window, cut off at half a channel, unit gain at DC."""
    centre = (TAPS - 1) / 2
    n = np.arange(TAPS)
    cutoff = CUTOFF_HZ / sample_rate_hz(channels)
    taps = 2 * cutoff * np.sinc(2 * cutoff * (n - centre)) * np.hamming(TAPS)
    return taps / taps.sum()


def prototype_coefficients(channels):
    """Quantize the prototype to 16-bit signed, summing to about 32768."""
    coefficients = np.round(prototype_float(channels) * GAIN).astype(np.int64)
    assert coefficients.max() < 32768 and coefficients.min() >= -32768
    return [int(c) for c in coefficients]


if __name__ == "__main__":
    for count in (4, 8):
        coefficients = prototype_coefficients(count)
        print(f"{count} channels: coefficients {coefficients}")
        print(f"{count} channels: sum {sum(coefficients)}")
