"""Several grants per queue, the grant table and the release queues."""

import pytest

import sqs_model as sqs
from sqs_model import Harness, QueueModel, Scheduler, bank_of
from test_events import complete, ring


@pytest.fixture
def model():
    return QueueModel(num_classes=8)


def grant_times(model, queue, count, traffic_class=0):
    grants = []
    for _ in range(count):
        grants.append(model.visit(queue, traffic_class).grant)
    return grants


def same_bank_queues(bank, count, start=0):
    queues = [queue for queue in range(start, sqs.NUM_QUEUES) if bank_of(queue) == bank]
    return queues[:count]


# visit and charge with several grants

def test_backlogged_queue_is_granted_at_every_visit(model):
    ring(model, 1)
    grants = grant_times(model, 1, 3)
    state = model.queues[1]
    assert all(grants)
    assert [grant.budget for grant in grants] == [4, 4, 4]
    assert (state.G, state.S, state.A, state.E, state.D) == (3, 1, 0, 1, 12)
    word = model.read_queue_grants(1)
    assert word & 0x7F == 3 and (word >> 8) & 1 == 1 and (word >> 9) & 1 == 1
    assert (word >> 16) & 0x3FFF == 12


def test_first_grant_budget_is_the_deficit_later_ones_the_quantum(model):
    model.write_queue_config(1, 1)
    ring(model, 1)
    model.queues[1].D = 50
    first, second = grant_times(model, 1, 2)
    assert first.budget == 58 - 0 and model.queues[1].D == 8 + 58
    assert second.budget == 8
    assert model.queues[1].D == 58 + 8


def test_deficit_limit_depends_on_grants_outstanding(model):
    model.write_queue_config(1, 3)
    ring(model, 1)
    model.queues[1].D = 60
    model.visit(1, 0)
    assert model.queues[1].D == 63
    model.visit(1, 0)
    assert model.queues[1].D == 95
    model.queues[1].D = 16380
    model.visit(1, 0)
    assert model.queues[1].D == sqs.ENTRY_DEFICIT_MAX


def test_no_grant_beyond_127(model):
    ring(model, 1)
    grants = grant_times(model, 1, 130)
    assert sum(grant is not None for grant in grants) == sqs.GRANTS_MAX
    result = model.visit(1, 0)
    assert result.case == 4 and not result.eligible
    complete(model, 1, byte_count=64)
    assert model.visit(1, 0).grant is not None


def test_only_ready_rule_needs_no_grant_outstanding(model):
    ring(model, 1)
    model.visit(1, 0)
    model.queues[1].D = -40
    result = model.visit(1, 0, only_ready=True)
    assert result.eligible and result.grant is None
    assert model.queues[1].G == 1


def test_empty_completion_clears_work_expected(model):
    ring(model, 1)
    grant_times(model, 1, 3)
    complete(model, 1, byte_count=256, empty=True)
    state = model.queues[1]
    assert (state.G, state.S, state.A) == (2, 0, 0)
    assert model.visit(1, 0).case == 3
    complete(model, 1, empty=True)
    complete(model, 1, empty=True)
    assert (state.G, state.E, state.A) == (0, 0, 0)
    assert state.D == 0


def test_not_empty_completion_sets_work_expected(model):
    ring(model, 1)
    grant_times(model, 1, 3)
    complete(model, 1, byte_count=256, empty=True)
    complete(model, 1, byte_count=256)
    state = model.queues[1]
    assert state.S == 1 and state.G == 1
    assert model.visit(1, 0).grant is not None


def test_stale_completion_needs_no_grant_and_no_block(model):
    ring(model, 1)
    model.visit(1, 0)
    assert complete(model, 1, byte_count=64).outcome == "charged"
    assert complete(model, 1, byte_count=64).outcome == "stale"
    assert model.counters["CPL_STALE"] == 1


def test_charge_saturates_within_the_entry(model):
    ring(model, 1)
    grant_times(model, 1, 3)
    for _ in range(2):
        complete(model, 1, byte_count=8128)
    assert model.queues[1].D == 12 - 2 * 127
    model.queues[1].D = -16300
    complete(model, 1, byte_count=8128)
    assert model.queues[1].D == sqs.ENTRY_DEFICIT_MIN


