import importlib
import sys

import numpy as np

from . import card as cd
from . import frames as fr
from .pack import random_activations
from .script import OP_SEND, HostScript


def generator():
    # under python3 -m model.gen_cases the generator runs as __main__, so its registries are taken
    # from there rather than from a second copy of the module
    main = sys.modules.get("__main__")
    spec = getattr(main, "__spec__", None)
    if spec is not None and spec.name == "model.gen_cases":
        return main
    return importlib.import_module(".gen_cases", __package__)


gen = generator()
case = gen.case
boot_case = gen.boot_case
SESSION_NUMBER = gen.SESSION_NUMBER
LIST_BASE = gen.LIST_BASE

HEADER_GAP = 50
READBACK_WORDS = 2000
READBACK_STALL = 8000
NOTIFY_COUNT = 640
NOTIFY_DELIVERED = 300
NOTIFY_STALL = 25000
NOTIFY_VALUE = 0xAB0
REINIT_CYCLES = 20000
LIST_IDLE = 12000
LOAD_IDLE = 10000
REINIT_DELAY = 2000


def send_unmodelled(script, words):
    """Send words the card model does not follow, so the case fills in their outcome itself."""
    for word in words:
        script.op(OP_SEND, word)


def random_words(rng, count):
    return rng.integers(0, 1 << 32, size=count, dtype=np.uint64).astype(np.uint32)


# host receiver

@case
def split_header():
    rng = np.random.default_rng(50)
    script = HostScript()
    script.open(SESSION_NUMBER)

    # every frame pauses after its type word, so its collected words come late to the payload check
    words = random_words(rng, 16)
    x, scales = random_activations(rng, 64)
    gap = HEADER_GAP
    script.send_with_gap(fr.load(SESSION_NUMBER, 1, 0x2000, words), 2, gap)
    script.send_with_gap(fr.readback(SESSION_NUMBER, 1, 0x2000, 16), 2, gap)
    script.send_with_gap(fr.reg_write(SESSION_NUMBER, cd.SCRATCH, 0x5EA1AB1E), 2, gap)
    script.send_with_gap(fr.reg_read(SESSION_NUMBER, cd.SCRATCH), 2, gap)
    script.send_with_gap(fr.batch(SESSION_NUMBER, 1, 0, x, scales), 2, gap)

    # pauses between the collected words, and a bad LOAD that must still be refused
    script.send_with_gap(fr.readback(SESSION_NUMBER, 1, 0x2004, 4), 3, gap)
    script.send_with_gap(fr.readback(SESSION_NUMBER, 1, 0x2008, 4), 4, gap)
    script.send_with_gap(fr.load(SESSION_NUMBER, 1, 0x1FFFFFE, words[:4]), 2, gap)
    script.reg_read(cd.SEQ_STATUS)
    script.reg_read(cd.ERR_COUNT)
    script.end()
    return script, "Frames that pause right after their type word or between their collected words (LOAD, READBACK, REG_WRITE, REG_READ, BATCH) are taken normally, and a bad LOAD paused the same way still gives BAD_FRAME."


@case
def bad_payload():
    rng = np.random.default_rng(51)
    script = HostScript()
    script.open(SESSION_NUMBER)
    kept = random_words(rng, 8)
    other = random_words(rng, 8)
    script.load(0, 0x3000, kept)
    script.load(2, 0x1FFFFF8, kept)

    # LOAD: reserved channel bits, a reserved address bit, an end past the last word
    script.send(fr.frame(fr.LOAD, SESSION_NUMBER, [0x4, 0x3000] + other[:4].tolist()))
    script.send(fr.frame(fr.LOAD, SESSION_NUMBER, [0x0, 0x2003000] + other[:4].tolist()))
    script.send(fr.load(SESSION_NUMBER, 2, 0x1FFFFFC, other[:5]))

    # READBACK: reserved bits, a count of 0 and of 65,533, an end past the last word
    script.send(fr.frame(fr.READBACK, SESSION_NUMBER, [0x80000000, 0x3000, 4]))
    script.send(fr.frame(fr.READBACK, SESSION_NUMBER, [0x0, 0x8003000, 4]))
    script.send(fr.readback(SESSION_NUMBER, 0, 0x3000, 0))
    script.send(fr.readback(SESSION_NUMBER, 0, 0x3000, 65533))
    script.send(fr.readback(SESSION_NUMBER, 2, 0x1FFFFFC, 5))

    # BATCH: header bits 31..9, lengths that are not 1 + 33 K/32
    x, scales = random_activations(rng, 64)
    payload = fr.batch_payload(1, 0, x, scales)
    script.send(fr.frame(fr.BATCH, SESSION_NUMBER, [payload[0] | 1 << 9] + payload[1:]))
    script.send(fr.frame(fr.BATCH, SESSION_NUMBER, payload[:-1]))
    script.send(fr.frame(fr.BATCH, SESSION_NUMBER, payload + [0]))

    # nothing was written, the buffer stays empty and good frames are still taken
    script.readback(0, 0x3000, 8)
    script.readback(2, 0x1FFFFF8, 8)
    for address in (cd.SEQ_STATUS, cd.ERR_COUNT, cd.ERR_CODE, cd.ERR_ADDR, cd.ERR_WHERE):
        script.reg_read(address)
    script.batch(1, 0, x, scales)
    script.reg_read(cd.SEQ_STATUS)
    script.end()
    return script, "LOAD, READBACK and BATCH frames that fail their payload checks give BAD_FRAME one by one and write nothing, and the same session then takes good frames."


