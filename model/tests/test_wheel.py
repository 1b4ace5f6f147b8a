"""Timing wheel slots, walkers, lag and laps."""

import random
from bisect import bisect_right

import pytest

import sqs_model as sqs
from sqs_model import Harness, Scheduler, TimingWheel, expected_release_slot


class Ledger:
    """Park and release records of a wheel, in absolute slots."""

    def __init__(self, wheel):
        self.wheel = wheel
        self.targets = {}
        self.released = {}
        self.appends = []

    def slots_at(self, cycle):
        return bisect_right(self.wheel.advances, cycle)

    def place(self, queue, slot):
        # a queue pushed straight into the memory counts as appended at slot time 0
        self.targets[queue] = slot or sqs.WHEEL_SLOTS
        self.wheel.push(queue, slot)

    def tick(self, rate_slot, interval_of=sqs.effective_interval):
        cycle = self.wheel.cycle
        released, appended = self.wheel.tick(rate_slot, interval_of)
        now = self.slots_at(cycle)
        for queue, slot_time, slot, _ in appended:
            interval = (slot - slot_time) % sqs.WHEEL_SLOTS
            assert queue not in self.targets, f"queue {queue} appended twice"
            self.targets[queue] = now + interval
            self.appends.append((cycle, queue, interval, self.wheel.lag))
        for queue, slot in released:
            assert queue not in self.released, f"queue {queue} released twice"
            assert queue in self.targets, f"queue {queue} released but never parked"
            assert slot == self.targets[queue] % sqs.WHEEL_SLOTS
            self.released[queue] = (cycle, now)
        return released, appended

    def check_not_early(self):
        for queue, (cycle, slots) in self.released.items():
            assert slots >= self.targets[queue], (
                f"queue {queue} released at slot {slots} before its slot {self.targets[queue]}")

    def check_drain_order(self):
        previous = 0
        for cycle, _, _, queues in self.wheel.drain_starts:
            targets = {self.targets[queue] for queue in queues}
            assert len(targets) == 1, f"drain at cycle {cycle} mixes laps {targets}"
            target = targets.pop()
            assert target > previous, f"drain at cycle {cycle} of slot {target} after {previous}"
            assert self.slots_at(cycle) >= target
            previous = target


def busy_lists(ledger, slots, length, first=1000):
    """Place long lists that keep walkers busy."""
    queue = first
    for slot in slots:
        for _ in range(length):
            ledger.place(queue, slot)
            queue += 1
    return queue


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


def test_slot_time_never_waits_for_drains():
    wheel = TimingWheel()
    ledger = Ledger(wheel)
    busy_lists(ledger, range(1, 9), 12)
    for cycle in range(120):
        ledger.tick(1)
        if cycle % 20 == 0:
            print(f"cycle {cycle}: slot time {wheel.slot_time} lag {wheel.lag}"
                  f" walkers {wheel.busy_walkers()}")
        assert wheel.slot_time == (cycle + 1) % sqs.WHEEL_SLOTS
        assert wheel.busy_walkers() <= sqs.WHEEL_WALKERS

    # slots 5 to 8 wait for walkers, so the lag grows while the slot time runs on
    starts = [(cycle, slot, walker) for cycle, slot, walker, _ in wheel.drain_starts]
    assert starts[:4] == [(0, 1, 0), (1, 2, 1), (2, 3, 2), (3, 4, 3)]
    assert starts[4] == (3 + 4 * 12, 5, 0)
    assert wheel.max_lag >= 3 + 4 * 12 - 4
    ledger.check_not_early()
    ledger.check_drain_order()


def test_each_walker_releases_one_queue_a_list_every_step():
    wheel = TimingWheel()
    for queue in range(5):
        wheel.push(100 + queue, 1)
    wheel.push(200, 2, 0)
    wheel.push(201, 2, 0)
    wheel.push(300, 2, 1)
    wheel.push(301, 2, 1)
    cycles = {}
    for cycle in range(40):
        released, _ = wheel.tick(1)
        for queue, _ in released:
            cycles[queue] = cycle
        if cycle == 1 + 3 + 2 * 4:
            assert wheel.walkers[1] is None
        if cycle == 1 + 3 + 2 * 4 - 1:
            assert wheel.walkers[1] is not None

    # lists are walked from the front, the last queue pushed
    assert [cycles[100 + queue] for queue in range(4, -1, -1)] == [3, 7, 11, 15, 19]
    assert [cycles[queue] for queue in (201, 200, 301, 300)] == [4, 8, 4, 8]
    assert [walker for _, _, walker, _ in wheel.drain_starts] == [0, 1]


