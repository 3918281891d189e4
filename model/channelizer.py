# Polyphase filter and transform

import numpy as np

from fixed import round_half_up_array, saturate_array

BRANCHES = 8

# Transform factors exp(+j*2*pi*o/8) as integer (real, imag, diagonal). A
# diagonal factor stands for (real + j*imag)/sqrt(2) and goes into B_b.
FACTORS = [
    (1, 0, False), (1, 1, True), (0, 1, False), (-1, 1, True),
    (-1, 0, False), (-1, -1, True), (0, -1, False), (1, -1, True),
]


def polyphase(real, imag, coefficients):
    """Return branch outputs u[f, p] for I and Q, 18 bits each."""
    frames = len(real) // BRANCHES
    h = np.array(coefficients, dtype=np.int64)
    taps_per_branch = len(h) // BRANCHES
    outputs = []
    for component in (real, imag):
        # Lay samples out as x[f, q] with zero frames before n = 0
        x = component[:frames * BRANCHES].reshape(frames, BRANCHES)
        padded = np.vstack([np.zeros((taps_per_branch - 1, BRANCHES), dtype=np.int64), x])

        # Sum h[8r + p] * x[8(f - r) + 7 - p] over r
        sums = np.zeros((frames, BRANCHES), dtype=np.int64)
        for p in range(BRANCHES):
            for r in range(taps_per_branch):
                start = taps_per_branch - 1 - r
                sums[:, p] += h[BRANCHES * r + p] * padded[start:start + frames, BRANCHES - 1 - p]

        outputs.append(saturate_array(round_half_up_array(sums, 12), 18))
    return outputs[0], outputs[1]


def transform_exact(u_real, u_imag):
    """Return T_b = 32768*A_b + 23170*B_b for I and Q, exactly."""
    frames = u_real.shape[0]
    t_real = np.zeros((frames, BRANCHES), dtype=np.int64)
    t_imag = np.zeros((frames, BRANCHES), dtype=np.int64)
    for b in range(BRANCHES):
        a_real = np.zeros(frames, dtype=np.int64)
        a_imag = np.zeros(frames, dtype=np.int64)
        b_real = np.zeros(frames, dtype=np.int64)
        b_imag = np.zeros(frames, dtype=np.int64)
        for p in range(BRANCHES):
            factor_real, factor_imag, diagonal = FACTORS[(b * p) % BRANCHES]
            term_real = u_real[:, p] * factor_real - u_imag[:, p] * factor_imag
            term_imag = u_real[:, p] * factor_imag + u_imag[:, p] * factor_real
            if diagonal:
                b_real += term_real
                b_imag += term_imag
            else:
                a_real += term_real
                a_imag += term_imag
        t_real[:, b] = 32768 * a_real + 23170 * b_real
        t_imag[:, b] = 32768 * a_imag + 23170 * b_imag
    return t_real, t_imag


def transform(u_real, u_imag):
    t_real, t_imag = transform_exact(u_real, u_imag)
    return (saturate_array(round_half_up_array(t_real, 18), 16),
            saturate_array(round_half_up_array(t_imag, 18), 16))


def channel_order(x_real, x_imag):
    """Reorder transform outputs so that column k is channel k = output (k + 4) mod 8."""
    order = [(k + 4) % BRANCHES for k in range(BRANCHES)]
    return x_real[:, order], x_imag[:, order]


def channelize(real, imag, coefficients):
    """Rotated samples in, channel samples [frame, channel] out."""
    u_real, u_imag = polyphase(real, imag, coefficients)
    x_real, x_imag = transform(u_real, u_imag)
    return channel_order(x_real, x_imag)
