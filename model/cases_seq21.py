import sys

import numpy as np

# run as python -m model.gen_cases, the case module must register in that __main__ copy of gen_cases
_main = sys.modules.get("__main__")
if getattr(getattr(_main, "__spec__", None), "name", None) == __package__ + ".gen_cases":
    sys.modules.setdefault(__package__ + ".gen_cases", _main)

from . import card as cd  # noqa: E402
from . import frames as fr  # noqa: E402
from .card import TRAINING_BASE  # noqa: E402
from .cases_top1 import top1_matvec  # noqa: E402
from .gen_cases import (LIST_BASE, SESSION_NUMBER, case, load_list, load_pack, matrix, read_halt_registers,  # noqa: E402
                        register, start)
from .gen_cases import matvec as score_matvec  # noqa: E402
from .pack import HEADER_WORDS, random_activations  # noqa: E402
from .script import CAUSE_UNLOCKED, OP_PLL_UNLOCK, OP_WAIT_FRAMES, HostScript  # noqa: E402

# batch release across masks

RELEASE_COLUMNS = 1024
LAGGING = 3
BATCH_MARGIN = 100
PACK_BASES = {0x1: 0x20000, 0x3: 0x10000, 0xF: 0x0}
ROWS = {False: {0x1: 16, 0x3: 32, 0xF: 256}, True: {0x1: 16, 0x3: 32, 0xF: 192}}
TRAFFIC_BASE = 0x100000
# the READ_DATA frame holds the score frames, so in score mode it must end before channel 0 runs out
# of result slots
TRAFFIC_WORDS = {False: 2800, True: 3600}


def held_frames(expected, mark, tags, top1):
    """Frames after mark that the host does not wait for before it sends batch 2: in top-1 mode every
    TOP1 frame from the first job that channel 3 reads, in score mode the last RESULT frame, so that the
    count is reached only once channel 3 has finished when the release is right."""
    if not top1:
        return 1
    return sum(1 for _, words in expected[mark:] if words[1] >> 24 == fr.TOP1 and words[2] in tags)


def shared_batch(seed, jobs, top1):
    """jobs: (mask, last use) of the MATVECs on batch 1 at K = 1,024, one pack for each mask.

    A read-back of channel 3, sent right after the start, slows its stream on the job on all channels
    while the others run ahead. The host then waits for every frame that precedes BUFFER_FREE when
    the release waits for every channel that reads the batch, and sends batch 2 into the same
    buffer."""
    rng = np.random.default_rng(seed)
    script = HostScript()
    script.open(SESSION_NUMBER)

    traffic = TRAFFIC_WORDS[top1]
    filler = (0xF2100000 + (LAGGING << 16) + np.arange(traffic, dtype=np.uint32)).astype(np.uint32)
    script.backdoor(LAGGING, TRAFFIC_BASE, filler)

    rows = ROWS[top1]
    tags = {}
    for mask in sorted({mask for mask, _ in jobs} | {0xF}):
        tags[mask] = 0x5EED2100 + rows[mask]
        _, _, quarters = matrix(rng, rows[mask], RELEASE_COLUMNS, tags[mask])
        for channel, words in enumerate(quarters):
            if len(words):
                script.backdoor(channel, PACK_BASES[mask], words)
    script.batch(1, 0, *random_activations(rng, RELEASE_COLUMNS))

    build = top1_matvec if top1 else score_matvec
    result_base = 0x2100 + 0x10 * (seed % 16)
    results = [result_base + index for index in range(len(jobs))]
    descriptors = [build(rows[mask], RELEASE_COLUMNS, 0, 1, PACK_BASES[mask], tags[mask], results[index],
                         last_use=last) for index, (mask, last) in enumerate(jobs)]
    descriptors += [fr.actwait(0, 2),
                    build(rows[0xF], RELEASE_COLUMNS, 0, 2, PACK_BASES[0xF], tags[0xF], result_base + 0xF, last_use=1),
                    fr.notify_descriptor(result_base), fr.end()]
    load_list(script, descriptors)
    script.wait()

    mark = len(script.card.expected)
    start(script)
    script.readback(LAGGING, TRAFFIC_BASE, traffic)
    script.card.settle()
    expected = script.card.expected
    if expected[-1][1][1] >> 24 != fr.BUFFER_FREE:
        raise cd.ModelError("the shared batch is not released before the list waits for batch 2")
    first_lagging = min(index for index, (mask, _) in enumerate(jobs) if mask >> LAGGING & 1)
    held = held_frames(expected, mark, set(results[first_lagging:]), top1)
    script.op(OP_WAIT_FRAMES, len(expected) - held)
    script.idle(BATCH_MARGIN)
    script.batch(2, 0, *random_activations(rng, RELEASE_COLUMNS))
    script.end()
    return script