def test_empty_slots_are_skipped_without_a_walker():
    wheel = TimingWheel()
    wheel.push(100, 30)
    wheel.push(200, 60, 0)
    wheel.push(201, 60, 1)
    released = []
    for cycle in range(1100):
        released += [(cycle, queue, slot) for queue, slot in wheel.tick(2)[0]]
        assert wheel.slot_time == (cycle + 1) // 2 % sqs.WHEEL_SLOTS
        assert wheel.lag <= 1
    assert [slot for _, slot, _, _ in wheel.drain_starts] == [30, 60]
    assert released == [(62, 100, 30), (122, 200, 60), (122, 201, 60)]


def test_drain_pointer_skips_to_the_end_of_a_memory_word():
    wheel = TimingWheel()
    ledger = Ledger(wheel)
    busy_lists(ledger, range(1, 5), 40)
    ledger.place(1, 5)
    ledger.place(2, 43)
    trace = []
    for cycle in range(400):
        before = wheel.lag
        ledger.tick(1)
        trace.append((cycle, before, wheel.lag, wheel.drain_pointer))
    first_start = [cycle for cycle, slot, _, _ in wheel.drain_starts if slot == 5][0]
    catch_up = [entry for entry in trace if entry[0] > first_start and entry[2] < entry[1]]
    print(f"slot 5 starts at cycle {first_start}, lag then {trace[first_start][2]},"
          f" caught up in {len(catch_up)} cycles")

    # the pointer stops at each word end and gains at most four slots a cycle
    assert trace[first_start][2] > 100
    for cycle, before, after, pointer in catch_up:
        assert before + 1 - after <= sqs.WHEEL_WORD_SLOTS
        assert pointer % sqs.WHEEL_WORD_SLOTS == 0 or after == 0 or pointer == 43
    assert len(catch_up) >= trace[first_start][2] // 3
    assert [slot for _, slot, _, _ in wheel.drain_starts] == [1, 2, 3, 4, 5, 43]
    ledger.check_not_early()


def test_admission_waits_while_interval_and_lag_exceed_a_lap():
    wheel = TimingWheel()
    ledger = Ledger(wheel)
    busy_lists(ledger, range(1, 5), 100)
    ledger.place(5, 5)
    for _ in range(300):
        ledger.tick(1)
    lag = wheel.lag
    assert lag > 200
    wheel.park(10, 1, 508, wheel.cycle)
    wheel.park(11, 2, 100, wheel.cycle)
    wheel.park(12, 3, 512 - lag - 5, wheel.cycle)
    for _ in range(3):
        ledger.tick(1)
    appended = {queue: (cycle, interval, lag) for cycle, queue, interval, lag in ledger.appends}
    print(f"lag {lag}: appended {sorted(appended)}, passed over {wheel.passed_over}")

    # the parks of intervals 100 and 512 - L - 5 go in, the 508 park is passed over
    assert 11 in appended and 12 in appended and 10 not in appended
    assert wheel.passed_over > 0
    first_low = None
    while 10 not in appended and wheel.cycle < 2000:
        ledger.tick(1)
        if first_low is None and wheel.lag <= 4:
            first_low = wheel.cycle - 1
        appended = {queue: (cycle, interval, lag) for cycle, queue, interval, lag in ledger.appends}
    cycle, interval, lag = appended[10]
    print(f"interval 508 appended at cycle {cycle} with lag {lag}, lag first at 4 in {first_low}")
    assert interval == 508 and lag <= 4
    assert first_low <= cycle <= first_low + 1
    for _, _, interval, lag in ledger.appends:
        assert interval + lag <= sqs.WHEEL_SLOTS

    # the parks are released after their intervals
    for _ in range(600):
        ledger.tick(1)
    assert set(ledger.released) == set(ledger.targets)
    ledger.check_not_early()
    ledger.check_drain_order()


