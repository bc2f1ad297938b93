import importlib.util
import json
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
TRELLIS_GLOBALS = Path("/usr/local/share/trellis/database/ECP5/LFE5U-85F/globals.json")

# block ram columns of the LFE5U-85F in nextpnr's chip database, the same in rows 22, 46, 70 and 82
RAM_COLUMNS = [4, 6, 8, 10, 13, 15, 17, 19, 22, 24, 26, 28, 31, 33, 35, 37, 40, 42, 44, 46, 49, 51, 53, 55,
               58, 60, 62, 64, 69, 71, 73, 75, 78, 80, 82, 84, 87, 89, 91, 93, 96, 98, 100, 102, 105, 107, 109,
               111, 114, 116, 118, 120]
RAM_SITES = {(x, y) for x in RAM_COLUMNS for y in (22, 46, 70, 82)}
QUADRANTS = {"channel0": (0, 0, 67, 46), "channel1": (0, 47, 67, 95),
             "channel2": (68, 0, 126, 46), "channel3": (68, 47, 126, 95)}


def load_floorplan():
    spec = importlib.util.spec_from_file_location("floorplan", ROOT / "flow" / "floorplan.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def all_rams(floorplan):
    """Block RAM cell names as yosys wrote them for release 2.0."""
    names = []
    for channel in floorplan.CHANNELS:
        names += [f"{channel}.stream_fifo.storage.0.{i}" for i in range(2)]
        names += [f"{channel}.bank.column_ram[{i}].storage.0.0" for i in range(32)]
        names.append(f"{channel}.bank.scale_storage.0.0")
        names += [f"{channel}.accumulator.{half}_result.0.0" for half in ("lower", "upper")]
    return names + ["host.rx_fifo.storage.0.0", "host.tx_fifo.storage.0.0"]


def in_quadrant(site, channel):
    x0, y0, x1, y1 = QUADRANTS[channel]
    return x0 <= site[0] <= x1 and y0 <= site[1] <= y1


def test_floorplan_quadrants_match_trellis():
    trellis = json.loads(TRELLIS_GLOBALS.read_text())["quadrants"]
    assert (trellis["UL"]["x1"], trellis["UL"]["y1"]) == (67, 46)
    assert (trellis["LR"]["x0"], trellis["LR"]["y0"]) == (68, 47)
    floorplan = load_floorplan()
    assert (floorplan.SPLIT_COLUMN, floorplan.SPLIT_ROW) == (trellis["UL"]["x1"], trellis["UL"]["y1"])


def test_floorplan_places_each_channel_in_its_quadrant():
    floorplan = load_floorplan()
    placement = floorplan.plan(RAM_SITES, all_rams(floorplan))
    assert len(placement) == 150 and len({site for site, _ in placement.values()}) == 150
    for channel in QUADRANTS:
        sites = [site for site, group in placement.values() if group == channel]
        assert len(sites) == 37
        assert all(in_quadrant(site, channel) for site in sites), channel
    table = {(row, side): groups for row, side, _, groups in floorplan.capacity(RAM_SITES, placement)}
    assert table[(22, "left")] == {"channel0": 28} and table[(82, "right")] == {"channel3": 24}
    assert table[(46, "left")]["channel0"] == 9 and table[(70, "right")] == {"channel3": 13}
    shared = [site for site, group in placement.values() if group == "shared"]
    assert sorted(shared) == [(64, 46), (69, 46)]


def test_floorplan_order_follows_the_bank_columns():
    floorplan = load_floorplan()
    placement = floorplan.plan(RAM_SITES, list(reversed(all_rams(floorplan))))
    first = placement["channel2.bank.column_ram[2].storage.0.0"][0]
    later = placement["channel2.bank.column_ram[10].storage.0.0"][0]
    assert first == (111, 22) and later[0] < first[0]


def test_floorplan_missing_cell():
    floorplan = load_floorplan()
    rams = all_rams(floorplan)
    rams.remove("channel2.bank.column_ram[5].storage.0.0")
    with pytest.raises(floorplan.FloorplanError, match="channel2.bank not found"):
        floorplan.plan(RAM_SITES, rams)


def test_floorplan_stray_cell():
    floorplan = load_floorplan()
    with pytest.raises(floorplan.FloorplanError, match="unit sequencer is outside the floorplan"):
        floorplan.plan(RAM_SITES, all_rams(floorplan) + ["sequencer.fetch.storage.0.0"])


def test_floorplan_ram_of_a_unit_without_ram_rule():
    floorplan = load_floorplan()
    with pytest.raises(floorplan.FloorplanError, match="unit channel1.top1 is outside the floorplan"):
        floorplan.plan(RAM_SITES, all_rams(floorplan) + ["channel1.top1.history.0.0"])


def test_floorplan_renamed_and_added_rams_follow_their_unit():
    floorplan = load_floorplan()
    rams = all_rams(floorplan)
    rams.remove("channel3.accumulator.upper_result.0.0")
    rams += ["channel3.accumulator.result_slots.0.1", "channel3.bank.column_ram[32].storage.0.0"]
    placement = floorplan.plan(RAM_SITES, rams)
    for name in rams[-2:]:
        site, group = placement[name]
        assert group == "channel3" and in_quadrant(site, "channel3")


def test_floorplan_missing_sites():
    floorplan = load_floorplan()
    sites = RAM_SITES - {(10, 46)}
    with pytest.raises(floorplan.FloorplanError, match="row 46 left has 27 block RAM sites"):
        floorplan.plan(sites, all_rams(floorplan))


def test_floorplan_double_use():
    floorplan = load_floorplan()
    floorplan.CHANNELS["channel1"] = ("left", 22, 46)
    with pytest.raises(floorplan.FloorplanError, match="used by channel0"):
        floorplan.plan(RAM_SITES, all_rams(floorplan))


def engine_cells(floorplan):
    return [f"{channel}.{unit}.state_TRELLIS_FF_Q" for channel in floorplan.CHANNELS for unit in floorplan.ENGINE_UNITS]


def test_floorplan_rules_by_hierarchy():
    floorplan = load_floorplan()
    names = engine_cells(floorplan) + [
        "channel1.rst_engine_TRELLIS_FF_Q",
        "channel1.abort_accum_TRELLIS_FF_Q",
        "channel1.decode$func$rtl/engine/mac_array.v:105$2301.$result_LUT4_Z",
        "channel1.controller.plan_TRELLIS_FF_Q",
        "channel1.bank.column_ram[3].read_LUT4_Z",
        "sequencer.state_TRELLIS_FF_Q",
        "channel_paths[1].result_stage.data_TRELLIS_FF_Q",
        "$abc$1234$auto$blifparse.cc:396:parse_blif$1235",
    ]
    rules = floorplan.check_units(names)
    assert rules["channel1.rst_engine_TRELLIS_FF_Q"] == ("quadrant", "channel1")
    assert rules["channel1.abort_accum_TRELLIS_FF_Q"] == ("quadrant", "channel1")
    assert rules["channel1.decode$func$rtl/engine/mac_array.v:105$2301.$result_LUT4_Z"] == ("quadrant", "channel1")
    assert rules["channel1.bank.column_ram[3].read_LUT4_Z"] == ("quadrant", "channel1")
    assert rules["channel1.controller.plan_TRELLIS_FF_Q"] == ("pins", "channel1")
    assert rules["sequencer.state_TRELLIS_FF_Q"] == ("free", None)
    assert rules["channel_paths[1].result_stage.data_TRELLIS_FF_Q"] == ("free", None)
    assert rules["$abc$1234$auto$blifparse.cc:396:parse_blif$1235"] == ("free", None)


def test_floorplan_cell_without_rule():
    floorplan = load_floorplan()
    with pytest.raises(floorplan.FloorplanError, match="unit channel2.dither has no floorplan rule"):
        floorplan.check_units(engine_cells(floorplan) + ["channel2.dither.seed_TRELLIS_FF_Q"])


def test_floorplan_engine_unit_missing():
    floorplan = load_floorplan()
    names = [name for name in engine_cells(floorplan) if not name.startswith("channel3.top1.")]
    with pytest.raises(floorplan.FloorplanError, match="no cell of channel3.top1 found"):
        floorplan.check_units(names)


def test_floorplan_cluster_across_channels_left_free():
    floorplan = load_floorplan()
    # yosys named the sequencer's job_valid register after channel 0's port and its next-state LUT
    # after a channel 1 net, and nextpnr packs the two into one slice
    lut = "channel1.unpack.job_space_LUT4_D_Z_LUT4_D_Z_LUT4_Z_1"
    register = "channel0.job_valid_TRELLIS_FF_Q"
    chain = ["channel2.accumulator.sum_CCU2C_S0", "channel2.accumulator.sum_CCU2C_S0_1", "sequencer.count_CCU2C_S0"]
    names = [lut, register, "channel3.top1.best_TRELLIS_FF_Q"] + chain
    rules = floorplan.check_units(engine_cells(floorplan) + names)
    links = [(register, lut), (chain[1], chain[0]), (chain[2], chain[1])]
    regions, split = floorplan.resolve_regions(rules, links)
    assert split == [sorted([lut, register])]
    assert lut not in regions and register not in regions
    assert regions["channel3.top1.best_TRELLIS_FF_Q"] == "channel3"
    assert regions[chain[0]] == regions[chain[1]] == "channel2" and chain[2] not in regions


def test_floorplan_activation_registers_beside_their_bank():
    floorplan = load_floorplan()
    assert floorplan.near_channel("act_near[105]") == "channel2"
    assert floorplan.near_channel("act_near[47]") == "channel0"
    assert floorplan.near_channel("act_near_en[3]") == "channel3"
    assert floorplan.near_channel("act_far[5]") is None
    assert floorplan.near_channel("channel1.act_near[5]") is None


# a channel holding a unit that no rule claims, and the engine units it does claim
STRAY_DESIGN = """
module unit_register (input wire clk, input wire d, output reg q);
    always @(posedge clk) q <= d;
endmodule

module lane (input wire clk, input wire d, output wire q);
    wire [5:0] stage;
    unit_register unpack (.clk(clk), .d(d), .q(stage[0]));
    unit_register bank (.clk(clk), .d(stage[0]), .q(stage[1]));
    unit_register array (.clk(clk), .d(stage[1]), .q(stage[2]));
    unit_register accumulator (.clk(clk), .d(stage[2]), .q(stage[3]));
    unit_register top1 (.clk(clk), .d(stage[3]), .q(stage[4]));
    unit_register dither (.clk(clk), .d(stage[4]), .q(q));
endmodule

module mxv_top (input wire clk, input wire [3:0] d, output wire [3:0] q);
    lane channel0 (.clk(clk), .d(d[0]), .q(q[0]));
    lane channel1 (.clk(clk), .d(d[1]), .q(q[1]));
    lane channel2 (.clk(clk), .d(d[2]), .q(q[2]));
    lane channel3 (.clk(clk), .d(d[3]), .q(q[3]));
endmodule
"""


def test_floorplan_stops_nextpnr_on_a_cell_without_rule(tmp_path):
    source = tmp_path / "stray.v"
    source.write_text(STRAY_DESIGN)
    netlist = tmp_path / "stray.json"
    subprocess.run(["yosys", "-q", "-p", f"read_verilog {source}; synth_ecp5 -top mxv_top -json {netlist}"],
                   check=True, cwd=ROOT)
    assert "channel2.dither." in "".join(json.loads(netlist.read_text())["modules"]["mxv_top"]["cells"])
    log = tmp_path / "nextpnr.log"
    result = subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA756", "--speed", "8", "--out-of-context",
                             "--json", str(netlist), "--pre-place", "flow/floorplan_regions.py", "--log", str(log)],
                            capture_output=True, text=True, cwd=ROOT, timeout=600)
    assert result.returncode != 0
    assert re.search(r"unit channel[0-3]\.dither has no floorplan rule", log.read_text() + result.stderr)


