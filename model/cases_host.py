import sys

import numpy as np

# run as python -m model.gen_cases, the case module must register in that __main__ copy of gen_cases
_main = sys.modules.get("__main__")
if getattr(getattr(_main, "__spec__", None), "name", None) == __package__ + ".gen_cases":
    sys.modules.setdefault(__package__ + ".gen_cases", _main)

from . import card as cd  # noqa: E402
from . import frames as fr  # noqa: E402
from .cases_training import (NO_WINDOW, NOMINAL, NOT_TRAINED_CODE, STEP_TIMEOUT_CYCLES,  # noqa: E402
                             STEPS_BEFORE_PREAMBLE, Board, Outcome, TrainingScript, late_preamble, load_and_check,
                             plusargs_case)
from .gen_cases import case, load_list, load_pack, matrix, matvec, register, start  # noqa: E402
from .pack import random_activations  # noqa: E402
from .script import CAUSE_UNLOCKED, OP_SEND, HostScript  # noqa: E402

NO_SDRAM_WINDOW = Board(sdram_window_zero=True)
NO_CAPTURE = [Outcome(NO_WINDOW, 0, 0, 0)]

# board figures of each case, which tools/run_sim.py must give in CASE_PLUSARGS
PLUSARGS = {
    "not_trained_where": NO_SDRAM_WINDOW.plusargs() + ["+expect_sdram_state=3"],
    "not_trained_stalled": NO_SDRAM_WINDOW.plusargs() + ["+expect_sdram_state=3"],
    "train_step_timeout": [],
    "session_training_cut": ["+session_read_cut=1"],
}


board_case = plusargs_case(lambda: PLUSARGS)


def where(channel):
    """ERR_WHERE of a record with a channel and no tile."""
    return 0xFFFF0000 | channel


def untrained_card():
    script = TrainingScript(NO_SDRAM_WINDOW, sdram_ready=False)
    script.open_trained(1, capture=NO_CAPTURE)
    return script


def read_log(script, count, channel):
    register(script, cd.ERR_COUNT, count)
    register(script, cd.ERR_CODE, NOT_TRAINED_CODE)
    register(script, cd.ERR_ADDR, cd.NO_ADDRESS)
    register(script, cd.ERR_WHERE, where(channel))


# error log of NOT_TRAINED

@board_case
def not_trained_where():
    script = untrained_card()
    register(script, cd.ERR_COUNT, 0)

    script.load(2, 0x40, [0x55555555, 0xAAAAAAAA])
    read_log(script, 1, 2)

    script.readback(1, 0x40, 2)
    read_log(script, 2, 1)
    script.end()
    return script, "SDRAM model with no valid window: a LOAD on channel 2 is refused with NOT_TRAINED, and ERR_COUNT, ERR_CODE, ERR_ADDR and ERR_WHERE name that record (channel 2, no descriptor, no tile), then a READBACK on channel 1 gives a second record with channel 1."


# the host stops reading until this many card words wait: the testbench host's buffer and the card's
# transmit FIFO, less the three entries that the merge keeps free
TRANSMIT_WORDS = cd.BRIDGE_BUFFER_WORDS + cd.TX_FIFO_WORDS - 3
REG_DATA_WORDS = 4
ERROR_WORDS = 6
STALL_CYCLES = 30000


@board_case
def not_trained_stalled():
    script = untrained_card()
    script.idle(2000)

    # register answers fill most of the way, and refusals on channel 3 the rest, so that the transmit
    # side closes while some of them wait in the card whatever the exact depth of its path
    script.host_stall(STALL_CYCLES)
    reads = (TRANSMIT_WORDS - 8 * ERROR_WORDS) // REG_DATA_WORDS
    for _ in range(reads):
        script.reg_read(cd.ID)
    fillers = 12
    for index in range(fillers):
        script.load(3, 0x100 + 4 * index, [index, ~index & 0xFFFFFFFF])

    # two refusals on other channels queue behind them, each ERROR frame with its own channel
    script.load(2, 0x200, [0x12345678, 0x9ABCDEF0])
    script.readback(1, 0x200, 2)
    script.idle(STALL_CYCLES)

    read_log(script, fillers + 2, 1)
    script.end()
    words = reads * REG_DATA_WORDS + fillers * ERROR_WORDS
    return script, "SDRAM model with no valid window and a host that stops reading: %d REG_DATA and %d NOT_TRAINED frames of channel 3 (%d words) fill the host buffer and the card's transmit path, then a LOAD on channel 2 and a READBACK on channel 1 are refused while their ERROR frames wait in the card. Every ERROR frame must carry its own channel, and ERR_WHERE the channel of the later one." % (reads, fillers, words)


