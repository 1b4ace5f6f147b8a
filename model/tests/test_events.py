"""Queue events one at a time."""

import pytest

from sqs_model import (
    Completion, Doorbell, QueueModel, QueueState, encode_completion, encode_doorbell,
)


def ring(model, queue, traffic_class=0, fence=False, order=False, reserved=0):
    word = encode_doorbell(Doorbell(queue, traffic_class, fence, order, reserved))
    return model.doorbell(word)


def complete(model, queue, byte_count=0, empty=False, fence_clear=False,
             fence_unreached=False, order_unreached=False):
    completion = Completion(queue, byte_count, empty, fence_clear, fence_unreached,
                            order_unreached)
    return model.completion(encode_completion(completion))


def state_of(model, queue):
    return QueueState(**vars(model.queues[queue]))


@pytest.fixture
def model():
    return QueueModel(num_classes=8)


def test_state_after_reset(model):
    assert all(state == QueueState() for state in model.queues)
    assert all(count == 0 for count in model.counters.values())


# doorbell

def test_doorbell_sets_work_class_and_flags(model):
    ring(model, 9, traffic_class=3, fence=True)
    state = model.queues[9]
    assert (state.A, state.C, state.F, state.O) == (1, 3, 1, 0)

    ring(model, 9, traffic_class=5, order=True)
    assert (state.A, state.C, state.F, state.O) == (1, 5, 1, 1)
    assert model.eligible(9, 5) and not model.eligible(9, 3)


def test_malformed_doorbell_is_dropped(model):
    before = state_of(model, 4)
    assert ring(model, 4, traffic_class=1, reserved=1).dropped
    assert state_of(model, 4) == before
    assert model.counters["DB_DROPPED"] == 1


def test_out_of_range_class_is_dropped():
    model = QueueModel(num_classes=4)
    assert ring(model, 4, traffic_class=7).dropped
    assert not model.queues[4].A
    assert model.counters["DB_DROPPED"] == 1
    assert not ring(model, 4, traffic_class=3).dropped


# visit

@pytest.mark.parametrize("field, value", [("A", 0), ("G", 127), ("P", 1), ("B", 1), ("C", 2)])
def test_visit_of_ineligible_queue_changes_nothing(model, field, value):
    ring(model, 1, traffic_class=0)
    model.queues[1].D = 5
    setattr(model.queues[1], field, value)
    before = state_of(model, 1)
    result = model.visit(1, 0, only_ready=True)
    assert not result.eligible and result.grant is None and result.park_slot is None
    assert state_of(model, 1) == before


def test_visit_adds_quantum_and_grants_deficit(model):
    model.write_queue_config(1, 2)
    ring(model, 1)
    model.queues[1].D = 3
    result = model.visit(1, 0)
    assert result.grant.budget == 19
    assert model.queues[1].D == 19
    assert (model.queues[1].I, model.queues[1].G, model.queues[1].S, model.queues[1].A) == (
        1, 1, 1, 0)


def test_visit_caps_deficit_at_63(model):
    model.write_queue_config(1, 3)
    ring(model, 1)
    model.queues[1].D = 60
    assert model.visit(1, 0).grant.budget == 63
    assert model.queues[1].D == 63


def test_visit_in_debt_tops_up_without_grant(model):
    ring(model, 1)
    model.queues[1].D = -20
    ring(model, 2)
    result = model.visit(1, 0, only_ready=False)
    assert result.eligible and result.grant is None
    assert model.queues[1].D == -16
    assert model.queues[1].A == 1 and model.queues[1].I == 0


def test_only_ready_queue_is_granted_in_debt(model):
    ring(model, 1)
    model.queues[1].D = -64
    result = model.visit(1, 0, only_ready=True)
    assert result.grant.budget == 4
    assert model.queues[1].D == -60
    assert model.queues[1].I == 1


def test_only_ready_rule_skips_rate_limited_queue(model):
    model.write_queue_config(1, 0x10)
    ring(model, 1)
    model.queues[1].D = -64
    result = model.visit(1, 0, only_ready=True)
    assert result.grant is None
    assert result.park_slot is not None


