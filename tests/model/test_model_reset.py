from model.mcr_model import (
    SLICE_COPIES_LO, SLICE_EMPTY_LO, TOP_DROP_BEATS_LO, TOP_JOBS_LO,
    Replicator, job_beat, register_read_beat, table_read_beat, table_write_beats,
)


def loaded_model():
    model = Replicator()
    model.packet(table_write_beats(0x10, 0b1011))
    model.beat(1, job_beat(0x10, 0xE1))
    model.beat(1, table_read_beat(0x10))
    model.beat(1, register_read_beat(0, TOP_JOBS_LO))
    model.pull(0, 2)
    return model


def test_reset_discards_counts_responses_and_queued_copies():
    model = loaded_model()
    assert model.counts and model.responses and model.queued()
    model.reset()
    assert model.take_count() is None
    assert model.take_response() is None
    assert model.queued() == 0
    assert model.pull(0, 0) is None


def test_reset_zeroes_table_and_every_counter():
    model = loaded_model()
    model.reset()
    assert model.table.row(0x10) == 0
    assert model.register(0, TOP_JOBS_LO) == 0
    assert model.register(1, SLICE_COPIES_LO) == 0
    assert model.register(1, SLICE_EMPTY_LO) == 0
    model.beat(1, job_beat(0x10, 0xE2))
    assert model.take_count() == (0, 0xE2)


def test_reset_during_table_write_leaves_no_packet_in_progress():
    model = Replicator()
    beats = table_write_beats(0x11, 0xFF)
    model.packet(beats[:2])
    model.reset()
    for word in beats[2:]:
        model.beat(0, word)
    assert model.table.row(0x11) == 0
    assert model.register(0, TOP_DROP_BEATS_LO) == 3


def test_registers_are_exact_after_reset():
    model = loaded_model()
    model.reset()
    model.beat(1, register_read_beat(0, TOP_JOBS_LO))
    assert model.take_response().mask == (1 << 64) - 1
