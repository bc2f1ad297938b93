import argparse
import sys

import numpy as np

# run as python -m model.gen_cases, the case module must register in that __main__ copy of gen_cases
_main = sys.modules.get("__main__")
if getattr(getattr(_main, "__spec__", None), "name", None) == __package__ + ".gen_cases":
    sys.modules.setdefault(__package__ + ".gen_cases", _main)

from . import card as cd  # noqa: E402
from . import frames as fr  # noqa: E402
from .gen_cases import (LIST_BASE, RECORD_MAGIC, SESSION_NUMBER, UPDATE_IMAGE, UPDATE_VERSION, Stage,  # noqa: E402
                        boot_case, case, host_stage, load_list, load_pack, matrix, read_halt_registers,
                        record_bytes, register, shipped_flash, start)
from .gen_cases import matvec as score_matvec  # noqa: E402
from .pack import TILE_ROWS, channel_mask, pack_matrix, random_activations, random_matrix, tiles_total  # noqa: E402
from .script import OP_CLOCK_STOP, OP_FORCE_RESET, OP_IDLE, OP_SEND, HostScript, write_case  # noqa: E402

HALF_CODES = ((12, 7), (8, 6), (6, 5), (4, 4), (3, 3), (2, 2), (1, 1))
LARGEST_TOTAL = 360
LINK_UP_CYCLES = 12000
CLOCK_STOP_NS = 100000
BUS_RESET = 2


def top1_matvec(rows, columns, buffer, sequence, base, pack_tag, result_tag, last_use=0):
    return fr.matvec(channel_mask(rows), buffer, last_use, sequence, base, rows, columns, pack_tag, result_tag,
                     top1=1)


def block_codes(total):
    """32 E2M1 codes whose values sum to total half units."""
    sign = 8 if total < 0 else 0
    remaining = abs(int(total))
    codes = []
    for half, code in HALF_CODES:
        while remaining >= half and len(codes) < 32:
            codes.append(code | sign)
            remaining -= half
    if remaining:
        raise cd.ModelError("block total %d does not fit 32 codes" % total)
    return codes + [0] * (32 - len(codes))


def vector_blocks(totals, scales, nan_rows=()):
    """K = 128 rows where vector v sees only block v: totals and scales are (rows, 4)."""
    rows = totals.shape[0]
    codes = np.zeros((rows, 128), dtype=np.uint8)
    for row in range(rows):
        for vector in range(4):
            codes[row, 32 * vector:32 * vector + 32] = block_codes(totals[row, vector])
    weight_scales = np.asarray(scales, dtype=np.uint8).copy()
    for row in nan_rows:
        weight_scales[row, 0] = 255
    return codes, weight_scales


def vector_batch(scale):
    x = np.zeros((4, 128), dtype=np.int8)
    for vector in range(4):
        x[vector, 32 * vector:32 * vector + 32] = 1
    return x, np.full((4, 4), scale, dtype=np.uint8)


def top1_frames(script):
    return [words for _, words in script.card.expected if words[1] >> 24 == fr.TOP1]


def check_rows(script, intended):
    """The model's TOP1 rows must be the ones each case was built to give, tag by tag."""
    found = {words[2]: words[3::2] for words in top1_frames(script)}
    for tag, rows in intended.items():
        if found.get(tag) != list(rows):
            raise cd.ModelError("TOP1 tag %X gives rows %s, the case was built for %s" % (tag, found.get(tag), rows))


def padded(rows):
    return tiles_total(rows) * TILE_ROWS


# ties, signed zeros, infinities, NaN and padding, K = 128

ORDER_JOBS = []


def order_job(function):
    ORDER_JOBS.append(function)
    return function


@order_job
def ties_in_tile(rng):
    totals = rng.integers(-200, 201, size=(16, 4))
    scales = np.full((16, 4), 128)
    totals[[3, 9], 0] = 350
    totals[[0, 15], 1] = 350
    totals[:, 2] = 100
    totals[[14, 15], 3] = 350
    totals[2, 3] = 349
    return 16, 0, totals, scales, (), [3, 0, 0, 14]


