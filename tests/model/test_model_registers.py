import pytest

from model.mcr_model import (
    COUNTER_MASK, LOW_WORD_FORMAT, MASK64, OCC_FORMAT, SLICE_OCC_BASE,
    SLICE_COPIES_LO, SLICE_PULLS_HI, SLICE_PULLS_LO, SLICE_EMPTY_LO, SLICE_CONFIG,
    SLICE_REVISION, TOP_CONFIG, TOP_COPIES_LO, TOP_CREDITS, TOP_DROP_BEATS_LO,
    TOP_DROP_PKTS_LO, TOP_JOBS_HI, TOP_JOBS_LO, TOP_REVISION, Replicator, job_beat,
    register_read_beat, register_write_beat, table_write_beats,
)


def read(model, target, address):
    model.beat(1, register_read_beat(target, address))
    return model.take_response()


def write(model, target, address, data=0):
    model.beat(1, register_write_beat(target, address, data))


def drops(model):
    return model.register(0, TOP_DROP_BEATS_LO), model.register(0, TOP_DROP_PKTS_LO)


def every_register(model):
    return {(target, address): model.register(target, address)
            for target in range(8) for address in range(256)}


def busy_model():
    model = Replicator()
    model.packet(table_write_beats(7, (1 << 1) | (1 << 100)))
    for desc in range(3):
        model.beat(1, job_beat(7, desc))
    return model


# COUNTER WORDS

def test_low_read_returns_bits_31_0_and_captures_47_32():
    model = Replicator()
    model.counters["JOBS"].value = 0x1234_8765_4321
    assert read(model, 0, TOP_JOBS_LO).value == 0x8765_4321
    model.counters["JOBS"].add(0x1_0000_0000)
    assert read(model, 0, TOP_JOBS_HI).value == 0x1234


def test_high_read_without_low_read_returns_reset_hold():
    model = Replicator()
    model.counters["JOBS"].value = 0x5555_0000_0000
    assert read(model, 0, TOP_JOBS_HI).value == 0


def test_each_counter_has_its_own_hold():
    model = Replicator()
    model.slices[1].counters["PULLS"].value = 0x0007_0000_0001
    model.slices[1].counters["COPIES"].value = 0x0009_0000_0002
    read(model, 2, SLICE_PULLS_LO)
    assert read(model, 2, SLICE_COPIES_LO + 1).value == 0
    assert read(model, 2, SLICE_PULLS_HI).value == 0x7


def test_low_write_clears_counter_and_hold():
    model = Replicator()
    model.counters["JOBS"].value = 0x0002_0000_0003
    read(model, 0, TOP_JOBS_LO)
    write(model, 0, TOP_JOBS_LO, 0xFFFFFFFF)
    assert read(model, 0, TOP_JOBS_HI).value == 0
    assert read(model, 0, TOP_JOBS_LO).value == 0


def test_writes_to_high_word_and_read_only_registers_have_no_effect():
    model = busy_model()
    model.idle()
    for address in (TOP_JOBS_HI, TOP_CONFIG, TOP_CREDITS, 0x0A, 0xFF):
        write(model, 0, address, 0)
    for address in (SLICE_PULLS_HI, SLICE_CONFIG, SLICE_OCC_BASE + 1, 0x06):
        write(model, 1, address, 0)
    assert read(model, 0, TOP_JOBS_LO).value == 3
    assert read(model, 1, SLICE_COPIES_LO).value == 3
    assert read(model, 1, SLICE_OCC_BASE + 1).value == 3


def test_counter_wraps_at_48_bits():
    model = Replicator()
    model.counters["COPIES"].value = COUNTER_MASK
    model.counters["COPIES"].add(2)
    assert read(model, 0, TOP_COPIES_LO).value == 1


# REGISTER MAP

@pytest.mark.parametrize("address", [0x0A, 0x0F, 0x10, 0x40, 0xFF])
def test_unmapped_top_address_reads_zero(address):
    model = busy_model()
    beat = read(model, 0, address)
    assert (beat.value, beat.mask) == (0, MASK64)


@pytest.mark.parametrize("address", [0x06, 0x07, 0x09, 0x3F, 0x80, 0xFF])
def test_unmapped_slice_address_reads_zero(address):
    model = busy_model()
    beat = read(model, 1, address)
    assert (beat.value, beat.mask) == (0, MASK64)


@pytest.mark.parametrize("target", [5, 6, 7])
def test_targets_5_to_7_read_zero_and_count_no_drop(target):
    model = busy_model()
    model.idle()
    for address in (0x00, 0x02, 0x04, 0x06, 0x08, 0x09, 0x40, 0xFF):
        beat = read(model, target, address)
        assert (beat.value, beat.mask) == (0, MASK64)
    assert drops(model) == (0, 0)


# WRITES TO TARGETS 5 TO 7

@pytest.mark.parametrize("target", range(8))
def test_register_write_is_dropped_only_above_target_4(target):
    model = Replicator()
    write(model, target, 0x0A, 0xFFFF_FFFF)
    assert drops(model) == ((1, 1) if target > 4 else (0, 0))


@pytest.mark.parametrize("target", [5, 6, 7])
def test_write_to_targets_5_to_7_changes_no_register(target):
    model = busy_model()
    model.pull(0, 1)
    model.idle()
    read(model, 0, TOP_COPIES_LO)
    before = every_register(model)
    addresses = (0x00, 0x02, 0x04, 0x06, 0x08, 0x09, 0x41, 0xFF)
    for address in addresses:
        write(model, target, address, 0xFFFF_FFFF)
    after = every_register(model)
    assert drops(model) == (len(addresses), len(addresses))
    for address in (TOP_DROP_BEATS_LO, TOP_DROP_PKTS_LO):
        del before[0, address], after[0, address]
    assert after == before


