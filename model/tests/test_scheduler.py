"""Scheduler behaviour: engines, arbiter, ready map and workloads."""

import random

import pytest

import sqs_model as sqs
from sqs_model import Doorbell, Harness, Scheduler, encode_doorbell


def backlog(harness, queue, traffic_class, count, size=64):
    for index in range(count):
        harness.post(queue, traffic_class, size, ring=index == 0)


def grants_between(harness, start, stop, traffic_class=None):
    return [grant for cycle, grant in harness.grants
            if start <= cycle < stop
            and (traffic_class is None or grant.traffic_class == traffic_class)]


def per_mille(count, cycles):
    return round(1000 * count / cycles)


# engines and arbiter

def test_engine_visits_in_increasing_order_and_wraps():
    scheduler = Scheduler()
    scheduler.log_visits = True
    for queue in (100, 4095, 5, 0):
        scheduler.doorbell(encode_doorbell(Doorbell(queue, 0)))
    for _ in range(16):
        scheduler.step(grant_ready=True)
    visited = [result.queue for _, result, _ in scheduler.visits]
    assert visited == [0, 5, 100, 4095] * 2
    cycles = [cycle for cycle, _, _ in scheduler.visits]
    assert all(later - earlier >= 2 for earlier, later in zip(cycles, cycles[1:]))


def test_arbiter_takes_classes_in_turn():
    harness = Harness(latency=200)
    for queue in range(16):
        backlog(harness, queue, queue % 2, 1)
    harness.run(20, grant_ready=False)
    harness.run(12)
    classes = [grant.traffic_class for _, grant in harness.grants]
    assert classes == [0, 1] * 6


def test_grants_are_never_lost_or_duplicated():
    rng = random.Random(11)
    harness = Harness(latency=30)
    harness.scheduler.log_visits = True
    for queue in range(48):
        backlog(harness, queue, queue % 3, 20)
    harness.run(3000, grant_ready=lambda cycle: rng.random() < 0.5 or cycle % 2 == 0)
    harness.run(200, grant_ready=lambda cycle: cycle % 2 == 0)
    produced = [result.grant for _, result, _ in harness.scheduler.visits if result.grant]
    moved = [grant for _, grant in harness.grants]
    waiting = [grant for fifo in harness.scheduler.fifos for grant in fifo]
    assert sorted(map(sqs.encode_grant, produced)) == sorted(
        map(sqs.encode_grant, moved + waiting))
    for traffic_class in range(3):
        by_class = [grant for grant in produced if grant.traffic_class == traffic_class]
        assert [grant for grant in moved if grant.traffic_class == traffic_class] == (
            by_class[:len([g for g in moved if g.traffic_class == traffic_class])])
    assert harness.scheduler.counters["GRANTS"] == len(moved)


def test_grant_count_excludes_grants_waiting():
    harness = Harness()
    backlog(harness, 3, 0, 4)
    harness.run(10, grant_ready=False)
    assert harness.scheduler.counters["GRANTS"] == 0
    assert harness.scheduler.waiting_grants() == harness.scheduler.fifo_depth
    harness.run(1)
    assert harness.scheduler.counters["GRANTS"] == 1


# ready map

def test_class_change_during_flight():
    harness = Harness(latency=20)
    backlog(harness, 7, 1, 3)
    harness.run(3)
    assert harness.queues[7].I == 1
    harness.ring(7, 2)
    harness.run(60)
    classes = [grant.traffic_class for _, grant in harness.grants]
    assert classes[0] == 1 and classes[-1] == 2 and classes == sorted(classes)
    assert 7 not in harness.scheduler.ready_sets[1]
    assert not harness.transmit.posted[7]


def test_ring_during_flight_is_granted_without_waiting():
    harness = Harness(latency=10)
    harness.post(5, 0, 64)
    harness.run(3)
    serial = harness.post(5, 0, 64)
    harness.run(40)
    sent = [(cycle, wqe) for cycle, _, wqe, _, _ in harness.transmit.sent]
    assert [wqe for _, wqe in sent] == [1, serial]
    assert sent[1][0] < 10
    assert harness.queues[5].G == 0 and harness.queues[5].A == 0
    assert not harness.scheduler.late_grants