@order_job
def ties_across_channels(rng):
    # channel 0 holds tiles 0 and 4, so its pairs reach the merge last
    totals = rng.integers(-200, 201, size=(80, 4))
    scales = np.full((80, 4), 128)
    totals[[5, 20, 70], 0] = LARGEST_TOTAL
    totals[[20, 70], 1] = LARGEST_TOTAL
    totals[[40, 56, 79], 2] = LARGEST_TOTAL
    totals[[60, 66], 3] = LARGEST_TOTAL
    totals[33, 3] = LARGEST_TOTAL - 1
    return 80, 0, totals, scales, (), [5, 20, 40, 60]


@order_job
def signed_zeros(rng):
    # batch scale 0, so a row holds total * 2^(scale - 255)
    totals = -rng.integers(1, 301, size=(32, 4))
    scales = np.full((32, 4), 200)
    totals[2, 0], scales[2, 0] = -1, 0
    totals[[7, 25], 0] = 0
    totals[9, 1], scales[9, 1] = 1, 110
    totals[4, 1] = 0
    totals[:, 2] = -rng.integers(65, 301, size=32)
    scales[:, 2] = 106
    totals[[12, 30], 2] = -64
    totals[:, 3] = 0
    totals[31, 3], scales[31, 3] = 1, 1
    return 32, 1, totals, scales, (), [2, 9, 12, 0]


@order_job
def infinities(rng):
    totals = rng.integers(-200, 201, size=(48, 4))
    scales = np.full((48, 4), 128)
    totals[[30, 45], 0], scales[[30, 45], 0] = LARGEST_TOTAL, 254
    totals[3, 0], scales[3, 0] = LARGEST_TOTAL, 200
    totals[:, 1], scales[:, 1] = -LARGEST_TOTAL, 254
    scales[47, 1] = 200
    totals[40, 2], scales[40, 2] = LARGEST_TOTAL, 254
    totals[1, 2], scales[1, 2] = 255, 248
    totals[:, 3], scales[:, 3] = -LARGEST_TOTAL, 254
    totals[[10, 20], 3] = 0
    return 48, 0, totals, scales, (), [30, 47, 40, 10]


@order_job
def nan_rows(rng):
    totals = rng.integers(-200, 201, size=(64, 4))
    scales = np.full((64, 4), 128)
    totals[[2, 48]], scales[[2, 48]] = LARGEST_TOTAL, 254
    return 49, 0, totals, scales, (20, 35, 60), [20] * 4


@order_job
def all_negative_infinity(rng):
    totals = np.full((32, 4), -LARGEST_TOTAL)
    scales = np.full((32, 4), 254)
    totals[24:], scales[24:] = LARGEST_TOTAL, 254
    return 17, 0, totals, scales, tuple(range(17, 24)), [0] * 4


@order_job
def padding_greatest(rng):
    totals = rng.integers(-200, 201, size=(48, 4))
    scales = np.full((48, 4), 128)
    totals[33:], scales[33:] = LARGEST_TOTAL, 254
    nan = tuple(range(33, 48, 2))
    rows = [int(np.argmax(totals[:33, vector])) for vector in range(4)]
    return 33, 0, totals, scales, nan, rows


@order_job
def single_row(rng):
    totals = np.full((16, 4), LARGEST_TOTAL)
    scales = np.full((16, 4), 254)
    totals[0], scales[0] = -5, 128
    return 1, 0, totals, scales, tuple(range(1, 16, 3)), [0] * 4


@case
def top1_order():
    rng = np.random.default_rng(0x7101)
    script = HostScript()
    script.open(SESSION_NUMBER)

    descriptors = []
    intended = {}
    for number, job in enumerate(ORDER_JOBS):
        rows, buffer, totals, scales, nan, answer = job(rng)
        codes, weight_scales = vector_blocks(totals, scales, nan)
        tag, base, result_tag = 0x5EED7100 + number, 0x400 * number, 0x7100 + number
        load_pack(script, pack_matrix(codes, weight_scales, tag), base)
        last = number == len(ORDER_JOBS) - 1 or (buffer == 1 and number == 2)
        descriptors.append(top1_matvec(rows, 128, buffer, 1 + buffer, base, tag, result_tag, last_use=int(last)))
        intended[result_tag] = answer

    script.batch(1, 0, *vector_batch(127))
    script.batch(2, 1, *vector_batch(0))
    load_list(script, descriptors + [fr.notify_descriptor(0x7100), fr.end()])
    start(script)
    script.end()
    check_rows(script, intended)
    return script, "Eight top-1 MATVECs at K = 128, each vector reading its own block column: ties in a tile, ties across channels arriving in either order, zeros from exact sums and from underflow, infinities, NaN rows, every row at -inf, and padding rows with scale 255 and infinite values."


