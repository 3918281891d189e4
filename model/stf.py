# Legacy short training field

import numpy as np

SUBCARRIER_SPACING_HZ = 312.5e3
CHANNEL_SPACING_HZ = 20e6
STF_PERIODS = 10
STF_PERIOD_US = 0.8

# L-STF subcarriers from IEEE Std 802.11-2020, section 17.3.3 (Equation 17-6):
# sqrt(13/6) * (+-1 +- j) on subcarriers -24 to 24 in steps of 4, zero elsewhere
STF_SUBCARRIERS = {
    -24: 1 + 1j, -20: -1 - 1j, -16: 1 + 1j, -12: -1 - 1j,
    -8: -1 - 1j, -4: 1 + 1j, 4: -1 - 1j, 8: -1 - 1j,
    12: 1 + 1j, 16: 1 + 1j, 20: 1 + 1j, 24: 1 + 1j,
}
STF_SCALE = np.sqrt(13 / 6)

# Sign-quantized STF (sr_i, si_i), i = 0 .. 15, as the detector uses it
SIGN_TABLE = [
    (1, 1), (-1, 1), (-1, -1), (1, -1), (1, 1), (1, -1), (-1, -1), (-1, 1),
    (1, 1), (1, -1), (-1, -1), (-1, 1), (1, 1), (-1, 1), (-1, -1), (1, -1),
]


def channel_centre_hz(channel, channels):
    """Centre of channel k, (k - (N - 1)/2) x 20 MHz from the centre of the input span."""
    return (channel - (channels - 1) / 2) * CHANNEL_SPACING_HZ


def input_rate_hz(channels):
    return CHANNEL_SPACING_HZ * channels


def stf_period_20msps():
    """One 16-sample period of the STF at 20 Msps (64-point inverse transform)."""
    n = np.arange(16)
    period = np.zeros(16, dtype=complex)
    for subcarrier, value in STF_SUBCARRIERS.items():
        period += STF_SCALE * value * np.exp(2j * np.pi * subcarrier * n / 64)
    return period


def signs_of(period):
    """Signs of real and imaginary parts, a zero counting as positive."""
    tolerance = 1e-9 * np.max(np.abs(period))

    def sign(value):
        return 1 if value >= -tolerance else -1
    return [(sign(s.real), sign(s.imag)) for s in period]


def check_sign_table():
    derived = signs_of(stf_period_20msps())
    for i, (typed, expected) in enumerate(zip(SIGN_TABLE, derived)):
        if typed != expected:
            raise AssertionError(f"sign table entry {i} is {typed}, the STF gives {expected}")


def stf_waveform(centre_hz, rate_hz, offset_hz=0.0, periods=STF_PERIODS):
    """STF at the input rate around centre_hz, unit mean power."""
    samples = int(round(periods * STF_PERIOD_US * 1e-6 * rate_hz))
    t = np.arange(samples) / rate_hz
    wave = np.zeros(samples, dtype=complex)
    for subcarrier, value in STF_SUBCARRIERS.items():
        frequency = centre_hz + offset_hz + subcarrier * SUBCARRIER_SPACING_HZ
        wave += STF_SCALE * value * np.exp(2j * np.pi * frequency * t)
    return wave / np.sqrt(52)


def ofdm_standin(centre_hz, rate_hz, offset_hz, symbols, rng):
    """Random QPSK OFDM symbols on subcarriers -26 .. 26, standing in for LTF and data."""
    symbol_samples = int(round(4e-6 * rate_hz))
    prefix_seconds = 0.8e-6
    t = np.arange(symbol_samples) / rate_hz - prefix_seconds
    subcarriers = [k for k in range(-26, 27) if k != 0]
    pieces = []
    for _ in range(symbols):
        values = (rng.choice([-1, 1], len(subcarriers)) + 1j * rng.choice([-1, 1], len(subcarriers))) / np.sqrt(2)
        frequencies = centre_hz + offset_hz + np.array(subcarriers) * SUBCARRIER_SPACING_HZ
        pieces.append(values @ np.exp(2j * np.pi * np.outer(frequencies, t)))
    if not pieces:
        return np.zeros(0, dtype=complex)
    return np.concatenate(pieces) / np.sqrt(52)


def preamble(channel, channels, offset_hz, data_symbols, rng):
    """STF at the channel centre, then the OFDM stand-in, unit mean power."""
    centre = channel_centre_hz(channel, channels)
    rate = input_rate_hz(channels)
    return np.concatenate([stf_waveform(centre, rate, offset_hz),
                           ofdm_standin(centre, rate, offset_hz, data_symbols, rng)])
