import argparse
import os
import sys

import numpy as np

from . import card as cd
from . import frames as fr
from .pack import channel_mask, pack_matrix, random_activations, random_matrix
from .script import OP_CLOCK_STOP, OP_IDLE, OP_SEND, HostScript, write_case

LIST_BASE = 0x0100000
LIST_LIMIT = 0x0101000
SESSION_NUMBER = 0x01
TX_TIMEOUT_LONG = 0x00FFFFFF
CASES = {}


def case(function):
    CASES[function.__name__] = function
    return function


def load_pack(script, quarters, base):
    for channel, words in enumerate(quarters):
        if len(words):
            script.load(channel, base, words)


def load_list(script, descriptors, base=LIST_BASE, limit=LIST_LIMIT):
    words = [word for descriptor in descriptors for word in descriptor]
    script.load(0, base, words)
    script.reg_write(cd.LIST_BASE, base)
    script.reg_write(cd.LIST_LIMIT, limit)


def start(script):
    script.reg_write(cd.SEQ_CTRL, 1)


def matrix(rng, rows, columns, tag, **options):
    codes, scales = random_matrix(rng, rows, columns, **options)
    return codes, scales, pack_matrix(codes, scales, tag)


def matvec(rows, columns, buffer, sequence, base, pack_tag, result_tag, last_use=1):
    return fr.matvec(channel_mask(rows), buffer, last_use, sequence, base, rows, columns, pack_tag, result_tag)


def read_halt_registers(script):
    for address in (cd.SEQ_STATUS, cd.HALT_ADDR, cd.HALT_WHERE, cd.ERR_COUNT, cd.ERR_CODE):
        script.reg_read(address)


@case
def smoke():
    rng = np.random.default_rng(1)
    script = HostScript()
    script.open(SESSION_NUMBER)
    script.reg_read(cd.ID)

    tag = 0x5EED0001
    _, _, quarters = matrix(rng, 64, 64, tag)
    load_pack(script, quarters, 0)

    x, scales = random_activations(rng, 64)
    script.batch(1, 0, x, scales)

    load_list(script, [matvec(64, 64, 0, 1, 0, tag, 0x100), fr.notify_descriptor(0xC0DE0001), fr.end()])
    start(script)
    script.wait()
    script.reg_read(cd.SEQ_STATUS)
    script.end()
    return script, "Session, ID read, a 64 x 64 pack loaded into all four channels, one batch, MATVEC, NOTIFY and END."


@case
def several_tiles():
    rng = np.random.default_rng(2)
    script = HostScript()
    script.open(SESSION_NUMBER)
    script.reg_write(cd.TX_TIMEOUT, TX_TIMEOUT_LONG)

    tag = 0x5EED0002
    _, _, quarters = matrix(rng, 100, 64, tag)
    load_pack(script, quarters, 0x200)
    script.readback(2, 0x200, 4)

    x, scales = random_activations(rng, 64)
    script.send_with_gap(fr.batch(SESSION_NUMBER, 7, 1, x, scales), 40, 200)

    load_list(script, [matvec(100, 64, 1, 7, 0x200, tag, 0x200), fr.notify_descriptor(2), fr.end()])
    start(script)
    script.host_stall(3000)
    script.end()
    return script, "N = 100, K = 64: seven tiles, two per channel except channel 3, a last tile of 4 rows, a pause inside the batch frame and a host that stops reading while results wait."


@case
def k32():
    rng = np.random.default_rng(3)
    script = HostScript()
    script.open(SESSION_NUMBER)
    script.clock_period(10100)

    tag = 0x5EED0003
    _, _, quarters = matrix(rng, 48, 32, tag)
    load_pack(script, quarters, 0x40)

    x, scales = random_activations(rng, 32)
    script.batch(3, 0, x, scales)

    load_list(script, [matvec(48, 32, 0, 3, 0x40, tag, 0x300), fr.notify_descriptor(3), fr.end()])
    script.clock_period(9900)
    start(script)
    script.end()
    return script, "K = 32 with N = 48, so channel 3 holds no tile and the mask is 0x7, under a drifting bridge clock."


@case
def k8192():
    rng = np.random.default_rng(4)
    script = HostScript()
    script.open(SESSION_NUMBER)

    # eight rows keep the upper lanes zero, which keeps sdram0.mem small
    tag = 0x5EED0004
    _, _, quarters = matrix(rng, 8, 8192, tag)
    script.backdoor(0, 0x10000, quarters[0])

    x, scales = random_activations(rng, 8192)
    script.batch(4, 1, x, scales)

    load_list(script, [matvec(8, 8192, 1, 4, 0x10000, tag, 0x400), fr.notify_descriptor(4), fr.end()])
    start(script)
    script.end()
    return script, "K = 8192 with N = 8 in channel 0 only, the pack preloaded into SDRAM by backdoor."


@case
def buffer_reuse():
    rng = np.random.default_rng(5)
    script = HostScript()
    script.open(SESSION_NUMBER)

    tag_p, tag_q = 0x5EED0051, 0x5EED0052
    _, _, quarters_p = matrix(rng, 64, 64, tag_p)
    _, _, quarters_q = matrix(rng, 40, 64, tag_q)
    load_pack(script, quarters_p, 0x0)
    load_pack(script, quarters_q, 0x1000)

    first = random_activations(rng, 64)
    second = random_activations(rng, 64)
    third = random_activations(rng, 64)
    script.batch(1, 0, *first)
    script.batch(2, 1, *second)

    load_list(script, [
        matvec(64, 64, 0, 1, 0x0, tag_p, 0x501, last_use=0),
        matvec(40, 64, 0, 1, 0x1000, tag_q, 0x502),
        fr.actwait(1, 2),
        matvec(64, 64, 1, 2, 0x0, tag_p, 0x503),
        fr.fence(0xF),
        fr.actwait(0, 3),
        matvec(40, 64, 0, 3, 0x1000, tag_q, 0x504),
        fr.notify_descriptor(5),
        fr.end(),
    ])
    start(script)
    script.wait()
    script.batch(3, 0, *third)
    script.end()
    return script, "Two MATVECs share batch 1 in buffer 0, the second with last use, batch 2 runs from buffer 1, and batch 3 refills buffer 0 after its BUFFER_FREE."


@case
def batch_busy():
    rng = np.random.default_rng(6)
    script = HostScript()
    script.open(SESSION_NUMBER)

    tag = 0x5EED0006
    _, _, quarters = matrix(rng, 64, 32, tag)
    load_pack(script, quarters, 0x0)

    kept = random_activations(rng, 32)
    rejected = random_activations(rng, 32)
    script.batch(1, 0, *kept)
    script.batch(2, 0, *rejected)
    script.reg_read(cd.SEQ_STATUS)
    script.reg_read(cd.ERR_COUNT)
    script.reg_read(cd.ERR_CODE)

    load_list(script, [matvec(64, 32, 0, 1, 0x0, tag, 0x600), fr.notify_descriptor(6), fr.end()])
    start(script)
    script.end()
    return script, "A second batch for full buffer 0 is rejected with BATCH_BUSY, and the results still use the first batch."


@case
def crc_restart():
    rng = np.random.default_rng(7)
    script = HostScript()
    script.open(SESSION_NUMBER)

    # channel 0 holds tiles 0 and 4, so tile 4 fails a whole tile after the other channels release theirs
    tag = 0x5EED0007
    _, _, quarters = matrix(rng, 80, 512, tag)
    good = quarters[0].copy()
    quarters[0][4 + 1090 + 100] ^= 0x00000100
    load_pack(script, quarters, 0x0)

    script.batch(1, 0, *random_activations(rng, 512))
    script.batch(2, 1, *random_activations(rng, 512))
    load_list(script, [matvec(80, 512, 0, 1, 0x0, tag, 0x701), fr.notify_descriptor(7), fr.end()])
    start(script)
    script.wait()
    read_halt_registers(script)

    script.load(0, 4 + 1090, good[4 + 1090:])
    script.batch(3, 0, *random_activations(rng, 512))
    script.batch(4, 1, *random_activations(rng, 512))
    restart = LIST_BASE + 0x40
    load_list(script, [
        matvec(80, 512, 0, 3, 0x0, tag, 0x702),
        matvec(80, 512, 1, 4, 0x0, tag, 0x703),
        fr.notify_descriptor(8),
        fr.end(),
    ], base=restart)
    start(script)
    script.wait()
    script.reg_read(cd.SEQ_STATUS)
    script.end()
    return script, "A CRC mismatch in tile 4 halts the list with both buffers loaded, then the tile is reloaded and a new list runs on resent batches."


@case
def pack_tag_mismatch():
    rng = np.random.default_rng(8)
    script = HostScript()
    script.open(SESSION_NUMBER)

    tag, foreign = 0x5EED0008, 0x5EED0080
    _, _, quarters = matrix(rng, 64, 256, tag)
    _, _, stale = matrix(rng, 64, 256, foreign)
    quarters[2] = stale[2]
    load_pack(script, quarters, 0x0)

    script.batch(1, 0, *random_activations(rng, 256))
    load_list(script, [matvec(64, 256, 0, 1, 0x0, tag, 0x800), fr.notify_descriptor(9), fr.end()])
    start(script)
    script.wait()
    read_halt_registers(script)
    script.end()
    return script, "Channel 2 holds the quarter of a foreign pack, so its header tag mismatches and the list halts with PACK_HEADER before any tile is released."


def descriptor_fault(seed, bad, limit=LIST_LIMIT):
    rng = np.random.default_rng(seed)
    script = HostScript()
    script.open(SESSION_NUMBER)

    tag = 0x5EED0000 + seed
    _, _, quarters = matrix(rng, 32, 64, tag)
    load_pack(script, quarters, 0x0)
    script.batch(1, 0, *random_activations(rng, 64))

    descriptors = [matvec(32, 64, 0, 1, 0x0, tag, 0x900 + seed, last_use=0), fr.notify_descriptor(seed)]
    if bad is not None:
        descriptors.append(bad)
    load_list(script, descriptors, limit=limit)
    start(script)
    script.wait()
    read_halt_registers(script)
    script.end()
    return script


@case
def bad_opcode():
    bad = fr.descriptor(0x07)
    return descriptor_fault(10, bad), "A descriptor with opcode 0x07 after a MATVEC and a NOTIFY halts the list with BAD_OPCODE."


