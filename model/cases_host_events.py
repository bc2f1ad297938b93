import sys

# run as python -m model.gen_cases, the case module must register in that __main__ copy of gen_cases
_main = sys.modules.get("__main__")
if getattr(getattr(_main, "__spec__", None), "name", None) == __package__ + ".gen_cases":
    sys.modules.setdefault(__package__ + ".gen_cases", _main)

from . import card as cd  # noqa: E402
from . import frames as fr  # noqa: E402
from .cases_host import ERROR_WORDS, REG_DATA_WORDS, STALL_CYCLES, TRANSMIT_WORDS  # noqa: E402
from .gen_cases import SESSION_NUMBER, case, load_list, start  # noqa: E402
from .script import OP_SEND, HostScript  # noqa: E402

FIRST_UNKNOWN_TYPE = 0x40
BURST_COUNTS = (8, 13, 21, 27, 32)
BURST_IDLE = 2000


def unknown_burst(script, count):
    for index in range(count):
        script.send(fr.frame(FIRST_UNKNOWN_TYPE + index, script.number))


@case
def bad_frame_burst():
    script = HostScript()
    script.open(SESSION_NUMBER)
    script.reg_read(cd.ERR_COUNT)

    for count in BURST_COUNTS:
        unknown_burst(script, count)
        script.idle(BURST_IDLE)
        script.reg_read(cd.ERR_COUNT)
        script.reg_read(cd.ERR_CODE)
    script.end()

    errors = sum(1 for _, words in script.card.expected if words[1] >> 24 == fr.ERROR)
    if errors != sum(BURST_COUNTS) or script.card.error_count != errors:
        raise cd.ModelError("%d ERROR frames and %d log records" % (errors, script.card.error_count))
    return script, "Bursts of %s bare frames of unknown type (0x40, 0x41 and on), each burst sent back to back while the host reads. Every frame must give its own ERROR frame with BAD_FRAME, and ERR_COUNT, read after each burst, must equal the number of frames sent." % ", ".join("%d" % count for count in BURST_COUNTS)


STALLED_BURST = 32


@case
def bad_frame_burst_stalled():
    script = HostScript()
    script.open(SESSION_NUMBER)
    script.wait()

    # register answers fill the transmit path to within eight ERROR frames, so that the ERROR frames of
    # the burst fill the rest and then the sequencer's event queue while the host does not read
    script.host_stall(STALL_CYCLES)
    reads = (TRANSMIT_WORDS - 8 * ERROR_WORDS) // REG_DATA_WORDS
    for _ in range(reads):
        script.reg_read(cd.ID)
    unknown_burst(script, STALLED_BURST)
    script.idle(STALL_CYCLES)

    script.reg_read(cd.ERR_COUNT)
    script.reg_read(cd.ERR_CODE)
    script.end()
    return script, "The host stops reading for %d bridge cycles, %d REG_DATA answers fill most of the transmit path and %d bare frames of unknown type follow back to back, so their ERROR frames fill the rest of the path and the event queue. The transmit timeout is far off, so once the host reads again every ERROR frame with BAD_FRAME must arrive, and ERR_COUNT must read %d." % (STALL_CYCLES, reads, STALLED_BURST, STALLED_BURST)


# a SESSION frame against a list that halts on a bad opcode after four NOTIFY descriptors
OLD_SESSION = 7
NEW_SESSION = 8
HALT_LIST = 0xB000
HALT_LIST_LIMIT = 0xC000
BAD_DESCRIPTOR = HALT_LIST + 4 * fr.DESCRIPTOR_WORDS
NOTIFY_VALUES = [0x5E550001 + index for index in range(4)]
HALTED_BAD_OPCODE = cd.HALTED | fr.BAD_OPCODE << 8
HALTED_SESSION_ABORT = cd.HALTED | fr.SESSION_ABORT << 8

# the receiver reads ahead of the parser, so the host lets the frames before the start be answered
# first, and the delay then counts from the parse of the start
STEP_IDLE = 400


def halt_list(script):
    descriptors = [fr.notify_descriptor(value) for value in NOTIFY_VALUES]
    descriptors.append(fr.descriptor(0xED))
    load_list(script, descriptors, base=HALT_LIST, limit=HALT_LIST_LIMIT)


def session_meets_halt_step(script, delay):
    """Start the list in the open old session and send the new SESSION frame delay bridge cycles later.

    The halt either comes first, with its ERROR frame under the old session and SESSION_ACK reporting
    BAD_OPCODE, or the abort comes first, with SESSION_ACK reporting SESSION_ABORT and no ERROR frame.
    The model does not follow that race, so the records are written here. The ERROR record may match
    only after the first SESSION_ACK record was passed over, and the second only after the ERROR
    record matched, which keeps the two outcomes from mixing."""
    card = script.card
    script.idle(STEP_IDLE)
    start(script)
    script.idle(delay)

    script.number = NEW_SESSION
    for word in fr.session(NEW_SESSION):
        script.op(OP_SEND, word)
    for value in NOTIFY_VALUES:
        card.emit(fr.notify(OLD_SESSION, value), cd.OPTIONAL)
    card.emit(fr.session_ack(NEW_SESSION, cd.DESIGN_ID, HALTED_SESSION_ABORT, cd.NOMINAL_TRAINING),
              cd.OPTIONAL | cd.TRAINING_MASKED)
    card.emit(fr.error(OLD_SESSION, fr.BAD_OPCODE, BAD_DESCRIPTOR), cd.OPTIONAL | cd.AFTER_PASS)
    card.emit(fr.session_ack(NEW_SESSION, cd.DESIGN_ID, HALTED_BAD_OPCODE, cd.NOMINAL_TRAINING),
              cd.OPTIONAL | cd.TRAINING_MASKED | cd.AFTER_MATCH)

    # either outcome halts the list with one log record, and its code is left open
    card.state = cd.HALTED
    card.code = fr.BAD_OPCODE
    card.unsettled = False
    card.session = NEW_SESSION
    card.error_count += 1
    card.error_code = card.error_address = card.error_where = None
    card.halt_address = card.halt_where = None
    script.reg_read(cd.ERR_COUNT)


def session_meets_halt_sweep(delays):
    script = HostScript()
    script.open(OLD_SESSION)
    halt_list(script)
    script.reg_read(cd.ERR_COUNT)
    for index, delay in enumerate(delays):
        # the status of the reopened session is that of the step before, so only its header is compared
        if index:
            script.open(OLD_SESSION)
            flags, words = script.card.expected[-1]
            script.card.expected[-1] = (flags | cd.HEADER_ONLY, words)
        session_meets_halt_step(script, delay)
    script.end()
    return script


# delays in 10 ns bridge cycles from the last word of the start to the SESSION frame
@case
def session_meets_halt():
    return (session_meets_halt_sweep(list(range(30, 271, 6))),
            "Session 7 runs a list of four NOTIFY descriptors and a descriptor with opcode 0xED at 0xB020, and SESSION 8 follows the start after 0.3 to 2.7 us in 60 ns steps, with session 7 opened again for each step. Every frame of session 7 must leave under session 7 before the SESSION_ACK of session 8, whose status must be halted with BAD_OPCODE after the ERROR frame 01 0000B020 7 FFFFFFFF and halted with SESSION_ABORT without it, and ERR_COUNT must rise by one per step.")


@case
def session_meets_halt_window():
    return (session_meets_halt_sweep(2 * list(range(50, 81))),
            "As session_meets_halt, with SESSION 8 swept twice from 0.50 to 0.80 us in 10 ns steps, across the end of the halt, since the bridge and engine clocks drift between steps.")
