import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases"
sys.path.insert(0, str(ROOT / "scripts"))

import flat_budget  # noqa: E402

GOOD = CASES / "flat_func_SS.txt"
EXTRACTION = CASES / "flat_extract_slice_SS.txt"


def run(reports, capsys, extraction=(EXTRACTION,), extra=()):
    argv = [str(path) for path in reports] + list(extra)
    for path in extraction:
        argv += ["--extraction", str(path)]
    code = flat_budget.main(argv)
    return code, capsys.readouterr().out


def edited(tmp_path, old, new, source=GOOD, name="report.txt"):
    text = source.read_text()
    assert old in text
    path = tmp_path / name
    path.write_text(text.replace(old, new))
    return path


# GOOD REPORTS
def pending_file(tmp_path, keys):
    path = tmp_path / "pending"
    path.write_text("".join(f"{key}   held open here\n" for key in keys))
    return path


def test_good_report_passes(tmp_path, capsys):
    tsv = tmp_path / "ports.tsv"
    pending = pending_file(tmp_path, ["flat_slack", "flat_budget"])
    code, out = run([GOOD], capsys, extra=["--tsv", str(tsv), "--pending", str(pending)])
    assert code == 0, out
    assert "flat timing: 1 of 1 reports read, 0 fault(s)" in out
    assert "open  func SS: setup WNS -42.66 ps on 132 endpoints (pending as flat_slack)" in out
    assert "u_slice1 registers: 6249, mean 554.9 ps, -43.8 against the top" in out
    assert "setup egr_desc[255] -63.0 (81.9% of 75%)" in out
    assert "failing setup endpoints: 32 from top to u_slice0" in out
    rows = tsv.read_text().splitlines()
    assert rows[0].split("\t")[:4] == ["mode", "corner", "instance", "pin"]
    assert len(rows) == 1 + 20
    assert sum(row.endswith("\tunused") for row in rows) == 4


def test_budget_misses_fail_unless_pending(tmp_path, capsys):
    pending = pending_file(tmp_path, ["flat_slack"])
    code, out = run([GOOD], capsys, extra=["--pending", str(pending)])
    assert code == 1
    assert "u_slice1 band_in: 2 ports, 1 over" in out
    assert "FAIL  func SS: u_slice0 egress_out, 1 port(s) over the budget, worst egr_desc[255] -63.0" in out
    assert "and the pending list has no row flat_budget" in out
    assert "flat_slack" not in out.split("FAIL", 1)[1].split("\n")[0]


def test_slack_misses_fail_without_pending(capsys):
    code, out = run([GOOD], capsys)
    assert code == 1
    assert "FAIL  func SS: setup WNS -42.66 ps on 132 endpoints, and the pending list has no row flat_slack" in out


# REPORTS THAT FAIL
def test_truncated_report_fails(capsys):
    code, out = run([CASES / "flat_truncated.txt"], capsys)
    assert code == 1
    assert "unparsed line: port u_slice1" in out
    assert "0 of 1 reports read, 1 fault(s)" in out


def test_report_without_end_fails(tmp_path, capsys):
    path = edited(tmp_path, "\nend\n", "\n")
    code, out = run([path], capsys)
    assert code == 1
    assert "report is incomplete, missing: end" in out


def test_missing_report_fails(tmp_path, capsys):
    code, out = run([GOOD, tmp_path / "func_FF.txt"], capsys)
    assert code == 1
    assert "func_FF.txt: missing report" in out
    assert "1 of 2 reports read" in out


def test_missing_slice_fails(tmp_path, capsys):
    text = GOOD.read_text()
    path = tmp_path / "report.txt"
    path.write_text("\n".join(line for line in text.splitlines() if "u_slice3" not in line) + "\n")
    code, out = run([path], capsys)
    assert code == 1
    assert "paths u_slice3 inside setup" in out
    assert "ports of u_slice3" in out


def test_unannotated_net_fails(tmp_path, capsys):
    path = edited(tmp_path, "annotation unannotated 0 dangling 19 partial 0",
                  "unannotated u_slice2/_40001_/Y\nannotation unannotated 1 dangling 19 partial 0")
    code, out = run([path], capsys)
    assert code == 1
    assert "1 driver(s) with loads and no parasitics" in out


def test_unmatched_parasitics_fail(tmp_path, capsys):
    path = edited(tmp_path, "spef_count spef_nets_found_by_pins 1",
                  "spef_count spef_nets_found_by_pins 1\nspef_count STA-1647 12")
    code, out = run([path], capsys)
    assert code == 1
    assert "12 parasitics message(s) STA-1647" in out


def test_accepted_keys_come_from_the_hooks():
    hooks = ROOT / "tools" / "layout_hooks.tcl"
    script = f"source {{{hooks}}}; puts [join [dict values $layout_message_keys] \\n]"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    keys = set(result.stdout.split())
    assert flat_budget.ACCEPTED_SPEF_CODES <= keys


def test_same_session_twice_fails(capsys):
    code, out = run([GOOD, GOOD], capsys)
    assert code == 1
    assert "func SS given twice" in out


def test_incomplete_extraction_fails(tmp_path, capsys):
    path = edited(tmp_path, "layout_faults 481\n", "", source=EXTRACTION, name="extract.txt")
    code, out = run([GOOD], capsys, extraction=[path])
    assert code == 1
    assert "missing: layout_faults" in out