def test_overrun_charge_is_limited_to_127_units(model):
    ring(model, 1)
    grant_times(model, 1, 3)
    model.queues[1].D = 100
    result = complete(model, 1, byte_count=65535)
    assert result.overrun
    assert model.queues[1].D == 100 - 127


# fences with several grants

def test_fence_waits_for_grants_outstanding(model):
    ring(model, 1)
    model.visit(1, 0)
    ring(model, 1, fence=True)
    result = model.visit(1, 0)
    state = model.queues[1]
    assert result.case == 3 and result.grant is None
    assert (state.G, state.F, state.B) == (1, 1, 0)

    # the older grant stops at the fenced WQE
    complete(model, 1, byte_count=128, fence_unreached=True)
    assert (state.G, state.F, state.B, state.A) == (0, 1, 0, 1)
    fenced = model.visit(1, 0).grant
    assert fenced.fence and state.B == 1 and state.G == 1
    assert model.visit(1, 0).case == 2
    result = complete(model, 1, byte_count=64, fence_clear=True)
    assert result.unblocked and (state.B, state.F, state.G) == (0, 0, 0)


def test_fence_unreached_from_the_fenced_grant_restores_the_fence(model):
    ring(model, 1)
    model.visit(1, 0)
    ring(model, 1, fence=True)
    complete(model, 1, byte_count=128)
    assert model.visit(1, 0).grant.fence
    result = complete(model, 1, byte_count=256, fence_unreached=True)
    state = model.queues[1]
    assert result.unblocked
    assert (state.B, state.F, state.G, state.A) == (0, 1, 0, 1)
    assert model.visit(1, 0).grant.fence


def test_second_fence_while_blocked_with_grants_outstanding(model):
    ring(model, 1)
    grant_times(model, 1, 2)
    ring(model, 1, fence=True)
    state = model.queues[1]
    assert model.visit(1, 0).grant is None
    complete(model, 1, byte_count=64, fence_unreached=True)
    complete(model, 1, byte_count=64, fence_unreached=True)
    assert model.visit(1, 0).grant.fence
    ring(model, 1, fence=True)
    assert (state.G, state.B, state.F) == (1, 1, 1)
    complete(model, 1, byte_count=64, fence_clear=True)
    assert (state.G, state.B, state.F) == (0, 0, 1)
    grant = model.visit(1, 0).grant
    assert grant.fence and state.B == 1


def test_older_grants_stop_at_the_fenced_wqe():
    harness = Harness(latency=60)
    first = harness.post(1, 0, 64)
    harness.post(1, 0, 64)

    # grants wait in the FIFO, so they are served after the fenced WQE is posted
    harness.run(12, grant_ready=False)
    assert harness.queues[1].G == harness.scheduler.fifo_depth
    fenced = harness.post(1, 0, 64, fence=True)
    after = harness.post(1, 0, 64)
    harness.run(400)

    sent = [(serial, grant) for _, _, serial, _, grant in harness.transmit.sent]
    assert [serial for serial, _ in sent] == [first, first + 1, fenced, after]
    fenced_grant = next(grant for serial, grant in sent if serial == fenced)
    assert fenced_grant.fence
    assert not next(grant for serial, grant in sent if serial == first).fence
    fenced_cycle = next(cycle for cycle, grant in harness.grants if grant.fence)
    older = [c for cycle, c, _ in harness.completions if cycle <= fenced_cycle]
    print(f"{len(older)} older grants completed before the fenced grant")
    assert len(older) == harness.scheduler.fifo_depth
    assert all(c.fence_unreached for c in older)
    assert not harness.transmit.posted[1]
    assert harness.queues[1].B == 0 and harness.queues[1].G == 0


def test_fence_behind_a_backlog_allows_one_grant_per_completion():
    """The first grant with the fence blocks the queue until its completion, and
    each fenced grant that runs out of budget first carries the fence again."""
    harness = Harness(latency=60)
    for index in range(40):
        harness.post(1, 0, 256, ring=index == 0)
    harness.run(30)
    fenced = harness.post(1, 0, 64, fence=True)
    harness.run(2000)
    sent = {serial: (cycle, grant) for cycle, _, serial, _, grant in harness.transmit.sent}
    fenced_grants = [grant for _, grant in harness.grants if grant.fence]
    print(f"fence behind a backlog: {len(fenced_grants)} fenced grants, fenced WQE sent"
          f" in cycle {sent[fenced][0]}")
    assert sent[fenced][1].fence
    assert len(fenced_grants) > 10