# usb_clk stopped while the card reads (operation 9) or writes (operation 10), once the argument's count of
# words has moved that way. The bridge model keeps the clock stopped for 100 us, past the link timeout.
OP_STOP_READING = 9
OP_STOP_WRITING = 10
SCRATCH_WORDS = 2048


def strobe_stop(script):
    """The card calls the link lost, with no list running, and the host hunts for its next SESSION_ACK."""
    card = script.card
    if card.state == cd.RUNNING:
        raise cd.ModelError("a strobe stop is modelled only while no list runs")
    card.abort_silently(fr.LINK_LOST)
    card.session = None
    card.lost_count += 1
    card.link_causes = CAUSE_UNLOCKED


@case
def clock_stop_strobes():
    rng = np.random.default_rng(0x57B0)
    script = HostScript()
    script.open(1)

    tag = 0x5EED57B0
    _, _, quarters = matrix(rng, 64, 64, tag)
    load_pack(script, quarters, 0x0)
    load_list(script, [matvec(64, 64, 0, 1, 0x0, tag, 0x57B1), fr.notify_descriptor(0x57B1), fr.end()])
    scratch = rng.integers(0, 1 << 32, SCRATCH_WORDS, dtype=np.uint64).astype(np.uint32)
    script.load(2, 0x8000, scratch)
    script.reg_read(cd.ID)
    script.wait()

    # stop while the card writes a long READ_DATA, which the host's sync hunt drops as a fragment
    script.op(OP_STOP_WRITING, 512)
    script.readback(2, 0x8000, SCRATCH_WORDS)
    flags, words = script.card.expected[-1]
    script.card.expected[-1] = (flags | cd.OPTIONAL, words)
    script.idle(20000)
    strobe_stop(script)
    script.open(2)

    # stop while the card reads a LOAD. The words it took are written, so the area is not read again.
    # The bridge model sends the LOAD only once SESSION_ACK has come.
    script.op(OP_STOP_READING, 600)
    for word in fr.load(script.number, 1, 0x9000, rng.integers(0, 1 << 31, SCRATCH_WORDS)):
        script.op(OP_SEND, word)
    strobe_stop(script)
    script.open(3)

    script.readback(0, 0x0, len(quarters[0]))
    script.batch(1, 0, *random_activations(rng, 64))
    start(script)
    script.end()
    return script, "usb_clk stopped for 100 us while the card writes a READ_DATA frame and again while it reads a LOAD frame, each time past the link timeout. When the clock returns the card's strobes may still be low for its first edges, so the bridge can take the last data word again and hand preamble words to a card that does not capture them. As the host chapter gives it, the host's sync hunt drops the first and the preamble that goes ahead of every SESSION absorbs the second: each session must open, the pack loaded before both stops must read back, and a MATVEC on it must match the model."


# a bridge step that ends on its time-out after the settle words, and a link cut during the training read
# of a SESSION frame

@board_case
def train_step_timeout():
    rng = np.random.default_rng(0x7A24)
    script = TrainingScript(NOMINAL)

    # 16 words settle the first step and 24 more reach its chain check, then the host is silent
    script.send_raw([0x13572468 ^ (index * 0x01010101) for index in range(40)])
    script.idle(STEPS_BEFORE_PREAMBLE * STEP_TIMEOUT_CYCLES)
    late = [late_preamble(first) for first in range(STEPS_BEFORE_PREAMBLE - 2, STEPS_BEFORE_PREAMBLE + 4)]
    script.open_trained(1, bridge=late)
    script.read_training(bridge=late)
    load_and_check(script, rng)
    script.end()
    return script, "Nominal board: 40 words that are not a preamble start the bridge sweep, so its first step takes 16 settle words and 24 words that form no chain and then fails on the time-out, 4,096 clk_usb cycles without a word. The steps until the preamble about five steps later time out as well, the card takes the centre of the later ones, and a load and read-back on every channel follow."


