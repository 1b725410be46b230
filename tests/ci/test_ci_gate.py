import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases"
sys.path.insert(0, str(ROOT / "scripts"))

import ci_gate  # noqa: E402


@pytest.fixture
def no_pending(tmp_path):
    return str(tmp_path / "pending")


def write_pending(tmp_path, text):
    path = tmp_path / "pending"
    path.write_text(text)
    return str(path)


def run(reports, pending, capsys):
    code = ci_gate.main(["--pending", pending] + [str(CASES / name) for name in reports])
    return code, capsys.readouterr().out


# CLEAN
def test_clean_report_passes(no_pending, capsys):
    code, out = run(["ci_gate_clean.txt"], no_pending, capsys)
    assert code == 0, out
    assert "6 passed, 0 failed" in out


# FAILURES
def test_negative_slack_not_pending_fails(no_pending, capsys):
    code, out = run(["ci_gate_negative_slack.txt"], no_pending, capsys)
    assert code == 1
    assert "FAIL  mcr_top/func slack setup/func/SS" in out
    assert "no row mcr_top:slack:setup/func/SS" in out


def test_negative_slack_pending_for_other_level_fails(tmp_path, capsys):
    pending = write_pending(tmp_path, "mcr_slice:slack:setup/func/SS  peel loop\n")
    code, out = run(["ci_gate_negative_slack.txt"], pending, capsys)
    assert code == 1


def test_negative_slack_early_row_covers_nothing(tmp_path, capsys):
    pending = write_pending(tmp_path, "early/mcr_top:slack:setup/func/SS  band run\n")
    code, out = run(["ci_gate_negative_slack.txt"], pending, capsys)
    assert code == 1


def test_unconstrained_endpoint_fails(no_pending, capsys):
    code, out = run(["ci_gate_unconstrained.txt"], no_pending, capsys)
    assert code == 1
    assert "FAIL  mcr_slice/func unconstrained" in out


def test_one_bad_report_fails_the_set(no_pending, capsys):
    code, out = run(["ci_gate_clean.txt", "ci_gate_unconstrained.txt"], no_pending, capsys)
    assert code == 1


@pytest.mark.parametrize("line, replacement", [
    ("sdc_messages 0\n", "sdc_message [WARNING STA-0363] pin 'u_x/D' not found.\nsdc_messages 1\n"),
    ("placement_report_lines 0\n", "placement Overlap violation at u_a\nplacement_report_lines 1\n"),
    ("macros 8 errors 0\n", "macro_error u_m0 overlaps u_m1\nmacros 8 errors 1\n"),
    ("supply_pins 80676 unconnected 0\n", "unconnected_supply u_q VDD\nsupply_pins 80676 unconnected 1\n"),
    ("supply_pins 80676 unconnected 0\n", "supply_pins 0 unconnected 0\n"),
])
def test_each_rule_fails(tmp_path, no_pending, capsys, line, replacement):
    report = tmp_path / "gate.txt"
    report.write_text((CASES / "ci_gate_clean.txt").read_text().replace(line, replacement))
    assert ci_gate.main(["--pending", no_pending, str(report)]) == 1


# REPORTS THAT CANNOT BE READ
@pytest.mark.parametrize("edit", [
    lambda text: text.replace("end\n", ""),
    lambda text: text + "hold_slack_ps 3.0\n",
    lambda text: text.replace("sdc_messages 0", "sdc_messages 2"),
    lambda text: text.replace("47.25", "n/a"),
    lambda text: "",
])
def test_unreadable_report_fails(tmp_path, no_pending, capsys, edit):
    report = tmp_path / "gate.txt"
    report.write_text(edit((CASES / "ci_gate_clean.txt").read_text()))
    assert ci_gate.main(["--pending", no_pending, str(report)]) == 1


def test_missing_report_fails(tmp_path, no_pending, capsys):
    assert ci_gate.main(["--pending", no_pending, str(tmp_path / "absent.txt")]) == 1


# PENDING ROWS
@pytest.mark.parametrize("row", [
    "mcr_top:slack:setup/func/SS  the band run is 180 ps short",
    "mcr_top:slack:setup/*/SS  the band run is 180 ps short",
    "mcr_*:slack:setup/func/*  the band run is 180 ps short",
    "mcr_top:slack  every slack of the top is open",
])
def test_pending_negative_slack_passes(tmp_path, capsys, row):
    pending = write_pending(tmp_path, f"# open items\n\n{row}\n")
    code, out = run(["ci_gate_negative_slack.txt"], pending, capsys)
    assert code == 0, out
    assert "pending as" in out


# ROUTED REPORTS
def test_routed_clean_report_passes(no_pending, capsys):
    code, out = run(["ci_gate_routed_clean.txt"], no_pending, capsys)
    assert code == 0, out
    assert "slack hold/func/SS" in out
    assert "routing opens" in out


def test_routed_misses_fail_without_rows(no_pending, capsys):
    code, out = run(["ci_gate_routed_drc.txt"], no_pending, capsys)
    assert code == 1
    assert "FAIL  mcr_slice/func slack hold/func/FF" in out
    assert "FAIL  mcr_slice/func routing opens" in out
    assert "FAIL  mcr_slice/func routing rules/Short/M2" in out
    assert "no row mcr_slice:routing:rules/Metal_Spacing/M3" in out


def test_routed_misses_pass_with_rows(tmp_path, capsys):
    pending = write_pending(tmp_path, "\n".join([
        "mcr_slice:slack:hold/func/FF  12 ends at the egress inputs",
        "mcr_slice:routing:rules/*  four markers near the band pins",
        "mcr_slice:routing:opens  one net left open",
    ]) + "\n")
    code, out = run(["ci_gate_routed_drc.txt"], pending, capsys)
    assert code == 0, out


def test_routed_rule_row_covers_only_its_rule(tmp_path, capsys):
    pending = write_pending(tmp_path, "mcr_slice:routing:rules/Short/*  shorts on M2\n"
                            "mcr_slice:slack:hold/*/FF  egress inputs\nmcr_slice:routing:opens  one net\n")
    code, out = run(["ci_gate_routed_drc.txt"], pending, capsys)
    assert code == 1
    assert "PASS  mcr_slice/func routing rules/Short/M2" in out
    assert "FAIL  mcr_slice/func routing rules/Metal_Spacing/M3" in out


@pytest.mark.parametrize("edit", [
    lambda text: text.replace("hold_slack_ps 3.10 tns_ps 0.00 violations 0\n", ""),
    lambda text: text.replace("router_violations 0\n", ""),
    lambda text: text.replace("router_violations 0\n", "router_violation Short/M2 1\nrouter_violations 2\n"),
    lambda text: text.replace("unrouted_nets 0\n", "unrouted_nets 3\n"),
])
def test_unreadable_routed_report_fails(tmp_path, no_pending, capsys, edit):
    report = tmp_path / "gate.txt"
    report.write_text(edit((CASES / "ci_gate_routed_clean.txt").read_text()))
    assert ci_gate.main(["--pending", no_pending, str(report)]) == 1
