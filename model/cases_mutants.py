import importlib
import sys

import numpy as np

from . import card as cd
from . import frames as fr
from .pack import random_activations
from .script import HostScript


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
register = gen.register
SESSION_NUMBER = gen.SESSION_NUMBER

# categories that stay at zero in a channel without load, read-back, stream or descriptor traffic
IDLE_ZERO = (0, 1, 3, 4, 5, 6)
IDLE_CYCLES = 20000


@case
def counters_idle():
    script = HostScript()
    script.open(SESSION_NUMBER)
    script.idle(IDLE_CYCLES)

    # the snapshot write is answered only after the copy, so the reads below see it
    script.reg_write(cd.SNAP, 1)
    for channel in range(4):
        for category in range(9):
            register(script, cd.COUNTERS + 16 * channel + category, 0 if category in IDLE_ZERO else None)
    script.end()
    return script, "Counter snapshot of four idle channels after a session: READ_DATA, LOAD, ROW_CHANGE, STARTUP, DESC_FETCH and FIFO_FULL read zero, and the categories sum to CYCLES."



BOOT_STATUS = 0x1300
BOOT_READY = 0x281


@case
def boot_not_ready():
    script = HostScript()
    script.open(SESSION_NUMBER)
    script.idle(2000)

    # the runner holds channel 1 not ready (+not_ready=1), so the ready bit of BOOT_STATUS, which
    # gates the confirm key, must read clear although both plls are locked
    register(script, BOOT_STATUS, BOOT_READY & ~(1 << 7))
    register(script, cd.SDRAM_STATUS, None)
    script.end()
    return script, "BOOT_STATUS with channel 1 held not ready by the testbench: bit 7 (image ready) reads clear while the PLLs are locked."


@case
def top1_fence_mask():
    top1 = importlib.import_module(".cases_top1", __package__)
    rng = np.random.default_rng(0x7120)
    script = HostScript()
    script.open(SESSION_NUMBER)

    tag_wide, tag_narrow = 0x5EED7200, 0x5EED7201
    _, _, wide = gen.matrix(rng, 64, 256, tag_wide)
    _, _, narrow = gen.matrix(rng, 16, 256, tag_narrow)
    gen.load_pack(script, wide, 0x0)
    gen.load_pack(script, narrow, 0x1000)
    filler = (0xF1200000 + np.arange(3000, dtype=np.uint32)).astype(np.uint32)
    script.backdoor(3, 0x8000, filler)
    script.batch(1, 0, *random_activations(rng, 256))

    # four top-1 jobs hold every merge entry while the stalled host keeps their frames in the card.
    # the score job after them must not take the oldest entry's mask, or the FENCE on channel 1
    # passes before the first TOP1 frame has gone and the halt behind it drops that frame
    jobs = [top1.top1_matvec(64, 256, 0, 1, 0x0, tag_wide, 0x7700)]
    jobs += [top1.top1_matvec(16, 256, 0, 1, 0x1000, tag_narrow, 0x7701 + index) for index in range(3)]
    jobs += [gen.matvec(16, 256, 0, 1, 0x1000, tag_narrow, 0x7704, last_use=0)]
    jobs += [fr.fence(0x2), fr.descriptor(0x07)]
    gen.load_list(script, jobs)
    script.wait()

    script.host_stall(30000)
    mark = len(script.card.expected)
    gen.start(script)
    script.readback(3, 0x8000, 3000)
    card = script.card
    card.receive_idle()
    card.settle()

    # only the first job's TOP1 frame is owed before the halt, the frames of the later jobs may be dropped
    first_top1 = True
    for index in range(mark, len(card.expected)):
        flags, words = card.expected[index]
        kind = words[1] >> 24
        if kind == fr.TOP1 and first_top1:
            first_top1 = False
        elif kind in (fr.TOP1, fr.RESULT):
            card.expected[index] = (flags | cd.OPTIONAL, words)
    if first_top1:
        raise cd.ModelError("the model sent no TOP1 frame")
    script.idle(60000)
    gen.read_halt_registers(script)
    script.end()
    return script, "Four top-1 jobs hold every merge entry behind a stalled host, then a score MATVEC, a FENCE on channel 1 and a bad opcode: the FENCE must wait for the first job's TOP1 frame, so that frame leaves before the BAD_OPCODE halt."