@board_case
def session_training_cut():
    rng = np.random.default_rng(0x57C0)
    script = HostScript()
    script.open(1)
    script.reg_read(cd.ID)
    tag = 0x5EED57C0
    _, _, quarters = matrix(rng, 64, 64, tag)
    load_pack(script, quarters, 0x0)
    script.batch(1, 0, *random_activations(rng, 64))
    load_list(script, [matvec(64, 64, 0, 1, 0x0, tag, 0x57C1), fr.notify_descriptor(0x57C1), fr.end()])
    start(script)
    script.end()
    return script, "PLL C loses lock (+session_read_cut=1) while the card reads the training registers for the SESSION_ACK of the first SESSION frame, so the usb domain is reset before the frame is answered. As the interface chapter gives it, a frame may be lost in that reset and the host opens the session again after its own time-out: the repeated preamble and SESSION must be answered once, and an ID read, a pack load and a MATVEC must match the model."


# BUFFER_FREE against the NOTIFY of a later fence, while the dispatcher has answers of its own under way.
# The order of those answers against the list's frames is free, so their records are answer-free.
SCRATCH_BASE = 0xA000
READ_COUNT = 128
READS_DURING_LIST = 24


def answer_free(script):
    flags, words = script.card.expected[-1]
    script.card.expected[-1] = (flags | cd.ANSWER_FREE, words)


def release_list(script, rng, seed):
    tag = 0x5EED0000 | seed
    _, _, quarters = matrix(rng, 64, 256, tag)
    load_pack(script, quarters, 0x0)
    script.batch(1, 0, *random_activations(rng, 256))
    load_list(script, [matvec(64, 256, 0, 1, 0x0, tag, 0xBF00 | seed), fr.notify_descriptor(0xBF10 | seed),
                       fr.end()])


@case
def free_behind_readback():
    rng = np.random.default_rng(0xBF01)
    script = HostScript()
    script.open(1)
    release_list(script, rng, 1)
    for channel in range(4):
        script.load(channel, SCRATCH_BASE, rng.integers(0, 1 << 32, READ_COUNT, dtype=np.uint64).astype(np.uint32))
    script.wait()

    # read-backs back to back from the start to past the end of the list, so that the last RESULT frame
    # leaves between two of them and the release completes while the next READ_DATA is on its way
    start(script)
    for index in range(READS_DURING_LIST):
        script.readback(index % 4, SCRATCH_BASE, READ_COUNT)
        answer_free(script)
    script.end()
    return script, "A MATVEC with last use and a NOTIFY fence run while the host sends %d READBACK frames of %d words back to back, so the release completes while the dispatcher has a READ_DATA under way (+free_reach=1). As the interface chapter gives it, BUFFER_FREE must still leave before the NOTIFY. The READ_DATA frames may fall anywhere among the list's frames." % (READS_DURING_LIST, READ_COUNT)


LONG_READ = 4096


@case
def free_after_readback():
    rng = np.random.default_rng(0xBF02)
    script = HostScript()
    script.open(1)
    release_list(script, rng, 2)
    script.load(1, SCRATCH_BASE, rng.integers(0, 1 << 32, LONG_READ, dtype=np.uint64).astype(np.uint32))
    script.wait()

    # the READ_DATA holds the transmitter from before the first result, so the release comes after it
    start(script)
    script.readback(1, SCRATCH_BASE, LONG_READ)
    answer_free(script)
    script.end()
    return script, "A READBACK of %d words sent right after the start of a list with a last-use MATVEC and a NOTIFY fence. Its READ_DATA may fall anywhere among the list's frames, and BUFFER_FREE must leave before the NOTIFY." % LONG_READ
