import sys

import numpy as np

# run as python -m model.gen_cases, the case module must register in that __main__ copy of gen_cases
_main = sys.modules.get("__main__")
if getattr(getattr(_main, "__spec__", None), "name", None) == __package__ + ".gen_cases":
    sys.modules.setdefault(__package__ + ".gen_cases", _main)

from . import card as cd  # noqa: E402
from . import frames as fr  # noqa: E402
from .cases_training import (NO_WINDOW, STEP_TIMEOUT_CYCLES, USB_OFFSETS, USB_PASS, USB_TRAIN, Board,  # noqa: E402
                             Outcome, TrainingScript, bridge_margin, bridge_outcomes, load_and_check,
                             plusargs_case)
from .gen_cases import register  # noqa: E402
from .script import BRIDGE_PERIOD_NS, OP_IDLE, OP_SEND, HostScript  # noqa: E402

# boards whose bridge window sits away from the assumed figures, every offset at least 0.1 ns from an edge
NARROW = Board(usb_tree_ns=2.1925, bridge_tco_min_ns=0.5, bridge_tco_max_ns=9.46)
NARROW_EARLY = Board(usb_tree_ns=2.4, bridge_tco_min_ns=0.5, bridge_tco_max_ns=9.46)
MIDDLE = Board(usb_tree_ns=0.61, bridge_tco_min_ns=1.0, bridge_tco_max_ns=8.71)
LATE = Board(usb_tree_ns=0.15, bridge_tco_min_ns=5.0, bridge_tco_max_ns=9.5)

NO_WINDOW_STATE = ["+expect_bridge_state=3"]

# board figures of each case, which tools/run_sim.py must give in CASE_PLUSARGS
PLUSARGS = {
    "train_narrow_window": NARROW.plusargs() + NO_WINDOW_STATE,
    "train_narrow_window_early": NARROW_EARLY.plusargs() + NO_WINDOW_STATE,
    "train_tx_timeout_unreadable": MIDDLE.plusargs(),
    "train_window_late": LATE.plusargs(),
    "train_preamble_late_unreadable": MIDDLE.plusargs(),
}

TX_TIMEOUT_SHORT = 1500
LATE_PREAMBLE_STEPS = 18
READBACK_BASE = 0x3000


board_case = plusargs_case(lambda: PLUSARGS)


def passing(board):
    return [index for index, offset in enumerate(USB_OFFSETS) if bridge_margin(board, offset) >= 0]


def narrow_outcomes(board):
    """NO_WINDOW at offset 0 after a sweep that saw any part of the board's narrow window."""
    bits = passing(board)
    if len(bits) != 2 or bits[1] != bits[0] + 1:
        raise cd.ModelError("the board's window is not two offsets wide")
    maps = [0, 1 << bits[0], 1 << bits[1], 1 << bits[0] | 1 << bits[1]]
    return [Outcome(NO_WINDOW, 0, bin(pass_map).count("1"), pass_map) for pass_map in maps]


# windows narrower than 3 offsets at a built phase that reads

def narrow(board, seed):
    rng = np.random.default_rng(seed)
    script = TrainingScript(board)
    found = narrow_outcomes(board)
    script.open_trained(1, bridge=found)
    script.read_one_of(USB_TRAIN, [outcome.train_word() for outcome in found])
    script.read_one_of(USB_PASS, [outcome.pass_map for outcome in found])
    register(script, cd.ID, cd.DESIGN_ID)
    load_and_check(script, rng)
    script.end()
    return script


@board_case
def train_narrow_window():
    return narrow(NARROW, 0x7A70), "Board whose bridge data is valid only at offsets 0 and 1. The host procedure sends the preamble and SESSION, and both again after its repeat delay. The sweep ends without a window, and a session must open at the built phase with NO_WINDOW and offset 0 in SESSION_ACK and USB_TRAIN, a pass map within offsets 0 and 1, and an ID read, a load and a read-back on every channel."


@board_case
def train_narrow_window_early():
    return narrow(NARROW_EARLY, 0x7A71), "As train_narrow_window on a board whose bridge data is valid only at offsets -1 and 0."


# a transmit timeout followed by one stray request, on a board whose built phase cannot read the bridge