def test_grant_carries_and_clears_flags(model):
    ring(model, 1, fence=True, order=True)
    grant = model.visit(1, 0).grant
    assert grant.fence and grant.order and grant.traffic_class == 0
    state = model.queues[1]
    assert (state.I, state.B, state.A, state.F, state.O) == (1, 1, 0, 0, 0)

    ring(model, 2, order=True)
    grant = model.visit(2, 0).grant
    assert grant.order and not grant.fence
    assert model.queues[2].B == 0


@pytest.mark.parametrize("deficit, granted", [(0, True), (-50, False)])
def test_rate_limited_queue_parks_after_every_top_up(model, deficit, granted):
    model.write_queue_config(1, 0x20)
    ring(model, 1)
    model.queues[1].D = deficit
    result = model.visit(1, 0, slot_time=510)
    assert (result.grant is not None) is granted
    assert model.queues[1].P == 1
    assert result.park_slot == (510 + 8) % 512


def test_queue_config_applies_from_next_visit(model):
    ring(model, 1)
    model.apb_write(0x020, 1)
    model.apb_write(0x024, 0x33)
    assert (model.queues[1].W, model.queues[1].T) == (3, 3)
    result = model.visit(1, 0)
    assert result.grant.budget == 32
    assert result.park_slot == 16


# completion

def granted_queue(model, queue=1, fence=False, order=False):
    ring(model, queue, fence=fence, order=order)
    assert model.visit(queue, 0).grant
    return model.queues[queue]


def test_stale_completion_is_dropped(model):
    model.queues[1].D = 7
    before = state_of(model, 1)
    result = complete(model, 1, byte_count=640)
    assert result.outcome == "stale"
    assert state_of(model, 1) == before
    assert model.counters["CPL_STALE"] == 1


def test_charge_rounds_up_to_units(model):
    state = granted_queue(model)
    complete(model, 1, byte_count=65)
    assert state.D == 4 - 2
    assert state.I == 0 and state.A == 1


def test_charge_saturates_and_counts_overrun(model):
    state = granted_queue(model)
    result = complete(model, 1, byte_count=65535)
    assert result.outcome == "charged" and result.overrun
    assert state.D == -64
    assert model.counters["CPL_OVERRUN"] == 1

    granted_queue(model, 2)
    complete(model, 2, byte_count=8128)
    assert model.counters["CPL_OVERRUN"] == 1


def test_stale_overrun_is_counted_not_charged(model):
    model.queues[1].D = 7
    before = state_of(model, 1)
    result = complete(model, 1, byte_count=8129)
    assert result.outcome == "stale" and result.overrun
    assert state_of(model, 1) == before
    assert model.counters["CPL_OVERRUN"] == 1
    assert model.counters["CPL_STALE"] == 1


def test_malformed_overrun_is_not_counted(model):
    granted_queue(model)
    result = complete(model, 1, byte_count=9000, empty=True, fence_unreached=True)
    assert result.outcome == "dropped"
    assert model.counters["CPL_OVERRUN"] == 0


@pytest.mark.parametrize("flags", [
    dict(fence_unreached=True), dict(order_unreached=True),
    dict(fence_clear=True, fence_unreached=True, order_unreached=True),
])
def test_malformed_completion_is_dropped(model, flags):
    state = granted_queue(model)
    before = state_of(model, 1)
    result = complete(model, 1, byte_count=64, empty=True, **flags)
    assert result.outcome == "dropped"
    assert state_of(model, 1) == before and state.I == 1
    assert model.counters["CPL_DROPPED"] == 1


def test_fence_clear_with_fence_unreached_is_charged(model):
    state = granted_queue(model, fence=True)
    result = complete(model, 1, byte_count=128, fence_clear=True, fence_unreached=True)
    assert result.outcome == "charged" and result.unblocked
    assert model.counters["CPL_DROPPED"] == 0
    assert (state.I, state.B, state.F, state.A, state.D) == (0, 0, 1, 1, 2)
    grant = model.visit(1, 0).grant
    assert grant.fence
    assert (state.B, state.F) == (1, 0)