@case
def top1_rows():
    rng = np.random.default_rng(0x7102)
    script = HostScript()
    script.open(SESSION_NUMBER)
    register(script, cd.VERSION, cd.RELEASE | cd.GOLDEN_BIT)

    # vector 0 rises with the row and vector 1 falls, so every padding row would win vector 0
    codes = rng.integers(1, 4, size=(64, 32), dtype=np.uint8)
    scales = (60 + 2 * np.arange(64, dtype=np.uint8))[:, None]
    tag = 0x5EED7102
    load_pack(script, pack_matrix(codes, scales, tag), 0x0)

    x = np.zeros((4, 32), dtype=np.int8)
    x[0], x[1] = 1, -1
    x[2] = rng.integers(-128, 128, size=32)
    script.batch(1, 0, x, np.full((4, 1), 127, dtype=np.uint8))

    counts = list(range(1, 17)) + [17, 31, 32, 33, 47, 48, 49, 63, 64]
    descriptors = [top1_matvec(rows, 32, 0, 1, 0x0, tag, 0x7200 + rows) for rows in counts]
    descriptors.append(score_matvec(64, 32, 0, 1, 0x0, tag, 0x72FF))
    load_list(script, descriptors + [fr.notify_descriptor(0x7200), fr.end()])
    start(script)
    script.end()
    found = {words[2]: words[3::2] for words in top1_frames(script)}
    for rows in counts:
        chosen = found[0x7200 + rows]
        if (chosen[0], chosen[1], chosen[3]) != (rows - 1, 0, 0):
            raise cd.ModelError("N = %d gives rows %s" % (rows, chosen))
    return script, "Top-1 MATVECs with N = 1 to 16, 17, 31, 32, 33, 47, 48, 49, 63 and 64 on one 64-row pack at K = 32, so every padding of the last tile and masks of one to four channels occur, then the scores of all 64 rows."


@case
def top1_stream():
    rng = np.random.default_rng(0x7103)
    script = HostScript()
    script.open(SESSION_NUMBER)

    tag = 0x5EED7103
    _, _, quarters = matrix(rng, 1024, 32, tag)
    for channel, words in enumerate(quarters):
        script.backdoor(channel, 0x0, words)
    script.batch(1, 0, *random_activations(rng, 32))

    jobs = [top1_matvec(1024, 32, 0, 1, 0x0, tag, 0x7300 + index, last_use=int(index == 7)) for index in range(8)]
    load_list(script, jobs + [fr.notify_descriptor(0x7300), fr.end()])
    start(script)
    script.wait()

    # at K = 32 the engine must keep up with every channel, and a top-1 slot wait is no host wait
    script.reg_write(cd.SNAP, 1)
    for channel in range(4):
        for category in range(9):
            register(script, cd.COUNTERS + 16 * channel + category, 0 if category == 6 else None)
    for channel in range(4):
        register(script, cd.RESULT_WAIT + channel, 0)
        register(script, cd.ENGINE_WAIT + channel, 0)
    script.end()
    return script, "Eight top-1 MATVECs of 1,024 rows at K = 32 back to back from backdoor SDRAM, then FIFO_FULL, RESULT_WAIT and ENGINE_WAIT read as zero on every channel and the counters summing to their cycle count."


