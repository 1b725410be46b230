import copy
import json
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases"
sys.path.insert(0, str(ROOT / "scripts"))

import check_floorplan  # noqa: E402


def facts(level):
    return json.loads((CASES / f"floorplan_{level}.json").read_text())


def run(tmp_path, level, data, capsys):
    path = tmp_path / f"{level}.json"
    path.write_text(json.dumps(data))
    code = check_floorplan.main([f"--{level}", str(path)])
    return code, capsys.readouterr().out


def find(items, name):
    return next(item for item in items if item["name"] == name)


# CLEAN CASES
def test_clean_cases_pass(capsys):
    code = check_floorplan.main(["--slice", str(CASES / "floorplan_slice.json"),
                                 "--top", str(CASES / "floorplan_top.json")])
    out = capsys.readouterr().out
    assert code == 0, out
    assert "FAIL" not in out


# DOCTORED SLICE
def rotate_bank(data):
    data["macros"][3]["orientation"] = "MX"


def lower_bank(data):
    data["macros"][5]["box"][1] -= 0.27
    data["macros"][5]["box"][3] -= 0.27


def egress_pin_south(data):
    port = find(data["ports"], "egr_desc[69]")
    port["boxes"] = [[80.0, 0.0, 80.02, 0.1]]


def egress_pin_over_other_bank(data):
    port = find(data["ports"], "egr_req_valid[2]")
    port["boxes"] = [[10.0, 59.9, 10.02, 60.0]]


def banks_swapped(data):
    first, second = data["macros"][1], data["macros"][2]
    first["box"], second["box"] = second["box"], first["box"]


def band_pin_north(data):
    find(data["ports"], "job_valid")["boxes"] = [[169.0, 59.9, 169.02, 60.0]]


def unknown_port(data):
    data["ports"].append({"name": "debug_out", "direction": "OUTPUT", "boxes": [[100.0, 0.0, 100.02, 0.1]], "layers": ["M5"]})


def cell_in_halo(data):
    data["macros"][0]["clearance"] = 1.5


def utilization_low(data):
    data["cells"]["area"] *= 0.9


def target_changed(data):
    data["settings"]["target_utilization"] = "0.58"


def chain_broken(data):
    data["chains"][4] = {"chain": 4, "steps": [], "error": "net _0412_ has 0 scan loads after 310 flops"}


def chain_to_wrong_port(data):
    data["chains"][2]["steps"][1]["port"] = "scan_out[3]"


def flop_off_chain(data):
    data["chained_flops"] -= 1


def seven_chains(data):
    data["chains"].pop()


def plain_flop(data):
    data["cells"]["plain_flops"] = 1


def enable_off(data):
    data["scan_enable_off_count"] = 1
    data["scan_enable_off"] = ["u_regs.count_q[3]"]


def routing_missing(data):
    for name in ("signal_layers", "min_routing_layer", "max_routing_layer"):
        data["settings"].pop(name, None)


def routing_too_high(data):
    data["settings"]["signal_layers"] = "M1-M7"


def pin_layer_too_high(data):
    data["ports"][0]["layers"] = ["M7"]


def macros_missing(data):
    del data["macros"]


def slvt_over_share(data):
    cells = data["cells"]
    cells["slvt"] = int(0.33 * cells["standard"])


def slvt_count_missing(data):
    del data["cells"]["slvt"]


@pytest.mark.parametrize("doctor, rule", [
    (rotate_bank, "queue bank row"),
    (lower_bank, "queue bank row"),
    (egress_pin_south, "pin sides"),
    (egress_pin_over_other_bank, "egress pins over banks"),
    (banks_swapped, "egress pins over banks"),
    (band_pin_north, "pin sides"),
    (unknown_port, "pin sides"),
    (cell_in_halo, "halos"),
    (utilization_low, "utilization"),
    (target_changed, "utilization"),
    (chain_broken, "scan chains"),
    (chain_to_wrong_port, "scan chains"),
    (flop_off_chain, "scan chains"),
    (seven_chains, "scan chains"),
    (plain_flop, "scan chains"),
    (enable_off, "scan chains"),
    (routing_missing, "routing layers"),
    (routing_too_high, "routing layers"),
    (pin_layer_too_high, "routing layers"),
    (macros_missing, "queue bank row"),
    (slvt_over_share, "SLVT share"),
    (slvt_count_missing, "SLVT share"),
])
def test_doctored_slice_fails(tmp_path, capsys, doctor, rule):
    data = copy.deepcopy(facts("slice"))
    doctor(data)
    code, out = run(tmp_path, "slice", data, capsys)
    assert code == 1, out
    assert f"FAIL  slice {rule}:" in out


