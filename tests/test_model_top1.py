import sys
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model import card as cd
from model import cases_top1
from model import frames as fr
from model import gen_cases
from model import numerics
from model.numerics import CANONICAL_NAN, NEGATIVE_INF, POSITIVE_INF, top1_combine, top1_of_rows
from model.pack import channel_mask, pack_matrix, random_activations, random_matrix
from model.script import END_OF_RECORDS, HostScript, read_mem

CASES = ROOT / "tests" / "cases"
sys.path.insert(0, str(ROOT / "tools"))

import run_sim  # noqa: E402
SPECIAL = np.array([0x00000000, 0x80000000, POSITIVE_INF, NEGATIVE_INF, CANONICAL_NAN, 0x00000001,
                    0x80000001, 0x7F7FFFFF, 0xFF7FFFFF, 0x3F800000, 0xBF800000], dtype=np.uint32)


def numpy_top1(values):
    """numpy.argmax on float32, the reference for the order."""
    floats = np.asarray(values, dtype=np.uint32).view(np.float32)
    rows = np.argmax(floats, axis=0)
    return [(int(row), int(values[row, vector])) for vector, row in enumerate(rows)]


def random_values(rng, rows, special=0.3):
    values = rng.integers(0, 1 << 32, size=(rows, 4), dtype=np.uint64).astype(np.uint32)
    values[rng.random((rows, 4)) < 0.3] &= 0x807FFFFF
    spots = rng.random((rows, 4)) < special
    values[spots] = rng.choice(SPECIAL, size=int(spots.sum()))

    # repeats make ties, also between rows far apart
    copies = rng.integers(0, rows, size=(rows // 4, 2))
    values[copies[:, 1]] = values[copies[:, 0]]
    return values


def test_order_matches_numpy_argmax():
    rng = np.random.default_rng(1)
    for trial in range(400):
        rows = int(rng.integers(1, 200))
        values = random_values(rng, rows, special=[0.0, 0.1, 0.6, 0.95][trial % 4])
        if trial % 7 == 0:
            values[:] = rng.choice(SPECIAL[[0, 1]], size=values.shape)
        if trial % 11 == 0:
            values[:] = NEGATIVE_INF
        assert top1_of_rows(values) == numpy_top1(values), trial


def test_order_rules():
    # NaN above +inf, -0 equal to +0 and reported as it is, ties to the lower row, -inf can win
    values = np.array([[POSITIVE_INF, 0x80000000, NEGATIVE_INF, 0x3F800000],
                       [CANONICAL_NAN, 0x00000000, NEGATIVE_INF, 0x3F800000],
                       [0xFFC00000, 0x80000000, NEGATIVE_INF, 0x3F800001]], dtype=np.uint32)
    assert top1_of_rows(values) == [(1, CANONICAL_NAN), (0, 0x80000000), (0, NEGATIVE_INF), (2, 0x3F800001)]
    assert top1_of_rows(values, first_row=32)[0] == (33, CANONICAL_NAN)
    assert numerics.order_key(0x80000000) == numerics.order_key(0)
    assert numerics.order_key(0x80000001) < numerics.order_key(0) < numerics.order_key(1)


def test_result_does_not_depend_on_arrival_order():
    rng = np.random.default_rng(2)
    for trial in range(100):
        rows = int(rng.integers(1, 400))
        values = random_values(rng, rows)
        tiles = [(16 * tile, values[16 * tile:16 * tile + 16]) for tile in range(-(-rows // 16))]
        reference = numpy_top1(values)

        # each channel reduces its tiles, and the merge takes the channels as they come
        for _ in range(5):
            channels = []
            for channel in range(4):
                best = None
                own = [tiles[index] for index in range(channel, len(tiles), 4)]
                for position in rng.permutation(len(own)):
                    first, block = own[position]
                    best = top1_combine(best, top1_of_rows(block, first))
                if best is not None:
                    channels.append(best)
            merged = None
            for position in rng.permutation(len(channels)):
                merged = top1_combine(merged, channels[position])
            assert merged == reference, trial


def ties_to_higher_row(values, first_row=0):
    values = np.asarray(values, dtype=np.uint32)
    keys = numerics.order_keys(values)
    rows = keys.shape[0] - 1 - np.argmax(keys[::-1], axis=0)
    return [(first_row + int(row), int(values[row, vector])) for vector, row in enumerate(rows)]


def test_wrong_tie_rule_is_caught():
    rng = np.random.default_rng(3)
    values = random_values(rng, 64)
    assert ties_to_higher_row(values) != numpy_top1(values)

    # a model with the wrong tie rule no longer writes the committed ties case
    original = (cd.top1_of_rows, cd.top1_combine)
    try:
        cd.top1_of_rows = ties_to_higher_row
        with pytest.raises(cd.ModelError):
            gen_cases.CASES["top1_order"]()
    finally:
        cd.top1_of_rows, cd.top1_combine = original

    # the same rule in the merge across channels
    def combine_to_higher_row(best, pairs):
        if best is None:
            return list(pairs)
        keys = [(numerics.order_key(value), index) for index, value in pairs]
        olds = [(numerics.order_key(value), index) for index, value in best]
        return [pair if key >= old else previous for pair, previous, key, old in zip(pairs, best, keys, olds)]

    try:
        cd.top1_combine = combine_to_higher_row
        with pytest.raises(cd.ModelError):
            gen_cases.CASES["top1_order"]()
    finally:
        cd.top1_of_rows, cd.top1_combine = original
    gen_cases.CASES["top1_order"]()


def run_both_modes(codes, scales, x, x_scales):
    rows, columns = codes.shape
    script = HostScript()
    script.open(1)
    for channel, words in enumerate(pack_matrix(codes, scales, 0x31)):
        if len(words):
            script.load(channel, 0x400, words)
    script.batch(1, 0, x, x_scales)
    gen_cases.load_list(script, [
        fr.matvec(channel_mask(rows), 0, 0, 1, 0x400, rows, columns, 0x31, 0x100),
        fr.matvec(channel_mask(rows), 0, 1, 1, 0x400, rows, columns, 0x31, 0x200, top1=1),
        fr.notify_descriptor(1), fr.end()])
    gen_cases.start(script)
    script.end()
    scores = np.zeros((rows, 4), dtype=np.uint32)
    top1 = None
    for flags, words in script.card.expected:
        if words[1] >> 24 == fr.RESULT:
            tile = words[4]
            block = np.array(words[5:], dtype=np.uint32).reshape(-1, 4)
            scores[16 * tile:16 * tile + len(block)] = block
        elif words[1] >> 24 == fr.TOP1:
            assert flags == cd.TOP1_ORDERED and words[2] == 0x200
            top1 = [(words[3 + 2 * vector], words[4 + 2 * vector]) for vector in range(4)]
    return scores, top1


@pytest.mark.parametrize("rows", [1, 16, 17, 48, 49, 100])
def test_top1_job_equals_argmax_of_its_scores(rows):
    rng = np.random.default_rng(rows)
    codes, scales = random_matrix(rng, rows, 64, scale_low=100, scale_high=250, edge_scales=True)
    x, x_scales = random_activations(rng, 64)
    scores, top1 = run_both_modes(codes, scales, x, x_scales)
    assert top1 == numpy_top1(scores)


def test_padding_rows_never_take_part():
    rng = np.random.default_rng(5)
    codes, scales = random_matrix(rng, 32, 32)
    scales[20:] = 255
    quarters = pack_matrix(codes, scales, 0x41)
    x, x_scales = random_activations(rng, 32)
    script = HostScript()
    script.open(1)
    gen_cases.load_pack(script, quarters, 0)
    script.batch(1, 0, x, x_scales)
    gen_cases.load_list(script, [fr.matvec(0x3, 0, 1, 1, 0, 20, 32, 0x41, 7, top1=1), fr.end()])
    gen_cases.start(script)
    script.end()
    (words,) = cases_top1.top1_frames(script)
    assert all(index < 20 and value != CANONICAL_NAN for index, value in zip(words[3::2], words[4::2]))


def one_job_script(top1_capable=True, corrupt=None, tail=(fr.end(),)):
    rng = np.random.default_rng(6)
    codes, scales = random_matrix(rng, 64, 32)
    quarters = pack_matrix(codes, scales, 0x51)
    if corrupt is not None:
        quarters[corrupt][4 + 10] ^= 1
    script = HostScript()
    script.card = cd.Card(top1_capable=top1_capable)
    script.open(1)
    gen_cases.load_pack(script, quarters, 0)
    script.batch(1, 0, *random_activations(rng, 32))
    gen_cases.load_list(script, [fr.matvec(0xF, 0, 1, 1, 0, 64, 32, 0x51, 9, top1=1), fr.notify_descriptor(1)]
                        + list(tail))
    gen_cases.start(script)
    return script


def kinds(script):
    return [words[1] >> 24 for _, words in script.card.expected]


def test_first_release_halts_a_top1_job_and_versions_differ():
    script = one_job_script(top1_capable=False)
    script.end()
    errors = [words[2:] for _, words in script.card.expected if words[1] >> 24 == fr.ERROR]
    assert errors == [[fr.RESERVED_SET, gen_cases.LIST_BASE, fr.NO_CHANNEL, fr.NO_TILE]]
    assert script.card.register_value(cd.VERSION) == 0x80000001
    assert cd.Card(golden=False).register_value(cd.VERSION) == 0x00010002
    assert cd.Card().register_value(cd.VERSION) == 0x80010002


@pytest.mark.parametrize("channel", range(4))
def test_halt_in_any_channel_drops_the_top1_frame(channel):
    script = one_job_script(corrupt=channel)
    script.end()
    assert fr.TOP1 not in kinds(script) and kinds(script)[-1] == fr.ERROR


def test_session_abort_leaves_top1_optional():
    script = one_job_script(tail=(fr.actwait(1, 9), fr.end()))
    script.open(2)
    script.end()
    (flags,) = [flags for flags, words in script.card.expected if words[1] >> 24 == fr.TOP1]
    assert flags == cd.TOP1_ORDERED | cd.OPTIONAL


def test_fifth_top1_job_waits_for_the_first_frame():
    rng = np.random.default_rng(7)
    script = HostScript()
    script.open(1)
    _, _, quarters = gen_cases.matrix(rng, 16, 512, 0x61)
    gen_cases.load_pack(script, quarters, 0)
    script.batch(1, 0, *random_activations(rng, 512))
    jobs = [cases_top1.top1_matvec(16, 512, 0, 1, 0, 0x61, index) for index in range(6)]
    gen_cases.load_list(script, jobs + [fr.actwait(1, 9), fr.end()])
    gen_cases.start(script)
    script.card.run()
    times = [event.time for event in script.card.events if event.kind == "top1"]
    assert times == sorted(times) and len(times) == 6
    assert script.card.issue_time == times[1]


def parse_expect(path):
    values = read_mem(path)
    records = []
    position = 0
    while values[position] != END_OF_RECORDS:
        length = values[position + 2] & 0xFFFF
        records.append((values[position], values[position + 1:position + 3 + length]))
        position += 3 + length
    return records


def test_committed_rows_case_agrees_with_numpy_on_its_own_scores():
    records = parse_expect(CASES / "top1_rows" / "expect.mem")
    scores = np.zeros((64, 4), dtype=np.uint32)
    top1 = {}
    for _, words in records:
        if words[1] >> 24 == fr.RESULT:
            block = np.array(words[5:], dtype=np.uint32).reshape(-1, 4)
            scores[16 * words[4]:16 * words[4] + len(block)] = block
        elif words[1] >> 24 == fr.TOP1:
            top1[words[2] - 0x7200] = [(words[3 + 2 * vector], words[4 + 2 * vector]) for vector in range(4)]
    assert len(top1) == 25
    for rows, pairs in top1.items():
        assert pairs == numpy_top1(scores[:rows]), rows


def test_top1_frames_keep_job_order():
    for name in ("top1_entries", "top1_mixed", "top1_crc_halt"):
        tags = [words[2] for _, words in parse_expect(CASES / name / "expect.mem") if words[1] >> 24 == fr.TOP1]
        for first, second in zip(tags, tags[1:]):
            assert first < second, name


def test_full_length_cases_are_known_to_the_runner():
    assert set(run_sim.TOP1_FULL) == set(cases_top1.FULL_CASES)
    assert all("+rate_min=70" in run_sim.TOP1_FULL[name] for name in ("full_top1_8192", "full_top1_vocab"))


def test_full_length_builder_at_a_small_size():
    script = cases_top1.full_top1(100, 64, [(5, 0, 140), (70, 0, 140), (99, 1, 140), (100, 2, 255)], 3)
    (words,) = cases_top1.top1_frames(script)
    assert words[3] == 5 and words[5] == 99 and all(index < 100 for index in words[3::2])
    counters = [words for _, words in script.card.expected
                if words[1] >> 24 == fr.REG_DATA and words[2] in (0x1106, 0x1116, 0x1126, 0x1136)]
    assert len(counters) == 4 and all(words[3] == 0 for words in counters)
