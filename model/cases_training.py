import functools
import importlib.util
import itertools
import sys
from dataclasses import dataclass, replace
from pathlib import Path

import numpy as np

# run as python -m model.gen_cases, the case module must register in that __main__ copy of gen_cases
_main = sys.modules.get("__main__")
if getattr(getattr(_main, "__spec__", None), "name", None) == __package__ + ".gen_cases":
    sys.modules.setdefault(__package__ + ".gen_cases", _main)

from . import card as cd  # noqa: E402
from . import frames as fr  # noqa: E402
from .gen_cases import (LINK_UP_CYCLES, LIST_BASE, LIST_LIMIT, case, load_list, load_pack, matrix, matvec,  # noqa: E402
                        register, start)
from .cases_top1 import top1_matvec  # noqa: E402
from .pack import random_activations  # noqa: E402
from .script import BUS_REGISTERS, OP_FORCE_RESET, OP_IDLE, OP_PLL_UNLOCK, OP_RESET, OP_SEND, HostScript  # noqa: E402

# training states
NOT_TRAINED, TRAINING, TRAINED, NO_WINDOW, FINAL_CHECK = range(5)

# registers
USB_TRAIN = 0x1006
USB_PASS = 0x1007
SDRAM_TRAIN = 0x1008
SDRAM_PASS = 0x100C

NOT_TRAINED_CODE = 0x13
USER_LIMIT = 0x1FFFFBF
TRAINING_BASE = 0x1FFFFC0
MINIMUM_RUN = 3

# offset ranges in fine steps, and the step sizes (1/8 of the VCO period)
USB_OFFSETS = range(-7, 14)
CAPTURE_OFFSETS = range(-6, 14)
USB_STEP_NS = 10.0 / 48
CAPTURE_STEP_NS = 8.0 / 48

# clk_usb leaves PLL C 37 fine steps after the feedback, so 2.292 ns ahead of usb_clk modulo the period.
# clk_capture is built 24 fine steps (4.0 ns) after clk_sdram.
USB_BUILT_NS = 37 * USB_STEP_NS - 10.0
CAPTURE_BUILT_NS = 24 * CAPTURE_STEP_NS

# timing database figures at speed 8 (ns)
INPUT_BUFFER = (0.921, 0.970)
CLOCK_INPUT_BUFFER = 0.95
IREG_SETUP = 0.317
IREG_HOLD = 0.258
FORWARD = (0.739 + 1.819, 0.743 + 2.193)

# clk_sdram to clk_capture skew and PLL phase error, assumed as in the SDRAM budget
CAPTURE_SKEW = 0.3 + 0.3

# an edge of the pass map closer than this to a step is taken either way
EDGE_TOLERANCE_NS = 0.1

LIST_IDLE_CYCLES = 20000
RESET_PULSE_NS = 1000
LOCK_SETTLE_CYCLES = 500
BUS_RESET = 2
SDRAM_RESET = 1
PLL_A, PLL_B, PLL_C = 1, 2, 3


@dataclass(frozen=True)
class Board:
    usb_tree_ns: float = 1.25
    bridge_tco_min_ns: float = 2.5
    bridge_tco_max_ns: float = 4.5
    bridge_flight_ns: float = 0.35
    sdram_flight_ns: float = 0.5
    sdram_extra_ns: float = 0.0
    sdram_tac_ns: float = 5.4
    sdram_toh_ns: float = 2.7
    bridge_window_zero: bool = False
    sdram_window_zero: bool = False

    def plusargs(self):
        nominal = Board()
        args = []
        for name in ("usb_tree_ns", "bridge_flight_ns", "sdram_flight_ns", "sdram_extra_ns"):
            if getattr(self, name) != getattr(nominal, name):
                args.append("+%s=%g" % (name, getattr(self, name)))
        if (self.bridge_tco_min_ns, self.bridge_tco_max_ns) != (nominal.bridge_tco_min_ns, nominal.bridge_tco_max_ns):
            # the model's value changes halfway between the two
            args += ["+bridge_tco_min_ns=%g" % self.bridge_tco_min_ns, "+bridge_tco_max_ns=%g" % self.bridge_tco_max_ns,
                     "+bridge_tco_ns=%g" % ((self.bridge_tco_min_ns + self.bridge_tco_max_ns) / 2)]
        args += ["+%s" % name for name in ("bridge_window_zero", "sdram_window_zero") if getattr(self, name)]
        return args