def test_blocked_park_holds_the_slot_time():
    # slots of one cycle, one park of class 1 a cycle at interval 50, so the walkers fall behind
    wheel = TimingWheel(release_cycles=4, start_cycles=3)
    ledger = Ledger(wheel)
    queue = 0
    long_park = None
    for cycle in range(3000):
        if cycle < 2000:
            wheel.park(queue, 1, 50, cycle + 1)
            queue += 1
        if cycle == 600:
            long_park = queue
            wheel.park(long_park, 0, 508, cycle + 1)
            queue += 1
            lag_at_park = wheel.lag
        ledger.tick(1)
    appended = {park: (cycle, lag) for cycle, park, _, lag in ledger.appends}
    cycle, lag = appended[long_park]
    print(f"lag {lag_at_park} when the 508 park came, appended at cycle {cycle} with lag {lag},"
          f" {wheel.holds} cycles held, largest lag {wheel.max_lag}")

    # the lag was far above 511 - 508, and the hold let the drains catch up within the bound
    assert lag_at_park > 20
    assert wheel.holds > 0
    assert cycle - 600 <= 2 * lag_at_park + 3 * (lag_at_park + 4) + 16 * len(wheel.members | set(ledger.targets))
    assert cycle - 600 < 400
    assert lag <= 4
    for _ in range(6000):
        ledger.tick(1)
    assert set(ledger.released) == set(ledger.targets)
    ledger.check_not_early()
    ledger.check_drain_order()


def test_lapped_wheel_drains_every_slot_then_recovers():
    wheel = TimingWheel()
    ledger = Ledger(wheel)
    queue = 1000
    for slot in range(sqs.WHEEL_SLOTS):
        for _ in range(6):
            ledger.place(queue, slot)
            queue += 1
    lapped_cycles = []
    appends_while_lapped = []
    recovered = None
    for cycle in range(6000):
        if cycle == 700:
            wheel.park(1, 0, 1, cycle)
            wheel.park(2, 1, 300, cycle)
        was_lapped = wheel.lapped
        _, appended = ledger.tick(1)
        if wheel.lapped:
            lapped_cycles.append(cycle)
            appends_while_lapped += appended
        elif was_lapped:
            recovered = (cycle, wheel.slot_time, wheel.drain_pointer, wheel.lag)
        if recovered and len(ledger.released) == len(ledger.targets) and not wheel.busy_walkers():
            break
    print(f"lapped in {len(lapped_cycles)} cycles, recovered {recovered}, laps {wheel.laps}")
    assert set(ledger.released) == set(ledger.targets)
    ledger.check_not_early()
    assert wheel.laps == 1
    assert lapped_cycles[0] < 700 < lapped_cycles[-1]
    assert not appends_while_lapped
    cycle, slot_time, pointer, lag = recovered
    assert pointer == (slot_time + 1) % sqs.WHEEL_SLOTS and lag == 0

    # every slot drained once, in order, and the waiting parks go in after recovery
    assert len(wheel.drain_starts) == sqs.WHEEL_SLOTS + 2
    appended = {queue: cycle for cycle, queue, _, _ in ledger.appends}
    assert cycle <= appended[1] <= cycle + 1 and cycle <= appended[2] <= cycle + 2
    assert set(ledger.released) == set(ledger.targets)
    ledger.check_not_early()
    ledger.check_drain_order()


@pytest.mark.parametrize("seed", range(6))
def test_random_parks_are_released_once_in_slot_order_never_early(seed):
    rng = random.Random(seed)
    wheel = TimingWheel(release_cycles=rng.randint(2, 4), start_cycles=rng.randint(1, 3))
    ledger = Ledger(wheel)
    rate_slot = 1 if seed < 4 else 2
    parked = 0
    for cycle in range(60000):
        if cycle < 4000 and rng.random() < 0.7:
            for _ in range(rng.choice([1, 1, 2, 3])):
                field = rng.choice([1, 2, 7, 500, 508, 511, rng.randint(0, 511)])
                wheel.park(parked, rng.randrange(8), field, cycle + 1)
                parked += 1
        starts = len(wheel.drain_starts)
        ledger.tick(rate_slot)

        # the drain took the lowest free walker
        if len(wheel.drain_starts) > starts:
            walker = wheel.drain_starts[-1][2]
            assert all(wheel.walkers[index] is not None for index in range(walker))
        if cycle >= 4000 and len(ledger.released) == parked:
            break
    print(f"seed {seed}: {parked} parks, release every {wheel.release_cycles} cycles,"
          f" slot every {rate_slot} cycles, largest lag {wheel.max_lag}, laps {wheel.laps},"
          f" passed over {wheel.passed_over}")
    ledger.check_not_early()
    assert set(ledger.released) == set(range(parked))
    ledger.check_drain_order()
    for _, _, interval, lag in ledger.appends:
        assert interval + lag <= sqs.WHEEL_SLOTS
    if rate_slot == 1:
        assert wheel.holds > 0 and wheel.passed_over > 0


# scheduler with the wheel

def slots_at(scheduler, cycle):
    return bisect_right(scheduler.wheel.advances, cycle)


