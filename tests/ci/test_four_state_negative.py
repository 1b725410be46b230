import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]

# The copy counter's count and descriptor registers lose their reset, so
# they stay unknown until the first job is counted.
COUNT_RESET = """    if (rst_q) begin
      cnt_count_q <= '0;
      cnt_desc_q <= '0;
    end else if (job_valid) begin"""


def bench_copy(folder):
    """Lay out the RTL, models, testbench and bench script in a folder of their own."""
    for name in ("rtl", "sim", "tb"):
        shutil.copytree(ROOT / name, folder / name)
    (folder / "tests").mkdir()
    (folder / "tools").mkdir()
    shutil.copy(ROOT / "design.json", folder)
    shutil.copy(ROOT / "tests" / "bench.sh", folder / "tests")
    shutil.copy(ROOT / "tools" / "sim.mk", folder / "tools")
    return folder


def run_reset_test(folder):
    result = subprocess.run(["bash", "tests/bench.sh", "--four-state", "test=reset"], cwd=folder,
                            capture_output=True, text=True, timeout=600)
    log = folder / "build" / "tb" / "four-state" / "logs" / "test=reset.log"
    return result, log.read_text() if log.exists() else ""


@pytest.fixture(scope="module")
def unreset_count(tmp_path_factory):
    folder = bench_copy(tmp_path_factory.mktemp("unreset_count"))
    source = folder / "rtl" / "mcr_copy_count.sv"
    text = source.read_text()
    assert text.count(COUNT_RESET) == 1
    source.write_text(text.replace(COUNT_RESET, "    if (job_valid) begin"))
    return run_reset_test(folder)


def test_unknown_count_fails_the_four_state_bench(unreset_count):
    result, log = unreset_count
    assert result.returncode != 0, result.stdout
    assert "FAIL  test=reset" in result.stdout
    assert "X or Z on an output" in result.stdout
    assert "cnt_count xxx cnt_desc xxxxxxxx" in log
    assert "BENCH FAIL" in log


def test_same_bench_passes_with_the_reset(tmp_path):
    result, log = run_reset_test(bench_copy(tmp_path))
    assert result.returncode == 0, result.stdout + log[-2000:]
    assert "PASS  test=reset" in result.stdout