NOMINAL = Board()

# the bridge model has one flight for clock and data and no PLL phase error, so a clk_usb tree of 2.4 ns
# still passes at the built phase there. This board fails there by about one step.
USB_OUTSIDE = Board(usb_tree_ns=3.2, bridge_tco_min_ns=1.0, bridge_tco_max_ns=3.0)
SDRAM_OUTSIDE = Board(sdram_extra_ns=1.0)
BOTH_OUTSIDE = replace(USB_OUTSIDE, sdram_extra_ns=1.0)

# keeps the capture trainer at NOT_TRAINED and the channels ready at the built phase
SDRAM_BYPASS = ["+sdram_train_bypass=1", "+expect_sdram_state=0"]


# margins of each offset on a board, negative where the sampling register sees the data change

def bridge_margin(board, offset):
    if board.bridge_window_zero:
        return -1.0
    flight = board.bridge_flight_ns
    sample = USB_BUILT_NS + flight + CLOCK_INPUT_BUFFER + board.usb_tree_ns + offset * USB_STEP_NS
    early = board.bridge_tco_min_ns + flight + INPUT_BUFFER[0]
    late = board.bridge_tco_max_ns + flight + INPUT_BUFFER[1]
    margin = float("inf")
    for period in range(-2, 3):
        start, end = early + 10.0 * period, late + 10.0 * period
        margin = min(margin, max(start - (sample + IREG_HOLD), (sample - IREG_SETUP) - end))
    return margin


def capture_margin(board, offset):
    if board.sdram_window_zero:
        return -1.0
    phase = CAPTURE_BUILT_NS + offset * CAPTURE_STEP_NS
    trip = 2 * board.sdram_flight_ns + board.sdram_extra_ns
    setup = 16.0 - phase - FORWARD[1] - trip - board.sdram_tac_ns - INPUT_BUFFER[1] - IREG_SETUP - CAPTURE_SKEW
    hold = phase + 8.0 + FORWARD[0] + trip + board.sdram_toh_ns + INPUT_BUFFER[0] - 16.0 - IREG_HOLD - CAPTURE_SKEW
    return min(setup, hold)


@dataclass(frozen=True)
class Outcome:
    state: int
    offset: int
    run: int
    pass_map: int

    def train_word(self):
        trained = self.state == TRAINED
        return ((self.offset & 0xFF) | self.state << 8 | self.run << 16 | trained << 23
                | (self.offset & 0xFF if trained else 0) << 24)


