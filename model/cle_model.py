#!/usr/bin/env python3
# =============================================================================
# cle_model.py          Reference model of records, frames and release
# =============================================================================

import sys
import zlib

BEAT_BYTES = 16
FRAME_FLITS = 7

REC_LINE = 0
REC_EPOCH_END = 1
REC_PAD = 2

IDLE_LANE = 0x3C3CC3C3
ACK_TYPE = 0xA5
ACK_CHECK = 0x5A

# Encodings in order of preference: code, name, base bytes, delta bytes, beats
ENCODINGS = [
    (0, "zero",   None, None, 0),
    (1, "repeat", None, None, 1),
    (2, "b8d1",   8,    1,    1),
    (3, "b8d2",   8,    2,    2),
    (4, "b4d1",   4,    1,    2),
    (5, "b8d4",   8,    4,    3),
    (6, "b4d2",   4,    2,    3),
    (7, "b2d1",   2,    1,    3),
    (8, "raw",    None, None, 4),
]


# -----------------------------------------------------------------------------
# Encodings
# -----------------------------------------------------------------------------

def words(line, size):
    return [int.from_bytes(line[i:i + size], "little") for i in range(0, 64, size)]


def signed(value, size):
    bits = 8 * size
    return value - (1 << bits) if value >> (bits - 1) else value


def deltas(line, base_bytes):
    split = words(line, base_bytes)
    modulus = 1 << (8 * base_bytes)
    return [signed((word - split[0]) % modulus, base_bytes) for word in split]


def fits(line, base_bytes, delta_bytes):
    limit = 1 << (8 * delta_bytes - 1)
    return all(-limit <= delta < limit for delta in deltas(line, base_bytes))


def choose(line):
    """The code of the first encoding in order of preference that fits."""
    assert len(line) == 64
    for code, name, base_bytes, delta_bytes, _ in ENCODINGS:
        if name == "zero" and not any(line):
            return code
        if name == "repeat" and len(set(words(line, 8))) == 1:
            return code
        if base_bytes and fits(line, base_bytes, delta_bytes):
            return code
        if name == "raw":
            return code
    raise AssertionError("no encoding")


def payload(line, code):
    """The payload beats of a line under an encoding, as 16-byte strings."""
    _, name, base_bytes, delta_bytes, beats = ENCODINGS[code]
    if name == "zero":
        data = b""
    elif name == "repeat":
        data = line[:8]
    elif name == "raw":
        data = bytes(line)
    else:
        modulus = 1 << (8 * delta_bytes)
        data = line[:base_bytes] + b"".join((delta % modulus).to_bytes(delta_bytes, "little")
                                            for delta in deltas(line, base_bytes))
    data = data.ljust(beats * BEAT_BYTES, b"\0")
    return [data[i:i + BEAT_BYTES] for i in range(0, len(data), BEAT_BYTES)]


# -----------------------------------------------------------------------------
# Records
# -----------------------------------------------------------------------------

def line_header(code, epoch, address):
    value = REC_LINE | code << 2 | ENCODINGS[code][4] << 6 | (epoch & 0xFF) << 16
    value |= (address & ((1 << 46) - 1)) << 32
    return value.to_bytes(BEAT_BYTES, "little")


def end_header(epoch, beats_before):
    value = REC_EPOCH_END | (epoch & 0xFF) << 16 | (beats_before & 0xFFF) << 32
    return value.to_bytes(BEAT_BYTES, "little")


def pad_header(epoch):
    return (REC_PAD | (epoch & 0xFF) << 16).to_bytes(BEAT_BYTES, "little")


def line_record(line, epoch, address):
    code = choose(line)
    return [line_header(code, epoch, address)] + payload(line, code)


