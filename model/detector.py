# Correlator lane channel model

from dataclasses import dataclass, field

from fixed import round_half_up, saturate
from stf import SIGN_TABLE

HISTORY_WORDS = 256
FILL_LIMIT = 256
SINCE_LIMIT = 511
DISTANCE_LIMIT = 32767
DETECT_FROM = 65

# CORDIC operand scale, angle unit (2**-28 of a turn) and the 24 step angles
CORDIC_SCALE_BITS = 30
ANGLE_BITS = 28
CFO_BITS = 16
CORDIC_ANGLES = [33554432, 19808338, 10466182, 5312797, 2666708, 1334654, 667490, 333765,
                 166885, 83443, 41722, 20861, 10430, 5215, 2608, 1304,
                 652, 326, 163, 81, 41, 20, 10, 5]


def cordic_normalize(c_real, c_imag):
    """Scale C so that its larger component has bit length 30, truncating when shifting down."""
    exponent = max(abs(c_real), abs(c_imag)).bit_length()
    if exponent <= CORDIC_SCALE_BITS:
        shift = CORDIC_SCALE_BITS - exponent
        return c_real << shift, c_imag << shift
    shift = exponent - CORDIC_SCALE_BITS
    return c_real >> shift, c_imag >> shift


def cordic_rotate(c_real, c_imag, trace=None):
    """Angle of C in 2**-28 of a turn, before rounding; trace collects every x, y and z."""
    x, y = cordic_normalize(c_real, c_imag)
    z = 0
    if x < 0:
        x, y, z = -x, -y, 1 << (ANGLE_BITS - 1)
    if trace is not None:
        trace.append((x, y, z))
    for i, angle in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
        if trace is not None:
            trace.append((x, y, z))
    return z


def cordic_angle(c_real, c_imag):
    """Angle of (c_real, c_imag) in 2**-16 of a turn, signed 16 bits."""
    if c_real == 0 and c_imag == 0:
        return 0
    drop = ANGLE_BITS - CFO_BITS
    z = cordic_rotate(c_real, c_imag)
    angle = ((z + (1 << (drop - 1))) >> drop) & 0xFFFF
    return angle - 0x10000 if angle >= 0x8000 else angle


