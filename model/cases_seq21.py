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
from .pack import random_activations  # noqa: E402
from .script import OP_WAIT_FRAMES, HostScript  # noqa: E402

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