# core reset

def test_core_reset_with_grants_outstanding():
    harness = Harness(latency=50)
    for index in range(20):
        harness.post(1, 0, 64, ring=index == 0)
    harness.run(20)
    assert harness.queues[1].G > 2 and harness.queues[1].E
    old = [item for _, _, item in harness.transmit.pending]

    harness.core_reset()
    assert harness.scheduler.table == [set() for _ in range(sqs.NUM_BANKS)]
    assert harness.queues[1] == sqs.QueueState()
    result = harness.scheduler.completion(sqs.encode_completion(old[0]))
    assert result.outcome == "stale"
    assert harness.scheduler.counters["CPL_STALE"] == 1
    assert harness.queues[1] == sqs.QueueState()

    harness.ring(1, 0)
    harness.run(200)
    assert not harness.transmit.posted[1]
    assert harness.queues[1].G == 0 and harness.queues[1].E == 0


# weight change

def test_weight_change_with_grants_outstanding(model):
    ring(model, 1)
    grant_times(model, 1, 3)
    assert model.queues[1].D == 12
    model.write_queue_config(1, 3)
    grant = model.visit(1, 0).grant
    assert grant.budget == 32 and model.queues[1].D == 44
    for units in (4, 4, 4, 32):
        complete(model, 1, byte_count=64 * units)
    assert model.queues[1].D == 0 and model.queues[1].G == 0


# grant table

def test_table_exhaustion_in_one_bank():
    scheduler = Scheduler(num_classes=8)
    queues = same_bank_queues(3, sqs.TABLE_ENTRIES + 1)
    for queue in queues:
        scheduler.doorbell(sqs.encode_doorbell(sqs.Doorbell(queue, 0)))
    for queue in queues[:-1]:
        assert scheduler.visit(queue, 0).grant and scheduler.visit(queue, 0).grant
    last = queues[-1]
    assert scheduler.visit(last, 0).grant is not None
    assert not scheduler.entry_free(last)
    result = scheduler.engine_visit(0, last)
    assert result.case == 4 and result.grant is None
    assert last in scheduler.ready_sets[0]
    assert (scheduler.queues[last].G, scheduler.queues[last].E) == (1, 0)
    word = scheduler.read_queue_grants(last)
    assert (word >> 9) & 1 == 0

    # a queue of another bank is not held back
    other = same_bank_queues(4, 1)[0]
    scheduler.doorbell(sqs.encode_doorbell(sqs.Doorbell(other, 0)))
    assert scheduler.visit(other, 0).grant and scheduler.visit(other, 0).grant

    # an entry frees when its queue has nothing outstanding
    for _ in range(2):
        complete(scheduler, queues[0], byte_count=256, empty=True)
    assert scheduler.queues[queues[0]].E == 0
    assert scheduler.engine_visit(0, last).grant is not None
    assert scheduler.queues[last].E == 1


def test_exhausted_queue_is_granted_after_its_grant_completes():
    scheduler = Scheduler(num_classes=8, table_entries=0)
    ring(scheduler, 5)
    assert scheduler.visit(5, 0).grant
    assert scheduler.visit(5, 0).case == 4
    complete(scheduler, 5, byte_count=256)
    assert scheduler.visit(5, 0).grant


def test_entry_held_for_debt_and_freed_when_debt_is_paid(model):
    ring(model, 1)
    grant_times(model, 1, 2)
    complete(model, 1, byte_count=8128)
    complete(model, 1, byte_count=8128)
    state = model.queues[1]
    assert (state.G, state.A, state.E) == (0, 1, 1)
    assert state.D == 8 - 254
    word = model.read_queue_state(1)
    assert word & 0x7F == 0x40 and (word >> 10) & 1 == 0

    # visits top up the debt and free the entry at -64
    visits = 0
    while state.E:
        result = model.visit(1, 0)
        assert result.grant is None
        visits += 1
    assert visits == (-64 - (8 - 254) + 3) // 4
    assert -64 <= state.D < -60


