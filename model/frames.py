import numpy as np

from .numerics import BLOCK

SYNC = 0x5AA5C33C

# frames to the card
SESSION = 0x01
REG_WRITE = 0x02
REG_READ = 0x03
LOAD = 0x04
READBACK = 0x05
BATCH = 0x06

# frames from the card
SESSION_ACK = 0x81
REG_DATA = 0x82
READ_DATA = 0x83
RESULT = 0x84
NOTIFY = 0x85
ERROR = 0x86
BATCH_ACK = 0x87
BUFFER_FREE = 0x88
TOP1 = 0x89

FRAME_NAMES = {
    SESSION: "SESSION", REG_WRITE: "REG_WRITE", REG_READ: "REG_READ", LOAD: "LOAD",
    READBACK: "READBACK", BATCH: "BATCH", SESSION_ACK: "SESSION_ACK", REG_DATA: "REG_DATA",
    READ_DATA: "READ_DATA", RESULT: "RESULT", NOTIFY: "NOTIFY", ERROR: "ERROR",
    BATCH_ACK: "BATCH_ACK", BUFFER_FREE: "BUFFER_FREE", TOP1: "TOP1",
}

# descriptor opcodes
OP_MATVEC = 0x01
OP_FENCE = 0x02
OP_ACTWAIT = 0x03
OP_NOTIFY = 0x04
OP_JUMP = 0x05
OP_END = 0x06
DESCRIPTOR_WORDS = 8

# status codes
NONE = 0x00
BAD_OPCODE = 0x01
RESERVED_SET = 0x02
BAD_RANGE = 0x03
PACK_HEADER = 0x04
CRC_MISMATCH = 0x05
TILE_INDEX = 0x06
BAD_ACT_REF = 0x07
FETCH_OVERRUN = 0x08
LINK_LOST = 0x09
SESSION_ABORT = 0x0A
HOST_ABORT = 0x0B
CHANNEL_RESET = 0x0C
BAD_FRAME = 0x10
FRAME_CUT = 0x11
BATCH_BUSY = 0x12
NOT_TRAINED = 0x13

NO_CHANNEL = 7
NO_TILE = 0xFFFFFFFF


class FrameError(ValueError):
    pass


def frame(kind, session, payload=()):
    payload = [int(word) & 0xFFFFFFFF for word in payload]
    if len(payload) > 0xFFFF:
        raise FrameError("payload of %d words" % len(payload))
    return [SYNC, (kind << 24) | ((session & 0xFF) << 16) | len(payload)] + payload


def decode_stream(words):
    """Split a word stream into frames. Returns a list of (kind, session, payload).
    Words before a sync word are skipped, and a cut last frame raises FrameError."""
    words = [int(word) for word in words]
    frames = []
    position = 0
    while position < len(words):
        if words[position] != SYNC:
            position += 1
            continue
        if position + 1 >= len(words):
            raise FrameError("stream ends after a sync word")
        header = words[position + 1]
        length = header & 0xFFFF
        end = position + 2 + length
        if end > len(words):
            raise FrameError("frame at word %d is cut" % position)
        frames.append((header >> 24, (header >> 16) & 0xFF, words[position + 2:end]))
        position = end
    return frames


# host to card

def session(number):
    return frame(SESSION, number)


def reg_write(number, address, data):
    return frame(REG_WRITE, number, [address & 0xFFFF, data])


def reg_read(number, address):
    return frame(REG_READ, number, [address & 0xFFFF])


def load(number, channel, address, data):
    return frame(LOAD, number, [channel, address] + [int(word) for word in data])


def readback(number, channel, address, count):
    return frame(READBACK, number, [channel, address, count])


def batch_header(sequence, buffer):
    return (sequence & 0xFF) | ((buffer & 1) << 8)


def batch_payload(sequence, buffer, activations, scales):
    """activations (4, K) int8, scales (4, K/32) E8M0."""
    x = np.asarray(activations, dtype=np.int8).view(np.uint8).astype(np.uint32)
    s = np.asarray(scales, dtype=np.uint8).astype(np.uint32)
    columns = x[0] | x[1] << 8 | x[2] << 16 | x[3] << 24
    scale_words = s[0] | s[1] << 8 | s[2] << 16 | s[3] << 24
    return [batch_header(sequence, buffer)] + columns.tolist() + scale_words.tolist()


def batch(number, sequence, buffer, activations, scales):
    return frame(BATCH, number, batch_payload(sequence, buffer, activations, scales))


def decode_batch(payload):
    """Batch payload to (sequence, buffer, activations (4, K) int8, scales (4, K/32))."""
    header = payload[0]
    if header >> 9 or (len(payload) - 1) % 33:
        raise FrameError("bad batch payload")
    columns = (len(payload) - 1) // 33 * BLOCK
    words = np.asarray(payload[1:], dtype=np.uint32)
    lanes = (words[:, None] >> (8 * np.arange(4, dtype=np.uint32))) & 0xFF
    x = lanes[:columns].T.astype(np.uint8).view(np.int8)
    scales = lanes[columns:].T.astype(np.uint8)
    return header & 0xFF, (header >> 8) & 1, x, scales


# card to host

def session_ack(number, design_id, status, training):
    return frame(SESSION_ACK, number, [design_id, status, training])


def reg_data(number, address, data):
    return frame(REG_DATA, number, [address, data])


def read_data(number, channel, address, data):
    return frame(READ_DATA, number, [channel, address] + [int(word) for word in data])


def result(number, tag, channel, tile, values):
    """values (R, 4) FP32 bits, row-major, vectors inner."""
    return frame(RESULT, number, [tag, channel, tile] + [int(v) for v in np.asarray(values).reshape(-1)])


def notify(number, value):
    return frame(NOTIFY, number, [value])


def error(number, code, descriptor=0, channel=NO_CHANNEL, tile=NO_TILE):
    return frame(ERROR, number, [code, descriptor, channel, tile])


def batch_ack(number, header):
    return frame(BATCH_ACK, number, [header])


def buffer_free(number, buffer, sequence):
    return frame(BUFFER_FREE, number, [buffer, sequence])


def top1(number, tag, pairs):
    """pairs: (row index, FP32 bits) for vectors 0 to 3."""
    payload = [tag]
    for index, value in pairs:
        payload += [index & 0xFFFF, value]
    return frame(TOP1, number, payload)


# descriptors

def descriptor(opcode, words=(), low=0):
    body = [0] * DESCRIPTOR_WORDS
    body[0] = (opcode << 24) | low
    for index, word in enumerate(words, start=1):
        body[index] = word & 0xFFFFFFFF
    return body


def matvec(mask, buffer, last_use, sequence, base, rows, columns, pack_tag, result_tag, top1=0):
    low = ((mask & 0xF) | ((buffer & 1) << 4) | ((last_use & 1) << 5) | ((top1 & 1) << 6)
           | ((sequence & 0xFF) << 8))
    return descriptor(OP_MATVEC, [base, rows, columns, pack_tag, result_tag], low)


def fence(mask):
    return descriptor(OP_FENCE, low=mask & 0xF)


def actwait(buffer, sequence):
    return descriptor(OP_ACTWAIT, low=((buffer & 1) << 4) | ((sequence & 0xFF) << 8))


def notify_descriptor(value):
    return descriptor(OP_NOTIFY, [value])


def jump(target):
    return descriptor(OP_JUMP, [target])


def end():
    return descriptor(OP_END)