@case
def reserved_set():
    bad = fr.fence(0xF)
    bad[0] |= 1 << 23
    return descriptor_fault(11, bad), "A FENCE with reserved bit 23 of word 0 set halts the list with RESERVED_SET."


@case
def bad_range():
    bad = fr.matvec(0xF, 0, 1, 1, 0x0, 64, 8224, 0x5EED000C, 0x90C)
    return descriptor_fault(12, bad), "A MATVEC with K = 8224 halts the list with BAD_RANGE."


@case
def fetch_overrun():
    return (descriptor_fault(13, None, limit=LIST_BASE + 16),
            "A list of a MATVEC and a NOTIFY without END runs into LIST_LIMIT and halts with FETCH_OVERRUN.")


@case
def bad_act_ref():
    bad = fr.matvec(0x3, 0, 1, 9, 0x0, 32, 64, 0x5EED000E, 0x90E)
    return descriptor_fault(14, bad), "A MATVEC naming batch 9 while buffer 0 holds batch 1 halts the list with BAD_ACT_REF."


@case
def jump_loop():
    rng = np.random.default_rng(15)
    script = HostScript()
    script.open(SESSION_NUMBER)

    tag = 0x5EED000F
    _, _, quarters = matrix(rng, 64, 64, tag)
    load_pack(script, quarters, 0x0)

    load_list(script, [
        fr.actwait(0, 5),
        matvec(64, 64, 0, 5, 0x0, tag, 0xF00),
        fr.notify_descriptor(15),
        fr.jump(LIST_BASE),
    ])
    script.batch(5, 0, *random_activations(rng, 64))
    start(script)
    script.wait()
    script.batch(5, 0, *random_activations(rng, 64))
    script.wait()
    script.reg_read(cd.SEQ_STATUS)
    script.reg_write(cd.SEQ_CTRL, 2)
    script.wait()
    read_halt_registers(script)
    script.end()
    return script, "A list that JUMPs back to its start runs twice on two batches, waits at its ACTWAIT and is stopped by the host abort bit."


@case
def reg_read_running():
    rng = np.random.default_rng(16)
    script = HostScript()
    script.open(SESSION_NUMBER)

    tag = 0x5EED0010
    _, _, quarters = matrix(rng, 64, 256, tag)
    load_pack(script, quarters, 0x0)
    script.batch(1, 0, *random_activations(rng, 256))

    # eight passes over the matrix keep the list busy for tens of microseconds
    passes = [matvec(64, 256, 0, 1, 0x0, tag, 0xA00 + index, last_use=int(index == 7)) for index in range(8)]
    load_list(script, passes + [fr.notify_descriptor(16), fr.end()])
    start(script)
    script.reg_read(cd.ID)
    script.reg_read(cd.SEQ_STATUS)
    script.reg_write(cd.SCRATCH, 0x600DF00D)
    script.reg_read(cd.SCRATCH)
    script.reg_read(cd.LIST_BASE)
    script.reg_read(0x0002)
    script.end()
    return script, "Register reads and a write are served while a list of eight MATVECs runs."


@case
def discard():
    script = HostScript()
    script.send(fr.reg_read(0, cd.ID))
    script.open(SESSION_NUMBER)
    script.reg_write(cd.SCRATCH, 0x11111111)

    script.open(2)
    script.send([0x12345678, 0x9ABCDEF0])
    script.send(fr.reg_write(SESSION_NUMBER, cd.SCRATCH, 0xBAD0BAD0))
    script.send(fr.reg_read(SESSION_NUMBER, cd.ID))
    script.send(fr.frame(0x07, 2, [1, 2, 3]))
    script.send(fr.frame(fr.RESULT, 2, [0, 0, 0]))
    script.send(fr.frame(fr.REG_READ, 2, [cd.ID, 0]))
    script.reg_read(cd.SCRATCH)
    script.reg_read(cd.ERR_COUNT)
    script.reg_read(cd.ERR_CODE)
    script.end()
    return script, "Frames before the first session and of an old session are dropped silently, and unknown or malformed frames give BAD_FRAME."


def edge_matrix(rng):
    rows, columns = 64, 128
    codes = rng.integers(0, 16, size=(rows, columns), dtype=np.uint8)
    scales = np.full((rows, 4), 127, dtype=np.uint8)
    block = [slice(32 * b, 32 * b + 32) for b in range(4)]

    def negate(row, source, target):
        codes[row, block[target]] = codes[row, block[source]] ^ 8

    # weight scale NaN
    for row in range(0, 8):
        scales[row, row % 4] = 255

    # block overflow, then infinities of both signs
    scales[8:12, 0] = 254
    for row in range(12, 16):
        scales[row, :2] = 254
        negate(row, 0, 1)

    # two finite blocks that overflow in the adder
    codes[16:20, block[2]] = 15
    codes[16:20, block[3]] = 7
    scales[16:20, 2:] = 240

    # exact cancellation, then absorption of a small block
    for row in range(20, 24):
        negate(row, 0, 1)
        codes[row, block[2]] = 0
        codes[row, block[3]] = 8
    for row in range(22, 24):
        scales[row] = (200, 120, 200, 127)
        negate(row, 0, 2)
        codes[row, block[3]] = 0

    # subnormal, ties and underflow to signed zero
    scales[24:28] = 5
    scales[28:32] = 0
    codes[28:32] = 0
    for row in range(28, 32):
        for b in range(4):
            codes[row, 32 * b + (17 + 2 * (row - 28) + b) % 32] = 9

    # largest block sums
    codes[48:52, block[3]] = 15
    codes[52:56, block[3]] = 7

    # smallest and largest scales
    scales[56:64] = rng.choice(np.array([0, 1, 253, 254], dtype=np.uint8), size=(8, 4))
    return codes, scales


def edge_activations(rng):
    x = rng.integers(-128, 128, size=(4, 128)).astype(np.int8)
    x[0, 0:32] = np.arange(-16, 16) * 4
    x[:, 32:64] = x[:, 0:32]
    x[[0, 1, 3], 64:96] = x[[0, 1, 3], 0:32]
    x[2, 64:96] = 127
    x[2, 96:128] = -128
    scales = np.array([[100] * 4, [127] * 4, [127] * 4, [127, 127, 127, 255]], dtype=np.uint8)
    return x, scales


@case
def numerics_edge():
    rng = np.random.default_rng(17)
    script = HostScript()
    script.open(SESSION_NUMBER)

    tag = 0x5EED0011
    codes, scales = edge_matrix(rng)
    load_pack(script, pack_matrix(codes, scales, tag), 0x0)
    script.batch(1, 0, *edge_activations(rng))

    load_list(script, [matvec(64, 128, 0, 1, 0x0, tag, 0xB00), fr.notify_descriptor(17), fr.end()])
    start(script)
    script.end()
    return script, "Edge numerics: scale 255 NaN, block and adder overflow, infinities of both signs, subnormal results with ties, underflow to -0, cancellation and the largest block sums."

FRAME_TIMEOUT_SHORT = 4096
CUT_IDLE = 8000


@case
def tx_timeout_session():
    rng = np.random.default_rng(20)
    script = HostScript()
    script.open(SESSION_NUMBER)
    script.reg_write(cd.TX_TIMEOUT, 2048)

    tag = 0x5EED0014
    _, _, quarters = matrix(rng, 256, 128, tag)
    load_pack(script, quarters, 0x0)
    script.batch(1, 0, *random_activations(rng, 128))
    load_list(script, [matvec(256, 128, 0, 1, 0x0, tag, 0x1401), fr.notify_descriptor(20), fr.end()])
    script.wait()

    # a READ_DATA of exactly the host's buffer goes first, so the drain cuts no frame the host sees
    script.host_stall(15000)
    script.readback(0, 0x0, cd.BRIDGE_BUFFER_WORDS - 4)
    start(script)
    script.transmit_timeout(12000)

    script.open(2)
    script.wait()
    read_halt_registers(script)
    script.reg_read(cd.LINK_STATUS)

    script.batch(2, 0, *random_activations(rng, 128))
    load_list(script, [matvec(256, 128, 0, 2, 0x0, tag, 0x1402), fr.notify_descriptor(21), fr.end()],
              base=LIST_BASE + 0x40)
    start(script)
    script.end()
    return script, "The host stops reading while results wait, the transmit timeout aborts the list and drains, and after a new SESSION a second list runs with the short timeout still set."


@case
def frame_cut_restart():
    rng = np.random.default_rng(21)
    script = HostScript()
    script.open(SESSION_NUMBER)
    script.reg_write(cd.FRAME_TIMEOUT, FRAME_TIMEOUT_SHORT)

    tag = 0x5EED0015
    _, _, quarters = matrix(rng, 64, 64, tag)
    load_pack(script, quarters, 0x0)
    kept = rng.integers(0, 1 << 32, size=64, dtype=np.uint64).astype(np.uint32)
    script.load(1, 0x8000, kept)

    # the LOAD promises 48 words at 0x8010 and stops after 20
    cut = rng.integers(0, 1 << 32, size=48, dtype=np.uint64).astype(np.uint32)
    script.send(fr.load(SESSION_NUMBER, 1, 0x8010, cut)[:4 + 20])
    script.idle(CUT_IDLE)

    script.open(2)
    script.reg_read(cd.FRAME_TIMEOUT)
    script.reg_read(cd.ERR_CODE)
    script.readback(1, 0x8000, 64)
    script.readback(1, 0x0, 8)

    script.batch(1, 0, *random_activations(rng, 64))
    load_list(script, [matvec(64, 64, 0, 1, 0x0, tag, 0x1501), fr.notify_descriptor(22), fr.end()])
    start(script)
    script.end()
    return script, "A LOAD cut after 20 of its 48 data words gives FRAME_CUT, its first 20 words are written and nothing else, and a new session runs a list on the intact pack."


