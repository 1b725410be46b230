import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "eco_mutants.py"
RUNS = ["test=basic", "test=counters"]

FROZEN = """\
module decoder;
  assign drop = pop && is_unknown;
  assign ready = 1'b1;
endmodule
"""

PATCH = """\
Revision of the decoder.

diff --git a/rtl/decoder.sv b/rtl/decoder.sv
--- a/rtl/decoder.sv
+++ b/rtl/decoder.sv
@@ -1,4 +1,7 @@
 module decoder;
-  assign drop = pop && is_unknown;
+  logic void_write;
+  // a write that maps nowhere
+  assign void_write = is_reg_write && target > 4;
+  assign drop = pop && (is_unknown || void_write);
   assign ready = 1'b1;
 endmodule
"""

# The stand-in bench fails a run when the copy's decoder carries its marker.
BENCH = """\
import sys
from pathlib import Path

text = Path("rtl/decoder.sv").read_text()
markers = {"test=basic": ">= 4", "test=counters": "(is_unknown)"}
failed = 0
for run in sys.argv[1:]:
    if markers.get(run, "never") in text:
        print(f"FAIL  {run}    0.10 s  MISMATCH")
        failed += 1
    else:
        print(f"PASS  {run}    0.10 s")
sys.exit(1 if failed else 0)
"""

KILLED = [
    ("rtl/decoder.sv", "target > 4", "target >= 4", "void_from_target_4"),
    ("rtl/decoder.sv", "(is_unknown || void_write)", "(is_unknown)", "void_not_dropped"),
]


def tree(tmp_path, mutants, bench=BENCH, patch=PATCH):
    root = tmp_path / "tree"
    (root / "rtl").mkdir(parents=True)
    (root / "rtl" / "decoder.sv").write_text(FROZEN)
    (root / "bench.py").write_text(bench)
    (tmp_path / "revision.patch").write_text(patch)
    (tmp_path / "mutants.txt").write_text("".join(
        "\t".join(row) + "\n" if isinstance(row, tuple) else row for row in mutants))
    return root


def run(tmp_path, *extra, runs=RUNS, timeout=None):
    root = tmp_path / "tree"
    command = [sys.executable, str(SCRIPT), "--root", str(root), "--patch", str(tmp_path / "revision.patch"),
               "--mutants", str(tmp_path / "mutants.txt"), "--copy", "rtl bench.py", "--work", str(tmp_path / "work"),
               "--bench", f"{sys.executable} bench.py", *extra, *runs]
    if timeout:
        command[-len(runs):-len(runs)] = ["--timeout", str(timeout)]
    return subprocess.run(command, capture_output=True, text=True, timeout=60)


# VERDICTS

def test_every_mutant_killed_passes(tmp_path):
    tree(tmp_path, ["# DECODER\n", *KILLED])
    result = run(tmp_path)
    assert result.returncode == 0, result.stdout
    assert "PASS  unmutated copy" in result.stdout
    assert result.stdout.count("KILLED") == 2
    assert "eco mutants: PASS" in result.stdout


def test_a_surviving_mutant_fails_the_check(tmp_path):
    tree(tmp_path, [*KILLED, ("rtl/decoder.sv", "target > 4", "target > 5", "void_from_target_6")])
    result = run(tmp_path)
    assert result.returncode == 1
    assert "SURVIVED  void_from_target_6" in result.stdout
    assert "2 killed, 1 survived" in result.stdout
    assert "eco mutants: FAIL" in result.stdout


def test_killed_names_the_failing_runs(tmp_path):
    tree(tmp_path, KILLED)
    result = run(tmp_path)
    lines = [line for line in result.stdout.splitlines() if line.startswith("KILLED")]
    assert lines[0].split()[1] == "void_from_target_4" and lines[0].endswith("test=basic")
    assert lines[1].split()[1] == "void_not_dropped" and lines[1].endswith("test=counters")


def test_a_mutant_the_runs_do_not_reach_survives(tmp_path):
    tree(tmp_path, KILLED)
    result = run(tmp_path, runs=["test=basic"])
    assert result.returncode == 1
    assert "SURVIVED  void_not_dropped" in result.stdout


# LIST AGAINST THE SOURCE

def test_text_that_does_not_match_the_source_fails(tmp_path):
    tree(tmp_path, [*KILLED, ("rtl/decoder.sv", "target > 3", "target >= 3", "void_from_target_3")])
    result = run(tmp_path)
    assert result.returncode == 1
    assert "void_from_target_3: 'target > 3' does not match rtl/decoder.sv" in result.stdout
    assert "KILLED" not in result.stdout and "unmutated" not in result.stdout


def test_text_of_the_frozen_source_alone_fails(tmp_path):
    tree(tmp_path, [*KILLED, ("rtl/decoder.sv", "pop && is_unknown;", "is_unknown;", "frozen_drop")])
    result = run(tmp_path)
    assert result.returncode == 1
    assert "frozen_drop: 'pop && is_unknown;' does not match" in result.stdout


def test_text_on_an_unchanged_line_fails(tmp_path):
    tree(tmp_path, [*KILLED, ("rtl/decoder.sv", "1'b1", "1'b0", "never_ready")])
    result = run(tmp_path)
    assert result.returncode == 1
    assert "never_ready: rtl/decoder.sv line 6 is not a line that the patch changes" in result.stdout


def test_text_that_matches_twice_fails(tmp_path):
    tree(tmp_path, [*KILLED, ("rtl/decoder.sv", "void_write", "void_writes", "renamed")])
    result = run(tmp_path)
    assert result.returncode == 1
    assert "renamed: 'void_write' matches 3 places" in result.stdout