def decode(record):
    """The line back from a line record, to close the loop on the encodings."""
    header = int.from_bytes(record[0], "little")
    code = header >> 2 & 0xF
    _, name, base_bytes, delta_bytes, beats = ENCODINGS[code]
    data = b"".join(record[1:1 + beats])
    if name == "zero":
        return bytes(64)
    if name == "repeat":
        return data[:8] * 8
    if name == "raw":
        return data[:64]
    base = int.from_bytes(data[:base_bytes], "little")
    modulus = 1 << (8 * base_bytes)
    out = b""
    for j in range(64 // base_bytes):
        raw = int.from_bytes(data[base_bytes + j * delta_bytes:base_bytes + (j + 1) * delta_bytes], "little")
        out += ((base + signed(raw, delta_bytes)) % modulus).to_bytes(base_bytes, "little")
    return out


# -----------------------------------------------------------------------------
# Frames
# -----------------------------------------------------------------------------

def crc_flit(flits, session, epoch, offset, count):
    assert len(flits) == FRAME_FLITS and 1 <= count <= FRAME_FLITS
    fields = (offset & 0xFFF) | count << 12 | (epoch & 0xFF) << 16 | (session & 0xFF) << 24
    trailer = fields.to_bytes(12, "little")
    crc = zlib.crc32(b"".join(flits) + trailer)
    return crc.to_bytes(4, "little") + trailer


def frames(epoch_beats, session, epoch):
    """Frames of an epoch whose beats are all in the log, as a resend sends them."""
    out = []
    for offset in range(0, len(epoch_beats), FRAME_FLITS):
        beats = epoch_beats[offset:offset + FRAME_FLITS]
        flits = beats + [pad_header(epoch)] * (FRAME_FLITS - len(beats))
        out.append(flits + [crc_flit(flits, session, epoch, offset, len(beats))])
    return out


def lanes(flit):
    """The four 32-bit lane words of a flit, lane 0 first."""
    return [int.from_bytes(flit[4 * lane:4 * lane + 4], "little") for lane in range(4)]


# -----------------------------------------------------------------------------
# Acknowledgements and release
# -----------------------------------------------------------------------------

def ack_message(session, epoch):
    beats = [ACK_TYPE, session & 0xFF, epoch & 0xFF]
    return beats + [ACK_CHECK ^ beats[0] ^ beats[1] ^ beats[2]]


def releasable(tag, open_epoch, draining):
    return (open_epoch - tag) % 256 > (1 if draining else 0)


def beat_addresses(first, beats):
    return [(first + index) % (1 << 44) for index in range(beats)]


# -----------------------------------------------------------------------------
# Self test
# -----------------------------------------------------------------------------

def selftest():
    import random
    generator = random.Random(1)
    cases = [bytes(64), bytes([7] * 8) * 8]
    for _, name, base_bytes, delta_bytes, _ in ENCODINGS:
        if not base_bytes:
            continue
        limit = 1 << (8 * delta_bytes - 1)
        for delta in (limit - 1, -limit, limit, -limit - 1):
            base = generator.getrandbits(8 * base_bytes)
            split = [base] + [(base + delta) % (1 << (8 * base_bytes))] * (64 // base_bytes - 1)
            cases.append(b"".join(word.to_bytes(base_bytes, "little") for word in split))
    cases += [bytes(generator.getrandbits(8) for _ in range(64)) for _ in range(200)]
    for line in cases:
        record = line_record(line, 3, 0x123456789)
        assert decode(record) == line
        assert len(record) == 1 + ENCODINGS[choose(line)][4]
    assert choose(bytes(64)) == 0 and choose(bytes([7] * 8) * 8) == 1
    message = ack_message(2, 9)
    assert message[3] == 0x5A ^ 0xA5 ^ 2 ^ 9
    assert releasable(4, 6, True) and not releasable(5, 6, True) and releasable(5, 6, False)
    assert not releasable(6, 6, False)
    beats = line_record(cases[-1], 1, 5) + [end_header(1, 5)]
    sent = frames(beats, 1, 1)
    assert len(sent) == 1 and int.from_bytes(sent[0][7][:4], "little") == zlib.crc32(b"".join(sent[0][:7]) + sent[0][7][4:])
    print("model selftest: %d lines" % len(cases))


if __name__ == "__main__":
    if sys.argv[1:] != ["selftest"]:
        sys.exit("usage: cle_model.py selftest")
    selftest()
