import sys

import numpy as np

# run as python -m model.gen_cases, the case module must register in that __main__ copy of gen_cases
_main = sys.modules.get("__main__")
if getattr(getattr(_main, "__spec__", None), "name", None) == __package__ + ".gen_cases":
    sys.modules.setdefault(__package__ + ".gen_cases", _main)

from . import card as cd  # noqa: E402
from . import frames as fr  # noqa: E402
from .gen_cases import SESSION_NUMBER, case, load_list, register  # noqa: E402
from .script import OP_SEND, OP_WAIT_FRAMES, HostScript  # noqa: E402

LOAD_WORDS = 2000
WINDOW_FIRST = 0x50000
WINDOW_END = 0x60000
OLD_WORDS = 64
READBACK_DELAY = 300
# the reinitialise has no power-up wait, so 20 us covers it many times over
REINIT_IDLE = 2000
LOAD_IDLE = 2000

NOTIFY_COUNT = 120
NOTIFY_BASE = 0x10000
FETCH_LIST = 0x1000
CHECK_LIST = 0x1800
CHECK_VALUE = 0xC4EC0001
EARLY_DELAY = 40
LATE_DELAY = 300


def send_unmodelled(script, words):
    for word in words:
        script.op(OP_SEND, word)


@case
def reinit_after_load():
    rng = np.random.default_rng(0x2E10)
    script = HostScript()
    script.open(SESSION_NUMBER)

    for channel in range(4):
        address = int(rng.integers(WINDOW_FIRST, WINDOW_END - LOAD_WORDS + 1))
        words = rng.integers(0, 1 << 32, size=LOAD_WORDS, dtype=np.uint64).astype(np.uint32)

        # the tail holds other words before the load, so a write that never lands reads back changed
        old = rng.integers(0, 1 << 32, size=OLD_WORDS, dtype=np.uint64).astype(np.uint32)
        script.load(channel, address + LOAD_WORDS - OLD_WORDS, words[-OLD_WORDS:] ^ (old | 1))

        script.load(channel, address, words)
        send_unmodelled(script, fr.reg_write(SESSION_NUMBER, cd.SDRAM_CTRL, 1 << channel))
        script.idle(READBACK_DELAY)
        script.readback(channel, address, LOAD_WORDS)

    script.idle(REINIT_IDLE)
    register(script, cd.SDRAM_STATUS, 0xF)
    script.end()
    return script, "A LOAD of 2,000 words to each channel in turn at a random address in 0x50000 to 0x5FFFF, a write of SDRAM_CTRL for that channel right behind it and a READBACK 3 us later: every word reads back as loaded."


def fetch_case(delay):
    script = HostScript()
    script.open(SESSION_NUMBER)

    # the second list shows that the first one has ended, whichever way
    load_list(script, [fr.notify_descriptor(CHECK_VALUE), fr.end()], base=CHECK_LIST)
    notifies = [fr.notify_descriptor(NOTIFY_BASE + index) for index in range(NOTIFY_COUNT)]
    load_list(script, notifies + [fr.end()], base=FETCH_LIST)

    # the loads are written before the start, so the reinitialise meets only descriptor reads
    script.idle(LOAD_IDLE)

    # the card model does not follow a reinitialise, so the start and the write are sent past it
    card = script.card
    frames = len(card.expected)
    send_unmodelled(script, fr.reg_write(SESSION_NUMBER, cd.SEQ_CTRL, 1))
    script.op(OP_WAIT_FRAMES, frames + 1)
    script.idle(delay)
    send_unmodelled(script, fr.reg_write(SESSION_NUMBER, cd.SDRAM_CTRL, 1))
    card.start()
    card.settle()

    notified = [words[2] for _, words in card.expected[frames:] if words[1] >> 24 == fr.NOTIFY]
    if notified != [NOTIFY_BASE + index for index in range(NOTIFY_COUNT)]:
        raise cd.ModelError("the model does not run the NOTIFY list in order")

    # a CHANNEL_RESET halt after any prefix of the NOTIFY frames is the other legal end
    card.emit(fr.error(SESSION_NUMBER, fr.CHANNEL_RESET, 0, 0), cd.HEADER_ONLY | cd.OPTIONAL | cd.HALT_ALTERNATIVE)

    script.idle(REINIT_IDLE)
    register(script, cd.SDRAM_STATUS, 0xF)
    script.reg_write(cd.LIST_BASE, CHECK_LIST)
    script.reg_write(cd.SEQ_CTRL, 1)
    script.end()
    return script


@case
def reinit_during_fetch():
    return fetch_case(EARLY_DELAY), "A list of 120 NOTIFY descriptors with distinct values and an END at 0x1000, channel 0 reinitialised through SDRAM_CTRL 400 ns after the first NOTIFY frame: every NOTIFY arrives once and in order and the list ends, or a prefix of them is followed by a CHANNEL_RESET halt, and a second list then runs."


@case
def reinit_during_fetch_late():
    return fetch_case(LATE_DELAY), "The list of reinit_during_fetch with channel 0 reinitialised 3 us after the first NOTIFY frame, when about 30 descriptors have run."
