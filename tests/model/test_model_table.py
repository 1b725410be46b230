from model.mcr_model import (
    MASK64, SLICES, SLICE_PORTS, Replicator, job_beat, table_read_beat, table_write_beats,
)


def test_table_write_then_job_uses_new_row():
    model = Replicator()
    model.packet(table_write_beats(0x100, (1 << 0) | (1 << 64) | (1 << 128) | (1 << 192)))
    model.beat(1, job_beat(0x100, 0xA))
    assert model.take_count() == (4, 0xA)
    assert [model.head(index, 0) for index in range(SLICES)] == [0xA] * SLICES


def test_job_then_table_write_keeps_old_row_for_earlier_job():
    model = Replicator()
    model.packet(table_write_beats(0x200, 0b11))
    model.beat(1, job_beat(0x200, 0x1))
    model.packet(table_write_beats(0x200, 0b111))
    model.beat(1, job_beat(0x200, 0x2))
    assert [model.take_count(), model.take_count()] == [(2, 0x1), (3, 0x2)]
    assert list(model.slices[0].queues[2]) == [0x2]


def test_row_that_is_all_zero_gives_count_zero_and_no_copy():
    model = Replicator()
    model.beat(1, job_beat(0x300, 0xB))
    assert model.take_count() == (0, 0xB)
    assert model.queued() == 0


def test_full_row_gives_count_256_and_one_copy_per_port():
    model = Replicator()
    model.packet(table_write_beats(0x301, (1 << 256) - 1))
    model.beat(1, job_beat(0x301, 0xC))
    assert model.take_count() == (256, 0xC)
    for index in range(SLICES):
        assert all(model.slices[index].owed(port) == [0xC] for port in range(SLICE_PORTS))


def test_data_beat_k_carries_row_bits_64k_up():
    model = Replicator()
    model.packet([0x2 << 60 | 0x400, 1 << 5, 1 << 6, 1 << 7, 1 << 8])
    assert model.table.row(0x400) == (1 << 5) | (1 << 70) | (1 << 135) | (1 << 200)
    model.beat(1, job_beat(0x400, 0xD))
    assert model.slices[0].head(5) == 0xD
    assert model.slices[1].head(6) == 0xD
    assert model.slices[2].head(7) == 0xD
    assert model.slices[3].head(8) == 0xD


def test_table_read_returns_four_beats_low_word_first():
    row = sum((0x1111111111111111 * (k + 1)) << (64 * k) for k in range(4))
    model = Replicator()
    model.packet(table_write_beats(0x500, row))
    model.beat(1, table_read_beat(0x500))
    beats = [model.take_response() for _ in range(4)]
    assert [beat.value for beat in beats] == [
        0x1111111111111111, 0x2222222222222222, 0x3333333333333333, 0x4444444444444444]
    assert all(beat.mask == MASK64 for beat in beats)
    assert model.take_response() is None


def test_table_read_sees_row_at_its_place_in_stream():
    model = Replicator()
    model.packet(table_write_beats(0x600, 0xAA))
    model.beat(1, table_read_beat(0x600))
    model.packet(table_write_beats(0x600, 0xBB))
    model.beat(1, table_read_beat(0x600))
    values = [model.take_response().value for _ in range(8)]
    assert values == [0xAA, 0, 0, 0, 0xBB, 0, 0, 0]


def test_table_read_of_unwritten_group_returns_zero():
    model = Replicator()
    model.beat(1, table_read_beat(0xABC))
    assert [model.take_response().value for _ in range(4)] == [0, 0, 0, 0]
