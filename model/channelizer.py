# Polyphase filter and transform

import numpy as np

from fixed import round_half_up_array, saturate_array

# Transform factors exp(+j*2*pi*o/8) as integer (real, imag, diagonal). A
# diagonal factor stands for (real + j*imag)/sqrt(2) and goes into B_b. A
# 4-point transform uses the even entries only, so its B_b is always 0.
FACTORS = [
    (1, 0, False), (1, 1, True), (0, 1, False), (-1, 1, True),
    (-1, 0, False), (-1, -1, True), (0, -1, False), (1, -1, True),
]


def factor(b, p, branches):
    return FACTORS[((b * p) % branches) * (8 // branches)]


def polyphase(real, imag, coefficients, branches):
    """Return branch outputs u[f, p] for I and Q, 18 bits each."""
    frames = len(real) // branches
    h = np.array(coefficients, dtype=np.int64)
    taps_per_branch = len(h) // branches
    outputs = []
    for component in (real, imag):
        # Lay samples out as x[f, q] with zero frames before n = 0
        x = component[:frames * branches].reshape(frames, branches)
        padded = np.vstack([np.zeros((taps_per_branch - 1, branches), dtype=np.int64), x])

        # Sum h[N*r + p] * x[N*(f - r) + N - 1 - p] over r
        sums = np.zeros((frames, branches), dtype=np.int64)
        for p in range(branches):
            for r in range(taps_per_branch):
                start = taps_per_branch - 1 - r
                sums[:, p] += h[branches * r + p] * padded[start:start + frames, branches - 1 - p]

        outputs.append(saturate_array(round_half_up_array(sums, 12), 18))
    return outputs[0], outputs[1]


def transform_exact(u_real, u_imag):
    """Return T_b = 32768*A_b + 23170*B_b for I and Q, exactly."""
    frames, branches = u_real.shape
    t_real = np.zeros((frames, branches), dtype=np.int64)
    t_imag = np.zeros((frames, branches), dtype=np.int64)
    for b in range(branches):
        a_real = np.zeros(frames, dtype=np.int64)
        a_imag = np.zeros(frames, dtype=np.int64)
        b_real = np.zeros(frames, dtype=np.int64)
        b_imag = np.zeros(frames, dtype=np.int64)
        for p in range(branches):
            factor_real, factor_imag, diagonal = factor(b, p, branches)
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
    """Reorder transform outputs so that column k is channel k = output (k + N/2) mod N."""
    branches = x_real.shape[1]
    order = [(k + branches // 2) % branches for k in range(branches)]
    return x_real[:, order], x_imag[:, order]


def channelize(real, imag, coefficients, channels):
    """Rotated samples in, channel samples [frame, channel] out."""
    u_real, u_imag = polyphase(real, imag, coefficients, channels)
    x_real, x_imag = transform(u_real, u_imag)
    return channel_order(x_real, x_imag)