def masks_text(jobs):
    return ", ".join("0x%X%s" % (mask, " (last use)" if last else "") for mask, last in jobs)


# the first and the last ordering leave channel 3 outside the last-use mask, the second was already safe
RELEASE_JOBS = {
    "release_last_use_narrow": [(0xF, 0), (0x3, 0), (0x1, 1)],
    "release_last_use_wide": [(0x1, 0), (0x3, 0), (0xF, 1)],
    "release_outside_mask": [(0xF, 0), (0x3, 1)],
}


def release_script(name, top1):
    seed = 0x2110 + 2 * list(RELEASE_JOBS).index(name) + int(top1)
    return shared_batch(seed, RELEASE_JOBS[name], top1)


def release_description(name, top1):
    return ("%s MATVECs on masks %s share batch 1 at K = 1,024 while a read-back slows channel 3 on the job "
            "on all channels, then batch 2 goes into the same buffer once every frame before BUFFER_FREE has "
            "arrived, and a MATVEC on all channels reads it." % ("Top-1" if top1 else "Score",
                                                                  masks_text(RELEASE_JOBS[name])))


@case
def release_last_use_narrow():
    return release_script("release_last_use_narrow", False), release_description("release_last_use_narrow", False)


@case
def release_last_use_narrow_top1():
    return release_script("release_last_use_narrow", True), release_description("release_last_use_narrow", True)


@case
def release_last_use_wide():
    return release_script("release_last_use_wide", False), release_description("release_last_use_wide", False)


@case
def release_last_use_wide_top1():
    return release_script("release_last_use_wide", True), release_description("release_last_use_wide", True)


@case
def release_outside_mask():
    return release_script("release_outside_mask", False), release_description("release_outside_mask", False)


@case
def release_outside_mask_top1():
    return release_script("release_outside_mask", True), release_description("release_outside_mask", True)


# training area

@case
def training_matvec_range():
    rng = np.random.default_rng(0x2120)
    script = HostScript()
    script.open(SESSION_NUMBER)

    # channel 0 holds tiles 0 and 4, so its quarter of 144 words ends exactly below the training area
    tag = 0x5EED2120
    _, _, quarters = matrix(rng, 80, 32, tag)
    base = TRAINING_BASE - len(quarters[0])
    load_pack(script, quarters, base)
    script.batch(1, 0, *random_activations(rng, 32))
    load_list(script, [score_matvec(80, 32, 0, 1, base, tag, 0x2120, last_use=0),
                       fr.notify_descriptor(0x2120),
                       score_matvec(80, 32, 0, 1, base + 2, tag, 0x2121, last_use=1),
                       fr.notify_descriptor(0x2121), fr.end()])
    start(script)
    script.wait()
    read_halt_registers(script)
    script.end()

    errors = [words[2:4] for _, words in script.card.expected if words[1] >> 24 == fr.ERROR]
    if errors != [[fr.BAD_RANGE, LIST_BASE + 16]]:
        raise cd.ModelError("halt %s" % errors)
    return script, "A MATVEC whose channel 0 quarter ends at 0x1FFFFBF runs and matches the model, and the same MATVEC two words higher, whose quarter passes into the training area, halts with BAD_RANGE."