def choose(offsets, passes):
    """Centre of the widest run of passing offsets, the earlier one on a tie or an even width."""
    best_first, best_width = None, 0
    width = 0
    for index, passed in enumerate(passes + [False]):
        if passed:
            width += 1
            continue
        if width > best_width:
            best_first, best_width = index - width, width
        width = 0
    pass_map = sum(1 << index for index, passed in enumerate(passes) if passed)
    if best_width < MINIMUM_RUN:
        return Outcome(NO_WINDOW, 0, best_width, pass_map)
    return Outcome(TRAINED, offsets[best_first + (best_width - 1) // 2], best_width, pass_map)


def outcomes(offsets, margin):
    """Every outcome the board allows, with offsets near a window edge taken either way."""
    offsets = list(offsets)
    margins = [margin(offset) for offset in offsets]
    uncertain = [index for index, value in enumerate(margins) if abs(value) < EDGE_TOLERANCE_NS]
    if len(uncertain) > 4:
        raise cd.ModelError("%d offsets lie within %.2f ns of a window edge" % (len(uncertain), EDGE_TOLERANCE_NS))
    found = []
    for flips in itertools.product((False, True), repeat=len(uncertain)):
        passes = [value >= 0 for value in margins]
        for index, flip in zip(uncertain, flips):
            passes[index] = flip
        outcome = choose(offsets, passes)
        if outcome not in found:
            found.append(outcome)
    return found


def bridge_outcomes(board):
    return outcomes(USB_OFFSETS, lambda offset: bridge_margin(board, offset))


def capture_outcomes(board):
    return outcomes(CAPTURE_OFFSETS, lambda offset: capture_margin(board, offset))


def preamble(count):
    words = []
    for index in range(count):
        even = index & ~1
        base = 0b101 << 29 | (even & 0x1FFF) << 16 | 0b010 << 13 | (~even & 0x1FFF)
        words.append(base if index % 2 == 0 else ~base & 0xFFFFFFFF)
    return words


class TrainingCard(cd.Card):
    """The card model with the channels' training outcome."""

    def __init__(self, sdram_ready=True):
        super().__init__()
        self.sdram_ready = sdram_ready

    def not_trained(self, channel):
        self.log(NOT_TRAINED_CODE, cd.NO_ADDRESS, 0xFFFF0000 | channel)
        self.emit(fr.error(self.session, NOT_TRAINED_CODE, cd.NO_ADDRESS, channel, fr.NO_TILE))

    def load(self, payload):
        if len(payload) < 3 or not self.load_fields_valid(len(payload), payload):
            return False
        if payload[1] + len(payload) - 3 > USER_LIMIT:
            return False
        if not self.sdram_ready:
            self.not_trained(payload[0])
            return True
        return super().load(payload)

    def readback(self, payload):
        if len(payload) == 3 and payload[1] + payload[2] - 1 > USER_LIMIT:
            return False
        if len(payload) == 3 and not payload[0] >> 2 and not self.sdram_ready:
            self.not_trained(payload[0])
            return True
        return super().readback(payload)


class TrainingScript(HostScript):
    """A host script whose frames may carry training results that the board leaves open by a step."""

    def __init__(self, board, sdram_ready=True):
        super().__init__()
        self.card = TrainingCard(sdram_ready)
        self.board = board

    def wait(self):
        # a wait counts frames, which a choice of frames leaves open, so the host idles instead
        self.card.receive_idle()
        self.card.settle()
        self.idle(LIST_IDLE_CYCLES)

    def between_lists(self, what):
        self.card.receive_idle()
        self.card.settle()
        self.wait()
        if self.card.state == cd.RUNNING:
            raise cd.ModelError("%s is modelled only while no list runs" % what)

    def one_of(self, frames):
        """Replace the model's last frame by the frames that the card may send in its place."""
        self.card.expected.pop()
        unique = []
        for words in frames:
            if words not in unique:
                unique.append(words)
        if len(unique) == 1:
            self.card.emit(unique[0])
            return
        for words in unique:
            self.card.emit(words, cd.OPTIONAL)

    def outcomes(self, bridge, capture):
        """Outcomes given by the case, or else those of the board."""
        return (bridge_outcomes(self.board) if bridge is None else bridge,
                capture_outcomes(self.board) if capture is None else capture)

    def open_trained(self, number, bridge=None, capture=None):
        """SESSION, and a SESSION_ACK whose third word carries both trainings."""
        self.open(number)
        _, words = self.card.expected[-1]
        identifier, status = words[2], words[3]
        bridge, capture = self.outcomes(bridge, capture)
        self.one_of([fr.frame(fr.SESSION_ACK, number, [identifier, status, ack_word(usb, sdram)])
                     for usb in bridge for sdram in capture])

    def read_one_of(self, address, values):
        self.reg_read(address)
        self.one_of([fr.reg_data(self.number, address, value) for value in values])

    def read_training(self, bridge=None, capture=None, status=0xF):
        bridge, capture = self.outcomes(bridge, capture)
        self.read_one_of(USB_TRAIN, [outcome.train_word() for outcome in bridge])
        self.read_one_of(USB_PASS, [outcome.pass_map for outcome in bridge])
        self.read_one_of(SDRAM_TRAIN, [outcome.train_word() for outcome in capture])
        for channel in range(4):
            self.read_one_of(SDRAM_PASS + channel, [outcome.pass_map for outcome in capture])
        register(self, cd.SDRAM_STATUS, status)

    def send_raw(self, words):
        """Words the card model does not parse, such as a request that the card must ignore."""
        for word in words:
            self.op(OP_SEND, word)

    def preamble(self, count):
        self.send(preamble(count))


def ack_word(bridge, capture):
    return (bridge.offset & 0xFF) | bridge.state << 8 | (capture.offset & 0xFF) << 16 | capture.state << 24


def new_card(script, keep_bus=False):
    """A reset that closes the session and restarts the engine domain, and the bus domain unless kept.
    SDRAM keeps its words."""
    old = script.card
    card = TrainingCard(old.sdram_ready)
    card.sdram = old.sdram
    card.expected = old.expected
    if keep_bus:
        for address in BUS_REGISTERS:
            card.registers[address] = old.registers[address]
        card.lost_count = old.lost_count
        card.link_causes = old.link_causes
    script.card = card


def restart_engine(script, code, argument, what):
    """An engine domain reset, from PLL B or from an SDRAM domain reset that holds the engine."""
    script.between_lists(what)
    script.op(code, argument)
    new_card(script, keep_bus=True)
    script.idle(LINK_UP_CYCLES)


# a case runs with the board figures that its expectations were computed for
RUNNER = Path(__file__).resolve().parent.parent / "tools" / "run_sim.py"


@functools.lru_cache(maxsize=1)
def runner_plusargs():
    spec = importlib.util.spec_from_file_location("run_sim", RUNNER)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module.CASE_PLUSARGS


def plusargs_case(plusargs):
    """Case decorator that checks the runner's plusargs against those of plusargs(), read when the case runs."""
    def decorate(function):
        @functools.wraps(function)
        def generate():
            given = runner_plusargs().get(function.__name__, [])
            expected = plusargs()[function.__name__]
            if given != expected:
                raise cd.ModelError("%s: tools/run_sim.py gives %s, the case was computed for %s"
                                    % (function.__name__, " ".join(given), " ".join(expected)))
            return function()
        return case(generate)
    return decorate


training_case = plusargs_case(lambda: PLUSARGS)


# traffic

def load_and_check(script, rng, address=0x100, count=8):
    for channel in range(4):
        words = rng.integers(0, 1 << 32, count, dtype=np.uint64).astype(np.uint32)
        script.load(channel, address + 64 * channel, words)
    for channel in range(4):
        script.readback(channel, address + 64 * channel, count)


def weights(script, rng, tag):
    _, _, quarters = matrix(rng, 64, 64, tag)
    load_pack(script, quarters, 0x0)


def score_list(script, sequence, tag, result_tag):
    load_list(script, [matvec(64, 64, 0, sequence, 0x0, tag, result_tag), fr.notify_descriptor(result_tag),
                       fr.end()])


def rerun(script, rng):
    """A fresh batch for the list already in SDRAM, a start and a wait for its frames."""
    script.batch(1, 0, *random_activations(rng, 64))
    start(script)
    script.wait()


def traffic(script, rng, tag, result_tag):
    weights(script, rng, tag)
    script.readback(1, 0x0, 6)
    script.batch(1, 0, *random_activations(rng, 64))
    score_list(script, 1, tag, result_tag)
    start(script)


# nominal board and the ends of the assumed ranges

@training_case
def train_nominal():
    rng = np.random.default_rng(0x7A01)
    script = TrainingScript(NOMINAL)
    script.open_trained(1)
    script.read_training()
    register(script, cd.ID, cd.DESIGN_ID)

    # the last user word and the training area beyond it
    top = [0xA5A50000 + index for index in range(8)]
    script.load(0, USER_LIMIT - 7, top)
    script.readback(0, USER_LIMIT - 7, 8)
    script.load(0, USER_LIMIT - 6, top)
    script.readback(0, TRAINING_BASE, 1)
    script.readback(3, USER_LIMIT - 7, 9)
    script.readback(0, USER_LIMIT - 7, 8)

    traffic(script, rng, 0x5EED7A01, 0x7A01)
    script.end()
    return script, "Nominal board: both trainings at power-up, SESSION_ACK's third word and the training registers within a step of the predicted windows, the smoke traffic, and LOAD and READBACK refused as soon as they reach the training area."


def range_end(board, seed):
    rng = np.random.default_rng(seed)
    script = TrainingScript(board)
    script.open_trained(1)
    script.read_training()
    load_and_check(script, rng)
    script.end()
    return script


RANGE_ENDS = {
    "train_board_early": Board(usb_tree_ns=0.5, bridge_flight_ns=0.2, sdram_flight_ns=0.4),
    "train_board_late": Board(usb_tree_ns=2.0, bridge_flight_ns=0.5, sdram_flight_ns=0.6),
    "train_bridge_fast": Board(bridge_tco_min_ns=1.0, bridge_tco_max_ns=3.0),
    "train_bridge_slow": Board(bridge_tco_min_ns=5.0, bridge_tco_max_ns=7.0),
    "train_bridge_whole": Board(bridge_tco_min_ns=1.0, bridge_tco_max_ns=7.0),
}


@training_case
def train_board_early():
    return range_end(RANGE_ENDS["train_board_early"], 0x7A02), "Early end of the tree and flight ranges (usb_tree_ns 0.5, bridge_flight_ns 0.2, sdram_flight_ns 0.4): both trainings, their registers, and a load and read-back on every channel."


@training_case
def train_board_late():
    return range_end(RANGE_ENDS["train_board_late"], 0x7A03), "Late end of the tree and flight ranges (usb_tree_ns 2.0, bridge_flight_ns 0.5, sdram_flight_ns 0.6): both trainings, their registers, and a load and read-back on every channel."


@training_case
def train_bridge_fast():
    return range_end(RANGE_ENDS["train_bridge_fast"], 0x7A04), "Bridge clock to output 1.0 to 3.0 ns: both trainings, their registers, and a load and read-back on every channel."


@training_case
def train_bridge_slow():
    return range_end(RANGE_ENDS["train_bridge_slow"], 0x7A05), "Bridge clock to output 5.0 to 7.0 ns: both trainings, their registers, and a load and read-back on every channel."


@training_case
def train_bridge_whole():
    return range_end(RANGE_ENDS["train_bridge_whole"], 0x7A06), "Bridge clock to output over the whole 1.0 to 7.0 ns: both trainings, their registers, and a load and read-back on every channel."


# boards outside the assumed figures

def outside(board, seed, tag):
    rng = np.random.default_rng(seed)
    script = TrainingScript(board)
    script.open_trained(1)
    script.read_training()
    traffic(script, rng, tag, tag & 0xFFFF)
    script.end()
    return script


@training_case
def train_usb_outside():
    return outside(USB_OUTSIDE, 0x7A10, 0x5EED7A10), "Board with clk_usb inserted 3.2 ns late and a bridge clock to output of 1.0 to 3.0 ns, which fails at the built phase: the trained card opens the session, reads back a pack and its MATVEC matches the model."


@training_case
def train_sdram_outside():
    return outside(SDRAM_OUTSIDE, 0x7A12, 0x5EED7A12), "Board whose DQ round trip is 1.0 ns longer than assumed, which fails at the built phase: the trained card reads back a pack and its MATVEC matches the model."


@training_case
def train_sdram_outside_built():
    rng = np.random.default_rng(0x7A13)
    script = TrainingScript(SDRAM_OUTSIDE)
    script.open(1)
    flags, words = script.card.expected[-1]
    script.card.expected[-1] = (flags | cd.HEADER_ONLY, words)

    # every read word is taken while DQ changes, and the model returns it inverted
    address = 0x200
    for channel in range(4):
        data = rng.integers(0, 1 << 32, 8, dtype=np.uint64).astype(np.uint32)
        script.load(channel, address, data)
        script.readback(channel, address, 8)
        flags, words = script.card.expected[-1]
        script.card.expected[-1] = (flags, words[:4] + [~word & 0xFFFFFFFF for word in words[4:]])
    script.end()
    return script, "The board of train_sdram_outside with the capture trainer held at the built phase: loads are written, and every read-back word returns inverted, as the SDRAM model gives a word sampled outside its valid window."


# no window

@training_case
def train_sdram_no_window():
    script = TrainingScript(Board(sdram_window_zero=True), sdram_ready=False)
    no_window = [Outcome(NO_WINDOW, 0, 0, 0)]
    script.open_trained(1, capture=no_window)
    script.read_training(capture=no_window, status=0x0)

    # refused whole with NOT_TRAINED, and a start is ignored
    script.load(1, 0x0, [0x11111111, 0x22222222])
    script.readback(3, 0x0, 4)
    register(script, cd.ERR_CODE, NOT_TRAINED_CODE)
    script.send_raw(fr.reg_write(script.number, cd.LIST_BASE, 0x0))
    script.send_raw(fr.reg_write(script.number, cd.SEQ_CTRL, 1))
    register(script, cd.SEQ_STATUS, 0)
    script.end()
    return script, "SDRAM model with no valid window: status NO_WINDOW in SESSION_ACK and SDRAM_TRAIN, empty pass maps, SDRAM_STATUS zero, a LOAD and a READBACK each refused with NOT_TRAINED, and a start that leaves the sequencer idle."


@training_case
def train_sdram_final_check():
    script = TrainingScript(NOMINAL, sdram_ready=False)
    final = [replace(outcome, state=FINAL_CHECK, offset=0) for outcome in capture_outcomes(NOMINAL)]
    script.open_trained(1, capture=final)
    script.read_training(capture=final, status=0x0)
    script.load(2, 0x0, [0x33333333, 0x44444444])
    script.readback(0, 0x0, 4)
    register(script, cd.ERR_CODE, NOT_TRAINED_CODE)
    script.end()
    return script, "Nominal board whose SDRAM models corrupt every word from the reinitialisation at the chosen offset on (+sdram_final_fail=1): status FINAL_CHECK with offset 0 and the sweep's run and pass maps in SESSION_ACK and SDRAM_TRAIN, SDRAM_STATUS zero, and a LOAD and a READBACK each refused with NOT_TRAINED."


@training_case
def train_no_preamble():
    rng = np.random.default_rng(0x7A20)
    script = TrainingScript(NOMINAL)
    built = [Outcome(NO_WINDOW, 0, 0, 0)]
    script.open_trained(1, bridge=built)
    script.read_training(bridge=built)
    load_and_check(script, rng)
    script.end()
    return script, "A host without the preamble (+host_preamble=0): the sweep sees no preamble, every step times out, and the card connects at the built phase when the host repeats SESSION, with NO_WINDOW in SESSION_ACK and USB_TRAIN."


# a sweep started by words that are not a preamble times out at each step (4,096 clk_usb cycles) until the
# preamble comes, which is about five steps later here
STEP_TIMEOUT_CYCLES = 4096
STEPS_BEFORE_PREAMBLE = 5


def late_preamble(first):
    """Outcome of a bridge sweep whose steps before the given one saw no preamble."""
    offsets = list(USB_OFFSETS)
    return choose(offsets, [index >= first for index in range(len(offsets))])


@training_case
def train_preamble_mid_sweep():
    rng = np.random.default_rng(0x7A22)
    script = TrainingScript(NOMINAL)
    script.send_raw([0x12345678, 0x9ABCDEF0, 0x0F0F0F0F, 0xF0F0F0F0])
    script.idle(STEPS_BEFORE_PREAMBLE * STEP_TIMEOUT_CYCLES)
    late = [late_preamble(first) for first in range(STEPS_BEFORE_PREAMBLE - 2, STEPS_BEFORE_PREAMBLE + 4)]
    script.open_trained(1, bridge=late)
    script.read_training(bridge=late)
    load_and_check(script, rng)
    script.end()
    return script, "Nominal board: four words that are not a preamble start the bridge sweep, and the host sends the preamble about five steps later. The steps before it fail on the time-out, the card takes the centre of the later ones (a run of 13 to 18 offsets), and a load and read-back on every channel follow."


# resets and loss of lock during the bridge sweep, then a session on the trained phases

def sweep_disturbances(steps, seed):
    rng = np.random.default_rng(seed)
    script = TrainingScript(BOTH_OUTSIDE)
    for words, kind in steps:
        script.preamble(words)
        if kind == "board":
            script.op(OP_RESET, RESET_PULSE_NS)
        else:
            script.op(OP_PLL_UNLOCK, kind)
            script.op(OP_IDLE, LOCK_SETTLE_CYCLES)
    script.open_trained(1)
    script.read_training()
    traffic(script, rng, 0x5EED0000 | seed & 0xFFFF, seed & 0xFFFF)
    script.end()
    return script


@training_case
def train_sweep_early():
    steps = [(300, "board"), (1500, PLL_C), (3900, PLL_A), (2700, PLL_B)]
    return sweep_disturbances(steps, 0x7A30), "Board outside the assumed figures on both interfaces. Bridge sweeps are cut by a board reset after 300 preamble words, and by PLL C, PLL A and PLL B losing lock after 1,500, 3,900 and 2,700, and then a session, a pack load and read-back and a MATVEC match the model."


@training_case
def train_sweep_late():
    steps = [(3900, "board"), (300, PLL_C), (2700, PLL_A), (1500, PLL_B)]
    return sweep_disturbances(steps, 0x7A31), "As train_sweep_early with the disturbances at other points of the sweeps: a board reset after 3,900 preamble words, and PLL C, PLL A and PLL B losing lock after 300, 2,700 and 1,500."


# resets and loss of lock after training, on weights loaded before them

def trained_weights(seed, tag):
    rng = np.random.default_rng(seed)
    script = TrainingScript(BOTH_OUTSIDE)
    script.open_trained(1)
    script.read_training()
    weights(script, rng, tag)
    score_list(script, 1, tag, tag & 0xFFFF)
    rerun(script, rng)
    return script, rng


def restore_list(script):
    script.reg_write(cd.LIST_BASE, LIST_BASE)
    script.reg_write(cd.LIST_LIMIT, LIST_LIMIT)


def check_after(script, rng, number, channel):
    script.open_trained(number)
    script.read_training()
    script.readback(channel, 0x0, 6)
    restore_list(script)
    rerun(script, rng)


@training_case
def train_after_reset():
    script, rng = trained_weights(0x7A40, 0x5EED7A40)

    script.between_lists("a board reset")
    script.op(OP_RESET, RESET_PULSE_NS)
    new_card(script)
    check_after(script, rng, 2, 0)

    restart_engine(script, OP_FORCE_RESET, SDRAM_RESET, "an SDRAM domain reset")
    check_after(script, rng, 3, 1)

    # the BUS_ID read is held over the bus reset, and its answer may be dropped while the usb domain
    # is in reset
    script.reg_read(cd.REG_BUS_ID)
    flags, words = script.card.expected[-1]
    script.card.expected[-1] = (flags | cd.OPTIONAL, words)
    script.op(OP_FORCE_RESET, BUS_RESET)
    script.idle(LINK_UP_CYCLES)
    script.open_trained(4)
    script.read_training()
    script.readback(2, 0x0, 6)
    script.batch(1, 0, *random_activations(rng, 64))
    start(script)
    script.end()
    return script, "Both interfaces trained on a board outside the assumed figures, a pack loaded, then a board reset, an SDRAM domain reset and a bus domain reset, each followed by a new session with both trained offsets in SESSION_ACK and the registers, a read-back of the pack and a MATVEC on it that match the model."


@training_case
def train_after_lock():
    script, rng = trained_weights(0x7A41, 0x5EED7A41)

    script.between_lists("a PLL A lock loss")
    script.op(OP_PLL_UNLOCK, PLL_A)
    script.op(OP_IDLE, LOCK_SETTLE_CYCLES)
    new_card(script)
    check_after(script, rng, 2, 0)

    script.between_lists("a PLL C lock loss")
    script.op(OP_PLL_UNLOCK, PLL_C)
    script.card.abort_silently(fr.LINK_LOST)
    script.card.session = None
    script.idle(LINK_UP_CYCLES)
    check_after(script, rng, 3, 1)

    restart_engine(script, OP_PLL_UNLOCK, PLL_B, "a PLL B lock loss")
    check_after(script, rng, 4, 2)
    script.end()
    return script, "Both interfaces trained on a board outside the assumed figures, a pack loaded, then PLL A, PLL C and PLL B each losing lock, each followed by a new session with both trained offsets in SESSION_ACK and the registers, a read-back of the pack and a MATVEC on it that match the model."


@training_case
def train_link_lost():
    rng = np.random.default_rng(0x7A50)
    script = TrainingScript(USB_OUTSIDE)
    script.open_trained(1)
    tag = 0x5EED7A50
    weights(script, rng, tag)
    script.batch(1, 0, *random_activations(rng, 64))
    load_list(script, [top1_matvec(64, 64, 0, 1, 0x0, tag, 0x7A51), matvec(64, 64, 0, 1, 0x0, tag, 0x7A52),
                       fr.notify_descriptor(0x7A50), fr.end()])
    start(script)
    script.wait()

    script.lost_link(100000, LINK_UP_CYCLES)
    script.open_trained(2)
    script.read_training()
    script.batch(2, 0, *random_activations(rng, 64))
    load_list(script, [top1_matvec(64, 64, 0, 2, 0x0, tag, 0x7A53), matvec(64, 64, 0, 2, 0x0, tag, 0x7A54),
                       fr.notify_descriptor(0x7A55), fr.end()], base=LIST_BASE + 0x100)
    start(script)
    script.end()
    return script, "Board outside the assumed bridge figures: a top-1 and a score MATVEC, the bridge clock stopped for 100 us, then a new session that trains the bridge again and the same two jobs on the weights loaded before the loss, matching the model."


@training_case
def train_tx_timeout():
    rng = np.random.default_rng(0x7A60)
    script = TrainingScript(USB_OUTSIDE)

    # no choice of frames comes before the timeout, so the host can wait for frames and stall after a wait
    script.open(1)
    flags, words = script.card.expected[-1]
    script.card.expected[-1] = (flags | cd.HEADER_ONLY, words)
    tag, large_tag = 0x5EED7A60, 0x5EED7A61
    weights(script, rng, tag)
    _, _, large = matrix(rng, 256, 128, large_tag)
    load_pack(script, large, 0x8000)
    large_list = LIST_BASE + 0x40
    load_list(script, [matvec(256, 128, 0, 2, 0x8000, large_tag, 0x7A62), fr.notify_descriptor(0x7A62), fr.end()],
              base=large_list)
    script.reg_write(cd.TX_TIMEOUT, 2048)
    script.batch(2, 0, *random_activations(rng, 128))
    HostScript.wait(script)
    script.host_stall(15000)
    script.readback(0, 0x8000, cd.BRIDGE_BUFFER_WORDS - 4)
    start(script)
    script.transmit_timeout(12000)

    # the receiver trains again before it hunts for SESSION
    script.open_trained(2)
    script.read_training()
    script.reg_write(cd.TX_TIMEOUT, 1 << 24)
    script.readback(3, 0x0, 6)
    script.batch(1, 0, *random_activations(rng, 64))
    score_list(script, 1, tag, 0x7A63)
    start(script)
    script.end()
    return script, "Board outside the assumed bridge figures: a host that stops reading lets the transmit timeout end the session, the card trains the bridge again, and the new session reads back a pack and runs a MATVEC that matches the model."


# board figures of each case, appended to the simulation runner's plusargs
PLUSARGS = {
    "train_nominal": NOMINAL.plusargs(),
    **{name: board.plusargs() for name, board in RANGE_ENDS.items()},
    "train_usb_outside": USB_OUTSIDE.plusargs(),
    "train_sdram_outside": SDRAM_OUTSIDE.plusargs(),
    "train_sdram_outside_built": SDRAM_OUTSIDE.plusargs() + SDRAM_BYPASS,
    "train_sdram_no_window": Board(sdram_window_zero=True).plusargs() + ["+expect_sdram_state=3"],
    "train_sdram_final_check": ["+sdram_final_fail=1", "+expect_sdram_state=4"],
    "train_no_preamble": ["+host_preamble=0"],
    "train_preamble_mid_sweep": [],
    "train_sweep_early": BOTH_OUTSIDE.plusargs(),
    "train_sweep_late": BOTH_OUTSIDE.plusargs(),
    "train_after_reset": BOTH_OUTSIDE.plusargs() + ["+watchdog_ns=20000000"],
    "train_after_lock": BOTH_OUTSIDE.plusargs() + ["+watchdog_ns=20000000"],
    "train_link_lost": USB_OUTSIDE.plusargs(),
    "train_tx_timeout": USB_OUTSIDE.plusargs(),
}


def passing_runs(offsets, margin):
    runs = []
    for offset in offsets:
        if margin(offset) < 0:
            continue
        if runs and runs[-1][1] == offset - 1:
            runs[-1][1] = offset
        else:
            runs.append([offset, offset])
    return ", ".join("%+d to %+d" % tuple(run) if run[0] != run[1] else "%+d" % run[0] for run in runs)


def main():
    boards = [("nominal", NOMINAL), *RANGE_ENDS.items(), ("train_usb_outside", USB_OUTSIDE),
              ("train_sdram_outside", SDRAM_OUTSIDE)]
    for label, board in boards:
        print("%s: %s" % (label, " ".join(board.plusargs())))
        for name, offsets, margin, found in (
                ("bridge", USB_OFFSETS, lambda offset: bridge_margin(board, offset), bridge_outcomes(board)),
                ("capture", CAPTURE_OFFSETS, lambda offset: capture_margin(board, offset), capture_outcomes(board))):
            near = [offset for offset in offsets if abs(margin(offset)) < EDGE_TOLERANCE_NS]
            print("  %-8s passes %s, near %s, built phase margin %.3f ns, chosen %s" % (
                name, passing_runs(offsets, margin), " ".join("%+d" % offset for offset in near) or "none",
                margin(0), ", ".join("%+d (run %d)" % (outcome.offset, outcome.run) for outcome in found)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
