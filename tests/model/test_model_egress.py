from model.mcr_model import (
    QUEUE_DEPTH, SLICE_OCC_BASE, SLICE_COPIES_LO, SLICE_EMPTY_LO, SLICE_PULLS_LO,
    Replicator, job_beat, table_write_beats,
)


def setup_group(model, group, ports):
    model.packet(table_write_beats(group, sum(1 << port for port in ports)))


def test_copies_of_one_port_leave_in_job_order():
    model = Replicator()
    setup_group(model, 1, [10])
    setup_group(model, 2, [10, 11])
    for desc, group in [(0xA1, 1), (0xA2, 2), (0xA3, 1), (0xA4, 2)]:
        model.beat(1, job_beat(group, desc))
    assert [model.pull(0, 10) for _ in range(4)] == [0xA1, 0xA2, 0xA3, 0xA4]
    assert [model.pull(0, 11) for _ in range(2)] == [0xA2, 0xA4]


def test_ports_in_different_slices_keep_their_own_order():
    model = Replicator()
    setup_group(model, 1, [1, 65, 129, 193])
    setup_group(model, 2, [65])
    model.beat(1, job_beat(2, 0xB0))
    model.beat(1, job_beat(1, 0xB1))
    assert model.pull(1, 1) == 0xB0
    assert model.pull(3, 1) == 0xB1
    assert model.pull(1, 1) == 0xB1


def test_request_on_empty_queue_counts_empty_and_changes_nothing():
    model = Replicator()
    assert model.pull(2, 7) is None
    assert model.register(3, SLICE_EMPTY_LO) == 1
    assert model.register(3, SLICE_PULLS_LO) == 0
    assert model.queued() == 0


def test_full_port_holds_copies_back_and_keeps_order():
    model = Replicator()
    setup_group(model, 9, [4])
    total = QUEUE_DEPTH + 5
    for desc in range(total):
        model.beat(1, job_beat(9, desc))
    assert model.register(1, SLICE_OCC_BASE + 4) == QUEUE_DEPTH
    assert model.register(1, SLICE_COPIES_LO) == QUEUE_DEPTH
    assert model.slices[0].waiting_copies == 5
    assert [model.pull(0, 4) for _ in range(total)] == list(range(total))
    assert model.register(1, SLICE_COPIES_LO) == total
    assert model.register(1, SLICE_OCC_BASE + 4) == 0


def test_every_job_reaches_every_slice_even_with_zero_quarter():
    model = Replicator()
    setup_group(model, 3, [200])
    model.beat(1, job_beat(3, 0xC0))
    assert model.take_count() == (1, 0xC0)
    assert model.register(4, SLICE_COPIES_LO) == 1
    assert all(model.register(target, SLICE_COPIES_LO) == 0 for target in (1, 2, 3))


def test_nonempty_flags_follow_queue_contents_at_idle():
    model = Replicator()
    setup_group(model, 4, [0, 63, 64])
    model.beat(1, job_beat(4, 0xD0))
    assert model.nonempty(0) == (1 << 0) | (1 << 63)
    assert model.nonempty(1) == 1
    model.pull(0, 63)
    assert model.nonempty(0) == 1


def test_copies_minus_pulls_equals_occupancy_sum():
    model = Replicator()
    setup_group(model, 5, [1, 2, 3, 9])
    for desc in range(6):
        model.beat(1, job_beat(5, desc))
    for _ in range(4):
        model.pull(0, 2)
    model.pull(0, 9)
    copies = model.register(1, SLICE_COPIES_LO)
    pulls = model.register(1, SLICE_PULLS_LO)
    occupancy = sum(model.register(1, SLICE_OCC_BASE + port) for port in range(64))
    assert (copies, pulls, occupancy) == (24, 5, 19)