@case
def top1_mixed():
    rng = np.random.default_rng(0x7104)
    script = HostScript()
    script.open(SESSION_NUMBER)

    packs = {}
    for name, rows, base in (("p", 100, 0x0), ("q", 40, 0x1000), ("r", 16, 0x2000)):
        tag = 0x5EED7140 + len(packs)
        _, _, quarters = matrix(rng, rows, 64, tag)
        load_pack(script, quarters, base)
        packs[name] = (rows, base, tag)

    def job(name, kind, buffer, result_tag, last_use=0):
        rows, base, tag = packs[name]
        build = top1_matvec if kind == "top1" else score_matvec
        return build(rows, 64, buffer, 1 + buffer, base, tag, result_tag, last_use=last_use)

    script.batch(1, 0, *random_activations(rng, 64))
    script.batch(2, 1, *random_activations(rng, 64))
    load_list(script, [
        job("p", "score", 0, 0x7401),
        job("p", "top1", 1, 0x7402),
        fr.fence(0x1),
        job("r", "top1", 0, 0x7403),
        job("q", "score", 1, 0x7404),
        fr.notify_descriptor(0x7401),
        job("q", "top1", 0, 0x7405),
        job("r", "score", 1, 0x7406),
        job("p", "top1", 0, 0x7407, last_use=1),
        fr.fence(0xF),
        job("r", "top1", 1, 0x7408, last_use=1),
        fr.notify_descriptor(0x7402),
        fr.end(),
    ])
    start(script)
    script.end()
    return script, "Score and top-1 MATVECs interleaved on three packs and two buffers, with FENCEs on channel 0 and on all channels and two NOTIFYs, so TOP1, RESULT and BUFFER_FREE frames meet."


@case
def top1_entries():
    rng = np.random.default_rng(0x7105)
    script = HostScript()
    script.open(SESSION_NUMBER)

    tag_a, tag_b = 0x5EED7150, 0x5EED7151
    _, _, wide = matrix(rng, 64, 256, tag_a)
    _, _, narrow = matrix(rng, 16, 256, tag_b)
    load_pack(script, wide, 0x0)
    load_pack(script, narrow, 0x1000)
    filler = (0xF1110000 + np.arange(3000, dtype=np.uint32)).astype(np.uint32)
    script.backdoor(3, 0x8000, filler)
    script.batch(1, 0, *random_activations(rng, 256))

    jobs = [top1_matvec(64, 256, 0, 1, 0x0, tag_a, 0x7500)]
    jobs += [top1_matvec(16, 256, 0, 1, 0x1000, tag_b, 0x7501 + index) for index in range(5)]
    jobs += [top1_matvec(64, 256, 0, 1, 0x0, tag_a, 0x7506, last_use=1)]
    load_list(script, jobs + [fr.notify_descriptor(0x7500), fr.end()])
    script.wait()

    # the read-back holds channel 3 back on the first job, and its frame fills the stalled host and the
    # transmit path, so no TOP1 frame can go while channel 0 runs ahead through the jobs on mask 0x1
    script.host_stall(30000)
    start(script)
    script.readback(3, 0x8000, 3000)
    script.end()
    return script, "Seven top-1 jobs, the first and last on all channels and five on channel 0 alone, while a read-back of 3,000 words holds channel 3 back and the stalled host keeps every TOP1 frame in the card, so the sequencer waits for a free merge entry."