def test_entry_held_for_debt_is_freed_on_idle(model):
    ring(model, 1)
    grant_times(model, 1, 2)
    complete(model, 1, byte_count=8128)
    complete(model, 1, byte_count=8128)
    state = model.queues[1]
    assert state.E and state.D < -64
    assert model.visit(1, 0, only_ready=True).grant is not None
    assert state.E and state.G == 1
    complete(model, 1, byte_count=0, empty=True)
    assert (state.G, state.A, state.E) == (0, 0, 0)
    assert state.D == sqs.DEFICIT_MIN


def test_entry_freed_with_credit_drops_it(model):
    model.write_queue_config(1, 3)
    ring(model, 1)
    grant_times(model, 1, 4)
    assert model.queues[1].D == 32 * 4
    for _ in range(4):
        complete(model, 1, byte_count=64)
    state = model.queues[1]
    assert (state.G, state.E, state.A, state.D) == (0, 0, 1, 63)


# empty grants

def test_empty_grant_bound_of_a_single_wqe_queue():
    harness = Harness(latency=sqs.COMPLETION_TIME)
    harness.post(1, 0, 64)
    harness.run(400)
    grants = harness.grant_count[1]
    empties = [c for _, c, _ in harness.completions if c.byte_count == 0]
    print(f"single WQE at completion time {sqs.COMPLETION_TIME}: {grants} grants,"
          f" {len(empties)} found no work")
    assert len(empties) == grants - 1
    assert grants <= 1 + (sqs.COMPLETION_TIME + 12) // 2
    assert not harness.scheduler.late_grants
    state = harness.queues[1]
    assert (state.G, state.E, state.A, state.S) == (0, 0, 0, 0)
    assert state.D == 0


def test_deficit_extremes_fit_fifteen_bits(model):
    model.write_queue_config(1, 3)
    model.apb_write(sqs.REG_QUANTUM, 0x3F10_0804)
    ring(model, 1)
    model.queues[1].D = 63 - 63
    grant_times(model, 1, 127)
    assert model.queues[1].D == 63 + 126 * 63 == 8001
    model.queues[1].D = 1
    for _ in range(127):
        complete(model, 1, byte_count=8128)
    assert model.queues[1].D == 1 - 127 * 127 == -16128
    word = model.read_queue_grants(1)
    assert (word >> 16) & 0x7FFF == -16128 & 0x7FFF


# ready bits of a queue that empties

def test_emptied_queue_leaves_the_ready_map():
    scheduler = Scheduler(num_classes=8)
    ring(scheduler, 1)
    scheduler.mark_ready(1, 0)
    scheduler.engine_visit(0, 1)
    scheduler.engine_visit(0, 1)
    complete(scheduler, 1, byte_count=64, empty=True)
    result = scheduler.engine_visit(0, 1)
    assert result.case == 3 and 1 not in scheduler.ready_sets[0]

    # a not-empty completion of an older grant sets the bit again
    complete(scheduler, 1, byte_count=64)
    assert 1 in scheduler.ready_sets[0]
    assert scheduler.engine_visit(0, 1).grant is not None


def test_ring_of_a_queue_waiting_for_empty_grants_sets_the_ready_bit():
    scheduler = Scheduler(num_classes=8)
    ring(scheduler, 1)
    scheduler.mark_ready(1, 0)
    scheduler.engine_visit(0, 1)
    scheduler.engine_visit(0, 1)
    complete(scheduler, 1, byte_count=64, empty=True)
    scheduler.engine_visit(0, 1)
    assert 1 not in scheduler.ready_sets[0] and scheduler.queues[1].G == 1
    ring(scheduler, 1)
    assert 1 in scheduler.ready_sets[0]


def test_only_ready_flag_needs_an_empty_release_queue():
    scheduler = Scheduler(num_classes=8)
    ring(scheduler, 1)
    scheduler.queues[1].D = -30
    scheduler.mark_ready(1, 0)
    scheduler.release_queues[0].append(9)
    assert scheduler.engine_visit(0, 1).grant is None
    scheduler.release_queues[0].clear()
    assert scheduler.engine_visit(0, 1).grant is not None