def test_empty_completion_keeps_debt_drops_credit(model):
    model.write_queue_config(1, 3)
    state = granted_queue(model)
    complete(model, 1, byte_count=64, empty=True)
    assert state.A == 0 and state.D == 0

    model.queues[2].D = -10
    ring(model, 2)
    assert model.visit(2, 0, only_ready=True).grant.budget == 4
    complete(model, 2, byte_count=640, empty=True)
    assert model.queues[2].A == 0 and model.queues[2].D == -16


def test_ring_during_flight_keeps_work(model):
    state = granted_queue(model)
    ring(model, 1)
    complete(model, 1, byte_count=64, empty=True)
    assert state.A == 1 and state.D == 3
    assert model.eligible(1, 0)


def test_not_empty_completion_sets_work(model):
    state = granted_queue(model)
    complete(model, 1, byte_count=128)
    assert state.A == 1 and state.D == 2


def test_fence_clear_unblocks(model):
    state = granted_queue(model, fence=True)
    complete(model, 1, byte_count=64, fence_clear=True)
    assert state.B == 0 and state.F == 0


def test_fence_clear_after_grant_completion(model):
    state = granted_queue(model, fence=True)
    complete(model, 1, byte_count=128)
    assert state.B == 1 and state.I == 0
    assert not model.eligible(1, 0)

    result = complete(model, 1, byte_count=0, fence_clear=True)
    assert result.outcome == "charged" and result.unblocked
    assert state.B == 0 and model.eligible(1, 0)


def test_fence_unreached_carries_fence_again(model):
    state = granted_queue(model, fence=True)
    complete(model, 1, byte_count=256, fence_unreached=True)
    assert (state.F, state.B) == (1, 0)
    assert model.visit(1, 0).grant.fence


def test_fence_unreached_without_block_sets_fence(model):
    state = granted_queue(model)
    complete(model, 1, byte_count=256, fence_unreached=True)
    assert (state.F, state.B, state.A) == (1, 0, 1)
    assert model.visit(1, 0).grant.fence
    assert state.B == 1


def test_fence_clear_after_grant_completion_with_fence_unreached(model):
    state = granted_queue(model, fence=True)
    complete(model, 1, byte_count=64)
    result = complete(model, 1, byte_count=0, fence_clear=True, fence_unreached=True)
    assert result.outcome == "charged" and result.unblocked
    assert (state.B, state.F, state.A) == (0, 1, 1)


@pytest.mark.parametrize("order", [True, False])
def test_order_unreached_sets_order(model, order):
    state = granted_queue(model, order=order)
    complete(model, 1, byte_count=256, order_unreached=True)
    assert state.O == 1
    assert model.visit(1, 0).grant.order


# release

def test_release_clears_parked(model):
    model.write_queue_config(1, 0x10)
    ring(model, 1)
    model.visit(1, 0)
    assert model.queues[1].P == 1
    assert model.release(1) is True
    assert model.queues[1].P == 0


@pytest.mark.parametrize("work, grants, blocked, again", [
    (1, 0, 0, True), (0, 1, 0, True), (0, 5, 0, True), (0, 0, 0, False), (1, 1, 1, False),
    (1, 0, 1, False),
])
def test_release_visit_again_rule(model, work, grants, blocked, again):
    state = model.queues[5]
    state.P, state.A, state.G, state.B = 1, work, grants, blocked
    assert model.release(5) is again
    assert state.P == 0


def test_queue_state_read(model):
    ring(model, 17, traffic_class=6, fence=True)
    model.queues[17].D = -3
    word = model.read_queue_state(17)
    assert word & 0x7F == 0x7D
    assert (word >> 7) & 7 == 6
    assert (word >> 12) & 1 == 1 and (word >> 13) & 1 == 1