def check_scheduler_parks(scheduler, intervals=None):
    """Every park is released once, at or after its slot, and appends keep k + L."""
    pending = {}
    events = sorted([(cycle, 0, queue, slot_time, slot) for cycle, queue, slot_time, slot
                     in scheduler.parks]
                    + [(cycle, 1, queue, None, slot) for cycle, queue, slot in scheduler.releases])
    for cycle, kind, queue, slot_time, slot in events:
        if kind == 0:
            assert queue not in pending, f"queue {queue} parked twice"
            interval = (slot - slot_time) % sqs.WHEEL_SLOTS
            if intervals:
                assert interval == intervals(cycle, queue), (cycle, queue, interval)
            pending[queue] = (slots_at(scheduler, cycle) + interval, slot)
        else:
            assert queue in pending, f"queue {queue} released without a park"
            target, target_slot = pending.pop(queue)
            assert slot == target_slot
            assert slots_at(scheduler, cycle) >= target, f"queue {queue} released early"
    return pending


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
    # the walk starts in the cycle the slot is due and releases three cycles later
    slots_waited = slots_at(scheduler, releases[0][0] - sqs.WHEEL_START_CYCLES) - slots_at(
        scheduler, cycle)
    assert slots_waited == sqs.effective_interval(field)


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
    assert cycle == visit_cycle + 1 + append_cycles
    assert slot_time == (cycle + 1) // 4
    assert target == slot_time + 8
    release_cycle, _, slot = scheduler.releases[0]
    assert slot == target and release_cycle == 4 * target - 1 + sqs.WHEEL_START_CYCLES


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
          f" largest lag {scheduler.wheel.max_lag}")
    pending = check_scheduler_parks(scheduler)
    assert len(pending) <= 64
    assert scheduler.wheel.max_busy == sqs.WHEEL_WALKERS


def test_parked_queue_list_links():
    scheduler = Scheduler()
    for queue in (7, 9, 11):
        scheduler.write_queue_config(queue, 0x10)
        scheduler.doorbell(sqs.encode_doorbell(sqs.Doorbell(queue, 0)))
    for _ in range(8):
        scheduler.step()
    assert [scheduler.queues[queue].P for queue in (7, 9, 11)] == [1, 1, 1]
    assert [queue for _, queue, _, _ in scheduler.parks] == [7, 9, 11]
    # appends alternate between the slot's two lists, each ending on itself
    assert [scheduler.queues[queue].N for queue in (7, 9, 11)] == [7, 9, 7]


def test_long_interval_park_waits_for_the_lag_then_keeps_its_interval():
    # one crowded slot keeps every walker busy while the slot time runs on
    harness = Harness(latency=2, fifo_depth=8)
    scheduler = harness.scheduler
    scheduler.apb_write(sqs.REG_RATE_SLOT, 1)
    scheduler.apb_write(sqs.REG_RATE_INTERVAL, 40 | (508 << 10))
    for queue in range(64):
        harness.configure(queue, rate=1)
        harness.post(queue, queue % 8, 64)
    long_queue = 4000
    harness.configure(long_queue, rate=2)
    harness.run(60)
    harness.post(long_queue, 0, 64)
    harness.run(1400)
    parks = [entry for entry in scheduler.parks if entry[1] == long_queue]
    releases = [entry for entry in scheduler.releases if entry[1] == long_queue]
    print(f"largest lag {scheduler.wheel.max_lag}, passed over {scheduler.wheel.passed_over},"
          f" long park {parks}, release {releases}")
    assert scheduler.wheel.passed_over > 0
    assert parks and releases
    pending = check_scheduler_parks(scheduler)
    assert not pending
    assert harness.queues[long_queue].P == 0


def test_rate_slot_write_ends_the_period_at_the_new_length():
    scheduler = Scheduler()
    scheduler.apb_write(sqs.REG_RATE_SLOT, 8)
    for _ in range(5):
        scheduler.step()
    assert scheduler.wheel.slot_time == 0

    # shorter than the count so far: the period ends in the next cycle
    scheduler.apb_write(sqs.REG_RATE_SLOT, 3)
    scheduler.step()
    assert scheduler.wheel.advances == [5]

    # longer: the period runs to the new length
    for _ in range(2):
        scheduler.step()
    scheduler.apb_write(sqs.REG_RATE_SLOT, 10)
    for _ in range(8):
        scheduler.step()
    assert scheduler.wheel.advances == [5, 15]


