import copy

import numpy as np

from . import frames as fr
from .numerics import BLOCK, matvec_fast, top1_combine, top1_of_rows
from .pack import (CHANNELS, HEADER_WORDS, MAGIC, TILE_ROWS, crc32c_rows, decode_tile_bodies,
                   tile_body_words, tile_words, tiles_in_channel, tiles_total)

OPTIONAL = 1
CHANNEL_ORDERED = 2
HEADER_ONLY = 4
TOP1_ORDERED = 8
TRAINING_MASKED = 16
ANSWER_FREE = 32
HALT_ALTERNATIVE = 64
AFTER_MATCH = 128
AFTER_PASS = 256

DESIGN_ID = 0x4D585634
BUS_ID = 0x42555331
UNMAPPED = 0xDEADBEEF
ADDRESS_LIMIT = 0x1FFFFFF
# the top 64 words of every channel hold the read capture training pattern
TRAINING_BASE = 0x1FFFFC0
USER_LIMIT = TRAINING_BASE - 1
NO_ADDRESS = 0xFFFFFFFF
NO_WHERE = 0xFFFF0000 | fr.NO_CHANNEL
RELEASE = 0x0001_0002
FIRST_RELEASE = 0x0000_0001
GOLDEN_BIT = 1 << 31
TOP1_BIT = 6
TOP1_ENTRIES = 4
ENGINE_NS = 100 / 9

# registers
ID = 0x0000
VERSION = 0x0001
SEQ_CTRL = 0x0004
SEQ_STATUS = 0x0005
LIST_BASE = 0x0006
LIST_LIMIT = 0x0007
HALT_ADDR = 0x0008
HALT_WHERE = 0x0009
BUF_SEQ = 0x000A
FRAME_TIMEOUT = 0x000B
TX_TIMEOUT = 0x000C
RESULT_WAIT = 0x0010
ENGINE_WAIT = 0x0014
ERR_COUNT = 0x0020
ERR_CODE = 0x0021
ERR_ADDR = 0x0022
ERR_WHERE = 0x0023
REG_BUS_ID = 0x1000
SCRATCH = 0x1001
LINK_STATUS = 0x1002
LINK_TIMEOUT = 0x1003
SDRAM_CTRL = 0x1004
SDRAM_STATUS = 0x1005
USB_TRAIN = 0x1006
USB_PASS = 0x1007
SDRAM_TRAIN = 0x1008
SDRAM_PASS = 0x100C
SNAP = 0x1010
COUNTERS = 0x1100

IDLE, RUNNING, DONE, HALTED = 0, 1, 2, 3

# training word of SESSION_ACK on a board inside the assumed figures: both phases trained. The
# offsets depend on the board, so a TRAINING_MASKED record compares only the states and zero bits.
TRAINED = 2
NOMINAL_TRAINING = TRAINED << 8 | TRAINED << 24
TRAINING_OFFSETS = 0x00FF00FF
EMPTY, FILLING, FULL = 0, 1, 2

# reserved bits per descriptor word, by opcode
RESERVED = {
    fr.OP_MATVEC: [0x00FF0080, 0xFE000000, 0xFFFF0000, 0xFFFFC000, 0, 0, 0xFFFFFFFF, 0xFFFFFFFF],
    fr.OP_FENCE: [0x00FFFFF0] + [0xFFFFFFFF] * 7,
    fr.OP_ACTWAIT: [0x00FF00EF] + [0xFFFFFFFF] * 7,
    fr.OP_NOTIFY: [0x00FFFFFF, 0] + [0xFFFFFFFF] * 6,
    fr.OP_JUMP: [0x00FFFFFF, 0xFE000000] + [0xFFFFFFFF] * 6,
    fr.OP_END: [0x00FFFFFF] + [0xFFFFFFFF] * 7,
}