@case
def training_fetch_limit():
    rng = np.random.default_rng(0x2121)
    script = HostScript()
    script.open(SESSION_NUMBER)

    tag = 0x5EED2121
    _, _, quarters = matrix(rng, 16, 32, tag)
    load_pack(script, quarters, 0x1000)
    script.batch(1, 0, *random_activations(rng, 32))

    # eight descriptors fill 0x1FFFF80 to 0x1FFFFBF, and LIST_LIMIT stays at its reset value
    first = TRAINING_BASE - 8 * fr.DESCRIPTOR_WORDS
    descriptors = [score_matvec(16, 32, 0, 1, 0x1000, tag, 0x2130, last_use=0), fr.notify_descriptor(0x2130)]
    descriptors += [fr.fence(0x1), fr.notify_descriptor(0x2131)] * 3
    load_list(script, descriptors, base=first, limit=0x2000000)
    start(script)
    script.wait()
    read_halt_registers(script)
    register(script, cd.LIST_LIMIT, 0x2000000)

    # a JUMP into the training area passes its range check against LIST_LIMIT, and the fetch at its
    # target overruns
    script.open(SESSION_NUMBER + 1)
    load_list(script, [fr.jump(TRAINING_BASE)], limit=0x2000000)
    start(script)
    script.wait()
    read_halt_registers(script)
    script.end()

    errors = [words[2:4] for _, words in script.card.expected if words[1] >> 24 == fr.ERROR]
    if errors != [[fr.FETCH_OVERRUN, TRAINING_BASE]] * 2:
        raise cd.ModelError("halt %s" % errors)
    return script, "A list that fills 0x1FFFF80 to 0x1FFFFBF without END, with LIST_LIMIT at 0x2000000, halts with FETCH_OVERRUN at 0x1FFFFC0, and LIST_LIMIT still reads 0x2000000. In a new session a JUMP to 0x1FFFFC0 halts the same way."


# abort sweeps: an outside event in every cycle of the sequencer's decode, check and issue, and a host
# abort in every cycle of a top-1 handover, each followed by a recovery list in a new session

SWEEP_LIST = LIST_BASE
RECOVERY_LIST = LIST_BASE + 0x100
HANDOVER_LIST = LIST_BASE + 0x200
RECOVERY_IDLE = 2000
ENTRY_WAIT = 1000
SETTLE_IDLE = 500
LINK_UP_IDLE = 12000
PLL_C = 3


class Sweep:
    """Packs, lists and batches shared by every step of one sweep."""

    def __init__(self, seed):
        self.rng = np.random.default_rng(seed)
        self.script = HostScript()
        self.number = SESSION_NUMBER
        self.script.open(self.number)
        self.tags = {}
        self.batches = {}

    def pack(self, name, rows, columns, base):
        self.tags[name] = 0x5EED2140 + len(self.tags)
        _, _, quarters = matrix(self.rng, rows, columns, self.tags[name])
        for channel, words in enumerate(quarters):
            if len(words):
                self.script.backdoor(channel, base, words)
        return quarters

    def batch(self, buffer, columns):
        if (buffer, columns) not in self.batches:
            self.batches[buffer, columns] = random_activations(self.rng, columns)
        self.script.batch(1, buffer, *self.batches[buffer, columns])

    def run_list(self, base):
        self.script.reg_write(cd.LIST_BASE, base)
        start(self.script)

    def held(self, mark, address):
        """The model ran the list to its end, but the card is held at address when the event comes, so
        the frames after mark are optional and the NOTIFY cannot have left."""
        card = self.script.card
        card.settle()
        card.expected[mark:] = [(flags | cd.OPTIONAL, words) for flags, words in card.expected[mark:]
                                if words[1] >> 24 != fr.NOTIFY]
        card.state = cd.RUNNING
        card.pc = address

    def host_abort(self):
        self.script.reg_write(cd.SEQ_CTRL, 2)

    def lose_link(self):
        """PLL C loses lock, so the link is lost and the card halts without a frame."""
        self.script.op(OP_PLL_UNLOCK, PLL_C)
        card = self.script.card
        card.abort_silently(fr.LINK_LOST)
        card.session = None
        card.lost_count += 1
        card.link_causes = CAUSE_UNLOCKED
        self.script.idle(LINK_UP_IDLE)

    def job_halt(self, mark, halt):
        """The model settles the list, which must halt with halt. Only the ERROR frame is certain."""
        card = self.script.card
        card.settle()
        errors = [words[2:] for _, words in card.expected[mark:] if words[1] >> 24 == fr.ERROR]
        if errors != [halt]:
            raise cd.ModelError("the halt is %s" % errors)
        card.expected[mark:] = [(flags | (0 if words[1] >> 24 == fr.ERROR else cd.OPTIONAL), words)
                                for flags, words in card.expected[mark:]]

    def recover(self):
        """A new session and a top-1 list that must match the model."""
        self.number = self.number % 255 + 1
        self.script.open(self.number)
        self.batch(0, 32)
        self.run_list(RECOVERY_LIST)
        self.script.idle(RECOVERY_IDLE)


