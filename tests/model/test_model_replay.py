import subprocess
import sys
from pathlib import Path

import pytest

from model.mcr_model import (
    SLICE_CONFIG, TOP_CONFIG, TOP_DROP_BEATS_LO, TOP_DROP_PKTS_LO, TOP_JOBS_LO, job_beat,
    register_read_beat, register_write_beat, table_read_beat, table_write_beats,
)
from model.replay import LogError, check, parse_line

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases"
REPLAY = ROOT / "model" / "replay.py"


def run_replay(*args, stdin=None):
    return subprocess.run([sys.executable, str(REPLAY), *map(str, args)], input=stdin,
                          capture_output=True, text=True, timeout=60)


def replay(lines):
    return check(lines, report=lambda text: None)


def beat(cycle, word, sop=1):
    return f"LOG BEAT {cycle} {sop} {word:016x}"


def packet(cycle, words):
    return [beat(cycle + k, word, int(k == 0)) for k, word in enumerate(words)]


# one port in slice 0 and one in slice 2, group 0x0AB
GROUP = 0x0AB
ROW = (1 << 5) | (1 << 130)


def setup(start=300):
    return ["LOG RESET 0"] + packet(start, table_write_beats(GROUP, ROW))


# COMMAND LINE

def test_command_passes_hand_worked_log():
    result = run_replay(CASES / "replay_pass.log")
    assert result.returncode == 0, result.stdout
    assert "replay: PASS" in result.stdout


def test_command_reads_log_on_stdin():
    result = run_replay(stdin=(CASES / "replay_pass.log").read_text())
    assert result.returncode == 0, result.stdout


# The unparsed line loses a descriptor, so the one after it and the port's
# occupancy fail too.
@pytest.mark.parametrize("case, mismatches", [
    ("replay_swapped_desc.log", ["line 13 (cycle 330): descriptor 2222bbbb on slice 0 port 3 out of order"]),
    ("replay_wrong_count.log", ["line 12 (cycle 313): count 4 desc 2222bbbb, expected count 3"]),
    ("replay_unparsed.log", ["line 16: unparsed LOG DESC line",
                             "line 17 (cycle 333): descriptor 2222bbbb on slice 3 port 8 out of order",
                             "line 41 (cycle 450): response beat 0000000000000000 for slice 3 OCC[8]"]),
])
def test_command_exits_nonzero_on_bad_log_for_its_own_fault_alone(case, mismatches):
    result = run_replay(CASES / case)
    assert result.returncode != 0
    found = [line for line in result.stdout.splitlines() if line.startswith("MISMATCH")]
    assert len(found) == len(mismatches), result.stdout
    for line, expected in zip(found, mismatches):
        assert line.startswith("MISMATCH " + expected), result.stdout
    assert f"replay: FAIL ({len(mismatches)} mismatches)" in result.stdout


def test_bad_logs_differ_from_the_passing_log_at_their_fault_alone():
    passing = (CASES / "replay_pass.log").read_text().splitlines()
    for case, lines in [("replay_swapped_desc.log", {13, 15}), ("replay_wrong_count.log", {12}),
                        ("replay_unparsed.log", {16})]:
        bad = (CASES / case).read_text().splitlines()
        assert len(bad) == len(passing)
        assert {k + 1 for k, (a, b) in enumerate(zip(passing, bad)) if a != b} == lines, case


def test_command_exits_nonzero_on_log_without_log_lines():
    result = run_replay(stdin="bench started\nbench done\n")
    assert result.returncode != 0


# LINE FORMATS

def test_lines_without_log_prefix_are_ignored():
    assert parse_line("%Info: LOG lines follow", 1) is None
    assert parse_line("", 2) is None


@pytest.mark.parametrize("text", [
    "LOG",
    "LOGBEAT 1 1 0000000000000000",
    "LOG FOO 12",
    "LOG BEAT 1 1 00000000",
    "LOG BEAT 1 2 0000000000000000",
    "LOG BEAT 1 1 xxxxxxxxxxxxxxxx",
    "LOG CNT 5 257 00000000",
    "LOG CNT 5 3 0000000",
    "LOG RSP 9 0000000000000000 1",
    "LOG DESC 7 4 0 00000000",
    "LOG DESC 7 0 64 00000000",
    "LOG EMPTY 7 0",
    "LOG RESET",
    "LOG IDLE 1.5",
])
def test_malformed_log_line_is_an_error(text):
    with pytest.raises(LogError):
        parse_line(text, 1)


