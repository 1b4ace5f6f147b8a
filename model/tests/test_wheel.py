"""Timing wheel slot arithmetic and drain."""

import random

import pytest

import sqs_model as sqs
from sqs_model import Harness, Scheduler, TimingWheel, expected_release_slot


@pytest.mark.parametrize("slot_time, field, slot", [
    (0, 0, 1), (0, 1, 1), (5, 8, 13), (500, 16, 4), (0, 508, 508), (0, 511, 508),
    (10, 509, 6), (511, 1, 0),
])
def test_release_slot_rule(slot_time, field, slot):
    assert expected_release_slot(slot_time, field) == slot


def test_slot_time_advances_every_rate_slot_cycles():
    wheel = TimingWheel()
    for cycle in range(1, 3 * 7 + 1):
        wheel.tick(7)
        assert wheel.slot_time == cycle // 7


def test_slot_time_wraps():
    wheel = TimingWheel()
    for _ in range(513):
        wheel.tick(1)
    assert wheel.slot_time == 1


def test_slot_time_holds_while_four_slots_drain():
    wheel = TimingWheel()
    for slot in range(1, 6):
        for queue in range(10):
            wheel.append(slot * 100 + queue, slot)
    released = []
    for cycle in range(200):
        for queue, slot in wheel.tick(1):
            released.append((cycle, queue, slot))
            assert queue // 100 == slot
        assert len(wheel.draining) <= sqs.WHEEL_DRAIN_SLOTS
        if len(wheel.draining) == sqs.WHEEL_DRAIN_SLOTS:
            assert wheel.slot_time == 4
    assert wheel.held_cycles > 0
    assert len(released) == 50

    # slot 5 comes up only after one of slots 1 to 4 has drained
    last_of_first_four = min(max(cycle for cycle, _, slot in released if slot == drained)
                             for drained in range(1, 5))
    first_of_fifth = min(cycle for cycle, _, slot in released if slot == 5)
    assert first_of_fifth == last_of_first_four + 1


def test_each_draining_slot_releases_one_queue_every_four_cycles():
    wheel = TimingWheel()
    for slot in (1, 2):
        for queue in range(5):
            wheel.append(slot * 100 + queue, slot)
    cycles = {1: [], 2: []}
    for cycle in range(40):
        for _, slot in wheel.tick(1):
            cycles[slot].append(cycle)
    assert cycles[1] == [0, 4, 8, 12, 16]
    assert cycles[2] == [1, 5, 9, 13, 17]


def test_empty_slot_never_drains():
    wheel = TimingWheel()
    wheel.append(100, 30)
    wheel.append(200, 60)
    wheel.append(201, 60)
    released = []
    for cycle in range(1100):
        released += [(cycle, queue, slot) for queue, slot in wheel.tick(2)]
        assert set(wheel.draining_slots()) <= {30, 60}
        assert wheel.slot_time == (cycle + 1) // 2 % 512
    assert wheel.held_cycles == 0
    assert released == [(59, 100, 30), (119, 200, 60), (123, 201, 60)]


@pytest.mark.parametrize("rate_slot", [1, 3])
def test_slot_time_stops_three_slots_past_a_long_drain(rate_slot):
    wheel = TimingWheel()
    for queue in range(20):
        wheel.append(queue, 1)
    wheel.append(100, 30)
    released = {}
    slot_times = []
    for cycle in range(400):
        for queue, slot in wheel.tick(rate_slot):
            released[queue] = (cycle, slot)
        slot_times.append(wheel.slot_time)
        assert wheel.lead() <= sqs.WHEEL_MAX_LEAD

    # slot 1 comes up at the end of the first period and drains 20 queues
    first = rate_slot - 1
    last = first + 4 * 19
    assert released[0] == (first, 1) and released[19] == (last, 1)

    # slots 2 to 4 are empty, and the slot time stops at 4 until slot 1 has drained
    assert slot_times[first + 3 * rate_slot] == 4
    assert set(slot_times[first + 3 * rate_slot:last + 1]) == {4}
    assert wheel.held_cycles == last + 1 - (first + 4 * rate_slot)

    # the next period starts once slot 1 has drained
    assert slot_times[last + 1] == 5
    assert released[100] == (last + 1 + (30 - 5) * rate_slot, 30)