@case
def batch_cut_same_session():
    rng = np.random.default_rng(27)
    script = HostScript()
    script.open(SESSION_NUMBER)
    script.reg_write(cd.FRAME_TIMEOUT, FRAME_TIMEOUT_SHORT)

    tag = 0x5EED001B
    _, _, quarters = matrix(rng, 64, 64, tag)
    load_pack(script, quarters, 0x0)
    script.batch(1, 1, *random_activations(rng, 64))

    # a BATCH for buffer 0 stops after 30 words, the session stays open
    activations, scales = random_activations(rng, 64)
    script.send(fr.batch(SESSION_NUMBER, 2, 0, activations, scales)[:2 + 30])
    script.idle(CUT_IDLE)

    # the cut buffer is empty again, so the resent batch is taken
    script.batch(2, 0, activations, scales)

    # a cut LOAD must leave both full buffers alone
    cut = rng.integers(0, 1 << 32, size=48, dtype=np.uint64).astype(np.uint32)
    script.send(fr.load(SESSION_NUMBER, 1, 0x8010, cut)[:4 + 10])
    script.idle(CUT_IDLE)
    script.reg_read(cd.BUF_SEQ)

    load_list(script, [matvec(64, 64, 0, 2, 0x0, tag, 0x1B01), matvec(64, 64, 1, 1, 0x0, tag, 0x1B02),
                       fr.notify_descriptor(27), fr.end()])
    start(script)
    script.end()
    return script, "A BATCH cut inside an open session leaves its buffer empty for the resent batch, and a cut LOAD leaves both full buffers alone."


@case
def actwait_partial_fence():
    rng = np.random.default_rng(22)
    script = HostScript()
    script.open(SESSION_NUMBER)

    tag = 0x5EED0016
    _, _, quarters = matrix(rng, 128, 64, tag)
    load_pack(script, quarters, 0x0)
    filler = rng.integers(0, 1 << 32, size=cd.BRIDGE_BUFFER_WORDS - 4, dtype=np.uint64).astype(np.uint32)
    script.load(0, 0x4000, filler)
    script.batch(1, 0, *random_activations(rng, 64))
    load_list(script, [
        fr.actwait(0, 1),
        matvec(128, 64, 0, 1, 0x0, tag, 0x1601),
        fr.fence(0x1),
        fr.actwait(0, 2),
        matvec(128, 64, 0, 2, 0x0, tag, 0x1602),
        fr.notify_descriptor(23),
        fr.end(),
    ])
    script.wait()

    # a READ_DATA fills the stalled host's buffer, so the last result frames of the round robin wait
    # in channels 1 to 3 while channel 0 has handed over both of its own
    script.host_stall(3000)
    script.readback(0, 0x4000, cd.BRIDGE_BUFFER_WORDS - 4)
    start(script)
    script.wait()

    script.batch(2, 0, *random_activations(rng, 64))
    script.wait()
    script.reg_read(cd.SEQ_STATUS)
    script.end()
    return script, "An ACTWAIT after a FENCE on channel 0 alone waits while the other channels still release buffer 0, then takes the refilled buffer."


def cut_batch(rng, script):
    script.reg_write(cd.FRAME_TIMEOUT, FRAME_TIMEOUT_SHORT)
    x, scales = random_activations(rng, 64)
    script.send(fr.batch(SESSION_NUMBER, 1, 0, x, scales)[:2 + 10])


@case
def restart_mid_batch():
    rng = np.random.default_rng(23)
    script = HostScript()
    script.open(SESSION_NUMBER)
    cut_batch(rng, script)
    script.idle(CUT_IDLE)

    script.open(2)
    script.batch(2, 0, *random_activations(rng, 64))
    script.reg_read(cd.SEQ_STATUS)
    script.end()
    return script, "A host restarts inside a BATCH and stays silent past FRAME_TIMEOUT, so the card reports FRAME_CUT and takes the new SESSION and BATCH."


@case
def restart_mid_batch_early():
    rng = np.random.default_rng(23)
    script = HostScript()
    script.open(SESSION_NUMBER)
    cut_batch(rng, script)

    # without the silence the new SESSION and BATCH become the rest of the old batch
    script.send(fr.session(2))
    script.send(fr.batch(2, 2, 0, *random_activations(rng, 64)))
    script.reg_read(cd.SEQ_STATUS)
    script.end()
    return script, "A host restarts inside a BATCH without the silence, so its SESSION and new BATCH are taken as the rest of the old batch under session 1 (kept to show why the restart rule exists)."


@case
def session_burst():
    rng = np.random.default_rng(24)
    script = HostScript()
    script.open(SESSION_NUMBER)
    script.batch(1, 0, *random_activations(rng, 32))
    script.wait()

    script.open(2)
    script.open(1)
    script.open(2)
    script.reg_read(cd.SEQ_STATUS)
    script.end()
    return script, "SESSION 2, 1 and 2 sent back to back are answered in order, each after its own abort, before the REG_DATA of session 2."


@case
def halt_during_batch():
    rng = np.random.default_rng(25)
    script = HostScript()
    script.open(SESSION_NUMBER)

    tag = 0x5EED0019
    _, _, quarters = matrix(rng, 16, 512, tag)
    quarters[0][4 + 100] ^= 0x00010000
    load_pack(script, quarters, 0x0)
    script.batch(1, 0, *random_activations(rng, 512))
    load_list(script, [matvec(16, 512, 0, 1, 0x0, tag, 0x1901), fr.notify_descriptor(25), fr.end()])
    script.wait()

    start(script)
    x, scales = random_activations(rng, 256)
    script.send_with_gap(fr.batch(SESSION_NUMBER, 2, 1, x, scales), 20, 3000)
    script.reg_read(cd.SEQ_STATUS)

    script.open(2)
    script.batch(3, 1, x, scales)
    script.reg_read(cd.SEQ_STATUS)
    script.end()
    return script, "A CRC halt lands while a BATCH for buffer 1 is arriving, so that batch is dropped without BATCH_ACK and buffer 1 stays empty until a new session resends it."


@case
def session_payload():
    script = HostScript()
    script.send(fr.frame(fr.SESSION, SESSION_NUMBER, [0]))
    script.open(SESSION_NUMBER)
    script.send(fr.frame(fr.SESSION, SESSION_NUMBER, [0x1234]))
    script.send(fr.frame(fr.SESSION, 2, [5, 6]))
    script.reg_read(cd.ID)
    for address in (cd.ERR_COUNT, cd.ERR_CODE, cd.ERR_ADDR, cd.ERR_WHERE, cd.SEQ_STATUS):
        script.reg_read(address)
    script.end()
    return script, "A SESSION with a payload is dropped silently before the first session and as BAD_FRAME after it, and leaves the open session as it was."


@case
def session_during_list():
    rng = np.random.default_rng(27)
    script = HostScript()
    script.open(SESSION_NUMBER)

    tag = 0x5EED001B
    _, _, quarters = matrix(rng, 64, 256, tag)
    load_pack(script, quarters, 0x0)
    script.batch(1, 0, *random_activations(rng, 256))

    # the list ends at an ACTWAIT that never completes, so the SESSION always finds it running
    passes = [matvec(64, 256, 0, 1, 0x0, tag, 0x1B00 + index, last_use=int(index == 7)) for index in range(8)]
    load_list(script, passes + [fr.actwait(1, 9), fr.end()])
    script.wait()
    start(script)
    script.open(2)
    read_halt_registers(script)

    script.batch(2, 0, *random_activations(rng, 256))
    load_list(script, [matvec(64, 256, 0, 2, 0x0, tag, 0x1B10), fr.notify_descriptor(27), fr.end()],
              base=LIST_BASE + 0x100)
    start(script)
    script.end()
    return script, "A SESSION while a list runs halts it with SESSION_ABORT, its earlier results are optional, and SESSION_ACK carries the halted status before a new list runs."


# register map, host sync hunt and error log

FLASH_WINDOW = 0x1200
BOOT_WINDOW = 0x1300
LINE_IDLE = 250000
CLOCK_STOP_NS = 100000
LOG_FILE = "uart.mem"
LOG_END = (1 << 64) - 1
ADDRESS_OPEN = 1 << 36

ENGINE_RESET = ([(cd.ID, cd.DESIGN_ID), (cd.VERSION, None), (cd.SEQ_CTRL, cd.UNMAPPED), (cd.SEQ_STATUS, 0),
                 (cd.LIST_BASE, 0), (cd.LIST_LIMIT, 0x2000000), (cd.BUF_SEQ, 0), (cd.FRAME_TIMEOUT, 131072),
                 (cd.TX_TIMEOUT, 1 << 24)]
                + [(cd.RESULT_WAIT + channel, 0) for channel in range(4)]
                + [(cd.ENGINE_WAIT + channel, 0) for channel in range(4)]
                + [(cd.ERR_COUNT, 0), (cd.ERR_CODE, 0)])

BUS_RESET = ([(cd.REG_BUS_ID, cd.BUS_ID), (cd.SCRATCH, 0), (cd.LINK_STATUS, cd.SESSION_OPEN_BIT),
              (cd.LINK_TIMEOUT, 1000), (cd.SDRAM_CTRL, 0), (cd.SDRAM_STATUS, 0xF), (cd.SNAP, cd.UNMAPPED)]
             + [(cd.COUNTERS + 16 * channel + category, 0) for channel in range(4) for category in range(9)])

# the status and record registers follow the flash part behind the controller, so only their
# headers are compared, and the page buffer is not cleared by reset
WINDOW_RESET = ([(FLASH_WINDOW + offset, 0) for offset in range(3)]
                + [(FLASH_WINDOW + 0x03, None), (FLASH_WINDOW + 0x40, None)]
                + [(BOOT_WINDOW + offset, None) for offset in range(6)]
                + [(BOOT_WINDOW + 0x06, cd.UNMAPPED), (BOOT_WINDOW + 0x07, None)])

UNMAPPED_ADDRESSES = [0x0002, 0x0003, 0x000D, 0x000E, 0x000F, 0x0018, 0x001F, 0x0024, 0x00FF, 0x0100,
                      0x0FFF, 0x1009, 0x100B, 0x1011, 0x10FF, 0x1109, 0x110F, 0x1140, 0x11FF, 0x1204,
                      0x123F, 0x1280, 0x12FF, 0x1310, 0x13FF, 0x1400, 0x8000, 0xFFFF]

READ_ONLY = [cd.ID, cd.SEQ_STATUS, cd.HALT_ADDR, cd.HALT_WHERE, cd.BUF_SEQ, cd.RESULT_WAIT, cd.ENGINE_WAIT + 3,
             cd.ERR_COUNT, cd.ERR_CODE, cd.ERR_ADDR, cd.ERR_WHERE, cd.REG_BUS_ID, cd.LINK_STATUS,
             cd.SDRAM_STATUS, cd.COUNTERS, cd.COUNTERS + 0x38]


