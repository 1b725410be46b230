import hashlib
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "base_check.py"


def run(*args):
    return subprocess.run([sys.executable, str(SCRIPT), *map(str, args)], capture_output=True, text=True)


def layouts(tmp_path):
    slice_def = tmp_path / "slice.def"
    top_def = tmp_path / "top.def"
    slice_def.write_text("DESIGN mcr_slice ;\nEND DESIGN\n")
    top_def.write_text("DESIGN mcr_top ;\nEND DESIGN\n")
    expected = tmp_path / "base.sha256"
    expected.write_text(
        "# base release\n"
        f"slice {hashlib.sha256(slice_def.read_bytes()).hexdigest()}\n"
        f"top {hashlib.sha256(top_def.read_bytes()).hexdigest()}\n")
    return expected, slice_def, top_def


def test_base_passes(tmp_path):
    expected, slice_def, top_def = layouts(tmp_path)
    result = run(expected, f"slice={slice_def}", f"top={top_def}")
    assert result.returncode == 0, result.stdout
    assert result.stdout.count("PASS") == 2


def test_changed_def_fails(tmp_path):
    expected, slice_def, top_def = layouts(tmp_path)
    slice_def.write_text("DESIGN mcr_slice ;\nCOMPONENTS 1 ;\nEND DESIGN\n")
    result = run(expected, f"slice={slice_def}", f"top={top_def}")
    assert result.returncode == 1
    assert "FAIL  slice:" in result.stdout
    assert "PASS  top:" in result.stdout


def test_missing_level_fails(tmp_path):
    expected, slice_def, _ = layouts(tmp_path)
    result = run(expected, f"slice={slice_def}")
    assert result.returncode == 1
    assert "FAIL  top: no DEF given" in result.stdout


def test_missing_file_fails(tmp_path):
    expected, slice_def, _ = layouts(tmp_path)
    result = run(expected, f"slice={slice_def}", f"top={tmp_path / 'absent.def'}")
    assert result.returncode == 1
    assert "FAIL  top:" in result.stdout


def test_unreadable_digest_fails(tmp_path):
    expected, slice_def, top_def = layouts(tmp_path)
    expected.write_text("slice not-a-digest\n")
    result = run(expected, f"slice={slice_def}", f"top={top_def}")
    assert result.returncode == 1
    assert "cannot read" in result.stdout