@case
def top1_crc_halt():
    rng = np.random.default_rng(0x7106)
    script = HostScript()
    script.open(SESSION_NUMBER)

    tag_first, tag_long, tag_bad, tag_new = 0x5EED7160, 0x5EED7161, 0x5EED7162, 0x5EED7163
    _, _, first = matrix(rng, 64, 64, tag_first)
    _, _, long = matrix(rng, 16, 1024, tag_long)

    # the failing pack has NaN rows on channels 1 and 2, which would win any later job they leaked into
    codes, scales = matrix(rng, 256, 64, tag_bad)[:2]
    scales[[21, 40]] = 255
    bad = pack_matrix(codes, scales, tag_bad)
    good = bad[0].copy()
    tile_words = 68 * 2 + 2
    corrupt = 4 + 3 * tile_words + 50
    bad[0][corrupt] ^= 0x00000400
    _, _, fresh = matrix(rng, 64, 64, tag_new)
    load_pack(script, first, 0x0)
    load_pack(script, long, 0x1000)
    load_pack(script, bad, 0x4000)
    load_pack(script, fresh, 0x8000)

    # channel 0 runs the long job first, so channels 1 to 3 have handed over the failing job before
    # channel 0 reaches its last tile
    script.batch(1, 0, *random_activations(rng, 64))
    script.batch(2, 1, *random_activations(rng, 1024))
    load_list(script, [
        top1_matvec(64, 64, 0, 1, 0x0, tag_first, 0x7601),
        top1_matvec(16, 1024, 1, 2, 0x1000, tag_long, 0x7602, last_use=1),
        top1_matvec(256, 64, 0, 1, 0x4000, tag_bad, 0x7603, last_use=1),
        fr.notify_descriptor(0x7601),
        fr.end(),
    ])
    start(script)
    script.wait()
    read_halt_registers(script)

    # a new session reuses merge entries 0 to 2, and the last job runs the repaired pack
    script.open(2)
    script.load(0, 0x4000 + corrupt, good[corrupt:corrupt + 1])
    script.batch(3, 0, *random_activations(rng, 64))
    load_list(script, [
        top1_matvec(64, 64, 0, 3, 0x8000, tag_new, 0x7611),
        top1_matvec(64, 64, 0, 3, 0x0, tag_first, 0x7612),
        top1_matvec(64, 64, 0, 3, 0x8000, tag_new, 0x7613),
        top1_matvec(256, 64, 0, 3, 0x4000, tag_bad, 0x7614, last_use=1),
        fr.notify_descriptor(0x7611),
        fr.end(),
    ], base=LIST_BASE + 0x100)
    start(script)
    script.wait()
    register(script, cd.SEQ_STATUS)
    script.end()

    errors = [words[2:] for _, words in script.card.expected if words[1] >> 24 == fr.ERROR]
    if errors != [[fr.CRC_MISMATCH, LIST_BASE + 16, 0, 12]]:
        raise cd.ModelError("halt %s" % errors)
    check_rows(script, {0x7614: [21] * 4})
    return script, "A top-1 job halts with CRC_MISMATCH on channel 0's last tile after channels 1 to 3 have handed over, then a new session runs four top-1 jobs on the same merge entries, the last on the repaired pack whose NaN rows 21 and 40 lie in channels 1 and 2."


def stall_cycles_left(script):
    if script.stall is None:
        raise cd.ModelError("the case needs a host stall placed right after a wait")
    _, first_op, cycles = script.stall
    spent = sum(argument if code == OP_IDLE else 1 for code, argument in script.ops[first_op:]
                if code in (OP_IDLE, OP_SEND))
    return cycles - spent


def held_at(script, mark, address, lost=(fr.NOTIFY,)):
    """The list ran to its end in the model but is held at the descriptor at address, because its
    frames cannot leave. Frames after mark become optional, and frames of the kinds in lost, which
    cannot reach the host, are removed."""
    card = script.card
    card.settle()
    if card.state != cd.DONE:
        raise cd.ModelError("the list was expected to run to its end in the model")
    held = []
    for flags, words in card.expected[mark:]:
        if words[1] >> 24 not in lost:
            held.append((flags | cd.OPTIONAL, words))
    card.expected[mark:] = held
    card.state = cd.RUNNING
    card.pc = address


@case
def top1_abort():
    rng = np.random.default_rng(0x7107)
    script = HostScript()
    script.open(SESSION_NUMBER)

    tag_score, tag_top1 = 0x5EED7170, 0x5EED7171
    _, _, wide = matrix(rng, 1024, 32, tag_score)
    _, _, small = matrix(rng, 64, 32, tag_top1)
    for channel in range(4):
        script.backdoor(channel, 0x0, wide[channel])
    load_pack(script, small, 0x8000)
    script.batch(1, 0, *random_activations(rng, 32))
    notify = LIST_BASE + 16
    load_list(script, [
        score_matvec(1024, 32, 0, 1, 0x0, tag_score, 0x7701, last_use=0),
        top1_matvec(64, 32, 0, 1, 0x8000, tag_top1, 0x7702),
        fr.notify_descriptor(0x7701),
        fr.end(),
    ])
    script.wait()

    # the score results fill the stalled host and the transmit FIFO, so the list waits at its NOTIFY
    # with the top-1 job behind them when the host abort arrives
    script.host_stall(30000)
    mark = len(script.card.expected)
    start(script)
    held_at(script, mark, notify)
    script.idle(3000)
    script.reg_write(cd.SEQ_CTRL, 2)
    if stall_cycles_left(script) < 1000:
        raise cd.ModelError("the host stall ends before the abort")

    # the ERROR frame waits behind the stalled host until after the SESSION frame is sent, and the
    # card opens the new session only once it has gone, so it keeps the old number
    script.open(2)
    read_halt_registers(script)
    script.batch(2, 0, *random_activations(rng, 32))
    load_list(script, [top1_matvec(64, 32, 0, 2, 0x8000, tag_top1, 0x7711),
                       top1_matvec(64, 32, 0, 2, 0x8000, tag_top1, 0x7712, last_use=1),
                       fr.notify_descriptor(0x7711), fr.end()], base=LIST_BASE + 0x100)
    start(script)
    script.end()
    return script, "A host abort while score results hold the transmitter and a top-1 job waits behind them: the TOP1 frame is optional, HOST_ABORT names the NOTIFY, and a new session runs two top-1 jobs that match the model."


