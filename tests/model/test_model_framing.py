import pytest

from model.mcr_model import (
    Replicator, job_beat, register_read_beat, register_write_beat, table_read_beat,
    table_write_beats, TOP_CONFIG, TOP_DROP_BEATS_LO, TOP_DROP_PKTS_LO,
)

ROW = (1 << 3) | (1 << 70) | (1 << 255)


def drops(model):
    return model.register(0, TOP_DROP_BEATS_LO), model.register(0, TOP_DROP_PKTS_LO)


def test_job_is_one_beat_with_group_and_descriptor():
    model = Replicator()
    model.packet(table_write_beats(0x123, ROW))
    model.beat(1, job_beat(0x123, 0xCAFEF00D))
    assert model.take_count() == (3, 0xCAFEF00D)
    assert drops(model) == (0, 0)


def test_missing_header_after_reset_drops_every_beat_until_sop():
    model = Replicator()
    for word in table_write_beats(0x010, ROW)[1:]:
        model.beat(0, word)
    assert drops(model) == (4, 0)
    assert model.table.row(0x010) == 0
    model.beat(1, job_beat(0x010, 1))
    assert model.take_count() == (0, 1)


def test_table_write_of_five_beats_writes_row():
    model = Replicator()
    model.packet(table_write_beats(0xFFF, ROW))
    assert model.table.row(0xFFF) == ROW
    assert drops(model) == (0, 0)


@pytest.mark.parametrize("data_beats", [0, 1, 2, 3])
def test_sop_after_first_beat_and_n_data_beats_discards_table_write(data_beats):
    model = Replicator()
    model.packet(table_write_beats(0x042, ROW)[:1 + data_beats])
    model.beat(1, job_beat(0x042, 0x77))
    assert model.table.row(0x042) == 0
    assert drops(model) == (1 + data_beats, 1)
    assert model.take_count() == (0, 0x77)


@pytest.mark.parametrize("target", [5, 6, 7])
@pytest.mark.parametrize("data_beats", [0, 1, 2, 3])
def test_write_to_targets_5_to_7_cutting_a_table_write_counts_both_packets(target, data_beats):
    model = Replicator()
    model.packet(table_write_beats(0x042, ROW)[:1 + data_beats])
    model.beat(1, register_write_beat(target, TOP_DROP_PKTS_LO, 0))
    assert model.table.row(0x042) == 0
    assert drops(model) == (2 + data_beats, 2)
    assert not model.decoder.write_in_progress


@pytest.mark.parametrize("target", [0, 1, 4])
def test_mapped_target_write_cutting_a_table_write_counts_the_table_write_alone(target):
    model = Replicator()
    model.packet(table_write_beats(0x042, ROW)[:3])
    model.beat(1, register_write_beat(target, TOP_CONFIG, 0))
    assert drops(model) == (3, 1)


def test_sop_after_all_four_data_beats_starts_next_packet_without_drop():
    model = Replicator()
    model.packet(table_write_beats(0x042, ROW))
    model.beat(1, job_beat(0x042, 0x77))
    assert drops(model) == (0, 0)
    assert model.take_count() == (3, 0x77)


def test_sop_with_table_write_opcode_restarts_the_write():
    model = Replicator()
    model.packet(table_write_beats(0x001, ROW)[:3])
    model.packet(table_write_beats(0x002, ROW))
    assert model.table.row(0x001) == 0
    assert model.table.row(0x002) == ROW
    assert drops(model) == (3, 1)


def test_short_table_write_cut_by_read_is_discarded_and_read_decoded():
    model = Replicator()
    model.packet(table_write_beats(0x005, ROW)[:4])
    model.beat(1, table_read_beat(0x005))
    assert [model.take_response().value for _ in range(4)] == [0, 0, 0, 0]
    assert drops(model) == (4, 1)


def test_long_table_write_drops_each_extra_beat():
    model = Replicator()
    model.packet(table_write_beats(0x006, ROW) + [0xDEAD, 0xBEEF])
    assert model.table.row(0x006) == ROW
    assert drops(model) == (2, 0)


def test_data_beat_after_one_beat_packet_is_dropped():
    model = Replicator()
    model.packet([job_beat(0, 1), 0x1234])
    model.packet([register_read_beat(0, 0), 0x5678])
    assert drops(model) == (2, 0)


@pytest.mark.parametrize("opcode", [0x0, 0x6, 0x7, 0x8, 0xA, 0xF])
def test_unknown_opcode_drops_one_packet_and_one_beat(opcode):
    model = Replicator()
    model.beat(1, (opcode << 60) | 0x123)
    assert drops(model) == (1, 1)
    assert not model.counts and not model.responses


def test_unknown_opcode_followed_by_data_beats_drops_each():
    model = Replicator()
    model.packet([0x9 << 60, 1, 2])
    assert drops(model) == (3, 1)


def test_unknown_opcode_during_table_write_drops_both_packets():
    model = Replicator()
    model.packet(table_write_beats(0x007, ROW)[:2])
    model.beat(1, 0xE << 60)
    assert drops(model) == (3, 2)
    assert model.table.row(0x007) == 0


def test_unnamed_bits_of_first_beat_are_ignored():
    model = Replicator()
    model.packet(table_write_beats(0x008, ROW))
    model.beat(1, job_beat(0x008, 0x55) | (0xFFFF << 44))
    model.beat(1, table_read_beat(0x008) | (0xFFFF << 12))
    assert model.take_count() == (3, 0x55)
    assert model.take_response().value == ROW & ((1 << 64) - 1)