RESET_VALUES = {
    LIST_BASE: 0, LIST_LIMIT: 0x2000000, FRAME_TIMEOUT: 131072, TX_TIMEOUT: 1 << 24,
    SCRATCH: 0, LINK_TIMEOUT: 1000,
}

# bits kept by the list registers
REGISTER_MASK = {LIST_BASE: 0x01FFFFF8, LIST_LIMIT: 0x03FFFFFF}

WRITE_ONLY = (SEQ_CTRL, SNAP)

# link causes in LINK_STATUS
CAUSE_TX_TIMEOUT = 1 << 3
SESSION_OPEN_BIT = 1 << 4

# the host side of the testbench holds this many card words while it stops reading, and the card's
# own transmit FIFO this many more, so a transmit timeout needs more than their sum waiting.
BRIDGE_BUFFER_WORDS = 1024
TX_FIFO_WORDS = 512

# a list is taken to have run to its end during a host idle of this many ns plus 16 per stream word
LIST_SETTLE_NS = 5000
STREAM_NS_PER_WORD = 16

# a descriptor halt is taken to land this many stream words after the sequencer reaches it
DESCRIPTOR_MARGIN = 256
STEP_LIMIT = 100000


class ModelError(Exception):
    pass


class TimingDependent(ModelError):
    """The outcome depends on timing the model does not track, so the case must be changed."""


class Sdram:
    PAGE = 4096

    def __init__(self):
        self.pages = {}

    def write(self, address, words):
        words = np.asarray(words, dtype=np.uint32)
        if address < 0 or address + len(words) - 1 > ADDRESS_LIMIT:
            raise ModelError("SDRAM write outside the array")
        position = 0
        while position < len(words):
            page, offset = divmod(address + position, self.PAGE)
            count = min(self.PAGE - offset, len(words) - position)
            data, valid = self.pages.setdefault(
                page, (np.zeros(self.PAGE, dtype=np.uint32), np.zeros(self.PAGE, dtype=bool)))
            data[offset:offset + count] = words[position:position + count]
            valid[offset:offset + count] = True
            position += count

    def read(self, address, count):
        out = np.zeros(count, dtype=np.uint32)
        position = 0
        while position < count:
            page, offset = divmod(address + position, self.PAGE)
            chunk = min(self.PAGE - offset, count - position)
            if page not in self.pages or not self.pages[page][1][offset:offset + chunk].all():
                raise ModelError("read of unwritten SDRAM at 0x%X" % (address + position))
            out[position:position + chunk] = self.pages[page][0][offset:offset + chunk]
            position += chunk
        return out

    def regions(self):
        """Written words as (address, words) runs in address order."""
        runs = []
        for page in sorted(self.pages):
            data, valid = self.pages[page]
            edges = np.flatnonzero(np.diff(np.concatenate([[0], valid.astype(np.int8), [0]])))
            for first, last in zip(edges[0::2], edges[1::2]):
                address = page * self.PAGE + int(first)
                chunk = data[first:last]
                if runs and runs[-1][0] + len(runs[-1][1]) == address:
                    runs[-1] = (runs[-1][0], np.concatenate([runs[-1][1], chunk]))
                else:
                    runs.append((address, chunk))
        return runs


class Buffer:
    def __init__(self):
        self.empty()

    def empty(self):
        self.state = EMPTY
        self.sequence = None
        self.columns = None
        self.activations = None
        self.scales = None
        self.releasing = False
        # finish of each channel's last job on this buffer, which a release waits for
        self.reading = {}


class Event:
    def __init__(self, time, kind, channel=None, frame=None, code=None, descriptor=None, tile=None):
        self.time = time
        self.kind = kind
        self.channel = channel
        self.frame = frame
        self.code = code
        self.descriptor = descriptor
        self.tile = tile


