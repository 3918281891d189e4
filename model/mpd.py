# Whole-macro reference model

from dataclasses import dataclass, field, replace

from channelizer import channelize
from detector import ChannelModel, ChannelSettings
from ingress import beats_per_frame, frame_timestamps, rotate, unpack_beats
from records import abort_packet, event_packet

CHANNELS = 4
CHANNEL_COUNTS = (4, 8)


@dataclass
class Configuration:
    channels: int = CHANNELS
    instance: int = 0
    enable: int = 0xFF
    snapshot_enable: int = 0xFF
    post_trigger: int = 64
    holdoff: int = 64
    threshold: list = None
    plateau_length: list = None
    power_min: list = None
    coefficients: list = field(default_factory=lambda: [0] * 64)

    # Fill the per-channel registers with their reset values and drop the
    # enable bits of missing channels, which read as zero
    def __post_init__(self):
        assert self.channels in CHANNEL_COUNTS
        mask = (1 << self.channels) - 1
        self.enable &= mask
        self.snapshot_enable &= mask
        if self.threshold is None:
            self.threshold = [0x80] * self.channels
        if self.plateau_length is None:
            self.plateau_length = [32] * self.channels
        if self.power_min is None:
            self.power_min = [16] * self.channels
        for values in (self.threshold, self.plateau_length, self.power_min):
            assert len(values) == self.channels

    def channel_settings(self, channel):
        return ChannelSettings(enable=bool((self.enable >> channel) & 1),
                               snapshot_enable=bool((self.snapshot_enable >> channel) & 1),
                               threshold=self.threshold[channel],
                               plateau_length=self.plateau_length[channel],
                               power_min=self.power_min[channel],
                               post_trigger=self.post_trigger,
                               holdoff=self.holdoff)

    def register_writes(self):
        """Register writes (address, data) that load this configuration."""
        writes = [(0x004, self.instance), (0x008, self.enable), (0x00C, self.snapshot_enable),
                  (0x010, self.post_trigger), (0x014, self.holdoff)]
        for channel in range(self.channels):
            writes.append((0x040 + 4 * channel, self.threshold[channel]))
            writes.append((0x060 + 4 * channel, self.plateau_length[channel]))
            writes.append((0x080 + 4 * channel, self.power_min[channel]))
        for index, coefficient in enumerate(self.coefficients):
            writes.append((0x100 + 4 * index, coefficient & 0xFFFF))
        return writes


def channel_samples(configuration, beats, ts_base):
    """Run the channelizer: channel samples [frame, channel] for I and Q, and frame timestamps."""
    channels = configuration.channels
    real, imag = unpack_beats(beats)
    rotated_real, rotated_imag = rotate(real, imag, channels)
    channel_real, channel_imag = channelize(rotated_real, rotated_imag, configuration.coefficients, channels)
    timestamps = frame_timestamps(beats, ts_base, configuration.instance, channels)
    return channel_real, channel_imag, timestamps


# Registers that may be written during traffic, as (address, field, width)
TRAFFIC_REGISTERS = [(0x008, "enable", 8), (0x00C, "snapshot_enable", 8), (0x010, "post_trigger", 8),
                     (0x014, "holdoff", 8)]
CHANNEL_REGISTERS = [(0x040, "threshold", 8), (0x060, "plateau_length", 8), (0x080, "power_min", 16)]


def after_write(configuration, address, data):
    """The configuration after one register write made during traffic."""
    for register, name, width in TRAFFIC_REGISTERS:
        if address == register:
            return replace(configuration, **{name: data & ((1 << width) - 1)})
    for base, name, width in CHANNEL_REGISTERS:
        channel = (address - base) // 4
        if base <= address < base + 32 and address % 4 == 0:
            values = list(getattr(configuration, name))
            if channel < configuration.channels:
                values[channel] = data & ((1 << width) - 1)
            return replace(configuration, **{name: values})
    raise ValueError(f"the model takes no write to 0x{address:03X} during traffic")


def configuration_changes(configuration, writes):
    """Apply writes (beat, address, data) made before a beat: (frame, configuration) from that frame on."""
    per_frame = beats_per_frame(configuration.channels)
    changes = []
    for beat, address, data in sorted(writes, key=lambda write: write[0]):
        assert beat > 0, "writes before the stream belong to the configuration"
        configuration = after_write(configuration, address, data)
        changes.append((beat // per_frame, configuration))
    return changes


def run_channel(channel, settings, samples, timestamps, release_after, changes=()):
    """Run one channel's history and detector over all frames.

    release_after(event_number) gives R, the number of frames that the channel
    discards after its freeze before the release. changes lists (frame,
    settings), the channel's registers from that frame on.
    """
    model = ChannelModel(channel, settings)
    pending = sorted(changes, key=lambda change: change[0])
    release_frame = None
    for frame, sample in enumerate(samples):
        while pending and pending[0][0] <= frame:
            model.settings = pending.pop(0)[1]
        if model.frozen and frame == release_frame:
            model.release()
            release_frame = None
        model.take(sample, timestamps[frame], frame)
        if model.frozen and release_frame is None:
            event = model.events[-1]
            release_frame = event.freeze_frame + release_after(len(model.events) - 1) + 1
    return model.events


def channel_changes(changes, channel):
    return [(frame, configuration.channel_settings(channel)) for frame, configuration in changes]


def run(configuration, beats, ts_base, release_after=lambda channel, event: 40, writes=()):
    """Run the whole model. Returns the events in firing order and the chain packets.

    writes lists register writes (beat, address, data), each made before that
    beat, so it applies from the frame that holds the beat.
    """
    channel_real, channel_imag, timestamps = channel_samples(configuration, beats, ts_base)
    changes = configuration_changes(configuration, writes)
    events = []
    for channel in range(configuration.channels):
        samples = list(zip(channel_real[:, channel].tolist(), channel_imag[:, channel].tolist()))
        settings = configuration.channel_settings(channel)
        events += run_channel(channel, settings, samples, timestamps,
                              lambda event, channel=channel: release_after(channel, event),
                              channel_changes(changes, channel))
    events.sort(key=lambda event: (event.frame, event.channel))
    packets = [abort_packet()] + [event_packet(event, configuration.instance) for event in events]
    return events, packets
