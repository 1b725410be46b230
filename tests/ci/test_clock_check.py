import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases"
sys.path.insert(0, str(ROOT / "scripts"))

import clock_check  # noqa: E402

GOOD = ["clock_slice_func_SS.txt", "clock_top_func_SS.txt"]


def run(paths, capsys):
    code = clock_check.main([str(path) for path in paths])
    return code, capsys.readouterr().out


def doctored(tmp_path, name, old, new, count=1):
    text = (CASES / name).read_text()
    assert old in text
    path = tmp_path / name
    path.write_text(text.replace(old, new, count))
    return path


# CLEAN CASES
def test_good_reports_pass(capsys):
    code, out = run([CASES / name for name in GOOD], capsys)
    assert code == 0, out
    assert "clocks: 2 passed, 0 failed" in out
    assert "clkbuf_2_1__f__06810_/A" in out


def test_block_offset_from_the_slice_report(capsys):
    code, out = run([CASES / name for name in GOOD], capsys)
    assert code == 0, out
    # 295.2 + 278.1 - 598.8 and 296.2 + 278.1 - 598.8
    assert "-25.5..-24.5" in out


# CASES THAT FAIL
def test_pin_over_limit_fails(capsys):
    code, out = run([CASES / "clock_over_limit.txt", CASES / "clock_top_func_SS.txt"], capsys)
    assert code == 1, out
    assert "FAIL  slice/func/SS: 1 clock pins over the slew limit (g_bank[6].u_bank.port_room[5]$_SDFF_PP1_/CLK 81.20)" in out
    assert "PASS  top/func/SS" in out


def test_truncated_report_fails(capsys):
    code, out = run([CASES / "clock_truncated.txt"], capsys)
    assert code == 1, out
    assert "unparsed line" in out


def test_report_without_end_fails(tmp_path, capsys):
    path = doctored(tmp_path, GOOD[0], "end\n", "")
    code, out = run([path], capsys)
    assert code == 1, out
    assert "missing: end" in out


def test_missing_report_fails(tmp_path, capsys):
    code, out = run([CASES / GOOD[0], tmp_path / "top_func_SS.txt"], capsys)
    assert code == 1, out
    assert "clocks: 1 passed, 1 failed" in out


def test_empty_report_fails(tmp_path, capsys):
    path = tmp_path / "slice_func_SS.txt"
    path.write_text("")
    code, out = run([path], capsys)
    assert code == 1, out
    assert "empty report" in out


@pytest.mark.parametrize("old, new, message", [
    ("slew_ps 59.43 limit_ps 80.00", "slew_ps 59.43 limit_ps 58.00", "over the slew limit"),
    ("clock_path_limit_ps 80.00", "clock_path_limit_ps 50.00", "8 clock pins over"),
    ("clock_path_limit_ps 80.00", "clock_path_limit_ps none", "no clock path slew limit"),
    ("slew_ps 43.97 limit_ps 80.00", "slew_ps 43.97 limit_ps none", "1 clock pins without a slew limit"),
    ("pins 13 ", "pins 14 ", "13 pin lines where the report counts 14"),
    ("registers count 6249", "registers count 0", "no registers"),
    ("mode func\n", "mode func\nmode func\n", "'mode' given twice"),
    ("end\n", "end\npin clk kind port slew_ps 1.00 limit_ps 80.00\n", "line after the end"),
])
def test_doctored_report_fails(tmp_path, capsys, old, new, message):
    path = doctored(tmp_path, GOOD[0], old, new)
    code, out = run([path], capsys)
    assert code == 1, out
    assert message in out


def test_same_report_twice_fails(capsys):
    code, out = run([CASES / GOOD[0], CASES / GOOD[0]], capsys)
    assert code == 1, out
    assert "given twice" in out
