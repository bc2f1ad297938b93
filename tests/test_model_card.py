import filecmp
import os
import shutil
import sys
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model import card as cd
from model import frames as fr
from model import gen_cases
from model.numerics import CANONICAL_NAN, block_value, e2m1_half
from model.pack import channel_mask, pack_matrix, random_activations, random_matrix
from model.script import END_OF_RECORDS, OP_END, OP_WAIT_FRAMES, HostScript, read_mem

CASES = ROOT / "tests" / "cases"
CASE_LIMIT = 200 * 1024


def direct_matvec(codes, scales, x, x_scales):
    """Straight numpy, float64 scaling then float32 accumulation in block order."""
    magnitude = np.array([0, 1, 2, 3, 4, 6, 8, 12])[codes & 7]
    half = np.where(codes & 8, -magnitude, magnitude)
    rows, columns = codes.shape
    blocks = columns // 32
    sums = np.einsum("nbj,vbj->nbv", half.reshape(rows, blocks, 32).astype(np.int64),
                     x.reshape(4, blocks, 32).astype(np.int64))
    acc = np.zeros((rows, 4), dtype=np.float32)
    with np.errstate(all="ignore"):
        for b in range(blocks):
            exponent = scales[:, b, None].astype(np.float64) + x_scales[None, :, b] - 255
            value = (sums[:, b, :] * np.exp2(exponent)).astype(np.float32)
            value[(scales[:, b, None] == 255) | (x_scales[None, :, b] == 255)] = np.nan
            acc = acc + value
    bits = acc.view(np.uint32).copy()
    bits[np.isnan(acc)] = CANONICAL_NAN
    return bits


def run_matvec(codes, scales, x, x_scales, tag=0x77, result_tag=0x55):
    rows, columns = codes.shape
    script = HostScript()
    script.open(1)
    for channel, words in enumerate(pack_matrix(codes, scales, tag)):
        if len(words):
            script.load(channel, 0x400, words)
    script.batch(1, 0, x, x_scales)
    gen_cases.load_list(script, [fr.matvec(channel_mask(rows), 0, 1, 1, 0x400, rows, columns, tag, result_tag),
                                 fr.notify_descriptor(1), fr.end()])
    gen_cases.start(script)
    script.end()
    return script


def results_of(expected, rows):
    y = np.full((rows, 4), 0xDDDDDDDD, dtype=np.uint32)
    for _, words in expected:
        if words[1] >> 24 == fr.RESULT:
            tile = words[4]
            values = np.array(words[5:], dtype=np.uint32).reshape(-1, 4)
            y[16 * tile:16 * tile + len(values)] = values
    return y


def test_card_results_match_direct_numpy():
    rng = np.random.default_rng(40)
    codes, scales = random_matrix(rng, 100, 96, scale_low=90, scale_high=160, edge_scales=True)
    x, x_scales = random_activations(rng, 96, scale_low=90, scale_high=160)
    script = run_matvec(codes, scales, x, x_scales)
    assert np.array_equal(results_of(script.card.expected, 100), direct_matvec(codes, scales, x, x_scales))

    kinds = [words[1] >> 24 for _, words in script.card.expected]
    assert kinds == [fr.SESSION_ACK, fr.BATCH_ACK] + [fr.RESULT] * 7 + [fr.BUFFER_FREE, fr.NOTIFY]
    lengths = [len(words) - 2 for _, words in script.card.expected if words[1] >> 24 == fr.RESULT]
    assert lengths == [3 + 64] * 6 + [3 + 16]


def test_corrupt_tile_halts_with_crc_mismatch():
    rng = np.random.default_rng(41)
    codes, scales = random_matrix(rng, 16, 64)
    x, x_scales = random_activations(rng, 64)
    script = HostScript()
    script.open(1)
    words = pack_matrix(codes, scales, 0x99)[0]
    words[4 + 10] ^= 1 << 20
    script.load(0, 0, words)
    script.batch(1, 0, x, x_scales)
    gen_cases.load_list(script, [fr.matvec(1, 0, 1, 1, 0, 16, 64, 0x99, 1), fr.end()])
    gen_cases.start(script)
    script.end()
    errors = [words[2:] for _, words in script.card.expected if words[1] >> 24 == fr.ERROR]
    assert errors == [[fr.CRC_MISMATCH, gen_cases.LIST_BASE, 0, 0]]
    assert script.card.seq_status() == cd.HALTED | fr.CRC_MISMATCH << 8