def routed_design(tmp_path, top1_column):
    cells = {}
    for channel, (x0, y0, x1, y1) in enumerate(QUADRANTS.values()):
        for unit in ("array", "accumulator", "top1", "unpack", "bank"):
            x = top1_column if unit == "top1" and channel == 2 else x0 + 2
            cells[f"channel{channel}.{unit}.state_TRELLIS_FF_Q"] = {
                "type": "TRELLIS_FF", "attributes": {"NEXTPNR_BEL": f"X{x}/Y{y0 + 2}/FF0"}}
    routed = tmp_path / "routed.json"
    routed.write_text(json.dumps({"modules": {"mxv_top": {"cells": cells}}}))
    return routed


def run_shares(routed, png, *options):
    return subprocess.run([sys.executable, str(ROOT / "tools" / "placement_png.py"), str(routed), str(png),
                           "--shares", *options], capture_output=True, text=True, cwd=ROOT)


def test_shares_meet_target(tmp_path):
    result = run_shares(routed_design(tmp_path, 70), tmp_path / "inside.png", "--target", "95")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "channel 2 top1" in result.stdout and "100.0%" in result.stdout


def test_shares_below_target(tmp_path):
    result = run_shares(routed_design(tmp_path, 40), tmp_path / "outside.png", "--target", "95")
    assert result.returncode == 1
    assert "1 units below 95% inside their quadrant: channel2.top1 0.0%" in result.stderr
