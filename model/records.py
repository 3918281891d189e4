# Records and packets

from fixed import pack_sample, to_unsigned

RECORD_MARKER = 0xA5
ABORT_BEAT = 0x5A00_0000_0000_0000
PACKET_BEATS = 130


def record_beats(event, instance):
    beat0 = ((RECORD_MARKER << 56) | ((instance & 0xF) << 52) | (event.channel << 49)
             | (int(event.snapshot) << 48) | (event.mark_timestamp & ((1 << 48) - 1)))
    beat1 = ((to_unsigned(event.cfo, 16) << 48) | (event.metric << 32)
             | (((event.peak >> 6) & 0xFFFF) << 16) | to_unsigned(event.mark_index, 16))
    return [beat0, beat1]


def snapshot_beats(words):
    """Two samples a beat, oldest first, the older in bits 31:0."""
    assert len(words) == 256
    beats = []
    for i in range(0, 256, 2):
        older = pack_sample(*words[i])
        newer = pack_sample(*words[i + 1])
        beats.append((newer << 32) | older)
    return beats


def event_packet(event, instance):
    """Return the packet as (tdata, tlast) beats."""
    beats = record_beats(event, instance)
    if event.snapshot:
        beats += snapshot_beats(event.words)
    return [(beat, index == len(beats) - 1) for index, beat in enumerate(beats)]


def abort_packet():
    return [(ABORT_BEAT, index == PACKET_BEATS - 1) for index in range(PACKET_BEATS)]