def timeout_behind_readback(script, cycles):
    """Stay idle while the stalled host lets the transmit timeout fire behind a READ_DATA frame. The card model
    drains only the frames of a running list, so the held frame, which never reaches the host, is taken out
    here and the rest follows its transmit timeout."""
    card = script.card
    if script.stall is None:
        raise cd.ModelError("a transmit timeout needs a host stall placed right after a wait")
    mark, first_op, stall_cycles = script.stall
    flags, held = card.expected.pop()
    if flags or held[1] >> 24 != fr.READ_DATA or len(held) < 2 * cd.TX_FIFO_WORDS:
        raise cd.ModelError("the last frame is no READ_DATA long enough to hold the transmit FIFO full")
    delivered = card.expected[mark:]
    if any(flags for flags, _ in delivered) or sum(len(words) for _, words in delivered) != cd.BRIDGE_BUFFER_WORDS:
        raise cd.ModelError("the frames ahead of the held one do not fill the host buffer exactly")
    sent = sum(1 for code, _ in script.ops[first_op:] if code == OP_SEND)
    if stall_cycles < sent + cycles + 1000:
        raise cd.ModelError("the host stall ends before the transmit timeout is sure to fire")
    if cycles * BRIDGE_PERIOD_NS < 2 * card.registers[cd.TX_TIMEOUT] * cd.ENGINE_NS + 20000:
        raise cd.ModelError("an idle of %d cycles may end before the transmit timeout" % cycles)

    script.op(OP_IDLE, cycles)
    card.abort_silently(fr.LINK_LOST)
    card.session = None
    card.tx_lost = True
    card.link_causes = cd.CAUSE_TX_TIMEOUT
    card.lost_count += 1
    script.stall = None


@board_case
def train_tx_timeout_unreadable():
    rng = np.random.default_rng(0x7A72)
    script = TrainingScript(MIDDLE)

    # the capture registers are a choice of frames, which would rule out the wait below
    script.open_trained(1)
    trained = bridge_outcomes(MIDDLE)
    script.read_one_of(USB_TRAIN, [outcome.train_word() for outcome in trained])
    script.read_one_of(USB_PASS, [outcome.pass_map for outcome in trained])
    data = rng.integers(0, 1 << 32, 3000, dtype=np.uint64).astype(np.uint32)
    script.load(0, READBACK_BASE, data)
    script.reg_write(cd.TX_TIMEOUT, TX_TIMEOUT_SHORT)

    # the first READ_DATA fills the host buffer exactly, and the second waits in the card until the timeout
    HostScript.wait(script)
    script.host_stall(10000)
    first = cd.BRIDGE_BUFFER_WORDS - 4
    script.readback(0, READBACK_BASE, first)
    script.readback(0, READBACK_BASE + first, len(data) - first)
    timeout_behind_readback(script, 8000)
    script.idle(2500)

    # the host has not seen the timeout, so one more request goes out and is lost in the sweep
    script.send_raw(fr.reg_read(script.number, cd.SEQ_STATUS))
    script.idle(95000)

    script.open_trained(2)
    script.read_training()
    register(script, cd.ID, cd.DESIGN_ID)
    script.readback(0, READBACK_BASE, 16)
    script.end()
    return script, "Board whose built phase cannot read the bridge and whose window is offsets 4 to 11. After a trained session the host writes TX_TIMEOUT 1,500 and stalls behind two READ_DATA frames of 3,000 words in all until the transmit timeout ends the session. It then sends one REG_READ of SEQ_STATUS, which falls into the new sweep, and 0.95 ms later the preamble and SESSION 2. SESSION 2 must be answered with the bridge trained at offset 7, the training registers, an ID read and a read-back must follow."


# a window at the top of the range, so that a bridge sweep cut late leaves too little preamble for another

@board_case
def train_window_late():
    rng = np.random.default_rng(0x7A73)
    script = TrainingScript(LATE)
    script.open_trained(1)
    script.read_training()
    load_and_check(script, rng)
    script.end()
    return script, "Board whose built phase cannot read the bridge and whose window is offsets 10 and above: the bridge trains at offset 11, the training registers, a load and a read-back on every channel."


# a preamble that comes so late in a sweep started by stray words that the sweep sees too little of the window

@board_case
def train_preamble_late_unreadable():
    rng = np.random.default_rng(0x7A74)
    script = TrainingScript(MIDDLE)
    script.send_raw([0x12345678, 0x9ABCDEF0, 0x0F0F0F0F, 0xF0F0F0F0])
    script.idle(LATE_PREAMBLE_STEPS * STEP_TIMEOUT_CYCLES + STEP_TIMEOUT_CYCLES // 2)
    script.open_trained(1)
    script.read_training()
    load_and_check(script, rng)
    script.end()
    return script, "Board of train_tx_timeout_unreadable (window 4 to 11, built phase fails). Four words that are not a preamble start the bridge sweep, and the preamble follows about 18 steps later, so no more than offsets 10 and 11 pass in that sweep and it ends without a window. The host's preamble and SESSION, or their repeat, must open a session with the bridge trained at offset 7, and the training registers, a load and a read-back on every channel must follow."