# DOCTORED TOP
def slice_not_mirrored(data):
    find(data["macros"], "u_slice2")["orientation"] = "R0"


def slices_swapped(data):
    first = find(data["macros"], "u_slice0")
    second = find(data["macros"], "u_slice1")
    first["box"], second["box"] = second["box"], first["box"]


def table_pair_unmirrored(data):
    find(data["macros"], "u_table.u_group1.u_bank2.u_ram")["orientation"] = "R0"


def table_pins_away_from_channel(data):
    macro = find(data["macros"], "u_table.u_group2.u_bank1.u_ram")
    macro["pins"][0] = macro["box"][2] - 0.024
    macro["pins"][2] = macro["box"][2]


def wide_slice_channel(data):
    for name in ("u_slice1", "u_slice3"):
        box = find(data["macros"], name)["box"]
        box[0] += 2.0


def deep_strip(data):
    box = find(data["macros"], "u_slice0")["box"]
    box[1] -= 5.0
    box[3] -= 5.0


def die_not_two_to_one(data):
    data["die"][3] = 360.0


def count_pin_west(data):
    find(data["ports"], "cnt_valid")["boxes"] = [[0.0, 190.0, 0.1, 190.02]]


def egress_over_wrong_slice(data):
    find(data["ports"], "egr1_desc[0]")["boxes"] = [[100.0, 339.9, 100.02, 340.0]]


def scan_pin_east(data):
    find(data["ports"], "scan_in[0]")["boxes"] = [[679.9, 149.0, 680.0, 149.02]]


def chain_skips_slice(data):
    del data["chains"][6]["steps"][3]


def chain_slices_out_of_order(data):
    steps = data["chains"][1]["steps"]
    steps[1], steps[2] = steps[2], steps[1]


def chain_crosses_to_other_chain(data):
    data["chains"][5]["steps"][2]["pin"] = "scan_in[6]"


def table_macro_missing(data):
    data["macros"].pop()


def slice_cell_in_halo(data):
    find(data["macros"], "u_slice3")["clearance"] = 0.5


@pytest.mark.parametrize("doctor, rule", [
    (slice_not_mirrored, "slice places"),
    (slices_swapped, "slice places"),
    (table_pair_unmirrored, "table pairs"),
    (table_pins_away_from_channel, "table pairs"),
    (wide_slice_channel, "channels and strips"),
    (deep_strip, "channels and strips"),
    (die_not_two_to_one, "die"),
    (count_pin_west, "pin sides"),
    (egress_over_wrong_slice, "pin sides"),
    (scan_pin_east, "pin sides"),
    (chain_skips_slice, "scan chains"),
    (chain_slices_out_of_order, "scan chains"),
    (chain_crosses_to_other_chain, "scan chains"),
    (table_macro_missing, "table pairs"),
    (routing_missing, "routing layers"),
    (slice_cell_in_halo, "halos"),
    (slvt_over_share, "SLVT share"),
])
def test_doctored_top_fails(tmp_path, capsys, doctor, rule):
    data = copy.deepcopy(facts("top"))
    doctor(data)
    code, out = run(tmp_path, "top", data, capsys)
    assert code == 1, out
    assert f"FAIL  top {rule}:" in out


# ROUTED LEVELS
@pytest.mark.parametrize("level", ["slice", "top"])
def test_routed_share_passes_and_fails(tmp_path, capsys, level):
    data = copy.deepcopy(facts(level))
    path = tmp_path / f"{level}_routed.json"
    path.write_text(json.dumps(data))
    assert check_floorplan.main([f"--{level}-routed", str(path)]) == 0
    slvt_over_share(data)
    path.write_text(json.dumps(data))
    assert check_floorplan.main([f"--{level}-routed", str(path)]) == 1
    assert f"FAIL  {level} routed SLVT share:" in capsys.readouterr().out


# UNREADABLE FACTS
def test_missing_fact_file_fails(tmp_path, capsys):
    assert check_floorplan.main(["--slice", str(tmp_path / "absent.json")]) == 1


def test_broken_fact_file_fails(tmp_path, capsys):
    path = tmp_path / "slice.json"
    path.write_text((CASES / "floorplan_slice.json").read_text()[:-40])
    assert check_floorplan.main(["--slice", str(path)]) == 1