def test_well_formed_lines_parse():
    assert parse_line("LOG BEAT 12 1 100000AB0000BEEF\n", 1).fields == (1, 0x100000AB0000BEEF)
    assert parse_line("LOG DESC 40 2 63 0000beef", 1).fields == (2, 63, 0xBEEF)
    assert parse_line("LOG CNT 41 256 00000001", 1).fields == (256, 1)


# ORDER AND CONTENT

def test_two_jobs_and_their_copies_pass():
    log = setup() + [
        beat(310, job_beat(GROUP, 0x11)), beat(311, job_beat(GROUP, 0x22)),
        "LOG CNT 320 2 00000011", "LOG CNT 321 2 00000022",
        "LOG DESC 330 0 5 00000011", "LOG DESC 331 2 2 00000011",
        "LOG DESC 332 0 5 00000022", "LOG DESC 333 2 2 00000022",
        "LOG IDLE 400",
    ]
    assert not replay(log).errors


def test_lines_of_one_run_may_come_out_of_cycle_order():
    log = setup() + [
        "LOG CNT 320 2 00000011", beat(310, job_beat(GROUP, 0x11)),
        "LOG DESC 331 2 2 00000011", "LOG DESC 330 0 5 00000011",
        "LOG IDLE 400",
    ]
    assert not replay(log).errors


def test_descriptor_never_queued_fails():
    log = setup() + [beat(310, job_beat(GROUP, 0x11)), "LOG CNT 320 2 00000011",
                     "LOG DESC 330 0 5 00000099"]
    assert len(replay(log).errors) == 1


def test_descriptor_on_port_outside_row_fails():
    log = setup() + [beat(310, job_beat(GROUP, 0x11)), "LOG CNT 320 2 00000011",
                     "LOG DESC 330 0 6 00000011"]
    assert replay(log).errors


def test_count_with_no_job_fails():
    assert replay(setup() + ["LOG CNT 320 0 00000000"]).errors


def test_count_still_owed_at_idle_fails():
    log = setup() + [beat(310, job_beat(GROUP, 0x11)), "LOG IDLE 400"]
    assert replay(log).errors


def test_count_still_owed_at_end_of_log_fails():
    assert replay(setup() + [beat(310, job_beat(GROUP, 0x11))]).errors


def test_response_with_no_read_fails():
    assert replay(setup() + ["LOG RSP 320 0000000000000000"]).errors


def test_table_read_beats_in_order_pass_and_swapped_fail():
    log = setup() + [beat(310, table_read_beat(GROUP))]
    beats = ["0000000000000020", "0000000000000000", "0000000000000004", "0000000000000000"]
    good = [f"LOG RSP {320 + k} {word}" for k, word in enumerate(beats)]
    assert not replay(log + good + ["LOG IDLE 400"]).errors
    swapped = [f"LOG RSP {320 + k} {word}" for k, word in enumerate(beats[2:] + beats[:2])]
    assert replay(log + swapped).errors


# REGISTER VALUES LEFT FREE

def test_counter_read_with_jobs_in_flight_checks_format_only():
    log = setup() + [beat(310, job_beat(GROUP, 0x11)),
                     beat(311, register_read_beat(0, TOP_JOBS_LO)),
                     "LOG RSP 320 0000000000000000", "LOG CNT 321 2 00000011"]
    result = replay(log)
    assert not result.errors
    assert result.tally["response beats format only"] == 1


def test_counter_read_with_jobs_in_flight_still_needs_zero_upper_bits():
    log = setup() + [beat(310, job_beat(GROUP, 0x11)),
                     beat(311, register_read_beat(0, TOP_JOBS_LO)),
                     "LOG RSP 320 0000000100000000", "LOG CNT 321 2 00000011"]
    assert replay(log).errors


def test_counter_read_after_idle_is_exact():
    head = setup() + [beat(310, job_beat(GROUP, 0x11)), "LOG CNT 320 2 00000011",
                      "LOG IDLE 400", beat(401, register_read_beat(0, TOP_JOBS_LO))]
    assert not replay(head + ["LOG RSP 410 0000000000000001"]).errors
    assert replay(head + ["LOG RSP 410 0000000000000000"]).errors


def test_job_after_idle_frees_later_counter_reads():
    log = setup() + [beat(310, job_beat(GROUP, 0x11)), "LOG CNT 320 2 00000011",
                     "LOG IDLE 400", beat(401, job_beat(GROUP, 0x22)),
                     beat(402, register_read_beat(0, TOP_JOBS_LO)),
                     "LOG RSP 410 0000000000000001", "LOG CNT 411 2 00000022"]
    assert not replay(log).errors


