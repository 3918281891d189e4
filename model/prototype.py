# Polyphase prototype filter

import numpy as np

TAPS = 64
SAMPLE_RATE_HZ = 160e6
CUTOFF_HZ = 10e6
GAIN = 32768


def prototype_float():
    """Windowed sinc lowpass with a Hamming window, unit gain at DC."""
    centre = (TAPS - 1) / 2
    n = np.arange(TAPS)
    cutoff = CUTOFF_HZ / SAMPLE_RATE_HZ
    taps = 2 * cutoff * np.sinc(2 * cutoff * (n - centre)) * np.hamming(TAPS)
    return taps / taps.sum()


def prototype_coefficients():
    """Quantize the prototype to 16-bit signed, summing to about 32768."""
    coefficients = np.round(prototype_float() * GAIN).astype(np.int64)
    assert coefficients.max() < 32768 and coefficients.min() >= -32768
    return [int(c) for c in coefficients]


if __name__ == "__main__":
    coefficients = prototype_coefficients()
    print("coefficients:", coefficients)
    print("sum:", sum(coefficients))