def register(script, address, value=None, upper=0):
    """Read a register and fill in, from the interface chapter, a value that the model leaves open."""
    script.send(fr.frame(fr.REG_READ, script.number, [(upper << 16) | address]))
    flags, words = script.card.expected[-1]
    if value is None:
        return
    if flags & cd.HEADER_ONLY:
        script.card.expected[-1] = (flags & ~cd.HEADER_ONLY, words[:3] + [value])
    elif words[3] != value:
        raise cd.ModelError("register 0x%04X: the model gives 0x%08X, the interface chapter 0x%08X"
                            % (address, words[3], value))


def record_log(script):
    """Keep every error log record of the model in order, for the UART log lines."""
    records = []
    log = script.card.log

    def logged(code, address, where):
        records.append([code, address, where])
        log(code, address, where)

    script.card.log = logged
    script.log_records = records
    return records


def lose_link(script, idle_cycles, stop_ns=CLOCK_STOP_NS):
    """Stop the bridge clock after an idle, with the host stalled from the last wait.

    The host buffer keeps the first BRIDGE_BUFFER_WORDS words sent after the stall began, and every
    frame past them is flushed by the lost link. A frame cut by that boundary reaches the host as a
    fragment and is dropped by its sync hunt."""
    card = script.card
    if script.stall is None:
        raise cd.ModelError("a lost link needs a host stall placed right after a wait")
    mark, first_op, stall_cycles = script.stall
    sent = sum(1 for code, _ in script.ops[first_op:] if code == OP_SEND)
    if stall_cycles < sent + idle_cycles + 500:
        raise cd.ModelError("the host stall ends before the bridge clock stops")
    script.op(OP_IDLE, idle_cycles)
    script.op(OP_CLOCK_STOP, stop_ns)

    # a list that had settled at a waiting descriptor halts there. One still running ends, unless its
    # frames overflow the transmit FIFO behind the host buffer, which holds it at its next fence
    running = card.state == cd.RUNNING
    position = card.pc if running and not card.unsettled else None
    if running and card.unsettled:
        card.settle()
        waiting = sum(len(words) for _, words in card.expected[mark:]) - cd.BRIDGE_BUFFER_WORDS
        margin = 2 * (5 + 4 * 16)
        if card.state == cd.RUNNING:
            position = card.pc
        elif waiting >= cd.TX_FIFO_WORDS + margin:
            card.state = cd.RUNNING
        elif card.state == cd.DONE and waiting <= cd.TX_FIFO_WORDS - margin:
            running = False
        else:
            raise cd.TimingDependent("the list may or may not end before the link is lost")

    delivered = 0
    kept = mark
    while kept < len(card.expected) and delivered + len(card.expected[kept][1]) <= cd.BRIDGE_BUFFER_WORDS:
        delivered += len(card.expected[kept][1])
        kept += 1
    if any(flags & cd.OPTIONAL for flags, _ in card.expected[mark:kept]):
        raise cd.TimingDependent("a frame before the lost link is not mandatory")
    if kept < len(card.expected) and delivered < cd.BRIDGE_BUFFER_WORDS:
        if card.expected[kept][1][1] >> 24 != fr.RESULT:
            raise cd.TimingDependent("the lost link cuts a frame other than a RESULT")
        script.cut_frame = card.expected[kept][1]
    del card.expected[kept:]

    card.abort_silently(fr.LINK_LOST)
    if position is not None:
        card.halt_address = position
        card.error_address = position
        log = getattr(script, "log_records", None)
        if log:
            log[-1][1] = position
    card.session = None
    card.link_causes = 1 << 1
    card.lost_count += 1
    script.stall = None


def write_log_lines(folder, script):
    records = getattr(script, "log_records", None)
    if records is None:
        return
    with open(os.path.join(folder, LOG_FILE), "w") as out:
        out.write("// generated by model/gen_cases.py, do not edit\n")
        for code, address, where in records:
            channel, tile = where & 0x7, where >> 16
            value = code << 56 | tile << 40 | channel << 32
            if address is None:
                value |= ADDRESS_OPEN
                text = "E %02X ??????? %X %04X" % (code, channel, tile)
            else:
                value |= address & 0x1FFFFFF
                text = "E %02X %07X %X %04X" % (code, address & 0x1FFFFFF, channel, tile)
            out.write("// %s\n%016x\n" % (text, value))
        out.write("// end of lines\n%016x\n" % LOG_END)


@case
def regs_reset():
    script = HostScript()
    script.open(SESSION_NUMBER)
    for address, value in ENGINE_RESET + BUS_RESET + WINDOW_RESET:
        register(script, address, value)
    for address in UNMAPPED_ADDRESSES:
        register(script, address, cd.UNMAPPED)

    # bits 31..16 of the address word are ignored
    register(script, cd.ID, cd.DESIGN_ID, upper=0xFFFF)
    register(script, cd.REG_BUS_ID, cd.BUS_ID, upper=0x8001)
    register(script, 0x0003, cd.UNMAPPED, upper=0x0001)
    script.end()
    return script, "Reset value of every register after the first session, write-only and unmapped addresses reading 0xDEADBEEF, and the upper address bits ignored."


@case
def regs_halt_reset():
    script = HostScript()
    script.open(SESSION_NUMBER)
    for address in (cd.HALT_ADDR, cd.ERR_ADDR):
        register(script, address, cd.NO_ADDRESS)
    for address in (cd.HALT_WHERE, cd.ERR_WHERE):
        register(script, address, cd.NO_WHERE)
    script.end()
    return script, "HALT_ADDR, HALT_WHERE, ERR_ADDR and ERR_WHERE read their no-descriptor values before any halt or log record."


@case
def regs_access():
    script = HostScript()
    script.open(SESSION_NUMBER)

    # read-write registers keep what was written, in both polarities
    written = [(cd.LIST_BASE, 0x01FFFFF8), (cd.LIST_LIMIT, 0x0123458), (cd.FRAME_TIMEOUT, 0x00ABCDEF),
               (cd.TX_TIMEOUT, 0x00FEDCBA), (cd.SCRATCH, 0xA5A5F00F), (cd.LINK_TIMEOUT, 123456),
               (FLASH_WINDOW, 0x00ABCDEF), (FLASH_WINDOW + 0x01, 0x100), (FLASH_WINDOW + 0x40, 0x01234567),
               (FLASH_WINDOW + 0x7F, 0x89ABCDEF)]
    for address, value in written:
        script.reg_write(address, value)
    for address, value in written:
        register(script, address, value)
    restored = [(cd.LIST_BASE, 0x00000008), (cd.LIST_LIMIT, 0x2000000), (cd.FRAME_TIMEOUT, 131072),
                (cd.TX_TIMEOUT, 1 << 24), (cd.SCRATCH, 0x5A5A0FF0), (cd.LINK_TIMEOUT, 1000),
                (FLASH_WINDOW, 0x00543210), (FLASH_WINDOW + 0x01, 0x001)]
    for address, value in restored:
        script.reg_write(address, value)
        register(script, address, value)

    # an event record has no descriptor
    script.send(fr.frame(fr.REG_READ, SESSION_NUMBER, [cd.ID, 0]))
    for address in (cd.ERR_COUNT, cd.ERR_CODE, cd.ERR_ADDR, cd.ERR_WHERE):
        register(script, address)

    # a descriptor halt fills the halt registers
    base = LIST_BASE + 0x200
    load_list(script, [fr.descriptor(0x07)], base=base)
    start(script)
    script.wait()
    read_halt_registers(script)

    # writes to read-only registers change nothing
    values = {}
    chapter = {cd.BUF_SEQ: 0, cd.RESULT_WAIT: 0, cd.ENGINE_WAIT + 3: 0, cd.SDRAM_STATUS: 0xF, cd.COUNTERS: 0,
               cd.COUNTERS + 0x38: 0}
    for address in READ_ONLY:
        values[address] = script.card.register_value(address)
        if values[address] is None:
            values[address] = chapter[address]
        script.reg_write(address, 0xFFFFFFFF)
        script.reg_write(address, 0x00000000)
    for address in READ_ONLY:
        register(script, address, values[address])

    # unmapped writes, some of them aliases of real registers in the low address bits
    for address, value in ((0x0002, 0xFFFFFFFF), (0x000D, 1), (0x0018, 1), (0x0024, 1), (0x0104, 1),
                           (0x0106, 0x40), (0x010B, 0x100), (0x2001, 0x0BAD0BAD), (0x1011, 1),
                           (0x1109, 1), (0x1400, 1), (0xFFFF, 1)):
        script.reg_write(address, value)
    for address in (cd.SEQ_STATUS, cd.LIST_BASE, cd.FRAME_TIMEOUT, cd.SCRATCH, cd.ERR_COUNT):
        register(script, address)
    for address in (0x0104, 0x0106, 0x2001):
        register(script, address, cd.UNMAPPED)

    # the upper address bits of a write are ignored as well
    script.send(fr.frame(fr.REG_WRITE, SESSION_NUMBER, [0xABCD0000 | cd.SCRATCH, 0x600DF00D]))
    register(script, cd.SCRATCH)

    # a zero write to SDRAM_CTRL reinitialises nothing, and SEQ_CTRL without bits does nothing
    script.reg_write(cd.SDRAM_CTRL, 0)
    script.reg_write(cd.SEQ_CTRL, 0)
    register(script, cd.SDRAM_CTRL, 0)
    register(script, cd.SDRAM_STATUS, 0xF)
    register(script, cd.SEQ_STATUS)

    # a snapshot fills the counters, whose categories must sum to CYCLES
    script.reg_write(cd.SNAP, 1)
    for channel in range(4):
        for category in range(9):
            register(script, cd.COUNTERS + 16 * channel + category)

    # a start clears the state and code, and the halt record stays
    finish = LIST_BASE + 0x300
    load_list(script, [fr.notify_descriptor(0x2800), fr.end()], base=finish)
    start(script)
    script.wait()
    read_halt_registers(script)
    register(script, cd.ERR_ADDR, base)
    script.end()
    return script, "Read-write registers hold both polarities, read-only and unmapped writes (also low-bit aliases) change nothing, event and halt records, a counter snapshot, and a start that keeps the halt record."