def test_empty_answer_at_idle_with_descriptor_queued_fails():
    head = setup() + [beat(310, job_beat(GROUP, 0x11)), "LOG CNT 320 2 00000011"]
    assert not replay(head + ["LOG EMPTY 325 0 5", "LOG IDLE 400"]).errors
    assert replay(head + ["LOG IDLE 400", "LOG EMPTY 410 0 5"]).errors


# RESET CYCLE RULES

def test_beat_accepted_in_first_reset_cycle_is_discarded():
    log = setup() + ["LOG RESET 500", beat(500, job_beat(GROUP, 0x11)), "LOG IDLE 900"]
    result = replay(log)
    assert not result.errors
    assert result.tally["beats discarded by reset"] == 1


def test_beat_accepted_while_job_ready_is_low_fails():
    assert replay(setup() + ["LOG RESET 500", beat(501, job_beat(GROUP, 0x11))]).errors
    assert replay(setup() + ["LOG RESET 500", beat(763, job_beat(GROUP, 0x11))]).errors
    log = setup() + ["LOG RESET 500", beat(764, job_beat(GROUP, 0x11)), "LOG CNT 770 0 00000011"]
    assert not replay(log).errors


def test_count_may_leave_in_first_two_reset_cycles_only():
    head = setup() + [beat(310, job_beat(GROUP, 0x11)), "LOG RESET 320"]
    assert not replay(head + ["LOG CNT 321 2 00000011"]).errors
    assert replay(head + ["LOG CNT 321 1 00000011"]).errors
    assert replay(head + ["LOG CNT 322 2 00000011"]).errors


def test_response_may_leave_in_first_two_reset_cycles_only():
    head = setup() + [beat(310, table_read_beat(GROUP)), "LOG RESET 320"]
    assert not replay(head + ["LOG RSP 320 0000000000000020", "LOG RSP 321 0000000000000000"]).errors
    assert replay(head + ["LOG RSP 322 0000000000000020"]).errors


def test_request_presented_in_first_reset_cycle_is_still_answered():
    head = setup() + [beat(310, job_beat(GROUP, 0x11)), "LOG CNT 320 2 00000011", "LOG RESET 400"]
    assert not replay(head + ["LOG DESC 403 0 5 00000011"]).errors
    assert replay(head + ["LOG DESC 404 0 5 00000011"]).errors
    assert replay(head + ["LOG EMPTY 404 2 2"]).errors


def test_reset_discards_queued_copies_and_owed_counts():
    log = setup() + [beat(310, job_beat(GROUP, 0x11)), "LOG RESET 312", "LOG IDLE 600",
                     beat(700, job_beat(GROUP, 0x22)), "LOG CNT 710 0 00000022",
                     "LOG EMPTY 720 0 5", "LOG IDLE 800"]
    result = replay(log)
    assert not result.errors
    assert any("discarded 1 counts" in note for note in result.notes)


def test_table_is_empty_after_reset():
    log = setup() + ["LOG RESET 400", beat(700, table_read_beat(GROUP))] + \
        [f"LOG RSP {710 + k} 0000000000000000" for k in range(4)] + ["LOG IDLE 800"]
    assert not replay(log).errors


# RELEASE 1.2

def test_write_to_target_6_shows_in_the_drop_counters():
    log = ["LOG RESET 0", beat(300, register_write_beat(6, TOP_DROP_PKTS_LO, 0)), "LOG IDLE 390",
           beat(400, register_read_beat(0, TOP_DROP_BEATS_LO)),
           beat(401, register_read_beat(0, TOP_DROP_PKTS_LO))]
    result = replay(log + ["LOG RSP 410 0000000000000001", "LOG RSP 411 0000000000000001"])
    assert not result.errors
    assert replay(log + ["LOG RSP 410 0000000000000000", "LOG RSP 411 0000000000000000"]).errors


def test_config_with_another_revision_fails():
    log = ["LOG RESET 0", beat(300, register_read_beat(0, TOP_CONFIG)),
           beat(301, register_read_beat(3, SLICE_CONFIG))]
    assert not replay(log + ["LOG RSP 310 0000000000000c06", "LOG RSP 311 0000000000030c06"]).errors
    assert replay(log + ["LOG RSP 310 0000000001000c06", "LOG RSP 311 0000000000030c06"]).errors
    assert replay(log + ["LOG RSP 310 0000000000000c06", "LOG RSP 311 0000000001030c06"]).errors