def test_write_to_target_5_right_after_a_clear_of_the_drop_counters_is_counted():
    model = busy_model()
    model.beat(1, 0xF << 60)
    model.idle()
    assert drops(model) == (1, 1)
    write(model, 0, TOP_DROP_PKTS_LO)
    write(model, 5, TOP_DROP_PKTS_LO)
    assert drops(model) == (2, 1)


def test_config_registers_show_sizes_and_revision():
    model = Replicator()
    assert read(model, 0, TOP_CONFIG).value == 0x00_00_0C_06
    assert read(model, 3, SLICE_CONFIG).value == 0x00_03_0C_06
    assert read(Replicator(lanes=3), 1, SLICE_CONFIG).value == 0x00_03_0C_03


def test_config_at_every_target():
    model = busy_model()
    values = [read(model, target, 0x08).value for target in range(8)]
    assert values == [0x00_00_0C_06] + [0x00_03_0C_06] * 4 + [0] * 3


def test_layout_revision_is_0_at_both_levels():
    model = Replicator()
    assert (TOP_REVISION, SLICE_REVISION) == (0, 0)
    assert read(model, 0, TOP_CONFIG).value >> 24 == TOP_REVISION
    assert [read(model, target, SLICE_CONFIG).value >> 24 for target in range(1, 5)] == [SLICE_REVISION] * 4


def test_writes_to_config_change_no_revision():
    model = Replicator()
    write(model, 0, TOP_CONFIG, 0)
    write(model, 2, SLICE_CONFIG, 0)
    assert read(model, 0, TOP_CONFIG).value == 0x00_00_0C_06
    assert read(model, 2, SLICE_CONFIG).value == 0x00_03_0C_06


def test_credits_at_idle_show_job_credits_for_every_slice():
    model = busy_model()
    model.idle()
    assert read(model, 0, TOP_CREDITS).value == 0xCCCC


def test_top_counters_at_idle():
    model = busy_model()
    model.beat(0, 0x1)
    model.beat(1, 0xF << 60)
    model.idle()
    values = [read(model, 0, address).value
              for address in (TOP_JOBS_LO, TOP_COPIES_LO, TOP_DROP_BEATS_LO, TOP_DROP_PKTS_LO)]
    assert values == [3, 6, 2, 1]


def test_slice_counters_and_occupancy_at_idle():
    model = busy_model()
    model.pull(0, 1)
    model.pull(0, 2)
    model.idle()
    assert read(model, 1, SLICE_COPIES_LO).value == 3
    assert read(model, 1, SLICE_PULLS_LO).value == 1
    assert read(model, 1, SLICE_EMPTY_LO).value == 1
    assert read(model, 1, SLICE_OCC_BASE + 1).value == 2
    assert read(model, 2, SLICE_OCC_BASE + 36).value == 3


# VALUES LEFT FREE

def test_counter_and_occupancy_reads_with_jobs_in_flight_check_format_only():
    model = busy_model()
    assert read(model, 0, TOP_JOBS_LO).mask == LOW_WORD_FORMAT
    assert read(model, 1, SLICE_OCC_BASE + 1).mask == OCC_FORMAT
    assert read(model, 0, TOP_CONFIG).mask == MASK64
    model.idle()
    assert read(model, 0, TOP_JOBS_LO).mask == MASK64


def test_clear_with_jobs_in_flight_leaves_counter_free_until_reset():
    model = busy_model()
    write(model, 0, TOP_COPIES_LO)
    model.idle()
    assert read(model, 0, TOP_COPIES_LO).mask == LOW_WORD_FORMAT
    write(model, 0, TOP_COPIES_LO)
    assert read(model, 0, TOP_COPIES_LO).mask == MASK64
    write(model, 0, TOP_JOBS_LO)
    model.beat(1, job_beat(7, 9))
    model.reset()
    assert read(model, 0, TOP_JOBS_LO).mask == MASK64


def test_egress_event_between_read_and_response_frees_pulls_value():
    model = busy_model()
    model.idle()
    model.beat(1, register_read_beat(1, SLICE_PULLS_LO))
    model.pull(0, 1)
    beat = model.take_response()
    assert (beat.value, beat.mask) == (0, LOW_WORD_FORMAT)
    assert read(model, 1, SLICE_PULLS_LO).value == 1


def test_egress_event_elsewhere_keeps_read_exact():
    model = busy_model()
    model.idle()
    model.beat(1, register_read_beat(1, SLICE_PULLS_LO))
    model.beat(1, register_read_beat(1, SLICE_COPIES_LO))
    model.pull(1, 36)
    assert model.take_response().mask == MASK64
    assert model.take_response().mask == MASK64


def test_clear_of_pulls_met_by_a_pull_before_next_read_frees_counter():
    model = busy_model()
    model.idle()
    write(model, 1, SLICE_PULLS_LO)
    model.pull(0, 1)
    assert read(model, 1, SLICE_PULLS_LO).mask == LOW_WORD_FORMAT
    write(model, 1, SLICE_PULLS_LO)
    assert read(model, 1, SLICE_PULLS_LO).mask == MASK64
    model.pull(0, 1)
    assert read(model, 1, SLICE_PULLS_LO).value == 1


def test_read_issued_before_a_clear_does_not_bound_it():
    model = busy_model()
    model.idle()
    model.beat(1, register_read_beat(1, SLICE_CONFIG))
    write(model, 1, SLICE_PULLS_LO)
    model.take_response()
    model.pull(0, 1)
    assert read(model, 1, SLICE_PULLS_LO).mask == LOW_WORD_FORMAT