@case
def regs_running():
    rng = np.random.default_rng(41)
    script = HostScript()
    script.open(SESSION_NUMBER)

    tag = 0x5EED0029
    _, _, quarters = matrix(rng, 64, 512, tag)
    load_pack(script, quarters, 0x0)
    script.batch(1, 0, *random_activations(rng, 512))

    # sixteen passes keep the list running for about 140 us, several times what the accesses take
    passes = [matvec(64, 512, 0, 1, 0x0, tag, 0x2900 + index, last_use=int(index == 15)) for index in range(16)]
    load_list(script, passes + [fr.notify_descriptor(41), fr.end()])
    script.wait()
    start(script)

    for address, value in ((cd.ID, cd.DESIGN_ID), (cd.VERSION, None), (cd.SEQ_STATUS, None),
                           (cd.LIST_BASE, LIST_BASE), (cd.LIST_LIMIT, LIST_LIMIT), (cd.BUF_SEQ, 0x00001001),
                           (cd.FRAME_TIMEOUT, 131072), (cd.TX_TIMEOUT, 1 << 24), (cd.RESULT_WAIT, None),
                           (cd.ENGINE_WAIT + 2, None), (cd.HALT_ADDR, None), (cd.ERR_COUNT, None),
                           (cd.SEQ_CTRL, cd.UNMAPPED), (cd.REG_BUS_ID, cd.BUS_ID), (cd.LINK_STATUS, None),
                           (cd.LINK_TIMEOUT, 1000), (cd.SDRAM_STATUS, 0xF), (cd.SDRAM_CTRL, 0),
                           (cd.SNAP, cd.UNMAPPED), (FLASH_WINDOW, 0), (FLASH_WINDOW + 0x01, 0),
                           (0x0002, cd.UNMAPPED), (0x1009, cd.UNMAPPED), (0x1400, cd.UNMAPPED)):
        register(script, address, value)

    # writes while the list runs: a start is ignored, read-only registers keep their values
    script.reg_write(cd.SCRATCH, 0x0BADCAFE)
    script.reg_write(cd.SEQ_CTRL, 1)
    script.reg_write(cd.SEQ_STATUS, 0xFFFFFFFF)
    script.reg_write(cd.ERR_COUNT, 5)
    script.reg_write(cd.FRAME_TIMEOUT, 131072)
    register(script, cd.SCRATCH, 0x0BADCAFE)
    register(script, cd.SEQ_STATUS)

    # a snapshot in mid-stream still sums to its cycle count
    script.reg_write(cd.SNAP, 1)
    for category in range(9):
        register(script, cd.COUNTERS + 32 + category)
    register(script, cd.LINK_STATUS, cd.SESSION_OPEN_BIT)
    script.wait()

    register(script, cd.SEQ_STATUS)
    register(script, cd.ERR_COUNT, 0)
    script.end()
    return script, "Every kind of register read and write while a list of sixteen MATVECs runs, a start ignored while it runs, and a counter snapshot in mid-stream."


@case
def regs_cut_result():
    rng = np.random.default_rng(42)
    script = HostScript()
    script.open(SESSION_NUMBER)

    # sixteen one-tile jobs in channel 0 give result frames of 69 words in a fixed order
    tag = 0x5EED002A
    _, _, quarters = matrix(rng, 16, 32, tag)
    load_pack(script, quarters, 0x0)
    script.batch(1, 0, *random_activations(rng, 32))
    jobs = [matvec(16, 32, 0, 1, 0x0, tag, 0x2A00 + index, last_use=int(index == 15)) for index in range(16)]
    load_list(script, jobs + [fr.notify_descriptor(42), fr.end()])
    script.wait()

    # the host buffer fills with 14 whole frames and 58 words of the fifteenth, then the link is lost
    script.host_stall(11000)
    start(script)
    lose_link(script, 10000)
    if not getattr(script, "cut_frame", None):
        raise cd.ModelError("the lost link cuts no frame")

    script.open(2)
    read_halt_registers(script)

    # the clock stop also unlocks PLL C, and either may be the recorded cause
    script.reg_read(cd.LINK_STATUS)
    flags, words = script.card.expected[-1]
    script.card.expected[-1] = (flags | cd.HEADER_ONLY, words)

    script.batch(2, 0, *random_activations(rng, 32))
    load_list(script, [matvec(16, 32, 0, 2, 0x0, tag, 0x2A10), fr.notify_descriptor(43), fr.end()],
              base=LIST_BASE + 0x100)
    start(script)
    script.wait()
    register(script, cd.SEQ_STATUS)
    script.end()
    return script, "The link is lost while the host holds part of a RESULT frame and the rest of the list waits in the transmit FIFO, so the SESSION_ACK follows the fragment directly, the host finds it by the sync word, and a new list runs on the weights kept in SDRAM."


@case
def regs_uart_log():
    rng = np.random.default_rng(43)
    script = HostScript()
    records = record_log(script)
    script.open(SESSION_NUMBER)

    tag = 0x5EED002B
    _, _, quarters = matrix(rng, 16, 64, tag)
    quarters[0][4 + 20] ^= 0x00000010
    load_pack(script, quarters, 0x0)
    waiting = [fr.actwait(1, 9), fr.end()]

    # descriptor halt
    load_list(script, [fr.descriptor(0x07)])
    start(script)
    script.wait()
    script.idle(LINE_IDLE)

    # stream halt in tile 0
    script.batch(1, 0, *random_activations(rng, 64))
    load_list(script, [matvec(16, 64, 0, 1, 0x0, tag, 0x2B01), fr.end()], base=LIST_BASE + 0x40)
    start(script)
    script.wait()
    script.idle(LINE_IDLE)

    # host abort of a list waiting at its ACTWAIT
    load_list(script, waiting, base=LIST_BASE + 0x80)
    start(script)
    register(script, cd.SEQ_STATUS)
    script.wait()
    script.reg_write(cd.SEQ_CTRL, 2)
    script.wait()
    script.idle(LINE_IDLE)

    # SESSION while the list waits
    load_list(script, waiting, base=LIST_BASE + 0xC0)
    start(script)
    register(script, cd.SEQ_STATUS)
    script.wait()
    script.open(2)
    script.idle(LINE_IDLE)

    # host event
    script.send(fr.frame(fr.REG_READ, 2, [cd.ID, 0]))
    script.idle(LINE_IDLE)

    # lost link while the list waits
    load_list(script, waiting, base=LIST_BASE + 0x100)
    start(script)
    register(script, cd.SEQ_STATUS)
    script.wait()
    script.host_stall(1000)
    lose_link(script, 100)
    script.open(3)
    register(script, cd.ERR_COUNT, len(records))
    register(script, cd.ERR_CODE, fr.LINK_LOST)
    script.idle(LINE_IDLE)
    script.end()

    kinds = [code for code, _, _ in records]
    if kinds != [fr.BAD_OPCODE, fr.CRC_MISMATCH, fr.HOST_ABORT, fr.SESSION_ABORT, fr.BAD_FRAME, fr.LINK_LOST]:
        raise cd.ModelError("log records %s" % kinds)
    return script, "One error log line on uart_tx for each kind of halt (descriptor, tile, host abort, SESSION, lost link) and for a host event, each sent before the next record."



# domain resets, first-cycle accesses and weights kept across disturbances

BUS_ID_READS = 32
LINK_UP_CYCLES = 12000
ENGINE_UP_CYCLES = 3000
REINIT_CYCLES = 20000


@case
def reset_traffic():
    rng = np.random.default_rng(40)
    script = HostScript()
    script.open(SESSION_NUMBER)

    # reads of BUS_ID queue up in the receive FIFO, so a bus reset can be placed under one of them
    for _ in range(BUS_ID_READS):
        script.reg_read(cd.REG_BUS_ID)

    tag = 0x5EED0028
    _, _, quarters = matrix(rng, 128, 512, tag)
    load_pack(script, quarters, 0x0)
    script.batch(1, 0, *random_activations(rng, 512))
    load_list(script, [matvec(128, 512, 0, 1, 0x0, tag, 0x2801), fr.notify_descriptor(40), fr.end()])
    start(script)
    script.wait()
    script.readback(3, 0x0, 8)
    script.reg_read(cd.REG_BUS_ID)
    script.end()
    return script, "Traffic for the domain reset variants: 32 reads of BUS_ID, a 128 x 512 pack in all four channels, one MATVEC with two tiles a channel and a read-back."


@case
def reset_weights():
    rng = np.random.default_rng(41)
    script = HostScript()
    script.open(SESSION_NUMBER)

    # the large pack gives the transmit timeout enough result words to hold the transmit FIFO full
    tag, large_tag = 0x5EED0029, 0x5EED002A
    _, _, quarters = matrix(rng, 64, 256, tag)
    _, _, large = matrix(rng, 256, 128, large_tag)
    load_pack(script, large, 0x0)
    load_pack(script, quarters, 0x8000)
    large_list = LIST_BASE + 0x40
    load_list(script, [matvec(256, 128, 0, 2, 0x0, large_tag, 0x2902), fr.notify_descriptor(42), fr.end()],
              base=large_list)
    load_list(script, [matvec(64, 256, 0, 1, 0x8000, tag, 0x2901), fr.notify_descriptor(41), fr.end()])

    def rerun():
        script.batch(1, 0, *random_activations(rng, 256))
        start(script)
        script.wait()

    rerun()

    # the packs and lists stay in SDRAM, so each rerun sends only a batch and a start
    script.reg_write(cd.TX_TIMEOUT, 2048)
    script.reg_write(cd.LIST_BASE, large_list)
    script.batch(2, 0, *random_activations(rng, 128))
    script.wait()
    script.host_stall(15000)
    script.readback(0, 0x0, cd.BRIDGE_BUFFER_WORDS - 4)
    start(script)
    script.transmit_timeout(12000)
    script.open(2)
    script.reg_write(cd.TX_TIMEOUT, TX_TIMEOUT_LONG)
    script.reg_write(cd.LIST_BASE, LIST_BASE)
    rerun()

    script.lost_link(100000, LINK_UP_CYCLES)
    script.open(3)

    # PLL C may lose lock before the clock is called stopped, so the cause is not fixed
    script.reg_read(cd.LINK_STATUS)
    flags, words = script.card.expected[-1]
    script.card.expected[-1] = (flags | cd.HEADER_ONLY, words)
    rerun()
    script.readback(2, 0x8000, 6)

    script.engine_reset(ENGINE_UP_CYCLES)
    script.open(4)
    script.reg_write(cd.LIST_BASE, LIST_BASE)
    script.reg_write(cd.LIST_LIMIT, LIST_LIMIT)
    rerun()
    script.readback(1, 0x8100, 6)

    script.reinitialise(0xF, REINIT_CYCLES)
    rerun()
    script.readback(3, 0x8004, 6)
    script.readback(0, LIST_BASE, 8)
    script.end()
    return script, "Two packs and their lists loaded once, then a MATVEC on a fresh batch after a transmit timeout, a lost link, an engine reset and a reinitialise of all channels, each with a read-back of a pack."