def issue_sweep(kind, delays, seed):
    """For a host abort or a lost link, the end of a short first job on channel 0 lets a FENCE pass,
    and the second job is decoded and issued while the event arrives, placed by the host's delay after
    the start. For a CRC error, the first job fails at its end, and the delay places the batch that an
    ACTWAIT waits for instead."""
    sweep = Sweep(seed)
    script = sweep.script
    quarters = sweep.pack("first", 16, 32, 0x4000)
    sweep.pack("job", 64, 32, 0x0)
    first_job = top1_matvec(16, 32, 1, 1, 0x4000, sweep.tags["first"], 0x2141, last_use=1)
    job = top1_matvec(64, 32, 0, 1, 0x0, sweep.tags["job"], 0x2140, last_use=1)
    if kind == "crc":
        word = 0x4000 + HEADER_WORDS + 30
        script.backdoor(0, word, [int(quarters[0][HEADER_WORDS + 30]) ^ 0x00010000])
        descriptors = [first_job, fr.actwait(0, 1), job]
    else:
        descriptors = [first_job, fr.fence(0x1), job]
    load_list(script, descriptors + [fr.notify_descriptor(0x2140), fr.end()], base=SWEEP_LIST)
    load_list(script, [top1_matvec(64, 32, 0, 1, 0x0, sweep.tags["job"], 0x2142, last_use=1),
                       fr.notify_descriptor(0x2142), fr.end()], base=RECOVERY_LIST)

    for delay in delays:
        sweep.batch(1, 32)
        if kind != "crc":
            sweep.batch(0, 32)
        mark = len(script.card.expected)
        sweep.run_list(SWEEP_LIST)
        if kind == "crc":
            script.idle(delay)
            sweep.batch(0, 32)
            sweep.job_halt(mark, [fr.CRC_MISMATCH, SWEEP_LIST, 0, 0])
            script.idle(SETTLE_IDLE)
            sweep.recover()
            continue

        sweep.held(mark, SWEEP_LIST + 2 * fr.DESCRIPTOR_WORDS)
        script.idle(delay)
        if kind == "host":
            # the halt names the descriptor that the abort meets, which the delay does not fix
            sweep.host_abort()
            flags, words = script.card.expected[-1]
            script.card.expected[-1] = (flags | cd.HEADER_ONLY, words)
            script.idle(SETTLE_IDLE)
        else:
            sweep.lose_link()
        sweep.recover()
    script.end()
    return script


def handover_sweep(delays, seed):
    sweep = Sweep(seed)
    script = sweep.script
    sweep.pack("narrow", 16, 32, 0x0)
    sweep.pack("wide", 1024, 32, 0x1000)
    # the second job keeps the list at its NOTIFY while channel 0 hands over the first
    load_list(script, [top1_matvec(16, 32, 0, 1, 0x0, sweep.tags["narrow"], 0x2150),
                       top1_matvec(1024, 32, 0, 1, 0x1000, sweep.tags["wide"], 0x2151, last_use=1),
                       fr.notify_descriptor(0x2150), fr.end()], base=HANDOVER_LIST)
    load_list(script, [top1_matvec(16, 32, 0, 1, 0x0, sweep.tags["narrow"], 0x2152, last_use=1),
                       fr.notify_descriptor(0x2152), fr.end()], base=RECOVERY_LIST)
    notify = HANDOVER_LIST + 2 * fr.DESCRIPTOR_WORDS
    for delay in delays:
        sweep.batch(0, 32)
        sweep.run_list(HANDOVER_LIST)
        mark = len(script.card.expected)
        sweep.held(mark, notify)
        script.idle(delay)
        sweep.host_abort()
        script.idle(SETTLE_IDLE)
        sweep.recover()
    script.end()
    return script