def test_missing_file_fails(tmp_path):
    tree(tmp_path, [*KILLED, ("rtl/issue.sv", "a", "b", "elsewhere")])
    result = run(tmp_path)
    assert result.returncode == 1
    assert "elsewhere: no file rtl/issue.sv" in result.stdout


def test_changed_line_without_a_mutant_fails(tmp_path):
    tree(tmp_path, KILLED[:1])
    result = run(tmp_path)
    assert result.returncode == 1
    assert "rtl/decoder.sv line 5 has no mutant: assign drop = pop && (is_unknown || void_write);" in result.stdout


@pytest.mark.parametrize("line, message", [
    ("rtl/decoder.sv target > 4 target >= 4 spaces\n", "not FILE, ORIGINAL, REPLACEMENT and NAME"),
    ("rtl/decoder.sv\ttarget > 4\ttarget >= 4\n", "not FILE, ORIGINAL, REPLACEMENT and NAME"),
    ("rtl/decoder.sv\ttarget > 4\ttarget > 4\tsame\n", "same replaces its text with the same text"),
    ("rtl/decoder.sv\ttarget > 4\ttarget >= 4\ttwo words\n", "name 'two words' is not one word"),
    ("rtl/decoder.sv\ttarget > 4\ttarget < 4\tvoid_not_dropped\n", "void_not_dropped listed twice"),
])
def test_unparsed_list_fails(tmp_path, line, message):
    tree(tmp_path, [*KILLED, line])
    result = run(tmp_path)
    assert result.returncode == 1
    assert message in result.stdout


def test_empty_list_fails(tmp_path):
    tree(tmp_path, ["# DECODER\n"])
    result = run(tmp_path)
    assert result.returncode == 1
    assert "no mutant listed" in result.stdout


@pytest.mark.parametrize("old, new", [
    ("-  assign drop = pop && is_unknown;", "-  assign drop = pop & is_unknown;"),
    (" module decoder;", " module encoder;"),
])
def test_patch_that_does_not_apply_exactly_fails(tmp_path, old, new):
    tree(tmp_path, KILLED, patch=PATCH.replace(old, new))
    result = run(tmp_path)
    assert result.returncode == 1
    assert "does not apply" in result.stdout


# BENCH

def test_unmutated_copy_that_fails_stops_the_check(tmp_path):
    tree(tmp_path, KILLED, bench=BENCH.replace('"never"', '"module"'))
    result = run(tmp_path, runs=["test=basic", "test=flags"])
    assert result.returncode == 1
    assert "FAIL  unmutated copy: test=flags" in result.stdout
    assert "KILLED" not in result.stdout


def test_bench_that_does_not_build_is_no_kill(tmp_path):
    bench = "import sys\nprint('BUILD FAILED, see build.log')\nsys.exit(1)\n"
    tree(tmp_path, KILLED, bench=bench)
    result = run(tmp_path)
    assert result.returncode == 1
    assert "FAIL  unmutated copy: bench did not build" in result.stdout


def test_missing_run_result_is_no_verdict(tmp_path):
    bench = BENCH.replace("for run in sys.argv[1:]:", "for run in sys.argv[2:]:")
    tree(tmp_path, KILLED, bench=bench)
    result = run(tmp_path)
    assert result.returncode == 1
    assert "no result for test=basic" in result.stdout


def test_failing_run_with_exit_zero_is_no_verdict(tmp_path):
    tree(tmp_path, KILLED, bench=BENCH.replace("sys.exit(1 if failed else 0)", "sys.exit(0)"))
    result = run(tmp_path)
    assert result.returncode == 1
    assert "ERROR     void_from_target_4" in result.stdout
    assert "0 killed, 0 survived, 2 without a verdict" in result.stdout


def test_bench_time_out_is_no_verdict(tmp_path):
    tree(tmp_path, KILLED, bench="import time\ntime.sleep(30)\n")
    result = run(tmp_path, timeout=1)
    assert result.returncode == 1
    assert "bench gave no verdict in 1.0 s" in result.stdout


def test_tree_that_already_holds_the_patch_fails(tmp_path):
    root = tree(tmp_path, KILLED)
    with open(tmp_path / "revision.patch") as stream:
        subprocess.run(["patch", "-p1", "-s", "-d", str(root)], stdin=stream, check=True)
    result = run(tmp_path)
    assert result.returncode == 1
    assert "does not apply" in result.stdout


# RELEASE 1.2 LIST

def frozen_copy(destination):
    paths = ["rtl", "tb", "model", "tests"]
    for path in paths:
        shutil.copytree(ROOT / path, destination / path, ignore=shutil.ignore_patterns("build", "__pycache__"))
    patch = str(ROOT / "eco" / "revision_1_2.patch")

    # A patched copy of the project holds release 1.2's sources, so the patch
    # is taken back out of it first.
    forward = subprocess.run(["patch", "-p1", "--dry-run", "--batch", "--forward", "-s", "-d", str(destination),
                              "-i", patch], capture_output=True, text=True)
    if forward.returncode != 0:
        subprocess.run(["patch", "-p1", "-R", "--batch", "-s", "-d", str(destination), "-i", patch], check=True)
    return " ".join(paths)


def test_release_list_matches_the_patched_rtl(tmp_path):
    paths = frozen_copy(tmp_path / "frozen")
    result = subprocess.run(
        [sys.executable, str(SCRIPT), "--root", str(tmp_path / "frozen"), "--patch",
         str(ROOT / "eco" / "revision_1_2.patch"), "--mutants", str(ROOT / "eco" / "mutants_1_2.txt"), "--copy", paths,
         "--work", str(tmp_path / "work"), "--list-only", "test=basic"], capture_output=True, text=True, timeout=60)
    assert result.returncode == 0, result.stdout
    assert result.stdout.startswith("list: ")