@case
def reset_phase():
    rng = np.random.default_rng(43)
    script = HostScript()
    script.open(SESSION_NUMBER)

    # preloaded, so the MATVEC of the pass after a forced reset reads weights that were in SDRAM before it
    tag = 0x5EED002B
    _, _, quarters = matrix(rng, 128, 512, tag)
    for channel, words in enumerate(quarters):
        script.backdoor(channel, 0x0, words)
    script.batch(1, 0, *random_activations(rng, 512))
    load_list(script, [matvec(128, 512, 0, 1, 0x0, tag, 0x2B01), fr.notify_descriptor(43), fr.end()])
    start(script)
    script.wait()
    script.end()
    return script, "Traffic for the SDRAM reset phase sweep: a 128 x 512 pack preloaded into all four channels, one batch and one MATVEC with two tiles a channel."

def full_length(rows=8192, columns=8192):
    rng = np.random.default_rng(8192)
    script = HostScript()
    script.open(SESSION_NUMBER)

    tag = 0x5EED2000
    _, _, quarters = matrix(rng, rows, columns, tag)
    for channel, words in enumerate(quarters):
        if len(words):
            script.backdoor(channel, 0x0, words)

    script.batch(1, 0, *random_activations(rng, columns))
    # the quarters reach past LIST_BASE, so this list sits at the top of channel 0
    load_list(script, [matvec(rows, columns, 0, 1, 0x0, tag, 0x2000), fr.notify_descriptor(0x2000), fr.end()],
              base=0x1FFF000, limit=0x2000000)
    start(script)

    # counters after the matrix, each channel's categories must sum to its cycle count
    script.wait()
    script.reg_write(cd.SNAP, 1)
    for channel in range(4):
        for category in range(9):
            script.reg_read(cd.COUNTERS + 16 * channel + category)
    script.end()
    return script, "Full length: a %d x %d matrix from backdoor SDRAM against one batch of four vectors." % (rows, columns)


# boot control and flash update, run as a chain of simulations that carry the flash contents over

FLASH_ADDR = 0x1200
FLASH_LEN = 0x1201
FLASH_CMD = 0x1202
FLASH_STATUS = 0x1203
FLASH_DATA = 0x1240
BOOT_STATUS = 0x1300
BOOT_SLOTS = 0x1301
BOOT_MAGIC = 0x1302
BOOT_FLAGS = 0x1303
BOOT_VERSION = 0x1304
BOOT_LENGTH = 0x1305
BOOT_CTRL = 0x1306
BOOT_WAIT = 0x1307

OP_READ, OP_FAST_READ, OP_RDSR, OP_WRSR, OP_SE, OP_PP = 0x03, 0x0B, 0x05, 0x01, 0xD8, 0x02
BAD_COMMAND, BAD_LENGTH, PROTECTED, UNPROTECT, TIMEOUT = 1, 2, 3, 4, 5

RESTART_KEY = 0xB0070001
CONFIRM_KEY = 0xB0070002
RECORD_BASE = 0x800000
RECORD_MAGIC = 0x424F4F54
UPDATE_BASE = 0x400000
SLOT_BASE = RECORD_BASE + 16
ATTEMPT_LIMIT = 3
NO_SLOT = 0xFF

JUMP, NO_RECORD, LIMIT, WRITE_FAILED, FLASH_ERROR = 1, 2, 5, 6, 7
CONFIRMED, NO_ATTEMPT, WAITING = 8, 9, 11

# the boot builds of tools/run_sim.py lower these, and the flash model's busy times are its defaults
BOOT_BUSY_TIMEOUT = 20000
BOOT_CONFIRM_TIMEOUT = 100000
PROGRAM_CYCLES = 1000
ERASE_CYCLES = 2500
STATUS_CYCLES = 500

# an SPI byte takes 32 bus cycles and a gap of 2, a transaction about 24 more for chip select
SPI_BYTE = 34
SPI_TRANSACTION = 24
POLL_CYCLES = 2 * SPI_BYTE + SPI_TRANSACTION
BOOT_CASES = {}


def boot_case(function):
    BOOT_CASES[function.__name__] = function
    return function


class FlashImage:
    """Flash contents that a case expects, kept as the bytes that are not erased."""

    def __init__(self):
        self.data = {}
        self.status = 0x00

    def copy(self):
        other = FlashImage()
        other.data = dict(self.data)
        other.status = self.status
        return other

    def program(self, address, values):
        page = address & ~0xFF
        for index, value in enumerate(values):
            target = page | ((address + index) & 0xFF)
            self.data[target] = self.data.get(target, 0xFF) & value

    def erase(self, address):
        sector = address & ~0xFFFF
        for target in [key for key in self.data if key & ~0xFFFF == sector]:
            del self.data[target]

    def read(self, address, count):
        return [self.data.get((address + index) & 0xFFFFFF, 0xFF) for index in range(count)]

    def write(self, path, checked=()):
        addresses = sorted(set(self.data) | set(checked))
        with open(path, "w") as out:
            out.write("// generated by model/gen_cases.py, do not edit\n")
            previous = None
            for address in addresses:
                if address != previous:
                    out.write("@%06x\n" % address)
                out.write("%02x\n" % self.data.get(address, 0xFF))
                previous = address + 1
            out.write("@1000000\n%02x\n" % self.status)


def words_le(values):
    return [int.from_bytes(bytes(values[index:index + 4]), "little") for index in range(0, len(values), 4)]


def record_bytes(version, length, slots=(), magic=RECORD_MAGIC, flags=0xFFFFFFFE):
    header = [magic, flags, version, length]
    values = [byte for word in header for byte in word.to_bytes(4, "little")]
    return values + list(slots)


def bitstream(seed, count):
    rng = np.random.default_rng(seed)
    return [int(value) for value in rng.integers(0, 256, size=count)]


def shipped_flash(update=None, record=None):
    """Golden image at 0, then optionally an update and a record."""
    image = FlashImage()
    image.program(0x000000, bitstream(100, 256))
    image.program(0x3FFF00, bitstream(101, 256))
    if update is not None:
        for offset in range(0, len(update), 256):
            image.program(UPDATE_BASE + offset, update[offset:offset + 256])
    if record is not None:
        image.program(RECORD_BASE, record)
    return image


def record_checked():
    return range(RECORD_BASE, RECORD_BASE + 32)


def boot_status(decision, golden=0, running=0, valid=0, verified=0, failed=0, pulsed=0, waiting=0, ready=1):
    return (golden | running << 1 | valid << 2 | verified << 3 | failed << 4 | pulsed << 5 | waiting << 6
            | ready << 7 | decision << 8)


def boot_slots(used, run, slot):
    return used | run << 8 | slot << 16 | ATTEMPT_LIMIT << 24


def flash_status(status_byte, code=0):
    return status_byte << 8 | (code << 4 | 4 if code else 2)


def command_cycles(opcode, length=0):
    write = POLL_CYCLES + SPI_BYTE + SPI_TRANSACTION + 2 * POLL_CYCLES
    if opcode == OP_RDSR:
        return POLL_CYCLES
    if opcode in (OP_READ, OP_FAST_READ):
        return POLL_CYCLES + (4 + (opcode == OP_FAST_READ) + length) * SPI_BYTE + SPI_TRANSACTION
    if opcode == OP_WRSR:
        return write + 2 * SPI_BYTE + SPI_TRANSACTION + STATUS_CYCLES
    if opcode == OP_SE:
        return write + 4 * SPI_BYTE + SPI_TRANSACTION + ERASE_CYCLES
    return write + (4 + length) * SPI_BYTE + SPI_TRANSACTION + PROGRAM_CYCLES


def flash_command(script, opcode, address=0, length=0, value=0, refused=False, times_out=False):
    """Start a host command and idle, in bridge cycles, until it has surely ended."""
    script.reg_write(FLASH_ADDR, address)
    script.reg_write(FLASH_LEN, length)
    script.reg_write(FLASH_CMD, value << 8 | opcode)
    if refused:
        bus_cycles = 100
    elif times_out:
        bus_cycles = int(1.1 * BOOT_BUSY_TIMEOUT) + 1000
    else:
        bus_cycles = int(1.3 * command_cycles(opcode, length)) + 200
    script.idle(2 * bus_cycles)


def fill_page_buffer(script, values):
    for index, word in enumerate(words_le(values + [0xFF] * (-len(values) % 4))):
        script.reg_write(FLASH_DATA + index, word)


def check_page_buffer(script, values):
    for index, word in enumerate(words_le(values)):
        script.reg_read_value(FLASH_DATA + index, word)


def program_pages(script, flash, address, values, status_byte):
    for offset in range(0, len(values), 256):
        page = values[offset:offset + 256]
        fill_page_buffer(script, page)
        flash_command(script, OP_PP, address + offset, len(page))
        script.reg_read_value(FLASH_STATUS, flash_status(status_byte))
        flash.program(address + offset, page)


def read_back(script, flash, address, count, status_byte):
    for offset in range(0, count, 256):
        length = min(256, count - offset)
        flash_command(script, OP_READ, address + offset, length)
        script.reg_read_value(FLASH_STATUS, flash_status(status_byte))
        check_page_buffer(script, flash.read(address + offset, length))


def read_status_register(script, status_byte):
    flash_command(script, OP_RDSR)
    script.reg_read_value(FLASH_STATUS, flash_status(status_byte))


def read_record_registers(script, record):
    header = words_le(record[:16])
    for address, value in zip((BOOT_MAGIC, BOOT_FLAGS, BOOT_VERSION, BOOT_LENGTH), header):
        script.reg_read_value(address, value)


def write_slot(flash, slot, value):
    flash.program(SLOT_BASE + slot, [value])


class Stage:
    def __init__(self, name, image, reload, script, flash, plusargs=()):
        self.name = name
        self.image = image
        self.reload = reload
        self.script = script
        self.flash = flash
        self.plusargs = list(plusargs)


def silent_stage(name, image, flash, plusargs=()):
    """A stage that ends in a reload before the host link is up."""
    script = HostScript()
    script.end()
    return Stage(name, image, True, script, flash, plusargs)


def host_stage():
    script = HostScript()
    script.open(SESSION_NUMBER)
    return script


