import filecmp
import os
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model import gen_cases
from model.script import read_mem

CASES = ROOT / "tests" / "cases"


def files_under(folder):
    return sorted(str(path.relative_to(folder)) for path in folder.rglob("*") if path.is_file())


def test_committed_boot_cases_are_current(tmp_path):
    gen_cases.generate_boot(list(gen_cases.BOOT_CASES), str(tmp_path))
    committed = sorted(path.parent.name for path in CASES.glob("*/stages.txt"))
    assert committed == sorted(gen_cases.BOOT_CASES)
    for name in gen_cases.BOOT_CASES:
        assert files_under(CASES / name) == files_under(tmp_path / name), name
        for entry in files_under(tmp_path / name):
            assert filecmp.cmp(CASES / name / entry, tmp_path / name / entry, shallow=False), entry


def test_program_only_clears_bits_and_wraps_in_its_page():
    flash = gen_cases.FlashImage()
    flash.program(0x4000FE, [0xA5, 0x5A, 0x3C])
    flash.program(0x4000FE, [0x0F])
    assert flash.read(0x4000FE, 2) == [0x05, 0x5A]
    assert flash.read(0x400000, 1) == [0x3C]
    assert flash.read(0x400100, 1) == [0xFF]
    flash.erase(0x40ABCD)
    assert flash.read(0x4000FE, 2) == [0xFF, 0xFF]


def test_flash_file_round_trip(tmp_path):
    flash = gen_cases.FlashImage()
    flash.program(0x800000, gen_cases.VERIFIED_RECORD)
    flash.status = 0x34
    path = tmp_path / "flash.mem"
    flash.write(path, gen_cases.record_checked())
    values = read_mem(path)
    contents = {}
    address = 0
    for value in values:
        if isinstance(value, tuple):
            address = value[1]
        else:
            contents[address] = value
            address += 1
    assert contents[0x1000000] == 0x34
    assert [contents[0x800000 + index] for index in range(4)] == [0x54, 0x4F, 0x4F, 0x42]
    assert contents[0x800010] == 0xFF


@pytest.mark.parametrize("name", sorted(gen_cases.BOOT_CASES))
def test_stages_alternate_images_as_the_device_would(name):
    lines = [line.split() for line in (CASES / name / "stages.txt").read_text().splitlines()
             if line and not line.startswith("//")]
    for (_, image, ending, *_), (_, next_image, *_) in zip(lines, lines[1:]):
        if ending == "reload" and image == "update":
            assert next_image == "golden"
    assert all(os.path.isfile(CASES / name / fields[0] / "flash_expect.mem") for fields in lines)
