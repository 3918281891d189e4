# Ingress rotation and frames

import math

import numpy as np

from fixed import round_half_up_array, saturate_array

TIMESTAMP_MASK = (1 << 48) - 1

# Rotation factors exp(-j*pi*m/8) in Q14, as (wr, wi) for m = 0 .. 15
ROTATION = [
    (16384, 0), (15137, -6270), (11585, -11585), (6270, -15137),
    (0, -16384), (-6270, -15137), (-11585, -11585), (-15137, -6270),
    (-16384, 0), (-15137, 6270), (-11585, 11585), (-6270, 15137),
    (0, 16384), (6270, 15137), (11585, 11585), (15137, 6270),
]


def rotation_step(channels):
    """Table entries a sample: the rotation exp(-j*pi*n/channels) uses every (16/channels)th entry."""
    assert channels in (4, 8)
    return 8 // channels


def rotation_from_formula(m, channels):
    angle = -math.pi * m / channels
    return (math.floor(16384 * math.cos(angle) + 0.5),
            math.floor(16384 * math.sin(angle) + 0.5))


def check_rotation_table(channels):
    step = rotation_step(channels)
    for m in range(2 * channels):
        factor = ROTATION[step * m]
        if rotation_from_formula(m, channels) != factor:
            raise AssertionError(f"rotation factor {m} at {channels} channels is {factor}, "
                                 f"formula gives {rotation_from_formula(m, channels)}")


def unpack_beats(beats):
    """Split 64-bit beats into sample arrays (I, Q), sample 0 of a beat first."""
    words = np.array([[data & 0xFFFFFFFF, data >> 32] for _, data in beats], dtype=np.int64).reshape(-1)
    real = words & 0xFFFF
    imag = (words >> 16) & 0xFFFF
    real = np.where(real >= 0x8000, real - 0x10000, real)
    imag = np.where(imag >= 0x8000, imag - 0x10000, imag)
    return real, imag


def rotate(real, imag, channels):
    index = (np.arange(len(real)) * rotation_step(channels)) % 16
    table = np.array(ROTATION, dtype=np.int64)
    wr = table[index, 0]
    wi = table[index, 1]
    rotated_real = saturate_array(round_half_up_array(real * wr - imag * wi, 14), 16)
    rotated_imag = saturate_array(round_half_up_array(real * wi + imag * wr, 14), 16)
    return rotated_real, rotated_imag


def beats_per_frame(channels):
    return channels // 2


def frame_timestamps(beats, ts_base, instance, channels):
    """Return ts_in at each frame's first beat plus INSTANCE, modulo 2**48."""
    per_frame = beats_per_frame(channels)
    frames = len(beats) // per_frame
    return [(ts_base + beats[per_frame * f][0] + instance) & TIMESTAMP_MASK for f in range(frames)]


def pack_beat(sample0, sample1):
    def word(sample):
        return ((sample[1] & 0xFFFF) << 16) | (sample[0] & 0xFFFF)
    return (word(sample1) << 32) | word(sample0)
