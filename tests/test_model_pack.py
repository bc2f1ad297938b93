import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model import frames as fr
from model.pack import (MAGIC, channel_mask, crc32c, crc32c_rows, crc32c_words, decode_tile_bodies,
                        encode_tile_bodies, pack_matrix, quarter_words, random_matrix, tile_crc,
                        tiles_in_channel)


def crc32c_bitwise(data, seed=0):
    crc = ~seed & 0xFFFFFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ (0x82F63B78 if crc & 1 else 0)
    return ~crc & 0xFFFFFFFF


def test_crc32c_check_value():
    assert crc32c(b"123456789") == 0xE3069283
    assert crc32c_bitwise(b"123456789") == 0xE3069283


def test_crc32c_word_paths_agree():
    rng = np.random.default_rng(30)
    words = rng.integers(0, 1 << 32, (6, 40), dtype=np.uint32)
    seeds = rng.integers(0, 1 << 32, 6, dtype=np.uint32)
    rows = crc32c_rows(words, seeds)
    for row, seed, value in zip(words, seeds, rows):
        assert int(value) == crc32c_words(row, int(seed)) == crc32c_bitwise(row.astype("<u4").tobytes(), int(seed))


def test_tile_crc_seed_is_tag_xor_index():
    body = [0x01020304, 0xA5A5A5A5]
    assert tile_crc(body, 0x1234, 0x34) == crc32c_words(body, 0x1234 ^ 0x34)
    assert tile_crc(body, 7, 7) == crc32c_words(body, 0)
    assert tile_crc(body, 7, 7) != tile_crc(body, 7, 6)


@pytest.mark.parametrize("rows, counts, mask", [
    (1, [1, 0, 0, 0], 0x1), (16, [1, 0, 0, 0], 0x1), (17, [1, 1, 0, 0], 0x3), (48, [1, 1, 1, 0], 0x7),
    (49, [1, 1, 1, 1], 0xF), (100, [2, 2, 2, 1], 0xF), (8192, [128] * 4, 0xF),
])
def test_tile_distribution(rows, counts, mask):
    assert [tiles_in_channel(rows, channel) for channel in range(4)] == counts
    assert channel_mask(rows) == mask


def test_pack_layout_and_round_trip():
    rng = np.random.default_rng(31)
    rows, columns, tag = 100, 96, 0xCAFE0001
    codes, scales = random_matrix(rng, rows, columns, edge_scales=True)
    quarters = pack_matrix(codes, scales, tag)
    tile_length = 68 * columns // 32 + 2
    assert sorted(set(codes.reshape(-1).tolist())) == list(range(16))

    for channel, words in enumerate(quarters):
        count = tiles_in_channel(rows, channel)
        assert len(words) == quarter_words(rows, columns, channel) == 4 + count * tile_length
        assert words[:4].tolist() == [MAGIC, tag, columns, count]
        tiles = words[4:].reshape(count, tile_length)
        for position, tile in enumerate(range(channel, 7, 4)):
            body = tiles[position, :-2]
            assert int(tiles[position, -2]) == tile_crc(body, tag, tile)
            assert int(tiles[position, -1]) == tile
            got_codes, got_scales = decode_tile_bodies(body[None, :], columns)
            first = 16 * tile
            real = min(16, rows - first)
            assert np.array_equal(got_codes[0, :real], codes[first:first + real])
            assert np.array_equal(got_scales[0, :real], scales[first:first + real])
            assert not got_codes[0, real:].any()


def test_tile_word_order():
    codes = np.zeros((1, 16, 32), dtype=np.uint8)
    scales = np.zeros((1, 16, 1), dtype=np.uint8)
    codes[0, 9, 1] = 0xB
    codes[0, 2, 0] = 0x5
    scales[0, 6, 0] = 0x81
    body = encode_tile_bodies(codes, scales)[0]
    assert body[1] == 0x81 << 16
    assert body[4] == 0x5 << 8
    assert body[4 + 3] == 0xB << 4


def test_frames_round_trip():
    x = np.arange(-128, 128, dtype=np.int32).reshape(4, 64).astype(np.int8)
    scales = np.arange(8, dtype=np.uint8).reshape(4, 2) + 120
    sent = [
        fr.session(3), fr.reg_write(3, 0x1001, 0xDEAD), fr.reg_read(3, 5), fr.load(3, 2, 0x100, [1, 2, 3]),
        fr.readback(3, 1, 0x40, 9), fr.batch(3, 0x21, 1, x, scales),
        fr.session_ack(3, 0x4D585634, 0, 0x02000200), fr.reg_data(3, 5, 2), fr.read_data(3, 1, 0x40, [7]),
        fr.result(3, 0xAB, 2, 6, np.arange(8, dtype=np.uint32).reshape(2, 4)), fr.notify(3, 0x99),
        fr.error(3, fr.CRC_MISMATCH, 0x100008, 2, 6), fr.batch_ack(3, 0x121), fr.buffer_free(3, 1, 0x21),
    ]
    stream = [0x11111111, 0x22222222] + [word for frame in sent for word in frame]
    decoded = fr.decode_stream(stream)
    assert [(kind, session) for kind, session, _ in decoded] == [(frame[1] >> 24, 3) for frame in sent]
    assert [payload for _, _, payload in decoded] == [frame[2:] for frame in sent]

    sequence, buffer, got_x, got_scales = fr.decode_batch(decoded[5][2])
    assert (sequence, buffer) == (0x21, 1)
    assert np.array_equal(got_x, x) and np.array_equal(got_scales, scales)
    assert len(decoded[5][2]) == 1 + 33 * 64 // 32


def test_cut_frame_is_reported():
    with pytest.raises(fr.FrameError):
        fr.decode_stream(fr.load(1, 0, 0, [1, 2, 3])[:-1])


def test_descriptor_fields():
    words = fr.matvec(0xF, 1, 1, 0x5A, 0x1234, 100, 8192, 0xAAAA5555, 0x77)
    assert words == [0x01005A3F, 0x1234, 100, 8192, 0xAAAA5555, 0x77, 0, 0]
    assert fr.fence(0x6) == [0x02000006] + [0] * 7
    assert fr.actwait(1, 0x33) == [0x03003310] + [0] * 7
    assert fr.notify_descriptor(0xBEEF) == [0x04000000, 0xBEEF] + [0] * 6
    assert fr.jump(0x100008) == [0x05000000, 0x100008] + [0] * 6
    assert fr.end() == [0x06000000] + [0] * 7