@case
def top1_link_lost():
    rng = np.random.default_rng(0x7108)
    script = HostScript()
    script.open(SESSION_NUMBER)

    tag = 0x5EED7180
    _, _, quarters = matrix(rng, 48, 256, tag)
    load_pack(script, quarters, 0x0)
    filler = (0xF1180000 + np.arange(1700, dtype=np.uint32)).astype(np.uint32)
    script.backdoor(3, 0x8000, filler)
    script.batch(1, 0, *random_activations(rng, 256))
    notify = LIST_BASE + 8
    load_list(script, [top1_matvec(48, 256, 0, 1, 0x0, tag, 0x7801, last_use=1),
                       fr.notify_descriptor(0x7801), fr.end()])
    script.wait()

    # a READ_DATA from channel 3, outside the job's mask, fills the stalled host and the transmit FIFO
    # and holds the transmitter, so the finished job's TOP1 frame cannot start before the link is lost
    script.host_stall(10000)
    start(script)
    mark = len(script.card.expected)
    script.readback(3, 0x8000, 1700)
    held_at(script, mark, notify, lost=(fr.NOTIFY, fr.TOP1))
    script.op(OP_IDLE, 3000)
    script.op(OP_CLOCK_STOP, CLOCK_STOP_NS)
    if stall_cycles_left(script) < 1000:
        raise cd.ModelError("the host stall ends before the link is lost")
    # PLL C unlocks as its input stops and puts the usb domain in reset while the link monitor declares the
    # link lost, and the interface leaves their order free. If the reset comes first the held TOP1 frame is
    # dropped there and counts as sent, so the NOTIFY passes and the halt names the END, which waits for the
    # read-back on channel 3. If the abort comes first the TOP1 job is lost and the halt names the NOTIFY.
    card = script.card
    card.abort_silently(fr.LINK_LOST)
    card.halt_address = card.error_address = notify + fr.DESCRIPTOR_WORDS
    card.session = None
    card.link_causes = 1 << 1
    card.lost_count += 1
    script.idle(LINK_UP_CYCLES)

    script.open(2)
    for address in (cd.SEQ_STATUS, cd.HALT_ADDR, cd.HALT_WHERE, cd.ERR_COUNT, cd.ERR_CODE):
        script.reg_read(address)
        if address == cd.HALT_ADDR:
            script.card.expected.pop()
            for value in (notify, notify + fr.DESCRIPTOR_WORDS):
                script.card.emit(fr.reg_data(script.number, address, value), cd.OPTIONAL)
    script.batch(2, 0, *random_activations(rng, 256))
    load_list(script, [top1_matvec(48, 256, 0, 2, 0x0, tag, 0x7811),
                       top1_matvec(48, 256, 0, 2, 0x0, tag, 0x7812, last_use=1),
                       fr.notify_descriptor(0x7811), fr.end()], base=LIST_BASE + 0x100)
    start(script)
    script.end()
    return script, "The link is lost after a top-1 job's last tile while a READ_DATA from another channel holds the transmitter, so its TOP1 frame never leaves but counts as sent in the usb domain reset, the halt names the END behind the NOTIFY, and a new session runs two top-1 jobs."


