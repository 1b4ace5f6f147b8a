"""Timing wheel slot arithmetic and drain."""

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
    wheel = TimingWheel(release_per_cycle=1)
    for slot in range(1, 6):
        for queue in range(10):
            wheel.append(slot * 100 + queue, slot)
    released = []
    for _ in range(60):
        released += wheel.tick(1)
        assert len(wheel.draining) <= sqs.WHEEL_DRAIN_SLOTS
        if wheel.draining:
            assert (wheel.slot_time - wheel.draining[0]) % 512 < sqs.WHEEL_DRAIN_SLOTS
    assert wheel.held_cycles > 0
    assert [slot for _, slot in released] == sorted(slot for _, slot in released)
    assert len(released) == 50


def test_append_to_draining_slot_is_refused():
    wheel = TimingWheel()
    wheel.append(1, 1)
    wheel.append(2, 1)
    wheel.tick(1)
    with pytest.raises(AssertionError):
        wheel.append(3, 1)


def park_and_release(field, rate_slot=1, queues=(1,), cycles=None, classes=1):
    harness = Harness(latency=2)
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