UPDATE_VERSION = 0x00010002
UPDATE_IMAGE = bitstream(102, 512)
VERIFIED_RECORD = record_bytes(UPDATE_VERSION, len(UPDATE_IMAGE))


@boot_case
def boot_first_golden():
    flash = shipped_flash()
    script = host_stage()
    script.reg_read_value(BOOT_STATUS, boot_status(NO_RECORD, golden=1))
    script.reg_read_value(BOOT_SLOTS, boot_slots(0, 0, NO_SLOT))
    read_record_registers(script, [0xFF] * 16)
    script.reg_read_value(BOOT_WAIT, 0)
    script.reg_read_value(BOOT_CTRL, cd.UNMAPPED)
    script.reg_read_value(BOOT_WAIT + 1, cd.UNMAPPED)

    # the confirm key does nothing in the golden image, a restart reads the record again
    script.reg_write(BOOT_CTRL, CONFIRM_KEY)
    script.reg_read_value(BOOT_STATUS, boot_status(NO_RECORD, golden=1))
    script.reg_write(BOOT_CTRL, RESTART_KEY)
    script.idle(2 * int(1.3 * command_cycles(OP_READ, 256)))
    script.reg_read_value(BOOT_STATUS, boot_status(NO_RECORD, golden=1))
    read_status_register(script, 0x00)
    script.end()
    stages = [Stage("1_golden", "golden", False, script, flash)]
    return flash, stages, "Golden image on a flash without a boot record: NO_RECORD, the confirm key ignored, a restart reads the record again and stays."


@boot_case
def boot_install():
    shipped = shipped_flash()
    flash = shipped.copy()
    script = host_stage()
    script.reg_read_value(BOOT_STATUS, boot_status(NO_RECORD, golden=1))

    # protect the golden image, clear the record, write and check the update
    flash_command(script, OP_WRSR, value=0x34)
    flash.status = 0x34
    read_status_register(script, 0x34)
    flash_command(script, OP_SE, RECORD_BASE)
    script.reg_read_value(FLASH_STATUS, flash_status(0x34))
    flash_command(script, OP_SE, UPDATE_BASE)
    script.reg_read_value(FLASH_STATUS, flash_status(0x34))
    program_pages(script, flash, UPDATE_BASE, UPDATE_IMAGE, 0x34)
    read_back(script, flash, UPDATE_BASE, len(UPDATE_IMAGE), 0x34)

    # record, then the restart makes the golden image record attempt 0 and jump
    program_pages(script, flash, RECORD_BASE, VERIFIED_RECORD, 0x34)
    read_back(script, flash, RECORD_BASE, 16, 0x34)
    script.reg_write(BOOT_CTRL, RESTART_KEY)
    script.end()
    write_slot(flash, 0, 0xFE)
    installed = Stage("1_golden", "golden", True, script, flash.copy())

    # the update waits for the host, which confirms, and no timeout follows
    script = host_stage()
    script.reg_read_value(BOOT_STATUS, boot_status(WAITING, running=1, valid=1, verified=1, waiting=1))
    script.reg_read_value(BOOT_SLOTS, boot_slots(1, 1, 0))
    read_record_registers(script, VERIFIED_RECORD)
    script.reg_read_value(BOOT_WAIT, None)
    script.reg_write(BOOT_CTRL, CONFIRM_KEY)
    script.idle(2 * int(1.3 * (command_cycles(OP_PP, 1) + command_cycles(OP_READ, 256))))
    confirmed = boot_status(CONFIRMED, valid=1, verified=1)
    script.reg_read_value(BOOT_STATUS, confirmed)
    script.idle(2 * BOOT_CONFIRM_TIMEOUT)
    script.reg_read_value(BOOT_STATUS, confirmed)
    script.end()
    write_slot(flash, 0, 0xFC)
    stages = [installed, Stage("2_update", "update", False, script, flash)]
    return shipped, stages, "Install through the FLASH_* registers from the golden image (WRSR, erase, program, read back, record), restart and jump, then the host confirms in the update and no timeout follows."


@boot_case
def boot_confirm_timeout():
    flash = shipped_flash(UPDATE_IMAGE, VERIFIED_RECORD)
    initial = flash.copy()
    write_slot(flash, 0, 0xFE)
    first = silent_stage("1_golden", "golden", flash.copy())

    script = host_stage()
    script.reg_read_value(BOOT_STATUS, boot_status(WAITING, running=1, valid=1, verified=1, waiting=1))
    script.reg_read_value(BOOT_SLOTS, boot_slots(1, 1, 0))
    script.reg_read_value(BOOT_WAIT, None)
    script.end()
    waited = Stage("2_update", "update", True, script, flash.copy())

    write_slot(flash, 1, 0xFE)
    again = silent_stage("3_golden", "golden", flash)
    return initial, [first, waited, again], "The host never confirms, the update reloads after CONFIRM_TIMEOUT with slot 0 at 0xFE, and the golden image records attempt 1 and jumps again."


@boot_case
def boot_attempt_limit():
    flash = shipped_flash(UPDATE_IMAGE, VERIFIED_RECORD + [0xFE])
    initial = flash.copy()
    write_slot(flash, 1, 0xFE)
    first = silent_stage("1_golden", "golden", flash.copy())

    # the testbench stands in for an update bitstream that fails to load, so the device falls back
    write_slot(flash, 2, 0xFE)
    fallback = silent_stage("2_golden_fallback", "golden", flash.copy())

    script = host_stage()
    script.reg_read_value(BOOT_STATUS, boot_status(WAITING, running=1, valid=1, verified=1, waiting=1))
    script.reg_read_value(BOOT_SLOTS, boot_slots(3, 3, 2))

    # an erase written while boot_hold is high is held, and the reload comes first
    script.reg_write(BOOT_CTRL, RESTART_KEY)
    flash_command(script, OP_SE, UPDATE_BASE)
    script.end()
    reloaded = Stage("3_update", "update", True, script, flash.copy())

    script = host_stage()
    limit = boot_status(LIMIT, golden=1, valid=1, verified=1, failed=1)
    script.reg_read_value(BOOT_STATUS, limit)
    script.reg_read_value(BOOT_SLOTS, boot_slots(3, 3, NO_SLOT))
    script.reg_write(BOOT_CTRL, RESTART_KEY)
    script.idle(2 * int(1.3 * command_cycles(OP_READ, 256)))
    script.reg_read_value(BOOT_STATUS, limit)
    script.end()
    stayed = Stage("4_golden", "golden", False, script, flash)
    return initial, [first, fallback, reloaded, stayed], "Attempt 0 failed earlier, attempt 1 does not load, attempt 2 is reloaded by the host without a confirmation while an erase waits behind boot_hold, and the golden image then stays with LIMIT, also after a restart."


@boot_case
def boot_erase_while_waiting():
    flash = shipped_flash(UPDATE_IMAGE, VERIFIED_RECORD + [0xFE])
    initial = flash.copy()
    script = host_stage()
    script.reg_read_value(BOOT_STATUS, boot_status(WAITING, running=1, valid=1, verified=1, waiting=1))
    read_status_register(script, 0x00)
    flash_command(script, OP_SE, RECORD_BASE)
    script.reg_read_value(FLASH_STATUS, flash_status(0x00))
    flash.erase(RECORD_BASE)

    # the confirmation still writes the slot found at start-up, into the erased sector
    script.reg_write(BOOT_CTRL, CONFIRM_KEY)
    script.idle(2 * int(1.3 * (command_cycles(OP_PP, 1) + command_cycles(OP_READ, 256))))
    script.reg_read_value(BOOT_STATUS, boot_status(CONFIRMED, valid=1, verified=1))
    script.end()
    write_slot(flash, 0, 0xFC)
    update = Stage("1_update", "update", False, script, flash.copy())

    script = host_stage()
    script.reg_read_value(BOOT_STATUS, boot_status(NO_RECORD, golden=1))
    script.end()
    golden = Stage("2_golden", "golden", False, script, flash)
    return initial, [update, golden], "The host erases the record while the update waits, the confirmation still gives CONFIRMED with only slot 0 written, and the golden image at the next power-up finds no record."


@boot_case
def boot_bad_magic():
    record = record_bytes(UPDATE_VERSION, len(UPDATE_IMAGE), magic=RECORD_MAGIC + 1)
    flash = shipped_flash(UPDATE_IMAGE, record)
    script = host_stage()
    script.reg_read_value(BOOT_STATUS, boot_status(NO_RECORD, golden=1))
    read_record_registers(script, record)
    script.end()
    golden = Stage("1_golden", "golden", False, script, flash)

    # the update loaded through JTAG has no attempt to confirm and no timeout
    script = host_stage()
    no_attempt = boot_status(NO_ATTEMPT)
    script.reg_read_value(BOOT_STATUS, no_attempt)
    script.reg_read_value(BOOT_SLOTS, boot_slots(0, 0, NO_SLOT))
    script.reg_write(BOOT_CTRL, CONFIRM_KEY)
    script.idle(2 * BOOT_CONFIRM_TIMEOUT)
    script.reg_read_value(BOOT_STATUS, no_attempt)
    script.reg_read_value(BOOT_WAIT, 0)
    script.end()
    update = Stage("2_update_jtag", "update", False, script, flash)
    return flash, [golden, update], "A record whose magic is one off: the golden image stays with NO_RECORD, and an update loaded through JTAG reports NO_ATTEMPT, ignores the confirm key and never times out."


@boot_case
def boot_write_failed():
    flash = shipped_flash(UPDATE_IMAGE, VERIFIED_RECORD)
    stuck = ["+flash_stuck_address=%06x" % SLOT_BASE, "+flash_stuck_mask=01"]
    script = host_stage()
    failed = boot_status(WRITE_FAILED, golden=1, valid=1, verified=1)
    script.reg_read_value(BOOT_STATUS, failed)
    script.reg_write(BOOT_CTRL, RESTART_KEY)
    script.idle(2 * int(1.3 * (command_cycles(OP_READ, 256) + command_cycles(OP_PP, 1) + command_cycles(OP_READ, 256))))
    script.reg_read_value(BOOT_STATUS, failed)
    script.end()
    stages = [Stage("1_golden", "golden", False, script, flash, stuck)]
    return flash, stages, "Bit 0 of slot 0 is stuck at 1, so the golden image reads its attempt back unwritten, stays with WRITE_FAILED and does not jump, also after a restart."


