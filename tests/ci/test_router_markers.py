import re
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases"
sys.path.insert(0, str(ROOT / "scripts"))

import ci_gate  # noqa: E402

# A short on M2 and a spacing fault on M3, as the detailed router writes them.
MARKERS = """violation type: Short
\tsrcs: net:g_bank[3].u_bank.net_17 net:u_xbar.grant_first[5]
\tbbox = (101.2340, 44.1000) - (101.2560, 44.1360) on Layer M2
violation type: Metal Spacing
\tsrcs: net:u_issue.credit_take
\tbbox = (12.0000, 7.2000) - (12.0180, 7.2360) on Layer M3
violation type: Short
\tsrcs: net:u_regs.read_data[3] net:u_regs.read_data[4]
\tbbox = (55.5000, 20.0000) - (55.5180, 20.0360) on Layer M2
"""


def report(tmp_path, text, name="drc.rpt"):
    path = tmp_path / name
    path.write_text(text)
    return str(path)


def pending(tmp_path, text=""):
    path = tmp_path / "pending"
    path.write_text(text)
    return str(path)


def stage(path, rows, capsys, design="mcr_slice"):
    code = ci_gate.main(["--router", design, "--pending", rows, path])
    return code, capsys.readouterr().out


# READER
def test_markers_counted_by_rule_and_layer(tmp_path):
    counts = ci_gate.read_markers(report(tmp_path, MARKERS))
    assert counts == {"Short/M2": 2, "Metal_Spacing/M3": 1}


def test_clean_report_has_no_markers(tmp_path):
    assert ci_gate.read_markers(report(tmp_path, "")) == {}


@pytest.mark.parametrize("text", [
    "violation type: Short\n\tsrcs: net:a net:b\n",
    "violation type: Short\nviolation type: Short\n\tbbox = (1.0, 1.0) - (1.1, 1.1) on Layer M2\n",
    "\tbbox = (1.0, 1.0) - (1.1, 1.1) on Layer M2\n",
])
def test_marker_without_rule_or_layer_fails(tmp_path, text):
    with pytest.raises(ci_gate.GateError):
        ci_gate.read_markers(report(tmp_path, text))


# ROUTING STAGES
def test_stage_clean_report_passes(tmp_path, capsys):
    code, out = stage(report(tmp_path, ""), pending(tmp_path), capsys)
    assert code == 0, out
    assert "0 router violations" in out


def test_stage_marker_not_pending_fails(tmp_path, capsys):
    code, out = stage(report(tmp_path, MARKERS), pending(tmp_path), capsys)
    assert code == 1
    assert "FAIL  mcr_slice" in out
    assert "no row mcr_slice:routing:rules/Short/M2" in out
    assert "no row mcr_slice:routing:rules/Metal_Spacing/M3" in out


def test_stage_marker_pending_passes(tmp_path, capsys):
    rows = pending(tmp_path, "mcr_slice:routing:rules/*  three markers by the bank macros\n")
    code, out = stage(report(tmp_path, MARKERS), rows, capsys)
    assert code == 0, out
    assert "pending as mcr_slice:routing:rules/*" in out


def test_stage_row_covers_only_its_rule(tmp_path, capsys):
    rows = pending(tmp_path, "mcr_slice:routing:rules/Short/*  shorts on M2\n")
    code, out = stage(report(tmp_path, MARKERS), rows, capsys)
    assert code == 1
    assert "FAIL  mcr_slice" in out and "rules/Metal_Spacing/M3" in out


def test_stage_row_of_other_level_covers_nothing(tmp_path, capsys):
    rows = pending(tmp_path, "mcr_top:routing:rules/*  markers at the top\n")
    code, out = stage(report(tmp_path, MARKERS), rows, capsys)
    assert code == 1


def test_stage_missing_report_fails(tmp_path, capsys):
    code, out = stage(str(tmp_path / "drc.rpt"), pending(tmp_path), capsys)
    assert code == 1
    assert "cannot read the router's markers" in out


def test_stage_unreadable_report_fails(tmp_path, capsys):
    code, out = stage(report(tmp_path, "violation type: Short\n"), pending(tmp_path), capsys)
    assert code == 1


# GATE REPORT LINES
def gate_report(tmp_path, lines):
    clean = (CASES / "ci_gate_routed_clean.txt").read_text()
    return report(tmp_path, clean.replace("router_violations 0\n", lines + "\n"), "gate.txt")


def count_lines(path, capsys):
    code = ci_gate.main(["--router", "mcr_slice", "--count", path])
    captured = capsys.readouterr()
    return code, captured.out.strip(), captured.err


def test_count_lines_of_markers_fail_the_gate(tmp_path, capsys):
    code, lines, _ = count_lines(report(tmp_path, MARKERS), capsys)
    assert code == 0
    assert lines.splitlines() == ["router_violation Short/M2 2", "router_violation Metal_Spacing/M3 1",
                                  "router_violations 3"]
    assert ci_gate.main(["--pending", pending(tmp_path), gate_report(tmp_path, lines)]) == 1
    assert re.search(r"FAIL  mcr_slice/func routing rules/Short/M2: 2 markers", capsys.readouterr().out)


def test_count_lines_of_clean_report_pass_the_gate(tmp_path, capsys):
    code, lines, _ = count_lines(report(tmp_path, ""), capsys)
    assert code == 0
    assert lines == "router_violations 0"
    assert ci_gate.main(["--pending", pending(tmp_path), gate_report(tmp_path, lines)]) == 0


def test_count_of_missing_report_fails(tmp_path, capsys):
    code, lines, err = count_lines(str(tmp_path / "drc.rpt"), capsys)
    assert code == 1
    assert lines == ""
    assert "FAIL" in err


# STAGE SCRIPTS
# Each routing stage judges the report of its last detailed route before it
# writes a database.
@pytest.mark.parametrize("script", ["flow/route.tcl", "flow/eco.tcl"])
def test_stage_judges_markers_before_writing(script):
    text = (ROOT / script).read_text()
    check = text.find("--router $::env(DESIGN) --pending $::env(PENDING) $reports/drc.rpt")
    assert check > 0
    assert check > text.rfind("detailed_route")
    assert check < text.find("write_db")