def single_tile_script(rng, descriptors, batches=((1, 0),)):
    codes, scales = random_matrix(rng, 16, 32)
    x, x_scales = random_activations(rng, 32)
    script = HostScript()
    script.open(1)
    script.load(0, 0, pack_matrix(codes, scales, 1)[0])
    for sequence, buffer in batches:
        script.batch(sequence, buffer, x, x_scales)
    gen_cases.load_list(script, descriptors)
    gen_cases.start(script)
    return script, x, x_scales


def test_batch_for_buffer_in_use_is_refused():
    rng = np.random.default_rng(42)
    script, x, x_scales = single_tile_script(
        rng, [fr.matvec(1, 0, 1, 1, 0, 16, 32, 1, 1), fr.actwait(1, 2), fr.actwait(0, 3)])
    script.card.run()
    with pytest.raises(cd.TimingDependent):
        script.batch(2, 0, x, x_scales)

    # ACTWAIT on the buffer still in use waits instead of halting
    script.batch(2, 1, x, x_scales)
    script.card.run()
    assert script.card.state == cd.RUNNING and script.card.pc == gen_cases.LIST_BASE + 16
    script.end()
    kinds = [words[1] >> 24 for _, words in script.card.expected]
    assert kinds[-2:] == [fr.RESULT, fr.BUFFER_FREE] and fr.ERROR not in kinds
    assert script.card.state == cd.RUNNING


def test_matvec_on_buffer_in_use_halts():
    rng = np.random.default_rng(43)
    script, _, _ = single_tile_script(
        rng, [fr.matvec(1, 0, 1, 1, 0, 16, 32, 1, 1), fr.matvec(1, 0, 1, 1, 0, 16, 32, 1, 2), fr.end()])
    script.end()
    errors = [words[2:] for _, words in script.card.expected if words[1] >> 24 == fr.ERROR]
    assert errors == [[fr.BAD_ACT_REF, gen_cases.LIST_BASE + 8, fr.NO_CHANNEL, fr.NO_TILE]]