def entry_wait_aborts(seed):
    """A long top-1 job on all channels holds the oldest merge entry, so the fifth top-1 MATVEC waits in
    ENTRY when a host abort, a lost link or the long job's own CRC error arrives."""
    sweep = Sweep(seed)
    script = sweep.script
    quarters = sweep.pack("long", 64, 1024, 0x4000)
    sweep.pack("short", 16, 32, 0x0)
    bad = [words.copy() for words in quarters]
    bad[2][HEADER_WORDS + 300] ^= 0x00000040
    for channel, words in enumerate(bad):
        script.backdoor(channel, 0x8000, words)
    short = [top1_matvec(16, 32, 0, 1, 0x0, sweep.tags["short"], 0x2171 + index, last_use=int(index == 3))
             for index in range(4)]
    for base, pack in ((SWEEP_LIST, 0x4000), (SWEEP_LIST + 0x80, 0x8000)):
        load_list(script, [top1_matvec(64, 1024, 1, 1, pack, sweep.tags["long"], 0x2170, last_use=1)] + short
                  + [fr.notify_descriptor(0x2170), fr.end()], base=base)
    sweep.pack("recovery", 64, 32, 0x2000)
    load_list(script, [top1_matvec(64, 32, 0, 1, 0x2000, sweep.tags["recovery"], 0x2175, last_use=1),
                       fr.notify_descriptor(0x2175), fr.end()], base=RECOVERY_LIST)
    waiting = SWEEP_LIST + 4 * fr.DESCRIPTOR_WORDS

    for kind in ("host", "link", "crc"):
        sweep.batch(1, 1024)
        sweep.batch(0, 32)
        mark = len(script.card.expected)
        if kind == "crc":
            sweep.run_list(SWEEP_LIST + 0x80)
            sweep.job_halt(mark, [fr.CRC_MISMATCH, SWEEP_LIST + 0x80, 2, 2])
            script.idle(4 * ENTRY_WAIT)
        else:
            sweep.run_list(SWEEP_LIST)
            sweep.held(mark, waiting)
            script.idle(ENTRY_WAIT)
            if kind == "host":
                sweep.host_abort()
                script.idle(SETTLE_IDLE)
            else:
                sweep.lose_link()
        sweep.recover()
    script.end()
    return script


@case
def abort_entry_wait():
    return (entry_wait_aborts(0x2170),
            "A fifth top-1 MATVEC waits in ENTRY behind a long top-1 job on all channels when a host abort, a lost link and, in a third list, the long job's CRC error on channel 2 arrive, each followed by a new session and a top-1 list that must match the model.")


# the delays are in bridge cycles after the start, 10 ns steps against the 11.1 ns engine cycle, across
# the window that a first run placed. the two clocks drift between steps, so each sweep runs more than
# once to meet every cycle.
@case
def abort_sweep_host():
    return (issue_sweep("host", 4 * list(range(318, 335)), 0x2160),
            "A host abort swept in 10 ns steps across the decode, check, size, entry test and issue of a top-1 MATVEC that a FENCE releases, each step followed by a new session and a top-1 list that must match the model.")


@case
def abort_sweep_link():
    return (issue_sweep("link", 2 * list(range(334, 351)), 0x2161),
            "A lost link (PLL C losing lock) swept in 10 ns steps across the decode, check, size, entry test and issue of a top-1 MATVEC that a FENCE releases, each step followed by a new session and a top-1 list that must match the model.")


@case
def abort_sweep_crc():
    return (issue_sweep("crc", 2 * list(range(100, 133)), 0x2162),
            "A CRC mismatch on channel 0 while the batch that releases an ACTWAIT is swept in 10 ns steps, so the error meets every cycle of the decode, check, size, entry test and issue of the next top-1 MATVEC, each step followed by a new session and a top-1 list that must match the model.")


@case
def abort_sweep_handover():
    return (handover_sweep(3 * list(range(280, 301)), 0x2163),
            "A host abort swept in 10 ns steps across channel 0's handover of a top-1 job while a second job keeps the list at its NOTIFY, so the abort rises before, during and after the nine handover words, each step followed by a new session and a top-1 list that must match the model.")
