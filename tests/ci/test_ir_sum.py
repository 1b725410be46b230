import json
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases"
sys.path.insert(0, str(ROOT / "scripts"))

import bumps  # noqa: E402
import ir_sum  # noqa: E402


def add(top, capsys, slice_report=CASES / "ir_sum_slice.json"):
    code = ir_sum.main(["--slice", str(slice_report), "--top", str(top)])
    return code, capsys.readouterr().out


def edited(tmp_path, name, change):
    report = json.loads((CASES / name).read_text())
    change(report)
    path = tmp_path / name
    path.write_text(json.dumps(report))
    return path


# GOOD SUM
def test_sum_within_limit_passes(capsys):
    code, out = add(CASES / "ir_sum_top.json", capsys)
    assert code == 0, out
    assert "1.939%  13.58 mV" in out
    assert "1.690%  11.83 mV" in out
    assert out.splitlines()[-1] == "ir sum: PASS"


# SUM OVER THE LIMIT
def test_sum_over_limit_fails(capsys):
    code, out = add(CASES / "ir_sum_top_over.json", capsys)
    assert code == 1
    assert "error: VDD: the levels' drops add to 3.139%, over 3%" in out
    assert "note: VDD top drop 2.600% is over its share of 2%" in out
    assert out.splitlines()[-1] == "ir sum: FAIL"


# MISSING RAILS AND REPORTS
def test_rail_not_analysed_fails(capsys):
    code, out = add(CASES / "ir_sum_top_no_vss.json", capsys)
    assert code == 1
    assert "error: top: VSS has no measured drop" in out


def test_rail_absent_from_slice_fails(tmp_path, capsys):
    def drop_vdd(report):
        items = report["checks"]["ir"]["items"]
        report["checks"]["ir"]["items"] = [item for item in items if item["name"] != "drop/VDD"]
    code, out = add(CASES / "ir_sum_top.json", capsys, edited(tmp_path, "ir_sum_slice.json", drop_vdd))
    assert code == 1
    assert "has no drop for VDD" in out


def test_check_that_could_not_run_fails_with_its_reason(tmp_path, capsys):
    def cannot_run(report):
        report["checks"]["ir"] = {"status": "error", "items": [
            {"name": "run", "status": "error", "text": "the bench does not build"}]}
    code, out = add(edited(tmp_path, "ir_sum_top.json", cannot_run), capsys)
    assert code == 1
    assert "has no drop for VDD (ir run: the bench does not build)" in out
    assert "has no drop for VSS (ir run: the bench does not build)" in out


def test_missing_report_fails(tmp_path, capsys):
    code, out = add(tmp_path / "report.json", capsys)
    assert code == 1
    assert "error: top: cannot read" in out


def test_unreadable_report_fails(tmp_path, capsys):
    path = tmp_path / "report.json"
    path.write_text('{"checks": {"ir": ')
    code, out = add(path, capsys)
    assert code == 1
    assert "error: top: cannot read" in out


def test_report_without_ir_check_fails(tmp_path, capsys):
    path = edited(tmp_path, "ir_sum_top.json", lambda report: report["checks"].pop("ir"))
    code, out = add(path, capsys)
    assert code == 1
    assert "has no ir check" in out


def test_unparsed_drop_text_fails(tmp_path, capsys):
    def reword(report):
        report["checks"]["ir"]["items"][0]["text"] = "drop of 1.4 percent"
    code, out = add(edited(tmp_path, "ir_sum_top.json", reword), capsys)
    assert code == 1
    assert "error: top: VDD has no measured drop" in out


def test_levels_at_different_supplies_fail(tmp_path, capsys):
    def at_one_volt(report):
        report["checks"]["ir"]["items"][1]["text"] = "1.2 % (at most 2), 12 mV at u_table (300.5, 170.4)"
    code, out = add(edited(tmp_path, "ir_sum_top.json", at_one_volt), capsys)
    assert code == 1
    assert "error: VSS: the levels were analysed at different supplies" in out


def bump_run(case, capsys):
    code = bumps.main([str(CASES / case)])
    captured = capsys.readouterr()
    return code, captured.out, captured.err


# BUMP ARRAY
def test_grid_gives_points_on_own_straps(capsys):
    code, out, err = bump_run("ir_bumps_grid.def", capsys)
    assert code == 0, err
    sources = tomllib.loads(out)["sources"]
    assert "VDD 4 bumps (2 x 2), 20 feed points" in err
    assert "VSS 1 bumps (1 x 1), 9 feed points" in err
    assert {x for _, x, _ in sources["VDD"]} == {25.0, 75.0}
    assert {(layer, x) for layer, x, _ in sources["VSS"]} == {("M9", 50.0)}
    assert all(24.2 <= y <= 75.8 for _, _, y in sources["VDD"])
    assert min(y for _, _, y in sources["VSS"]) == 42.0
    assert max(y for _, _, y in sources["VSS"]) == 58.0


def test_ground_lattice_is_offset_from_power():
    die, wires = bumps.read_def(CASES / "ir_bumps_grid.def", ["VDD", "VSS"], {"M8", "M9"})
    sites = bumps.place_bumps(die, wires, "VDD", "VSS", "M9", "M8")
    power = {(x, y) for x, y, _ in sites["VDD"]}
    ground = {(x, y) for x, y, _ in sites["VSS"]}
    assert power == {(25.0, 25.0), (75.0, 25.0), (25.0, 75.0), (75.0, 75.0)}
    assert ground == {(50.0, 50.0)}


# BUMP ARRAY FAILURES
def test_bump_without_strap_fails(capsys):
    code, out, err = bump_run("ir_bumps_no_strap.def", capsys)
    assert code == 1
    assert out == ""
    assert "1 bumps have no M9 strap of their net under the pad: VSS bump at (50.000, 50.000)" in err


def test_missing_def_fails(capsys):
    code, out, err = bump_run("ir_no_such.def", capsys)
    assert code == 1
    assert out == ""


def test_def_without_special_nets_fails(tmp_path, capsys):
    path = tmp_path / "bare.def"
    path.write_text("UNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 100000 100000 ) ;\nEND DESIGN\n")
    assert bumps.main([str(path)]) == 1
    assert "no complete SPECIALNETS section" in capsys.readouterr().err