def test_next_period_starts_when_a_slot_has_drained():
    wheel = TimingWheel()
    for slot in range(1, 5):
        for index in range(6):
            wheel.append(100 * index + slot, slot)
    wheel.append(5, 5)
    wheel.append(6, 6)
    advances = []
    for cycle in range(60):
        before = wheel.slot_time
        wheel.tick(3)
        if wheel.slot_time != before:
            advances.append(cycle)
    # slot 1 releases its last queue at cycle 22, so slot 5 comes up at 23
    # and slot 6 one period later
    assert advances[:6] == [2, 5, 8, 11, 23, 26]
    assert wheel.held_cycles == 9


@pytest.mark.parametrize("seed", range(6))
def test_bounded_wheel_never_parks_in_a_draining_slot(seed):
    rng = random.Random(seed)
    wheel = TimingWheel(release_cycles=rng.randint(2, 4))
    rate_slot = rng.choice([1, 2])
    targets = {}
    released = {}
    for cycle in range(40000):
        for queue, slot in wheel.tick(rate_slot):
            released[queue] = slot
        assert wheel.lead() <= sqs.WHEEL_MAX_LEAD
        assert len(wheel.draining) <= sqs.WHEEL_DRAIN_SLOTS
        if cycle >= 3000 and len(released) == len(targets):
            break
        if cycle < 3000 and rng.random() < 0.3:
            for _ in range(rng.choice([1, 1, 4])):
                field = rng.choice([1, 2, 7, 500, 508, 511, rng.randint(0, 511)])
                slot = expected_release_slot(wheel.slot_time, field)
                assert slot not in wheel.draining_slots()
                targets[len(targets)] = slot
                wheel.append(len(targets) - 1, slot)
    print(f"seed {seed}: {len(targets)} parks, release every {wheel.release_cycles} cycles,"
          f" slot every {rate_slot} cycles, held cycles {wheel.held_cycles}")
    assert wheel.held_cycles > 0
    assert released == targets


LONG_DRAIN_RATE_SLOT = 16
LONG_QUEUE = 4000


def park_during_long_drain():
    """Park 64 queues in slot 8, then one queue with interval 508 while slot 8 drains."""
    # grant FIFOs deep enough that every engine visits its queues within one slot
    harness = Harness(latency=2, fifo_depth=8)
    scheduler = harness.scheduler
    scheduler.apb_write(sqs.REG_RATE_SLOT, LONG_DRAIN_RATE_SLOT)
    scheduler.apb_write(sqs.REG_RATE_INTERVAL, 8 | (508 << 10))
    for queue in range(64):
        harness.configure(queue, rate=1)
        scheduler.doorbell(sqs.encode_doorbell(sqs.Doorbell(queue, queue % 8)))
    harness.configure(LONG_QUEUE, rate=2)
    while harness.cycle < 12 * LONG_DRAIN_RATE_SLOT:
        harness.step()
    scheduler.doorbell(sqs.encode_doorbell(sqs.Doorbell(LONG_QUEUE, 0)))
    draining = None
    while not any(queue == LONG_QUEUE for _, queue, _, _ in scheduler.parks):
        harness.step()
        draining = scheduler.wheel.draining_slots()
    return harness, draining


def test_long_park_during_drain_misses_draining_slots():
    harness, draining = park_during_long_drain()
    scheduler = harness.scheduler
    crowd_parks = [park for park in scheduler.parks if park[1] != LONG_QUEUE]
    assert {target for _, _, _, target in crowd_parks} == {8}

    # the slot time stands at 11 while slot 8 drains
    park_cycle, _, slot_time, target = scheduler.parks[-1]
    print(f"park at cycle {park_cycle}, slot time {slot_time}, target {target},"
          f" draining {draining}")
    assert draining == [8]
    assert slot_time == 11
    assert target == expected_release_slot(slot_time, 508) == 7
    assert target not in draining

    # slot 12 comes up once slot 8 has drained, and slot 7 on the next lap
    harness.run(520 * LONG_DRAIN_RATE_SLOT)
    crowd_last = max(cycle for cycle, queue, _ in scheduler.releases if queue != LONG_QUEUE)
    release = [entry for entry in scheduler.releases if entry[1] == LONG_QUEUE]
    slots_after_drain = 512 + 7 - 12
    assert release == [(crowd_last + 1 + slots_after_drain * LONG_DRAIN_RATE_SLOT, LONG_QUEUE, 7)]
    assert harness.queues[LONG_QUEUE].P == 0