class Card:
    def __init__(self, golden=True, top1_capable=True):
        self.golden = golden
        self.top1_capable = top1_capable
        self.top1_pending = []
        self.top1_time = 0
        self.issue_time = 0
        self.sdram = [Sdram() for _ in range(CHANNELS)]
        self.expected = []
        self.session = None
        self.incoming = []
        self.buffers = [Buffer(), Buffer()]
        self.registers = dict(RESET_VALUES)
        self.state = IDLE
        self.code = fr.NONE
        self.halt_address = None
        self.halt_where = None
        self.error_count = 0
        self.error_code = None
        self.error_address = None
        self.error_where = None
        self.pc = None
        self.unsettled = False
        self.events = []
        self.releases = []
        self.halted_channels = set()
        self.epoch_start = 0
        self.channel_time = [0] * CHANNELS
        self.cancel_batch = False
        self.tx_lost = False
        self.link_causes = 0
        self.lost_count = 0

    # output

    def emit(self, words, flags=0):
        self.expected.append((flags, list(words)))

    def card_frame_count(self):
        if any(flags & OPTIONAL for flags, _ in self.expected):
            raise TimingDependent("frame count is not fixed, an optional frame was sent")
        return len(self.expected)

    # receiver

    def receive(self, words):
        for word in words:
            self.receive_word(int(word) & 0xFFFFFFFF)

    def receive_word(self, word):
        if not self.incoming:
            if word == fr.SYNC:
                self.incoming.append(word)
                self.cancel_batch = False
            return
        self.incoming.append(word)
        length = self.incoming[1] & 0xFFFF
        if len(self.incoming) == 2 + length:
            header = self.incoming[1]
            payload = self.incoming[2:]
            self.incoming = []
            self.dispatch(header >> 24, (header >> 16) & 0xFF, payload)

    def receive_idle(self, nanoseconds=None):
        """The host sends nothing for a while, or (None) until the card has answered everything."""
        if nanoseconds is not None:
            self.advance(nanoseconds)
        if not self.incoming:
            return
        if nanoseconds is None:
            raise ModelError("the script waits inside a frame")

        # a gap inside a frame is safe well short of the receive timeout, and cuts it well beyond
        timeout = self.registers[FRAME_TIMEOUT] * ENGINE_NS
        if nanoseconds < timeout / 2:
            return
        if nanoseconds < timeout * 1.25 + 2000:
            raise TimingDependent("a gap of %d ns inside a frame is too close to the receive timeout" % nanoseconds)
        self.cut_frame()

    def cut_frame(self):
        words = self.incoming
        self.incoming = []
        if len(words) >= 4 and words[1] >> 24 == fr.LOAD and self.accepts((words[1] >> 16) & 0xFF):
            payload = words[2:]
            if self.load_fields_valid(words[1] & 0xFFFF, payload):
                if len(payload) > 2:
                    self.sdram[payload[0]].write(payload[1], payload[2:])
            else:
                self.event(fr.BAD_FRAME)
        if self.session is not None:
            self.event(fr.FRAME_CUT)

    def accepts(self, session):
        return self.session is not None and session == self.session

    def dispatch(self, kind, session, payload):
        if kind == fr.SESSION:
            self.open_session(session, payload)
            return
        if not self.accepts(session):
            return
        if kind == fr.BATCH and self.cancel_batch:
            self.cancel_batch = False
            return
        handlers = {
            fr.REG_WRITE: self.reg_write, fr.REG_READ: self.reg_read, fr.LOAD: self.load,
            fr.READBACK: self.readback, fr.BATCH: self.batch,
        }
        if kind not in handlers or not handlers[kind](payload):
            self.event(fr.BAD_FRAME)

    def event(self, code):
        if self.session is None:
            return
        self.log(code, NO_ADDRESS, NO_WHERE)
        self.emit(fr.error(self.session, code, NO_ADDRESS))

    def log(self, code, address, where):
        self.error_count += 1
        self.error_code = code
        self.error_address = address
        self.error_where = where

    # host requests

    def open_session(self, number, payload):
        if payload:
            self.event(fr.BAD_FRAME)
            return
        self.abort(fr.SESSION_ABORT)
        self.tx_lost = False
        self.session = number
        self.emit(fr.session_ack(number, DESIGN_ID, self.seq_status(), NOMINAL_TRAINING), TRAINING_MASKED)

    def abort(self, code):
        """SESSION frame or lost link: halt a running list, empty both buffers."""
        if self.state == RUNNING:
            mark = len(self.expected)
            known = not self.unsettled
            if self.unsettled:
                self.run()
                if self.state != RUNNING:
                    raise TimingDependent("the list may have ended before the abort")
            for event in sorted((e for e in self.events if e.kind in ("result", "top1")), key=lambda e: e.time):
                self.emit(event.frame, TOP1_ORDERED if event.kind == "top1" else CHANNEL_ORDERED)
            for _, number, sequence in sorted(self.releases):
                self.emit(fr.buffer_free(self.session, number, sequence))

            # a halt already due in a job would have come first, so the abort must not race one
            if any(event.kind == "halt" for event in self.events):
                raise TimingDependent("a job halt and an abort race")
            self.expected[mark:] = [(flags | OPTIONAL, words) for flags, words in self.expected[mark:]]
            self.events = []
            self.releases = []
            self.halted_channels = set()
            self.top1_pending = []
            self.unsettled = False
            self.state = HALTED
            self.code = code
            self.halt_address = self.pc if known else None
            self.halt_where = NO_WHERE
            self.log(code, self.halt_address, NO_WHERE)
        for buffer in self.buffers:
            buffer.empty()
        self.cancel_received_batch()

    def cancel_received_batch(self):
        # a batch past its payload check is read to its end and dropped, one still before it is taken
        words = self.incoming
        if len(words) < 2 or words[1] >> 24 != fr.BATCH or not self.accepts((words[1] >> 16) & 0xFF):
            return
        received = len(words) - 2
        if received >= 4:
            self.cancel_batch = True
        elif received >= 2:
            raise TimingDependent("an abort meets a batch at its payload check")

    def transmit_timeout(self, stall_mark, nanoseconds):
        """The host stopped reading at stall_mark and the card gives up on the frames that wait."""
        if self.session is None:
            raise ModelError("transmit timeout without a session")
        if nanoseconds < 2 * self.registers[TX_TIMEOUT] * ENGINE_NS + 20000:
            raise TimingDependent("an idle of %d ns may end before the transmit timeout" % nanoseconds)
        delivered = self.expected[stall_mark:]
        words = sum(len(frame) for _, frame in delivered)
        if any(flags for flags, _ in delivered) or words != BRIDGE_BUFFER_WORDS:
            raise TimingDependent("the frames before the timeout do not fill the host buffer exactly, "
                                  "so the drain cuts one")

        # every frame from here on waits in the card and is drained, never sent
        mark = len(self.expected)
        running = self.state == RUNNING
        if running and self.unsettled:
            self.run()
            if self.state == HALTED:
                raise TimingDependent("the list halts on its own around the transmit timeout")
            for event in self.events:
                if event.kind in ("result", "top1"):
                    self.emit(event.frame)

        # the last fence cannot pass while results wait, so the list is still running
        if running:
            self.state = RUNNING
        waiting = sum(len(frame) for _, frame in self.expected[mark:])
        if waiting < TX_FIFO_WORDS + 2 * (5 + 4 * TILE_ROWS):
            raise TimingDependent("only %d words wait, which may not hold the transmit FIFO full" % waiting)
        del self.expected[mark:]
        self.abort_silently(fr.LINK_LOST)
        self.session = None
        self.tx_lost = True
        self.link_causes = CAUSE_TX_TIMEOUT
        self.lost_count += 1

    def abort_silently(self, code):
        if self.state == RUNNING:
            if any(event.kind == "halt" for event in self.events):
                raise TimingDependent("a job halt and an abort race")
            self.events = []
            self.releases = []
            self.halted_channels = set()
            self.top1_pending = []
            self.unsettled = False
            self.state = HALTED
            self.code = code
            self.halt_address = None
            self.halt_where = NO_WHERE
            self.log(code, None, NO_WHERE)
        for buffer in self.buffers:
            buffer.empty()
        self.cancel_received_batch()

    def advance(self, nanoseconds):
        """Let a running list settle during a host idle that is surely long enough."""
        if self.state != RUNNING or not self.unsettled:
            return
        trial = copy.deepcopy(self)
        trial.run()
        words = max(trial.channel_time + [trial.epoch_start])
        if nanoseconds >= LIST_SETTLE_NS + STREAM_NS_PER_WORD * words:
            self.settle()

    def reg_write(self, payload):
        if len(payload) != 2:
            return False
        address, data = payload[0] & 0xFFFF, payload[1]
        if address == SEQ_CTRL:
            if data & 2:
                self.host_abort()
            if data & 1:
                self.start()
        elif address in (LIST_BASE, LIST_LIMIT, FRAME_TIMEOUT, TX_TIMEOUT, SCRATCH, LINK_TIMEOUT):
            self.registers[address] = data & REGISTER_MASK.get(address, 0xFFFFFFFF)
        elif address == SDRAM_CTRL and data & 0xF:
            raise ModelError("SDRAM reinitialise is not modelled")
        return True

    def reg_read(self, payload):
        if len(payload) != 1:
            return False
        address = payload[0] & 0xFFFF
        value = self.register_value(address)
        if value is None:
            self.emit(fr.reg_data(self.session, address, 0), HEADER_ONLY)
        else:
            self.emit(fr.reg_data(self.session, address, value))
        return True

    def register_value(self, address):
        settled = not self.unsettled
        if address == ID:
            return DESIGN_ID
        if address == VERSION:
            return (RELEASE if self.top1_capable else FIRST_RELEASE) | GOLDEN_BIT * self.golden
        if address == REG_BUS_ID:
            return BUS_ID
        if address in (LIST_BASE, LIST_LIMIT, FRAME_TIMEOUT, TX_TIMEOUT, SCRATCH, LINK_TIMEOUT):
            return self.registers.get(address)
        if address == SEQ_STATUS:
            return self.seq_status()
        if address in WRITE_ONLY or address in (0x0002, 0x0003, 0x000D, 0x000E, 0x000F):
            return UNMAPPED
        if 0x0018 <= address < 0x0020 or 0x0024 <= address < 0x1000:
            return UNMAPPED
        if address == LINK_STATUS:
            return (int(self.tx_lost) | self.link_causes | SESSION_OPEN_BIT * (self.session is not None)
                    | self.lost_count << 16)
        if address == BUF_SEQ:
            return self.buffer_sequences()
        if not settled:
            return None
        values = {
            HALT_ADDR: self.halt_address,
            HALT_WHERE: self.halt_where,
            ERR_COUNT: self.error_count,
            ERR_CODE: self.error_code,
            ERR_ADDR: self.error_address,
            ERR_WHERE: self.error_where,
        }
        return values.get(address)

    def buffer_sequences(self):
        # an emptied buffer may keep its old fields, so only full buffers give a value
        if any(buffer.state != FULL for buffer in self.buffers):
            return None
        value = 0
        for number, buffer in enumerate(self.buffers):
            value |= (buffer.sequence | (buffer.columns // BLOCK % 256) << 8) << (16 * number)
        return value

    def seq_status(self):
        if self.unsettled:
            return None
        status = self.state | (self.code << 8)
        status |= self.buffers[0].state << 20
        status |= self.buffers[1].state << 22
        return status

    @staticmethod
    def load_fields_valid(length, payload):
        if length < 3 or payload[0] >> 2 or payload[1] >> 25:
            return False
        return payload[1] + length - 3 <= USER_LIMIT

    def load(self, payload):
        if len(payload) < 3 or not self.load_fields_valid(len(payload), payload):
            return False
        self.sdram[payload[0]].write(payload[1], payload[2:])
        return True

    def readback(self, payload):
        if len(payload) != 3 or payload[0] >> 2 or payload[1] >> 25:
            return False
        channel, address, count = payload
        if not 1 <= count <= 65532 or address + count - 1 > USER_LIMIT:
            return False
        self.emit(fr.read_data(self.session, channel, address, self.sdram[channel].read(address, count)))
        return True

    def batch(self, payload):
        if not payload or payload[0] >> 9 or (len(payload) - 1) % 33:
            return False
        columns = (len(payload) - 1) // 33 * BLOCK
        if not BLOCK <= columns <= 8192:
            return False
        sequence, number, x, scales = fr.decode_batch(payload)
        buffer = self.buffers[number]
        if buffer.releasing:
            raise TimingDependent("batch for buffer %d while its last use may still run" % number)
        if buffer.state != EMPTY:
            self.event(fr.BATCH_BUSY)
            return True
        buffer.state = FULL
        buffer.sequence = sequence
        buffer.columns = columns
        buffer.activations = x
        buffer.scales = scales
        self.emit(fr.batch_ack(self.session, payload[0]))
        return True

    # sequencer

    def start(self):
        if self.state == RUNNING:
            return
        self.state = RUNNING
        self.code = fr.NONE
        self.pc = self.registers[LIST_BASE]
        self.unsettled = True
        self.epoch_start = 0
        self.channel_time = [0] * CHANNELS
        self.top1_time = 0
        self.issue_time = 0
        for buffer in self.buffers:
            buffer.reading = {}

    def host_abort(self):
        if self.state != RUNNING:
            return
        if self.unsettled:
            raise TimingDependent("host abort while the list position is not known")
        self.halt(fr.HOST_ABORT, self.pc, fr.NO_CHANNEL, fr.NO_TILE)

    def settle(self):
        """Run the list as far as it goes, then let every queued job finish."""
        if self.state == RUNNING:
            self.run()
        if self.events or self.releases:
            self.resolve()
        self.unsettled = False

    def halt(self, code, address, channel, tile):
        self.state = HALTED
        self.code = code
        self.halt_address = address
        self.halt_where = ((tile & 0xFFFF) << 16) | channel
        self.log(code, address, self.halt_where)
        for buffer in self.buffers:
            buffer.empty()
        self.cancel_received_batch()
        self.emit(fr.error(self.session, code, address, channel, tile))

    def run(self):
        limit = self.registers[LIST_LIMIT]
        base = self.registers[LIST_BASE]
        for _ in range(STEP_LIMIT):
            address = self.pc
            if address >= limit or address >= TRAINING_BASE:
                self.descriptor_halt(fr.FETCH_OVERRUN, address)
                return
            words = [int(w) for w in self.sdram[0].read(address, fr.DESCRIPTOR_WORDS)]
            opcode = words[0] >> 24
            if opcode not in RESERVED:
                self.descriptor_halt(fr.BAD_OPCODE, address)
                return
            if any(word & mask for word, mask in zip(words, self.reserved(opcode))):
                self.descriptor_halt(fr.RESERVED_SET, address)
                return

            if opcode == fr.OP_MATVEC:
                if not self.matvec(address, words):
                    return
            elif opcode == fr.OP_FENCE:
                mask = words[0] & 0xF
                if mask == 0:
                    self.descriptor_halt(fr.BAD_RANGE, address)
                    return
                self.fence(mask)
                if self.state != RUNNING:
                    return
            elif opcode == fr.OP_ACTWAIT:
                number, sequence = (words[0] >> 4) & 1, (words[0] >> 8) & 0xFF
                buffer = self.buffers[number]
                if buffer.releasing or buffer.state != FULL:
                    return
                if buffer.sequence != sequence:
                    self.descriptor_halt(fr.BAD_ACT_REF, address)
                    return
            elif opcode == fr.OP_NOTIFY:
                self.fence(0xF)
                if self.state != RUNNING:
                    return
                self.emit(fr.notify(self.session, words[1]))
            elif opcode == fr.OP_JUMP:
                target = words[1]
                if target % 8 or not base <= target < limit:
                    self.descriptor_halt(fr.BAD_RANGE, address)
                    return
                self.pc = target
                continue
            elif opcode == fr.OP_END:
                self.fence(0xF)
                if self.state == RUNNING:
                    self.state = DONE
                return
            self.pc = address + fr.DESCRIPTOR_WORDS
        raise ModelError("list runs without end")

    def reserved(self, opcode):
        masks = list(RESERVED[opcode])
        if opcode == fr.OP_MATVEC and not self.top1_capable:
            masks[0] |= 1 << TOP1_BIT
        return masks

    def matvec(self, address, words):
        mask = words[0] & 0xF
        number = (words[0] >> 4) & 1
        last_use = (words[0] >> 5) & 1
        sequence = (words[0] >> 8) & 0xFF
        top1 = (words[0] >> TOP1_BIT) & 1
        base, rows, columns, pack_tag, result_tag = words[1:6]

        counts = [tiles_in_channel(rows, channel) for channel in range(CHANNELS)]
        expected_mask = sum(1 << channel for channel in range(CHANNELS) if counts[channel])
        in_range = (base % 2 == 0 and 1 <= rows <= 65535 and BLOCK <= columns <= 8192
                    and columns % BLOCK == 0 and mask == expected_mask)
        if in_range:
            last = base + HEADER_WORDS + max(counts) * tile_words(columns) - 1
            in_range = last < TRAINING_BASE
        if not in_range:
            self.descriptor_halt(fr.BAD_RANGE, address)
            return False

        buffer = self.buffers[number]
        if buffer.releasing or buffer.state != FULL or buffer.sequence != sequence or buffer.columns != columns:
            self.descriptor_halt(fr.BAD_ACT_REF, address)
            return False

        # a top-1 job needs a merge entry, and entries are freed in job order, so the sequencer may
        # wait here for the TOP1 frame four jobs back
        if top1 and len(self.top1_pending) >= TOP1_ENTRIES:
            freed = self.top1_pending[-TOP1_ENTRIES]
            if freed is None:
                self.resolve()
                return False
            self.issue_time = max(self.issue_time, freed)
        issue = self.issue_time

        finish = 0
        completes = True
        best = None
        for channel in range(CHANNELS):
            if not mask >> channel & 1:
                continue
            if channel in self.halted_channels:
                completes = False
                continue
            time, halted, pairs = self.queue_job(channel, address, base, rows, columns, pack_tag, result_tag,
                                                 buffer, top1, issue)
            finish = max(finish, time)
            buffer.reading[channel] = time
            if halted:
                self.halted_channels.add(channel)
                completes = False
            elif top1:
                best = top1_combine(best, pairs)
        if top1:
            if completes:
                self.top1_time = max(self.top1_time, finish)
                self.events.append(Event(self.top1_time, "top1", frame=fr.top1(self.session, result_tag, best)))
                self.top1_pending.append(self.top1_time)
            else:
                self.top1_pending.append(None)
        if last_use and completes:
            buffer.releasing = True
            self.releases.append((max(buffer.reading.values()), number, sequence))
        return True

    def queue_job(self, channel, address, base, rows, columns, pack_tag, result_tag, buffer, top1=0, issue=0):
        start = max(self.epoch_start, self.channel_time[channel], issue)
        count = tiles_in_channel(rows, channel)
        length = tile_words(columns)
        body = tile_body_words(columns)
        memory = self.sdram[channel]

        header = [int(w) for w in memory.read(base, HEADER_WORDS)]
        if header != [MAGIC, pack_tag, columns, count]:
            self.events.append(Event(start + HEADER_WORDS, "halt", channel, code=fr.PACK_HEADER,
                                     descriptor=address, tile=fr.NO_TILE))
            self.channel_time[channel] = start + HEADER_WORDS
            return start + HEADER_WORDS, True, None

        tiles = memory.read(base + HEADER_WORDS, count * length).reshape(count, length)
        indices = np.arange(channel, tiles_total(rows), CHANNELS)
        crcs = crc32c_rows(tiles[:, :body], (pack_tag ^ indices).astype(np.uint32))
        codes, scales = decode_tile_bodies(tiles[:, :body], columns)
        values = matvec_fast(codes.reshape(-1, columns), scales.reshape(-1, columns // BLOCK),
                             buffer.activations, buffer.scales)

        time = start + HEADER_WORDS
        best = None
        for position, tile in enumerate(indices.tolist()):
            time += length
            fault = None
            if int(crcs[position]) != int(tiles[position, body]):
                fault = fr.CRC_MISMATCH
            elif int(tiles[position, body + 1]) != tile:
                fault = fr.TILE_INDEX
            if fault is not None:
                self.events.append(Event(time, "halt", channel, code=fault, descriptor=address, tile=tile))
                self.channel_time[channel] = time
                return time, True, None
            real = min(TILE_ROWS, rows - TILE_ROWS * tile)
            block = values[position * TILE_ROWS:position * TILE_ROWS + real]
            if top1:
                best = top1_combine(best, top1_of_rows(block, TILE_ROWS * tile))
            else:
                self.events.append(Event(time, "result", channel,
                                         frame=fr.result(self.session, result_tag, channel, tile, block)))
        self.channel_time[channel] = time
        return time, False, best if top1 else None

    def fence(self, mask):
        if self.events or self.releases:
            self.resolve()
        if self.state == RUNNING:
            self.epoch_start = max([self.epoch_start] + self.channel_time)

    def descriptor_halt(self, code, address):
        self.resolve(descriptor=(code, address))

    def resolve(self, descriptor=None):
        """Settle the jobs queued since the last fence, with a halt if one is due."""
        halts = sorted((e for e in self.events if e.kind == "halt"), key=lambda e: e.time)
        if len(halts) > 1 and halts[1].time - halts[0].time <= self.margin(halts[0].time):
            raise TimingDependent("two job halts land too close together")

        halt_time = None
        if descriptor is not None:
            if halts and halts[0].time <= self.epoch_start + DESCRIPTOR_MARGIN:
                raise TimingDependent("a job halt and a descriptor halt race")
            halt_time = self.epoch_start
        elif halts:
            halt_time = halts[0].time

        def classify(time):
            if halt_time is None:
                return 0
            if descriptor is not None:
                return 0 if time <= self.epoch_start else OPTIONAL
            margin = self.margin(halt_time)
            if time < halt_time - margin:
                return 0
            if time > halt_time + margin:
                return None
            return OPTIONAL

        timeline = [(e.time, 0, e) for e in self.events if e.kind in ("result", "top1")]
        timeline += [(finish, 1, (number, sequence)) for finish, number, sequence in self.releases]
        for time, kind, item in sorted(timeline, key=lambda entry: (entry[0], entry[1])):
            flags = classify(time)
            if flags is None:
                continue
            if kind == 0:
                self.emit(item.frame, flags | (TOP1_ORDERED if item.kind == "top1" else CHANNEL_ORDERED))
            else:
                self.emit(fr.buffer_free(self.session, *item), flags)
                if flags == 0:
                    self.buffers[item[0]].empty()

        self.events = []
        self.releases = []
        self.halted_channels = set()
        self.top1_pending = []
        if halt_time is None:
            self.epoch_start = max([self.epoch_start] + self.channel_time)
            return
        if descriptor is not None:
            self.halt(descriptor[0], descriptor[1], fr.NO_CHANNEL, fr.NO_TILE)
        else:
            first = halts[0]
            self.halt(first.code, first.descriptor, first.channel, first.tile)

    def margin(self, time):
        return 64 + (time - self.epoch_start) // 8