def test_rate_register_writes_mid_traffic():
    harness = Harness(latency=3)
    scheduler = harness.scheduler
    scheduler.apb_write(sqs.REG_RATE_SLOT, 4)
    scheduler.apb_write(sqs.REG_RATE_INTERVAL, 6 | (30 << 10))
    queues = list(range(0, 48, 3))
    for index, queue in enumerate(queues):
        harness.configure(queue, rate=1 + index % 2)
        for _ in range(200):
            harness.post(queue, index % 4, 64, ring=False)
        harness.ring(queue, index % 4)

    # the interval in force at each cycle, from the writes below
    writes = [(0, 6 | (30 << 10))]
    schedule = {300: (sqs.REG_RATE_SLOT, 1), 700: (sqs.REG_RATE_INTERVAL, 2 | (500 << 10)),
                1100: (sqs.REG_RATE_SLOT, 7), 1500: (sqs.REG_RATE_INTERVAL, 0 | (9 << 10)),
                1900: (sqs.REG_RATE_SLOT, 0)}
    for cycle in range(2600):
        if cycle in schedule:
            address, value = schedule[cycle]
            scheduler.apb_write(address, value)
            if address == sqs.REG_RATE_INTERVAL:
                writes.append((cycle, value))
        harness.step()

    def intervals(cycle, queue):
        register = [value for start, value in writes if start <= cycle][-1]
        return sqs.effective_interval(sqs.interval_field(register, scheduler.queues[queue].T))

    for queue in queues:
        harness.configure(queue, rate=scheduler.queues[queue].T)
    harness.run(9000)
    print(f"{len(scheduler.parks)} parks, {len(scheduler.releases)} releases,"
          f" largest lag {scheduler.wheel.max_lag}, slot advances {len(scheduler.wheel.advances)}")
    pending = check_scheduler_parks(scheduler, intervals)
    assert len(scheduler.parks) > 300
    assert not pending
    assert not any(harness.queues[queue].P for queue in queues)


def test_core_reset_mid_walk():
    harness = Harness(latency=3)
    scheduler = harness.scheduler
    scheduler.apb_write(sqs.REG_RATE_SLOT, 1)
    queues = list(range(0, 64, 2))
    for queue in queues:
        harness.configure(queue, rate=1)
        for _ in range(30):
            harness.post(queue, queue % 8, 64, ring=False)
        harness.ring(queue, queue % 8)
    while not (scheduler.wheel.busy_walkers() >= 2 and scheduler.wheel.members
               and scheduler.wheel.waiting_parks()):
        harness.step()
    before = set(scheduler.wheel.parked())
    print(f"reset at cycle {harness.cycle} with {scheduler.wheel.busy_walkers()} walkers busy"
          f" and {len(before)} queues in the wheel")
    harness.core_reset()

    # nothing from before the reset is released, and the wheel starts again
    wheel = scheduler.wheel
    assert (wheel.slot_time, wheel.lag, wheel.drain_pointer) == (0, 0, 1)
    assert not wheel.parked() and not wheel.busy_walkers() and not wheel.occupied
    assert not any(harness.queues[queue].P for queue in queues)
    harness.run(40)
    assert not scheduler.releases

    # traffic after the reset parks and releases as usual
    scheduler.apb_write(sqs.REG_RATE_SLOT, 1)
    for queue in queues[:8]:
        harness.configure(queue, rate=1)
        for _ in range(5):
            harness.post(queue, queue % 8, 64, ring=False)
        harness.ring(queue, queue % 8)
    assert harness.run_until_idle(5000)
    assert scheduler.parks and not check_scheduler_parks(scheduler)
    assert not any(harness.queues[queue].P for queue in queues)


def test_rate_limited_traffic_loses_no_park():
    rng = random.Random(7)
    harness = Harness(latency=rng.randint(2, 20))
    scheduler = harness.scheduler
    scheduler.apb_write(sqs.REG_RATE_SLOT, 1)
    scheduler.apb_write(sqs.REG_RATE_INTERVAL, 1 | (3 << 10) | (3 << 20))
    queues = rng.sample(range(sqs.NUM_QUEUES), 40)
    for index, queue in enumerate(queues):
        harness.configure(queue, rate=1 + index % 3)
    for cycle in range(3000):
        if rng.random() < 0.5:
            queue = rng.choice(queues)
            harness.post(queue, queues.index(queue) % 8, 64)
        harness.step()
    assert harness.run_until_idle(20000)
    parks = len(scheduler.parks)
    print(f"{parks} parks, {len(scheduler.releases)} releases, largest lag"
          f" {scheduler.wheel.max_lag}, walkers all busy {scheduler.wheel.max_busy}")
    assert parks > 1000
    assert not check_scheduler_parks(scheduler)
    assert not any(harness.queues[queue].P for queue in queues)