# release queues

def test_rate_limited_queue_costs_one_leaf_write():
    harness = Harness(latency=4)
    harness.scheduler.apb_write(sqs.REG_RATE_SLOT, 2)
    harness.configure(1, rate=1)
    for index in range(4000):
        harness.post(1, 0, 64, ring=index == 0)
    harness.run(40)
    writes = harness.scheduler.leaf_writes
    releases = len(harness.scheduler.releases)
    harness.run(400)
    assert len(harness.scheduler.releases) - releases > 50
    print(f"leaf writes after the first park: {harness.scheduler.leaf_writes - writes}")
    assert harness.scheduler.leaf_writes == writes


def test_full_release_queue_falls_back_to_the_ready_bit():
    harness = Harness(latency=4, release_depth=1)
    harness.scheduler.apb_write(sqs.REG_RATE_SLOT, 1)
    queues = [8 * index for index in range(6)]
    for queue in queues:
        harness.configure(queue, rate=1)
        harness.post(queue, 0, 64)
        harness.post(queue, 0, 64)
    harness.run(400)
    assert not any(harness.transmit.posted[queue] for queue in queues)
    assert harness.scheduler.leaf_writes > 2 * len(queues)


def test_release_visit_held_back_sets_the_ready_bit():
    scheduler = Scheduler(num_classes=8)
    ring(scheduler, 1)
    scheduler.queues[1].T = 1
    scheduler.mark_ready(1, 0)
    scheduler.engine_visit(0, 1)
    assert scheduler.queues[1].P == 1 and 1 not in scheduler.ready_sets[0]
    scheduler.queues[1].G = 127
    scheduler.release(1)
    assert list(scheduler.release_queues[0]) == [1]
    scheduler.release_queues[0].clear()
    result = scheduler.engine_visit(0, 1, from_release=True)
    assert result.case == 4
    assert 1 in scheduler.ready_sets[0]


def test_release_visit_carries_no_only_ready_flag():
    scheduler = Scheduler(num_classes=8)
    ring(scheduler, 1)
    scheduler.queues[1].D = -30
    scheduler.mark_ready(1, 0)
    scheduler.log_visits = True
    result = scheduler.engine_visit(0, 1, from_release=True)
    assert result.grant is None and result.case == 5
    assert 1 in scheduler.ready_sets[0]
    assert scheduler.engine_visit(0, 1).grant is not None


# cases found against the first wording of the rules

def test_no_empty_grants_after_a_fenced_grant_reports_empty():
    """An older grant's not-empty completion must not leave work pending once
    the fenced grant behind it reports the queue empty."""
    harness = Harness(latency=sqs.COMPLETION_TIME)
    harness.configure(1, weight=3)
    harness.post(1, 0, 2048)
    harness.post(1, 0, 64)
    harness.run(1)
    harness.post(1, 0, 64, fence=True)
    harness.run(600)
    fenced = [grant for _, grant in harness.grants if grant.fence]
    late = harness.scheduler.late_grants[1]
    print(f"{harness.grant_count[1]} grants, {late} after the queue was reported empty")
    assert len(fenced) == 1 and not harness.transmit.posted[1]
    assert late == 0


def test_class_change_with_grants_outstanding_keeps_the_fence():
    """Grants of one queue in two class FIFOs can leave in either order, so no
    grant may reach the transmit engine after the fenced grant."""
    harness = Harness(latency=40)
    for index in range(8):
        harness.post(1, 0, 64, ring=index == 0)

    # keep class 0 grants waiting in their FIFO behind a backlogged class 0 queue
    harness.run(6, grant_ready=False)
    assert harness.queues[1].G >= 2
    harness.post(1, 1, 64, fence=True)
    harness.post(1, 1, 64)
    for queue in range(100, 108):
        for index in range(50):
            harness.post(queue, 0, 64, ring=index == 0)
    harness.run(600)
    assert not harness.transmit.posted[1]
    assert harness.queues[1].B == 0 and harness.queues[1].G == 0