def metric(c_real, c_imag, power):
    assert power > 0
    return min(65535, (256 * (c_real * c_real + c_imag * c_imag)) // (power * power))


def normalize(c_real, c_imag, power):
    """Round C and P together by s = max(0, bitlength(P) - 18) bits."""
    shift = max(0, power.bit_length() - 18)
    p_rounded = round_half_up(power, shift)
    c_real_rounded = saturate(round_half_up(c_real, shift), 20)
    c_imag_rounded = saturate(round_half_up(c_imag, shift), 20)
    return c_real_rounded, c_imag_rounded, p_rounded


def cross_correlation(window):
    """Return |X| = |Xr| + |Xi| of the window against the sign-quantized STF."""
    x_real = 0
    x_imag = 0
    for (w_real, w_imag), (s_real, s_imag) in zip(window, SIGN_TABLE):
        x_real += w_real * s_real + w_imag * s_imag
        x_imag += w_imag * s_real - w_real * s_imag
    return abs(x_real) + abs(x_imag)


@dataclass
class ChannelSettings:
    enable: bool
    snapshot_enable: bool
    threshold: int
    plateau_length: int
    power_min: int
    post_trigger: int
    holdoff: int


@dataclass
class Event:
    channel: int
    frame: int
    mark_timestamp: int
    cfo: int
    metric: int
    peak: int
    mark_index: int
    snapshot: bool
    fill: int
    distance: int
    c_real: int = 0
    c_imag: int = 0
    power: int = 0
    keep_after: int = 0
    words: list = field(default_factory=list)
    freeze_frame: int = -1


class ChannelModel:
    """One channel: its history SRAM and its context in the lane."""

    def __init__(self, channel, settings):
        self.channel = channel
        self.settings = settings

        # History, unwritten words hold None; epoch counts the clears
        self.memory = [None] * HISTORY_WORDS
        self.written_in = [None] * HISTORY_WORDS
        self.epoch = 0
        self.write_pointer = 0
        self.stop = None
        self.frozen = False

        self.pending_clear = False
        self.clear_context()
        self.events = []

    def clear_context(self):
        self.c_real = 0
        self.c_imag = 0
        self.power = 0
        self.fill = 0
        self.window = [(0, 0)] * 16
        self.plateau = 0
        self.peak = 0
        self.peak_timestamp = 0
        self.distance = 0
        self.armed = True
        self.waiting_holdoff = False
        self.since = 0
        self.holdoff = 0

    def release(self):
        """Snapshot sent: unfreeze the history and clear the context at the next visit."""
        assert self.frozen
        self.frozen = False
        self.stop = None
        self.pending_clear = True
        self.epoch += 1

    def take(self, sample, timestamp, frame):
        """Accept one channel sample. Returns the event fired by its visit, if any."""
        if self.frozen:
            return None

        # Write r(n), then read r(n - 16), r(n - 48), r(n - 64)
        pointer = self.write_pointer
        self.memory[pointer] = sample
        self.written_in[pointer] = self.epoch
        lag16 = self.memory[(pointer - 16) % HISTORY_WORDS]
        lag48 = self.memory[(pointer - 48) % HISTORY_WORDS]
        lag64 = self.memory[(pointer - 64) % HISTORY_WORDS]

        event = self.visit(sample, lag16, lag48, lag64, timestamp, pointer, frame)

        # Check that the sums used only words written since the last clear
        def fresh(lag):
            return self.written_in[(pointer - lag) % HISTORY_WORDS] == self.epoch
        assert self.fill < 17 or fresh(16)
        assert self.fill < 65 or (fresh(48) and fresh(64))

        # Freeze after writing the sample at stop
        if self.stop is not None and pointer == self.stop:
            self.frozen = True
            addresses = [(self.stop + 1 + i) % HISTORY_WORDS for i in range(HISTORY_WORDS)]
            assert all(self.written_in[address] == self.epoch for address in addresses), \
                "snapshot holds a word written before the last clear"
            self.events[-1].words = [self.memory[address] for address in addresses]
            self.events[-1].freeze_frame = frame
        self.write_pointer = (pointer + 1) % HISTORY_WORDS
        return event

    def visit(self, sample, lag16, lag48, lag64, timestamp, pointer, frame):
        settings = self.settings

        # Step 1: apply a pending clear
        if self.pending_clear:
            self.clear_context()
            self.pending_clear = False

        # Step 2: count the sample
        self.fill = min(self.fill + 1, FILL_LIMIT)

        # Step 3: accumulate C and P
        a, b = sample
        if self.fill >= 17:
            c, d = lag16
            self.c_real += a * c + b * d
            self.c_imag += b * c - a * d
            self.power += c * c + d * d
        if self.fill >= 65:
            e, f = lag48
            g, h = lag64
            self.c_real -= e * g + f * h
            self.c_imag -= f * g - e * h
            self.power -= g * g + h * h
        assert 0 <= self.power < 1 << 37
        assert -(1 << 38) <= min(self.c_real, self.c_imag) and max(self.c_real, self.c_imag) < 1 << 38

        # Steps 4 and 5: shift the window and cross-correlate
        self.window = self.window[1:] + [sample]
        magnitude = cross_correlation(self.window)

        # Step 6: normalized plateau test with the power floor
        c_real, c_imag, p_rounded = normalize(self.c_real, self.c_imag, self.power)
        passed = (256 * (c_real * c_real + c_imag * c_imag) >= settings.threshold * p_rounded * p_rounded
                  and (self.power >> 8) >= max(settings.power_min, 1))

        # Step 7: condition
        condition = passed and self.fill >= DETECT_FROM and settings.enable

        # Step 8: holdoff after an event without snapshot
        if self.waiting_holdoff:
            self.since = min(self.since + 1, SINCE_LIMIT)
            if self.since >= self.holdoff:
                self.waiting_holdoff = False
                self.armed = True

        # Step 9: plateau, peak and the samples since the peak
        length = max(settings.plateau_length, 1)
        old_plateau = self.plateau
        new_peak = condition and (old_plateau == 0 or magnitude > self.peak)
        if condition:
            self.plateau = min(self.plateau + 1, length)
        else:
            self.plateau = 0
        if new_peak:
            self.peak = magnitude
            self.peak_timestamp = timestamp
            self.distance = 0
        else:
            self.distance = min(self.distance + 1, DISTANCE_LIMIT)

        # Step 10: fire
        if not (condition and old_plateau == length - 1 and self.armed):
            return None
        return self.fire(pointer, frame)

    def fire(self, pointer, frame):
        settings = self.settings
        self.armed = False
        distance = self.distance

        # Take the CFO and metric from the full C and P
        assert self.power >= 256
        event = Event(channel=self.channel, frame=frame, mark_timestamp=self.peak_timestamp,
                      cfo=cordic_angle(self.c_real, self.c_imag), metric=metric(self.c_real, self.c_imag, self.power),
                      peak=self.peak, mark_index=0, snapshot=settings.snapshot_enable,
                      fill=self.fill, distance=distance, c_real=self.c_real, c_imag=self.c_imag, power=self.power)

        # Keep a samples after the firing sample, or hold off without snapshot
        if settings.snapshot_enable:
            keep_after = max(settings.post_trigger, 4, HISTORY_WORDS - self.fill)
            self.stop = (pointer + keep_after) % HISTORY_WORDS
            event.keep_after = keep_after
            event.mark_index = 255 - keep_after - distance
        else:
            self.waiting_holdoff = True
            self.since = 0
            self.holdoff = settings.holdoff
            event.mark_index = 255 - distance
        self.events.append(event)
        return event