@case
def top1_bus_reset():
    rng = np.random.default_rng(0x7109)
    script = HostScript()
    script.open(SESSION_NUMBER)

    tag_long, tag = 0x5EED7190, 0x5EED7191
    _, _, long = matrix(rng, 16, 2048, tag_long)
    _, _, quarters = matrix(rng, 64, 256, tag)
    load_pack(script, long, 0x0)
    load_pack(script, quarters, 0x2000)
    script.batch(1, 0, *random_activations(rng, 256))
    script.batch(2, 1, *random_activations(rng, 2048))

    # the first job lasts about 35 us, so no frame is on its way when the bus domain is reset
    jobs = [top1_matvec(16, 2048, 1, 2, 0x0, tag_long, 0x7900)]
    jobs += [top1_matvec(64, 256, 0, 1, 0x2000, tag, 0x7901 + index) for index in range(11)]
    load_list(script, jobs + [fr.notify_descriptor(0x7900), fr.end()])
    script.wait()

    # TOP1 frames that finish while the bridge side is in reset are dropped and count as sent, so
    # the NOTIFY may be lost as well, but the list must reach its END
    mark = len(script.card.expected)
    start(script)
    script.reg_read(cd.REG_BUS_ID)
    script.op(OP_FORCE_RESET, BUS_RESET)
    script.card.settle()
    script.card.expected[mark:] = [(flags | cd.OPTIONAL, words) for flags, words in script.card.expected[mark:]]

    # the bus reset also resets the usb domain, so the bridge trains again and the host opens a
    # session, which empties both activation buffers
    script.open(2)
    register(script, cd.SEQ_STATUS, cd.DONE)
    register(script, cd.REG_BUS_ID, cd.BUS_ID)
    script.batch(1, 0, *random_activations(rng, 256))

    load_list(script, [top1_matvec(64, 256, 0, 1, 0x2000, tag, 0x7911 + index, last_use=int(index == 5))
                       for index in range(6)] + [fr.notify_descriptor(0x7910), fr.end()],
              base=LIST_BASE + 0x100)
    start(script)
    script.end()
    return script, "A reset of the bus domain alone, under a BUS_ID read, while a list of twelve top-1 jobs runs: every frame of that list is optional, the list must still reach END, and a second list of six top-1 jobs in a new session, opened after the bridge has trained again, matches the model."


@case
def top1_traffic():
    rng = np.random.default_rng(0x710A)
    script = HostScript()
    script.open(SESSION_NUMBER)

    tag = 0x5EED71A0
    _, _, quarters = matrix(rng, 64, 1024, tag)
    load_pack(script, quarters, 0x0)
    script.batch(1, 0, *random_activations(rng, 1024))
    load_list(script, [top1_matvec(64, 1024, 0, 1, 0x0, tag, 0x7A00 + index, last_use=int(index == 3))
                       for index in range(4)] + [fr.notify_descriptor(0x7A00), fr.end()])

    # the BUS_ID reads run while the first top-1 job streams, so a reset variant lands inside it
    start(script)
    for _ in range(32):
        script.reg_read(cd.REG_BUS_ID)
    script.wait()
    script.readback(3, 0x0, 8)
    script.end()
    return script, "Traffic for the top-1 reset variants: four top-1 jobs of 64 rows at K = 1,024 with 32 reads of BUS_ID while the first one streams, then a read-back."


@case
def top1_reserved():
    rng = np.random.default_rng(0x710B)
    script = HostScript()
    script.open(SESSION_NUMBER)

    tag = 0x5EED71B0
    _, _, quarters = matrix(rng, 32, 64, tag)
    load_pack(script, quarters, 0x0)
    script.batch(1, 0, *random_activations(rng, 64))
    bad = top1_matvec(32, 64, 0, 1, 0x0, tag, 0x7B02)
    bad[0] |= 1 << 7
    load_list(script, [top1_matvec(32, 64, 0, 1, 0x0, tag, 0x7B01), fr.notify_descriptor(0x7B01), bad])
    start(script)
    script.wait()
    read_halt_registers(script)
    script.end()
    return script, "A top-1 MATVEC runs, then a MATVEC with reserved bit 7 of word 0 set halts the list with RESERVED_SET."