def park_and_release(field, rate_slot=1, queues=(1,), cycles=None, classes=1, append_cycles=0):
    harness = Harness(latency=2, append_cycles=append_cycles)
    scheduler = harness.scheduler
    scheduler.apb_write(sqs.REG_RATE_SLOT, rate_slot)
    scheduler.apb_write(sqs.REG_RATE_INTERVAL, field)
    for queue in queues:
        harness.configure(queue, rate=1)
        harness.post(queue, queue % classes, 64)
    harness.run(cycles or (sqs.effective_interval(field) + 20) * rate_slot + 4 * len(queues))
    return scheduler


@pytest.mark.parametrize("field", [0, 1, 2, 8, 300, 508, 511])
def test_release_slot_matches_park(field):
    print(f"interval field {field}")
    scheduler = park_and_release(field, rate_slot=2)
    parks = scheduler.parks
    assert parks
    cycle, queue, slot_time, target = parks[0]
    assert target == expected_release_slot(slot_time, field)
    releases = [entry for entry in scheduler.releases if entry[1] == queue]
    assert releases and releases[0][2] == target
    slots_waited = (releases[0][0] - cycle) // 2
    assert sqs.effective_interval(field) - 1 <= slots_waited <= sqs.effective_interval(field)


@pytest.mark.parametrize("append_cycles", [0, 3, 9])
def test_park_reads_slot_time_at_append(append_cycles):
    harness = Harness(latency=2, append_cycles=append_cycles)
    scheduler = harness.scheduler
    scheduler.log_visits = True
    scheduler.apb_write(sqs.REG_RATE_SLOT, 4)
    scheduler.apb_write(sqs.REG_RATE_INTERVAL, 8)
    harness.configure(1, rate=1)
    harness.post(1, 0, 64)
    harness.run(60)
    cycle, queue, slot_time, target = scheduler.parks[0]
    visit_cycle = scheduler.visits[0][0]
    print(f"visit at {visit_cycle}, append at {cycle} in slot {slot_time}")
    assert cycle == visit_cycle + append_cycles
    assert slot_time == (cycle + 1) // 4
    assert target == slot_time + 8
    release_cycle, _, slot = scheduler.releases[0]
    assert slot == target and release_cycle == 4 * target - 1


def test_crowded_slots_release_no_queue_early():
    harness = Harness(latency=2)
    scheduler = harness.scheduler
    scheduler.apb_write(sqs.REG_RATE_SLOT, 1)
    for queue in range(64):
        harness.configure(queue, weight=0, rate=1)
        for index in range(40):
            harness.post(queue, queue % 8, 64, ring=index == 0)
    harness.run(800)
    print(f"parks {len(scheduler.parks)} releases {len(scheduler.releases)}"
          f" held cycles {scheduler.wheel.held_cycles}")

    targets = {}
    for _, queue, slot_time, target in scheduler.parks:
        targets.setdefault(queue, []).append(target)
    released = {}
    for _, queue, slot in scheduler.releases:
        released.setdefault(queue, []).append(slot)
    for queue in range(64):
        assert released[queue] == targets[queue][:len(released[queue])]
        assert len(targets[queue]) - len(released[queue]) <= 1
    assert scheduler.wheel.held_cycles > 0


def test_parked_queue_list_links():
    scheduler = Scheduler()
    for queue in (7, 9, 11):
        scheduler.write_queue_config(queue, 0x10)
        scheduler.doorbell(sqs.encode_doorbell(sqs.Doorbell(queue, 0)))
    for _ in range(6):
        scheduler.step()
    assert [scheduler.queues[queue].P for queue in (7, 9, 11)] == [1, 1, 1]
    assert scheduler.queues[7].N == 9 and scheduler.queues[9].N == 11