@case
def readback_backpressure():
    rng = np.random.default_rng(52)
    script = HostScript()
    script.open(SESSION_NUMBER)
    script.load(3, 0x5000, random_words(rng, READBACK_WORDS))
    script.wait()

    # the read-back is longer than the host buffer and the transmit FIFO together
    script.host_stall(READBACK_STALL)
    script.readback(3, 0x5000, READBACK_WORDS)
    script.reg_read(cd.ID)
    script.end()
    return script, "A read-back of 2,000 words while the host has stopped reading, so the transmit FIFO fills inside the READ_DATA body, and every word arrives in order once the host reads again."


# sequencer

@case
def second_abort():
    script = HostScript()
    script.open(SESSION_NUMBER)
    limit = LIST_BASE + 0x4000
    gen.load_list(script, [fr.notify_descriptor(NOTIFY_VALUE)] * NOTIFY_COUNT + [fr.end()], limit=limit)
    script.wait()

    # the stalled host lets the NOTIFY frames fill the bridge, the transmit FIFO and the event FIFO,
    # so the list waits at a NOTIFY and the ERROR of the host abort cannot be logged until the host
    # reads again. The second abort arrives while the first waits in ST_LOG.
    script.host_stall(NOTIFY_STALL)
    send_unmodelled(script, fr.reg_write(SESSION_NUMBER, cd.SEQ_CTRL, 1))
    script.idle(15000)
    send_unmodelled(script, fr.reg_write(SESSION_NUMBER, cd.SEQ_CTRL, 2))
    script.idle(500)
    send_unmodelled(script, fr.reg_write(SESSION_NUMBER, cd.SEQ_CTRL, 2))
    script.idle(NOTIFY_STALL)

    # the number of NOTIFY frames before the abort follows the buffer depths, so only the first are fixed
    card = script.card
    for index in range(NOTIFY_COUNT):
        card.emit(fr.notify(SESSION_NUMBER, NOTIFY_VALUE), 0 if index < NOTIFY_DELIVERED else cd.OPTIONAL)
    card.emit(fr.error(SESSION_NUMBER, fr.HOST_ABORT), cd.HEADER_ONLY)
    card.state = cd.HALTED
    card.code = fr.HOST_ABORT
    card.halt_address = None
    card.halt_where = cd.NO_WHERE
    card.log(fr.HOST_ABORT, None, cd.NO_WHERE)
    for address in (cd.SEQ_STATUS, cd.HALT_ADDR, cd.HALT_WHERE, cd.ERR_COUNT, cd.ERR_CODE):
        script.reg_read(address)

    # the sequencer takes a new list afterwards
    gen.load_list(script, [fr.notify_descriptor(NOTIFY_VALUE + 1), fr.end()], base=LIST_BASE + 0x3000, limit=limit)
    gen.start(script)
    script.idle(2000)
    script.reg_read(cd.SEQ_STATUS)
    script.end()
    return script, "A host abort while a list of NOTIFYs waits behind a stalled host, then a second abort while the first still waits to log its ERROR frame, which only clears: one log record, HOST_ABORT kept, and a new list runs."


@case
def bad_range_size():
    bad = fr.matvec(0xF, 0, 1, 1, 0x1FFFF00, 64, 256, 0x5EED0034, 0x934)
    return (gen.descriptor_fault(52, bad),
            "A MATVEC whose fields are legal but whose quarter would end past 0x1FFFFFF (base 0x1FFFF00, N = 64, K = 256) halts with BAD_RANGE from the size check.")


@case
def actwait_other_batch():
    bad = fr.actwait(0, 9)
    return (gen.descriptor_fault(53, bad),
            "An ACTWAIT for batch 9 while buffer 0 is full with batch 1 and not in use halts with BAD_ACT_REF.")


@case
def channel1_crc():
    rng = np.random.default_rng(54)
    script = HostScript()
    script.open(SESSION_NUMBER)

    # tile 1 is the only tile of channel 1
    tag = 0x5EED0036
    _, _, quarters = gen.matrix(rng, 64, 256, tag)
    quarters[1][4 + 300] ^= 0x00400000
    gen.load_pack(script, quarters, 0x0)
    script.batch(1, 0, *random_activations(rng, 256))
    gen.load_list(script, [gen.matvec(64, 256, 0, 1, 0x0, tag, 0x3600), fr.notify_descriptor(54), fr.end()])
    gen.start(script)
    script.idle(LIST_IDLE)
    gen.read_halt_registers(script)
    script.reg_read(cd.ERR_WHERE)
    script.end()
    return script, "A CRC mismatch in tile 1, the only tile of channel 1, halts the list with an error from channel 1 alone while the other channels finish their tiles."