def test_receive_gap_near_the_timeout_is_refused():
    script = HostScript()
    script.open(1)
    script.send(fr.reg_write(1, cd.SCRATCH, 5)[:3])
    timeout_cycles = cd.RESET_VALUES[cd.FRAME_TIMEOUT] * 100 // 9 // 10
    script.idle(timeout_cycles // 3)
    with pytest.raises(cd.TimingDependent):
        script.idle(timeout_cycles)


def test_cut_load_writes_only_received_words():
    script = HostScript()
    script.open(1)
    script.load(2, 0x100, np.arange(32, dtype=np.uint32))
    script.send(fr.load(1, 2, 0x108, np.full(16, 0xAAAA5555, dtype=np.uint32))[:4 + 5])
    script.idle(200000)
    words = script.card.sdram[2].read(0x100, 32)
    assert words[8:13].tolist() == [0xAAAA5555] * 5
    assert words[13:].tolist() == list(range(13, 32)) and words[:8].tolist() == list(range(8))
    errors = [words[2] for _, words in script.card.expected if words[1] >> 24 == fr.ERROR]
    assert errors == [fr.FRAME_CUT]


def test_frames_without_a_session_leave_nothing():
    script = HostScript()
    script.send(fr.frame(fr.SESSION, 1, [7]))
    script.send(fr.frame(0x09, 1, []))
    script.send(fr.reg_write(1, cd.SCRATCH, 3)[:3])
    script.idle(200000)
    assert script.card.expected == [] and script.card.error_count == 0


def test_halt_cancels_a_batch_being_received():
    rng = np.random.default_rng(44)
    codes, scales = random_matrix(rng, 16, 32)
    words = pack_matrix(codes, scales, 1)[0]
    words[4 + 3] ^= 1
    x, x_scales = random_activations(rng, 32)
    script = HostScript()
    script.open(1)
    script.load(0, 0, words)
    script.batch(1, 0, x, x_scales)
    gen_cases.load_list(script, [fr.matvec(1, 0, 1, 1, 0, 16, 32, 1, 1), fr.end()])
    gen_cases.start(script)
    script.send_with_gap(fr.batch(1, 2, 1, x, x_scales), 10, 3000)
    script.end()
    kinds = [words[1] >> 24 for _, words in script.card.expected]
    assert kinds == [fr.SESSION_ACK, fr.BATCH_ACK, fr.ERROR]

    # a gap too short for the list to settle leaves the batch to be taken
    script = HostScript()
    script.open(1)
    script.load(0, 0, words)
    script.batch(1, 0, x, x_scales)
    gen_cases.load_list(script, [fr.matvec(1, 0, 1, 1, 0, 16, 32, 1, 1), fr.end()])
    gen_cases.start(script)
    script.send_with_gap(fr.batch(1, 2, 1, x, x_scales), 10, 100)
    script.end()
    kinds = [words[1] >> 24 for _, words in script.card.expected]
    assert kinds == [fr.SESSION_ACK, fr.BATCH_ACK, fr.BATCH_ACK, fr.ERROR]


def test_transmit_timeout_needs_a_full_host_buffer():
    for count, refused in ((cd.BRIDGE_BUFFER_WORDS - 4, False), (cd.BRIDGE_BUFFER_WORDS - 5, True)):
        rng = np.random.default_rng(45)
        _, _, quarters = gen_cases.matrix(rng, 256, 128, 5)
        script = HostScript()
        script.open(1)
        script.reg_write(cd.TX_TIMEOUT, 2048)
        gen_cases.load_pack(script, quarters, 0)
        script.batch(1, 0, *random_activations(rng, 128))
        gen_cases.load_list(script, [gen_cases.matvec(256, 128, 0, 1, 0, 5, 9), fr.end()])
        script.wait()
        script.host_stall(15000)
        script.readback(0, 0, count)
        gen_cases.start(script)
        if refused:
            with pytest.raises(cd.TimingDependent):
                script.transmit_timeout(12000)
        else:
            script.transmit_timeout(12000)
            assert script.card.session is None and script.card.code == fr.LINK_LOST


def check_timed_out_list(records):
    tags = [words[2] for _, words in records if words[1] >> 24 == fr.RESULT]
    assert tags and set(tags) == {0x1402}
    acks = [words[3] for _, words in records if words[1] >> 24 == fr.SESSION_ACK]
    assert acks == [0, cd.HALTED | fr.LINK_LOST << 8]


def check_session_abort(records):
    first = [flags for flags, words in records if words[1] >> 24 == fr.RESULT and words[2] < 0x1B10]
    assert first and all(flags & cd.OPTIONAL for flags in first)
    acks = [words[3] for _, words in records if words[1] >> 24 == fr.SESSION_ACK]
    assert acks == [0, cd.HALTED | fr.SESSION_ABORT << 8]


def test_timed_out_list_sends_nothing():
    records = parse_expect(CASES / "tx_timeout_session" / "expect.mem")
    check_timed_out_list(records)
    second = next(index for index, (_, words) in enumerate(records) if words[1] >> 24 == fr.RESULT)
    flags, words = records[second]
    records.insert(0, (flags, words[:2] + [0x1401] + words[3:]))
    with pytest.raises(AssertionError):
        check_timed_out_list(records)


def test_results_before_a_session_abort_are_optional():
    records = parse_expect(CASES / "session_during_list" / "expect.mem")
    check_session_abort(records)
    first = next(index for index, (_, words) in enumerate(records) if words[1] >> 24 == fr.RESULT)
    records[first] = (records[first][0] & ~cd.OPTIONAL, records[first][1])
    with pytest.raises(AssertionError):
        check_session_abort(records)


def case_files(folder):
    return sorted(entry for entry in os.listdir(folder) if entry.endswith(".mem") or entry == "case.txt")


def differing_files(reference, candidate):
    names = case_files(reference)
    if names != case_files(candidate):
        return ["file list"]
    return [name for name in names if not filecmp.cmp(reference / name, candidate / name, shallow=False)]


def test_committed_cases_are_current(tmp_path):
    names = [name for name in gen_cases.CASES if name not in gen_cases.RUN_GENERATED]
    gen_cases.generate(names, str(tmp_path))
    committed = sorted(path.name for path in CASES.iterdir() if (path / "host.mem").is_file())
    assert committed == sorted(names)
    for name in names:
        assert differing_files(CASES / name, tmp_path / name) == [], name


def test_stale_case_is_noticed(tmp_path):
    copy = tmp_path / "smoke"
    shutil.copytree(CASES / "smoke", copy)
    lines = (copy / "expect.mem").read_text().splitlines()
    index = next(i for i, line in enumerate(lines) if line == "%08x" % fr.SYNC) + 3
    lines[index] = "%08x" % (int(lines[index], 16) ^ 1)
    (copy / "expect.mem").write_text("\n".join(lines) + "\n")
    assert differing_files(CASES / "smoke", copy) == ["expect.mem"]


def parse_expect(path):
    values = read_mem(path)
    records = []
    position = 0
    while values[position] != END_OF_RECORDS:
        flags = values[position]
        assert flags & ~511 == 0
        assert values[position + 1] == fr.SYNC
        length = values[position + 2] & 0xFFFF
        records.append((flags, values[position + 1:position + 3 + length]))
        position += 3 + length
    assert position == len(values) - 1
    return records


@pytest.mark.parametrize("name", sorted(set(gen_cases.CASES) - set(gen_cases.RUN_GENERATED)))
def test_case_files_are_well_formed(name):
    folder = CASES / name
    size = sum(path.stat().st_size for path in folder.iterdir())
    assert size < CASE_LIMIT

    ops = read_mem(folder / "host.mem")
    assert all(isinstance(op, int) and op < 1 << 36 for op in ops)
    assert ops[-1] >> 32 == OP_END and all(op >> 32 != OP_END for op in ops[:-1])

    records = parse_expect(folder / "expect.mem")
    mandatory = 0
    for op in ops:
        if op >> 32 == OP_WAIT_FRAMES:
            assert op & 0xFFFFFFFF > mandatory
            mandatory = op & 0xFFFFFFFF
            assert all(flags & cd.OPTIONAL == 0 for flags, _ in records[:mandatory])
    for flags, words in records:
        if flags & cd.CHANNEL_ORDERED:
            assert words[1] >> 24 == fr.RESULT
        assert bool(flags & cd.TOP1_ORDERED) == (words[1] >> 24 == fr.TOP1)
        if flags & cd.ANSWER_FREE:
            assert words[1] >> 24 in (fr.REG_DATA, fr.READ_DATA, fr.BATCH_ACK)
        if flags & cd.HALT_ALTERNATIVE:
            assert flags & cd.OPTIONAL and words[1] >> 24 == fr.ERROR
    assert not records or not records[0][0] & (cd.AFTER_MATCH | cd.AFTER_PASS)

    sent = [op & 0xFFFFFFFF for op in ops if op >> 32 == 0]
    for kind, _, _ in fr.decode_stream(sent):
        assert kind in fr.FRAME_NAMES or name in UNKNOWN_TYPES


# cases that send frames of unknown type on purpose
UNKNOWN_TYPES = ("discard", "bad_frame_burst", "bad_frame_burst_stalled")


HALT_CODES = {
    "crc_restart": fr.CRC_MISMATCH, "pack_tag_mismatch": fr.PACK_HEADER, "bad_opcode": fr.BAD_OPCODE,
    "reserved_set": fr.RESERVED_SET, "bad_range": fr.BAD_RANGE, "fetch_overrun": fr.FETCH_OVERRUN,
    "bad_act_ref": fr.BAD_ACT_REF, "jump_loop": fr.HOST_ABORT, "halt_during_batch": fr.CRC_MISMATCH,
    "frame_cut_restart": fr.FRAME_CUT, "restart_mid_batch": fr.FRAME_CUT, "batch_busy": fr.BATCH_BUSY,
}


@pytest.mark.parametrize("name, code", sorted(HALT_CODES.items()))
def test_fault_cases_halt_with_their_code(name, code):
    records = parse_expect(CASES / name / "expect.mem")
    errors = [words[2] for _, words in records if words[1] >> 24 == fr.ERROR]
    assert errors == [code]


def test_edge_case_reaches_every_numeric_corner():
    rng = np.random.default_rng(17)
    codes, scales = gen_cases.edge_matrix(rng)
    x, x_scales = gen_cases.edge_activations(rng)
    half = np.vectorize(e2m1_half)(codes)
    sums = np.einsum("nbj,vbj->nbv", half.reshape(64, 4, 32), x.astype(np.int64).reshape(4, 4, 32))
    values = {block_value(int(sums[n, b, v]), int(scales[n, b]), int(x_scales[v, b]))
              for n in range(64) for b in range(4) for v in range(4)}
    exponents = {(value >> 23) & 0xFF for value in values}
    assert CANONICAL_NAN in values and 0x7F800000 in values and 0xFF800000 in values
    assert 0x80000000 in values and 0 in values
    assert any((value >> 23) & 0xFF == 0 and value & 0x7FFFFF for value in values)
    assert {0xFE, 0x01} <= exponents
    assert np.abs(sums).max() == 49152

    # scale 5 against 100 puts the block value at S * 2^-150, a tie whenever S is odd
    assert (scales[24:28] == 5).all() and (x_scales[0] == 100).all()
    assert (sums[24:28, :, 0] % 2 == 1).any()

    y = direct_matvec(codes, scales, x, x_scales)
    outputs = set(y.reshape(-1).tolist())
    assert {CANONICAL_NAN, 0x7F800000, 0xFF800000, 0} <= outputs
    assert any((value >> 23) & 0xFF == 0 and value & 0x7FFFFF for value in outputs)

    # two finite blocks whose sum overflows
    assert y[16, 2] == 0xFF800000 and all((sums[16, b, 2] * 2.0 ** (240 + 127 - 255)) < 3.4e38 for b in (2, 3))