@boot_case
def boot_confirm_write_failed():
    flash = shipped_flash(UPDATE_IMAGE, VERIFIED_RECORD + [0xFE])
    stuck = ["+flash_stuck_address=%06x" % SLOT_BASE, "+flash_stuck_mask=02"]
    script = host_stage()
    script.reg_read_value(BOOT_STATUS, boot_status(WAITING, running=1, valid=1, verified=1, waiting=1))
    failed = boot_status(WRITE_FAILED, running=1, valid=1, verified=1, waiting=1)
    for _ in range(2):
        script.reg_write(BOOT_CTRL, CONFIRM_KEY)
        script.idle(2 * int(1.3 * (command_cycles(OP_PP, 1) + command_cycles(OP_READ, 256))))
        script.reg_read_value(BOOT_STATUS, failed)
    script.reg_write(BOOT_CTRL, RESTART_KEY)
    script.end()
    stages = [Stage("1_update", "update", True, script, flash, stuck)]
    return flash, stages, "Bit 1 of slot 0 is stuck at 1, so each confirmation reads back unwritten and the update keeps waiting with WRITE_FAILED until the host reloads it."


@boot_case
def boot_flash_timeout():
    flash = shipped_flash(UPDATE_IMAGE, VERIFIED_RECORD + [0xFE])
    hang = ["+flash_hang=0"]
    script = host_stage()
    script.reg_read_value(BOOT_STATUS, boot_status(FLASH_ERROR, golden=1))
    read_record_registers(script, [0] * 16)
    read_status_register(script, 0x01)
    flash_command(script, OP_SE, UPDATE_BASE, times_out=True)
    script.reg_read_value(FLASH_STATUS, flash_status(0x01, TIMEOUT))
    script.end()
    golden = Stage("1_golden", "golden", False, script, flash, hang)

    # the update cannot read its record, so it knows no slot, ignores the key and times out
    script = host_stage()
    error = boot_status(FLASH_ERROR, running=1, waiting=1)
    script.reg_read_value(BOOT_STATUS, error)
    script.reg_read_value(BOOT_SLOTS, boot_slots(0, 0, NO_SLOT))
    script.reg_write(BOOT_CTRL, CONFIRM_KEY)
    script.idle(2000)
    script.reg_read_value(BOOT_STATUS, error)
    script.end()
    update = Stage("2_update", "update", True, script, flash, hang)
    return flash, [golden, update], "The flash reports busy from power-up: both images time out on the record read with FLASH_ERROR, a host erase ends with TIMEOUT, and the update still reloads after CONFIRM_TIMEOUT."


@boot_case
def boot_protect():
    flash = shipped_flash(UPDATE_IMAGE)
    initial = flash.copy()
    script = host_stage()
    read_status_register(script, 0x00)

    # refused by flash_ctrl, nothing reaches the part
    for opcode, address, length in ((OP_SE, 0x000000, 0), (OP_SE, 0x3F0000, 0), (OP_PP, 0x3FFF00, 16),
                                    (OP_PP, 0x3FFFFF, 1), (OP_SE, 0x810000, 0), (OP_PP, 0xFFFF00, 4)):
        flash_command(script, opcode, address, length, refused=True)
        script.reg_read_value(FLASH_STATUS, flash_status(0x00, PROTECTED))
    for value in (0x00, 0x14, 0x24, 0x5C, 0x74):
        flash_command(script, OP_WRSR, value=value, refused=True)
        script.reg_read_value(FLASH_STATUS, flash_status(0x00, UNPROTECT))
    for opcode, address, length, code in ((0x06, UPDATE_BASE, 4, BAD_COMMAND), (0x9F, UPDATE_BASE, 4, BAD_COMMAND),
                                          (OP_READ, UPDATE_BASE, 0, BAD_LENGTH),
                                          (OP_FAST_READ, UPDATE_BASE, 257, BAD_LENGTH),
                                          (OP_PP, UPDATE_BASE + 0xF0, 32, BAD_LENGTH),
                                          (OP_PP, 0x3FFF00, 0, BAD_LENGTH)):
        flash_command(script, opcode, address, length, refused=True)
        script.reg_read_value(FLASH_STATUS, flash_status(0x00, code))
    flash_command(script, OP_FAST_READ, UPDATE_BASE + 0xFC, 8)
    script.reg_read_value(FLASH_STATUS, flash_status(0x00))
    check_page_buffer(script, flash.read(UPDATE_BASE + 0xFC, 8))

    # BP 110 lets flash_ctrl through but the part ignores the update region, which the host finds
    # only by reading back
    flash_command(script, OP_WRSR, value=0x38)
    read_status_register(script, 0x38)
    flash_command(script, OP_SE, UPDATE_BASE)
    script.reg_read_value(FLASH_STATUS, flash_status(0x38))
    fill_page_buffer(script, [0x00] * 4)
    flash_command(script, OP_PP, UPDATE_BASE, 4)
    script.reg_read_value(FLASH_STATUS, flash_status(0x38))
    read_back(script, flash, UPDATE_BASE, 4, 0x38)

    # BP 111 covers the record as well
    flash_command(script, OP_WRSR, value=0x1C)
    read_status_register(script, 0x1C)
    fill_page_buffer(script, [0x00] * 4)
    flash_command(script, OP_PP, SLOT_BASE, 4)
    script.reg_read_value(FLASH_STATUS, flash_status(0x1C))
    read_back(script, flash, SLOT_BASE, 4, 0x1C)

    # back to BP 101, where the update region takes a program again
    flash_command(script, OP_WRSR, value=0x34)
    read_status_register(script, 0x34)
    fill_page_buffer(script, [0x5A, 0x00, 0xA5, 0x0F])
    flash_command(script, OP_PP, UPDATE_BASE + 0x100, 4)
    flash.program(UPDATE_BASE + 0x100, [0x5A, 0x00, 0xA5, 0x0F])
    flash.status = 0x34
    read_back(script, flash, UPDATE_BASE + 0x100, 4, 0x34)
    script.end()
    stages = [Stage("1_golden", "golden", False, script, flash, ["+flash_protected=3"])]
    return initial, stages, "Erase and program of the golden image and the unused region are refused with PROTECTED, unprotecting status values with UNPROTECT, and under BP 110 and 111 the part itself ignores an erase and programs that flash_ctrl lets through."


from . import cases_errors  # noqa: E402,F401

# cases larger than a committed case may be, written by the simulation runner into the build tree
RUN_GENERATED = ["release_last_use_narrow", "release_last_use_narrow_top1", "release_last_use_wide",
                 "release_last_use_wide_top1", "release_outside_mask", "release_outside_mask_top1"]


def write_boot_case(folder, flash, stages, description):
    os.makedirs(folder, exist_ok=True)
    for root, folders, entries in os.walk(folder, topdown=False):
        for entry in entries:
            if entry.endswith(".mem") or entry.endswith(".txt"):
                os.remove(os.path.join(root, entry))
        for entry in folders:
            if not os.listdir(os.path.join(root, entry)):
                os.rmdir(os.path.join(root, entry))
    flash.write(os.path.join(folder, "flash.mem"))
    with open(os.path.join(folder, "stages.txt"), "w") as out:
        out.write("// generated by model/gen_cases.py, do not edit\n")
        for stage in stages:
            out.write(" ".join([stage.name, stage.image, "reload" if stage.reload else "stay"] + stage.plusargs)
                      + "\n")
        for stage in stages:
            path = os.path.join(folder, stage.name)
            ending = "ends in a reload" if stage.reload else "ends without a reload"
            write_case(path, stage.script, "Stage %s of %s, %s image, %s." % (stage.name, os.path.basename(folder),
                                                                            stage.image, ending))
            stage.flash.write(os.path.join(path, "flash_expect.mem"), record_checked())
    with open(os.path.join(folder, "case.txt"), "w") as out:
        out.write("%s (generated by model/gen_cases.py, do not edit)\n" % description)


def generate_boot(names, folder):
    sizes = {}
    for name in names:
        flash, stages, description = BOOT_CASES[name]()
        path = os.path.join(folder, name)
        write_boot_case(path, flash, stages, description)
        sizes[name] = sum(os.path.getsize(os.path.join(root, entry))
                          for root, _, entries in os.walk(path) for entry in entries)
    return sizes


def generate(names, folder):
    sizes = {}
    for name in names:
        script, description = CASES[name]()
        path = os.path.join(folder, name)
        write_case(path, script, description)
        write_log_lines(path, script)
        sizes[name] = sum(os.path.getsize(os.path.join(path, entry)) for entry in os.listdir(path))
    return sizes


from . import cases_top1  # noqa: E402,F401
from . import cases_review  # noqa: E402,F401
from . import cases_mutants  # noqa: E402,F401
from . import cases_seq21  # noqa: E402,F401
from . import cases_training  # noqa: E402,F401
from . import cases_host  # noqa: E402,F401
from . import cases_mutants21  # noqa: E402,F401
from . import cases_retrain  # noqa: E402,F401
from . import cases_reinit  # noqa: E402,F401
from . import cases_host_events  # noqa: E402,F401


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.gen_cases")
    parser.add_argument("--out", default="tests/cases", help="folder of the case folders")
    parser.add_argument("--only", nargs="*", help="case names, all when absent")
    parser.add_argument("--list", action="store_true", help="list the case names")
    parser.add_argument("--full", metavar="FOLDER", help="write only the full-length case into FOLDER")
    parser.add_argument("--rows", type=int, default=8192, help="rows of the full-length case")
    parser.add_argument("--columns", type=int, default=8192, help="columns of the full-length case")
    arguments = parser.parse_args(argv)

    if arguments.full:
        script, description = full_length(arguments.rows, arguments.columns)
        write_case(arguments.full, script, description)
        return 0

    if arguments.list:
        print("\n".join(list(CASES) + list(BOOT_CASES)))
        return 0
    names = arguments.only or [name for name in CASES if name not in RUN_GENERATED] + list(BOOT_CASES)
    unknown = [name for name in names if name not in CASES and name not in BOOT_CASES]
    if unknown:
        parser.error("unknown case %s" % ", ".join(unknown))
    sizes = generate([name for name in names if name in CASES], arguments.out)
    sizes.update(generate_boot([name for name in names if name in BOOT_CASES], arguments.out))
    for name, size in sizes.items():
        print("%-24s %8d bytes" % (name, size))
    return 0


if __name__ == "__main__":
    sys.exit(main())