@case
def reinit_during_list():
    rng = np.random.default_rng(55)
    script = HostScript()
    script.open(SESSION_NUMBER)

    tag = 0x5EED0037
    _, _, quarters = gen.matrix(rng, 64, 256, tag)
    gen.load_pack(script, quarters, 0x0)
    script.batch(1, 0, *random_activations(rng, 256))
    passes = [gen.matvec(64, 256, 0, 1, 0x0, tag, 0x3700 + index, last_use=int(index == 15))
              for index in range(16)]
    gen.load_list(script, passes + [fr.notify_descriptor(55), fr.end()])
    script.wait()

    # the loads are written before the start, so the list streams when channel 2 is reinitialised
    # with jobs still queued
    script.idle(LOAD_IDLE)
    mark = len(script.card.expected)
    send_unmodelled(script, fr.reg_write(SESSION_NUMBER, cd.SEQ_CTRL, 1))
    script.idle(REINIT_DELAY)
    send_unmodelled(script, fr.reg_write(SESSION_NUMBER, cd.SDRAM_CTRL, 0x4))
    script.idle(REINIT_CYCLES)
    script.card.start()

    # results already on their way may arrive, nothing after the halt does
    card = script.card
    card.settle()
    kept = [(flags | cd.OPTIONAL | cd.CHANNEL_ORDERED, words) for flags, words in card.expected[mark:]
            if words[1] >> 24 == fr.RESULT]
    del card.expected[mark:]
    card.expected += kept
    where = 0xFFFF0000 | 2
    card.emit(fr.error(SESSION_NUMBER, fr.CHANNEL_RESET, 0, 2), cd.HEADER_ONLY)
    card.state = cd.HALTED
    card.code = fr.CHANNEL_RESET
    card.halt_address = None
    card.halt_where = where
    card.log(fr.CHANNEL_RESET, None, where)
    for buffer in card.buffers:
        buffer.empty()
    for address in (cd.SEQ_STATUS, cd.HALT_ADDR, cd.HALT_WHERE, cd.ERR_COUNT, cd.ERR_CODE, cd.ERR_WHERE):
        script.reg_read(address)
    gen.register(script, cd.SDRAM_STATUS, 0xF)

    # the weights are kept, so a new batch and a one-job list give the full result
    script.batch(2, 0, *random_activations(rng, 256))
    gen.load_list(script, [gen.matvec(64, 256, 0, 2, 0x0, tag, 0x3710), fr.notify_descriptor(56), fr.end()],
                  base=LIST_BASE + 0x100)
    gen.start(script)
    script.end()
    return script, "A reinitialise of channel 2 through SDRAM_CTRL while a list of sixteen MATVECs runs halts it with CHANNEL_RESET from channel 2, and a new list then runs on the kept weights."


# golden decisions

NOT_VERIFIED, RECORD_FULL = 3, 4


@boot_case
def boot_golden_stays():
    record = gen.record_bytes(gen.UPDATE_VERSION, len(gen.UPDATE_IMAGE), flags=0xFFFFFFFF)
    flash = gen.shipped_flash(gen.UPDATE_IMAGE, record)
    initial = flash.copy()
    script = gen.host_stage()
    script.reg_read_value(gen.BOOT_STATUS, gen.boot_status(NOT_VERIFIED, golden=1, valid=1))
    script.reg_read_value(gen.BOOT_SLOTS, gen.boot_slots(0, 0, gen.NO_SLOT))
    gen.read_record_registers(script, record)

    # every slot used, the last three unconfirmed: a full record wins over the attempt limit
    full = gen.VERIFIED_RECORD + [0xFC] * 237 + [0xFE] * 3
    gen.read_status_register(script, 0x00)
    gen.flash_command(script, gen.OP_SE, gen.RECORD_BASE)
    script.reg_read_value(gen.FLASH_STATUS, gen.flash_status(0x00))
    flash.erase(gen.RECORD_BASE)
    gen.program_pages(script, flash, gen.RECORD_BASE, full, 0x00)
    script.reg_write(gen.BOOT_CTRL, gen.RESTART_KEY)
    script.idle(2 * int(1.3 * gen.command_cycles(gen.OP_READ, 256)))
    script.reg_read_value(gen.BOOT_STATUS, gen.boot_status(RECORD_FULL, golden=1, valid=1, verified=1, failed=1))
    script.reg_read_value(gen.BOOT_SLOTS, gen.boot_slots(240, 3, gen.NO_SLOT))
    script.end()
    stages = [gen.Stage("1_golden", "golden", False, script, flash)]
    return initial, stages, "The golden image stays with NOT_VERIFIED on a record whose flags bit 0 is set, and, after the host writes a record with all 240 slots used and the last three unconfirmed, with RECORD_FULL and attempt failed set after a restart."