# throughput and latency

@pytest.mark.parametrize("latency", [100, 128])
def test_two_classes_one_queue_each_grant_rate(latency):
    """Several grants per queue let one queue in each of two classes fill the link."""
    harness = Harness(latency=latency)
    backlog(harness, 1, 0, 6000)
    backlog(harness, 2, 1, 6000)
    harness.run(2100)
    rate = per_mille(len(grants_between(harness, 100, 2100)), 2000)
    most = max(len(harness.scheduler.table[bank]) for bank in range(sqs.NUM_BANKS))
    print(f"latency {latency}: grant rate with one queue in each of two classes"
          f" {rate} per mille, {harness.queues[1].G} grants outstanding")
    assert rate == 1000
    assert most == 1
    assert harness.queues[1].G <= latency // 2 + 2


def test_one_queue_in_one_class_grant_rate():
    harness = Harness(latency=128)
    backlog(harness, 1, 0, 6000)
    harness.run(2100)
    rate = per_mille(len(grants_between(harness, 100, 2100)), 2000)
    print(f"grant rate with one queue in one class {rate} per mille")
    assert rate == 500


@pytest.mark.parametrize("classes, expected", [(2, 1000), (1, 500)])
def test_full_grant_rate_with_enough_queues(classes, expected):
    harness = Harness(latency=100)
    for index in range(64 * classes):
        queue = 8 * (index // classes) + index % classes
        backlog(harness, queue, index % classes, 60)
    harness.run(1400)
    rate = per_mille(len(grants_between(harness, 400, 1400)), 1000)
    print(f"{classes} class grant rate {rate} per mille")
    assert rate == expected


def test_single_message_queue_beside_backlogged_classes():
    harness = Harness(latency=100)
    for index in range(128):
        backlog(harness, 8 * (index // 2) + index % 2, index % 2, 60)
    harness.post(2000, 2, 64)
    harness.run(1400)
    print(f"single-message queue: {harness.grant_count[2000]} grants")
    assert 1 < harness.grant_count[2000] <= 1 + 100 // 2 + 1
    assert not harness.scheduler.late_grants
    assert len(grants_between(harness, 400, 1400)) == 1000
    assert len(grants_between(harness, 400, 1400, 2)) == 0


def test_idle_queue_in_debt_is_granted_on_first_visit():
    harness = Harness(latency=1)
    harness.post(1, 0, 4096)
    harness.run(20)
    assert harness.queues[1].D == 4 - 64 and harness.queues[1].A == 0
    harness.scheduler.log_visits = True
    harness.post(1, 0, 64)
    harness.run(4)
    first = harness.scheduler.visits[0]
    assert first[2] is True
    assert first[1].grant is not None
    assert first[1].grant.budget == 4
    assert sqs.visits_until_grant(-64, 4, 0, only_ready=True) == 1


def test_queue_in_debt_waits_when_another_queue_is_marked():
    harness = Harness(latency=1)
    harness.post(1, 0, 4096)
    harness.run(10)
    assert harness.queues[1].D == -60
    harness.transmit.latency = 128
    backlog(harness, 2, 0, 200)
    harness.run(3)
    assert harness.queues[2].I == 1
    start = harness.cycle
    harness.post(1, 0, 64)
    harness.run(120)
    first = next(cycle for cycle, grant in harness.grants if grant.queue == 1 and cycle >= start)
    print(f"queue in debt granted {first - start} cycles after its ring")
    assert sqs.visits_until_grant(-60, 4) == 16
    assert first - start > 12


# review findings and workloads

def test_rate_limited_queue_emptied_while_parked_stays_idle():
    harness = Harness(latency=2)
    harness.scheduler.apb_write(sqs.REG_RATE_SLOT, 4)
    harness.configure(1, rate=2)
    harness.post(1, 0, 64)
    harness.run(400)
    assert harness.grant_count[1] == 1
    assert harness.queues[1].P == 0 and harness.queues[1].A == 0
    harness.post(1, 0, 64)
    harness.run(10)
    assert harness.grant_count[1] == 2


def test_fence_on_idle_queue():
    harness = Harness(latency=5)
    harness.post(1, 0, 64, fence=True)
    harness.run(20)
    assert harness.grants[0][1].fence
    assert harness.queues[1].B == 0
    harness.post(1, 0, 64)
    harness.run(20)
    assert not harness.transmit.posted[1]
    assert harness.queues[1].G == 0 and harness.queues[1].B == 0


def test_fence_on_queue_in_flight():
    harness = Harness(latency=20)
    backlog(harness, 1, 0, 3)
    harness.run(5)
    assert harness.queues[1].I == 1
    harness.post(1, 0, 64, fence=True)
    harness.run(100)
    fenced = [grant for _, grant in harness.grants if grant.fence]
    assert len(fenced) == 1
    assert not harness.transmit.posted[1]


def test_second_fence_while_blocked():
    harness = Harness(latency=5, fence_hold=30)
    harness.post(1, 0, 64)
    harness.post(1, 0, 64, fence=True)
    harness.run(10)
    assert harness.queues[1].B == 1
    harness.post(1, 0, 64, fence=True)
    harness.post(1, 0, 64)
    harness.run(10)
    assert harness.queues[1].F == 1 and harness.queues[1].B == 1
    harness.run(200)
    fenced = [grant for _, grant in harness.grants if grant.fence]
    assert len(fenced) == 2
    assert not harness.transmit.posted[1]
    assert harness.queues[1].B == 0


def test_fence_behind_older_backlog():
    harness = Harness(latency=6)
    backlog(harness, 1, 0, 10, size=1024)
    harness.run(3)
    fenced_serial = harness.transmit.post(1, 64, fence=True)
    harness.ring(1, 0, fence=True)
    harness.run(400)

    sent = [(serial, grant) for _, queue, serial, _, grant in harness.transmit.sent]
    serials = [serial for serial, _ in sent]
    assert serials == sorted(serials)
    fenced_grant = next(grant for serial, grant in sent if serial == fenced_serial)
    assert fenced_grant.fence
    unreached = [c for _, c, _ in harness.completions if c.fence_unreached]
    print(f"fence carried through {len(unreached)} grants before it was reached")
    assert len(unreached) >= 5
    assert harness.queues[1].B == 0 and harness.queues[1].F == 0


def test_completion_from_before_core_reset_is_stale():
    harness = Harness(latency=50)
    harness.post(1, 0, 64, fence=True)
    harness.run(5)
    assert harness.queues[1].I == 1 and harness.queues[1].B == 1
    old = harness.transmit.pending[0][2]

    harness.core_reset()
    result = harness.scheduler.completion(sqs.encode_completion(old))
    assert result.outcome == "stale"
    assert harness.scheduler.counters["CPL_STALE"] == 1
    assert harness.queues[1] == sqs.QueueState()

    grants_before = len(harness.grants)
    harness.post(1, 0, 64)
    harness.run(5)
    assert len(harness.grants) > grants_before
    assert not harness.transmit.posted[1]


def run_emptying_pair(cycles=6000):
    harness = Harness(latency=2)
    for queue in (1, 2):
        harness.configure(queue, weight=1)
    backlog(harness, 1, 0, 2000, size=4096)
    harness.post(2, 0, 4096)
    seen = 0
    for _ in range(cycles):
        harness.step()
        for _, completion, _ in harness.completions[seen:]:
            if completion.queue == 2 and completion.empty:
                harness.post(2, 0, 4096)
        seen = len(harness.completions)
    return harness.bytes_by_queue(since=500)


def test_emptying_queue_keeps_its_debt_and_share():
    totals = run_emptying_pair()
    ratio = totals[2] / totals[1]
    print(f"byte ratio of re-ringing queue to backlogged queue {ratio:.3f}")
    assert abs(ratio - 1) < 0.10


@pytest.mark.parametrize("size", [64, 4096])
def test_rate_limited_queue_gets_one_quantum_per_interval(size):
    harness = Harness(latency=2)
    harness.scheduler.apb_write(sqs.REG_RATE_SLOT, 4)
    harness.configure(1, weight=0, rate=2)
    backlog(harness, 1, 0, 4000, size=size)
    intervals = 160
    harness.run(intervals * 8 * 4)
    sent = harness.transmit.sent_bytes[1]
    print(f"{size} byte messages: {sent} bytes in {intervals} intervals")

    # The append a cycle after the visit and the walk's start add one slot to
    # each round, so a quantum moves every 9 slots.
    assert abs(sent - intervals * 8 * 4 * 64 // 9) <= 4096


@pytest.mark.parametrize("size", [64, 4096])
def test_shares_follow_weights(size):
    harness = Harness(latency=3)
    quanta = {}
    for weight in range(4):
        queue = 10 + weight
        harness.configure(queue, weight=weight)
        quanta[queue] = harness.scheduler.quantum(weight)
        backlog(harness, queue, 0, quanta[queue] * (1100 if size == 64 else 20), size=size)
    harness.run(8000)
    totals = harness.bytes_by_queue(since=1000)
    error = sqs.share_error(totals, quanta)
    print(f"{size} byte messages: worst share error {error:.3f}")
    assert error < 0.10


def test_shares_follow_weights_with_mixed_sizes():
    harness = Harness(latency=3)
    harness.configure(1, weight=3)
    harness.configure(2, weight=0)
    backlog(harness, 1, 0, 36000, size=64)
    backlog(harness, 2, 0, 100, size=4096)
    harness.run(4000)
    assert harness.transmit.posted[1]
    totals = harness.bytes_by_queue(since=500)
    assert sqs.share_error(totals, {1: 32, 2: 4}) < 0.10


def test_out_of_range_class_with_four_classes():
    harness = Harness(num_classes=4)
    harness.post(1, 7, 64)
    harness.post(2, 3, 64)
    harness.run(10)
    assert harness.scheduler.counters["DB_DROPPED"] == 1
    assert [grant.queue for _, grant in harness.grants] == [2]
    assert harness.queues[1] == sqs.QueueState()


def test_burst_of_rate_limited_queues_drains():
    harness = Harness(latency=3)
    harness.scheduler.apb_write(sqs.REG_RATE_SLOT, 1)
    queues = [8 * index for index in range(96)]
    for index, queue in enumerate(queues):
        harness.configure(queue, weight=0, rate=1)
        backlog(harness, queue, index % 8, 20)
    assert harness.run_until_idle(20000)
    assert harness.scheduler.wheel.max_busy == sqs.WHEEL_WALKERS
    assert not any(harness.transmit.posted[queue] for queue in queues)
    assert all(harness.queues[queue].P == 0 for queue in queues)


def sent_under(harness, serial):
    return next(grant for _, _, sent, _, grant in harness.transmit.sent if sent == serial)


@pytest.mark.parametrize("fence_hold", [0, 30])
def test_two_fenced_doorbells_before_one_grant(fence_hold):
    """Both fences merge into one F. The transmit engine stops at the second
    fenced WQE with fence_unreached, and the scheduler carries the fence again."""
    harness = Harness(latency=20, fence_hold=fence_hold)
    harness.post(1, 0, 64)

    # hold the grant link so that the full grant FIFO stops visits
    harness.run(12, grant_ready=False)
    assert harness.queues[1].I == 1
    first = harness.post(1, 0, 64, fence=True)
    second = harness.post(1, 0, 64, fence=True)
    harness.post(1, 0, 64)
    harness.run(5, grant_ready=False)
    assert harness.queues[1].F == 1 and harness.queues[1].I == 1
    harness.run(300)

    # only the grants issued before the fenced grant stop at its WQE unsent
    zero_byte = [c for _, c, _ in harness.completions
                 if c.byte_count == 0 and not c.empty and not c.fence_clear]
    print(f"fence hold {fence_hold}: {len(harness.grants)} grants,"
          f" {len(zero_byte)} zero-byte grants")
    assert not harness.transmit.posted[1]
    assert sent_under(harness, first).fence and sent_under(harness, second).fence
    assert sent_under(harness, first) is not sent_under(harness, second)
    stopped = [c for _, c, _ in harness.completions
               if c.byte_count == 0 and not c.empty and not c.fence_clear]
    assert stopped and all(c.fence_unreached for c in stopped)
    assert len(stopped) < harness.scheduler.fifo_depth
    assert not harness.scheduler.late_grants
    assert harness.queues[1].B == 0 and harness.queues[1].F == 0


def test_fenced_wqes_rung_by_one_doorbell():
    harness = Harness(latency=3)
    serials = [harness.post(1, 0, 64, fence=True, ring=False) for _ in range(2)]
    harness.post(1, 0, 64, ring=False)
    harness.ring(1, 0)
    harness.run(40)
    assert not harness.transmit.posted[1]
    first, second = (sent_under(harness, serial) for serial in serials)
    assert first.fence and second.fence and first is not second
    both = [c for _, c, _ in harness.completions if c.fence_clear and c.fence_unreached]
    assert len(both) == 1


def test_fenced_wqe_rung_without_fence_is_fenced():
    harness = Harness(latency=3)
    harness.post(1, 0, 64)
    serial = harness.transmit.post(1, 64, fence=True)
    harness.run(40)
    assert not harness.transmit.posted[1]
    assert sent_under(harness, serial).fence
    assert sent_under(harness, 1) is not sent_under(harness, serial)


def test_two_ordered_doorbells_before_one_grant():
    harness = Harness(latency=20)
    harness.post(1, 0, 64)
    harness.run(12, grant_ready=False)
    first = harness.post(1, 0, 64, order=True)
    second = harness.post(1, 0, 64, order=True)
    harness.run(5, grant_ready=False)
    assert harness.queues[1].O == 1 and harness.queues[1].I == 1
    harness.run(200)
    assert not harness.transmit.posted[1]
    assert sent_under(harness, first).order and sent_under(harness, second).order
    assert sent_under(harness, first) is not sent_under(harness, second)
    assert not harness.scheduler.late_grants


def test_idle_scheduler_grants_queue_in_debt_on_first_visit():
    """After 8,300 cycles without an event the engines hold no stale marks,
    so a queue in debt is the only ready queue of its class."""
    harness = Harness(latency=30)
    harness.post(1, 0, 4096)
    for queue in range(100, 140):
        backlog(harness, queue, 0, 4)
    harness.run(10)
    for queue in range(100, 140):
        harness.ring(queue, 1 + queue % 3)
    assert harness.run_until_idle(4000)
    assert harness.queues[1].D == -60 and harness.queues[1].A == 0
    harness.run(8300)

    harness.scheduler.log_visits = True
    start = harness.cycle
    harness.post(1, 0, 64)
    harness.run(12)
    cycle, result, only_ready = harness.scheduler.visits[0]
    granted = next(cycle for cycle, grant in harness.grants if cycle >= start)
    print(f"queue in debt granted {granted - start} cycles after its doorbell")
    assert only_ready and result.grant.budget == 4
    assert granted - start <= 11


# byte shares with several grants outstanding

@pytest.mark.parametrize("latency", [3, 128])
@pytest.mark.parametrize("sizes", [(64, 64), (4096, 4096), (4096, 64)])
def test_shares_follow_quanta_with_several_grants(latency, sizes):
    """Every eligible visit adds one quantum and every unit sent is charged, so
    byte shares follow the quanta with completions as slow as the contract
    allows. A 4 KB queue with a small quantum sends in bursts of one completion
    time, so the shares are measured over many bursts."""
    harness = Harness(latency=latency)
    quanta = {}
    for queue, weight, size in zip((1, 2), (0, 2), sizes):
        harness.configure(queue, weight=weight)
        quanta[queue] = harness.scheduler.quantum(weight)
        backlog(harness, queue, 0, 16 * 24000 * 64 // size, size=size)
    most = 0
    lowest = 0
    for _ in range(24000):
        harness.step()
        most = max(most, harness.queues[1].G, harness.queues[2].G)
        lowest = min(lowest, harness.queues[1].D, harness.queues[2].D)
    assert harness.transmit.posted[1] and harness.transmit.posted[2]
    totals = harness.bytes_by_queue(since=4000)
    error = sqs.share_error(totals, quanta)
    print(f"latency {latency}, sizes {sizes}, quanta {quanta[1]}:{quanta[2]}:"
          f" byte ratio {totals[1] / totals[2]:.3f}, share error {error:.3f},"
          f" up to {most} grants outstanding, lowest deficit {lowest}")
    assert error < 0.05
    assert lowest > sqs.ENTRY_DEFICIT_MIN
    if latency == 128:
        assert most > 16