@boot_case
def top1_version():
    record = record_bytes(UPDATE_VERSION, len(UPDATE_IMAGE), magic=RECORD_MAGIC + 1)
    flash = shipped_flash(UPDATE_IMAGE, record)
    stages = []
    for name, image, golden in (("1_golden", "golden", True), ("2_update_jtag", "update", False)):
        rng = np.random.default_rng(0x710C)
        script = host_stage()
        script.card.golden = golden
        script.reg_read_value(cd.VERSION, cd.RELEASE | cd.GOLDEN_BIT * golden)

        tag = 0x5EED71C0
        _, _, quarters = matrix(rng, 32, 32, tag)
        load_pack(script, quarters, 0x0)
        script.batch(1, 0, *random_activations(rng, 32))
        load_list(script, [top1_matvec(32, 32, 0, 1, 0x0, tag, 0x7C00 + golden, last_use=1),
                           fr.notify_descriptor(0x7C00), fr.end()])
        start(script)
        script.end()
        stages.append(Stage(name, image, False, script, flash))
    return flash, stages, "VERSION reads 0x80010002 in the golden build and 0x00010002 in the update build, top-1 capable in both, and each runs a top-1 MATVEC."


# full-length top-1 runs, written into the build tree

def sign_matched(x):
    return np.where(x >= 0, 7, 15).astype(np.uint8)


def full_top1(rows, columns, plants, seed):
    rng = np.random.default_rng(seed)
    script = HostScript()
    script.open(SESSION_NUMBER)

    x, x_scales = random_activations(rng, columns)
    codes, scales = random_matrix(rng, padded(rows), columns)
    codes[rows:] = 0
    scales[rows:] = 0
    for row, vector, scale in plants:
        codes[row] = sign_matched(x[vector])
        scales[row] = scale

    tag = 0x5EED7F00 + seed % 256
    for channel, words in enumerate(pack_matrix(codes, scales, tag)):
        if len(words):
            script.backdoor(channel, 0x0, words)
    script.batch(1, 0, x, x_scales)
    load_list(script, [top1_matvec(rows, columns, 0, 1, 0x0, tag, 0x7F00, last_use=1),
                       fr.notify_descriptor(0x7F00), fr.end()], base=0x1FFF000, limit=0x2000000)
    start(script)
    script.wait()

    script.reg_write(cd.SNAP, 1)
    for channel in range(4):
        for category in range(9):
            register(script, cd.COUNTERS + 16 * channel + category, 0 if category == 6 else None)
    for channel in range(4):
        register(script, cd.RESULT_WAIT + channel, 0)
        register(script, cd.ENGINE_WAIT + channel, 0)
    script.end()
    return script


FULL_CASES = {
    # rows 100 and 8,000 tie on vector 0 from channels 2 and 0, the last row wins vector 2
    "full_top1_8192": (8192, 8192, [(100, 0, 134), (8000, 0, 134), (8191, 2, 134)], 8192,
                       "Full length, top-1: the 8,192-square matrix in top-1 mode"),
    # a vocabulary projection, with a tie on vector 0 between channels 3 and 1
    "full_top1_vocab": (32000, 2048, [(12345, 0, 134), (31000, 0, 134), (31999, 1, 134)], 32000,
                        "Full length, top-1: a vocabulary projection of 32,000 rows by 2,048 columns"),
    # the greatest row is the last real one, and the padding row after it holds scale 255
    "full_top1_65535": (65535, 32, [(65534, 0, 140), (3, 1, 139), (40000, 1, 139), (65535, 2, 255)], 65535,
                        "Full length, top-1: 65,535 rows at K = 32, every row index in use"),
}


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.cases_top1")
    parser.add_argument("name", choices=sorted(FULL_CASES), help="full-length top-1 case")
    parser.add_argument("folder", help="folder the case is written into")
    arguments = parser.parse_args(argv)
    rows, columns, plants, seed, description = FULL_CASES[arguments.name]
    script = full_top1(rows, columns, plants, seed)
    write_case(arguments.folder, script, "%s, FIFO_FULL zero and the counters read after the matrix." % description)
    return 0


if __name__ == "__main__":
    sys.exit(main())
