"""Seeded random traffic against the scheduler invariants."""

import random
import time

import pytest

import sqs_model as sqs
from sqs_model import Harness

SEEDS = range(16)


def random_configuration(rng, harness):
    scheduler = harness.scheduler
    quanta = [rng.choice([0, 1, 4, 8, 16, 32, 63]) for _ in range(4)]
    scheduler.apb_write(sqs.REG_QUANTUM, sum(q << (8 * w) for w, q in enumerate(quanta)))
    scheduler.apb_write(sqs.REG_RATE_SLOT, rng.choice([0, 1, 2, 5]))
    intervals = [rng.choice([0, 1, 3, 17, 511]) for _ in range(3)]
    scheduler.apb_write(sqs.REG_RATE_INTERVAL,
                        sum(i << (10 * index) for index, i in enumerate(intervals)))


def run_random(seed, cycles=3000, drain_limit=40000):
    rng = random.Random(seed)
    classes = rng.choice([4, 8])
    harness = Harness(
        num_classes=classes,
        latency=rng.choice([rng.randint(1, 40), sqs.COMPLETION_TIME]),
        fence_hold=rng.choice([0, 0, 5, 30]),
        fifo_depth=rng.randint(1, 4),
        release_cycles=rng.randint(1, 4),
        append_cycles=rng.randint(0, 4),
        table_entries=rng.choice([1, 2, sqs.TABLE_ENTRIES]),
        release_depth=rng.choice([1, sqs.RELEASE_DEPTH]),
    )
    random_configuration(rng, harness)
    queues = rng.sample(range(sqs.NUM_QUEUES), 14) + [0, sqs.NUM_QUEUES - 1]
    home = {queue: rng.randrange(classes) for queue in queues}
    for queue in queues:
        harness.configure(queue, weight=rng.randrange(4), rate=rng.choice([0, 0, 0, 1, 2, 3]))
    rung = set()
    flagged = {}

    # traffic phase
    for _ in range(cycles):
        if rng.random() < 0.3:
            queue = rng.choice(queues)
            if rng.random() < 0.03:
                home[queue] = rng.randrange(classes)
            size = rng.choice([1, 64, 65, 600, 4096, rng.randint(1, 4096)])
            fence = rng.random() < 0.1
            order = rng.random() < 0.1
            ring = rng.random() < 0.9
            serial = harness.post(queue, home[queue], size, fence, order, ring=ring)
            if fence or order:
                flagged[serial] = (fence, order)
            rung.add(queue)
        if rng.random() < 0.002:
            harness.doorbell_link.append(1 << 20)
        if rng.random() < 0.002:
            harness.configure(rng.choice(queues), rng.randrange(4), rng.randrange(4))
        harness.step(grant_ready=rng.random() < 0.8)

    # every queue with work rings once more, then drain without rate limits
    for queue in queues:
        if harness.transmit.posted[queue]:
            harness.ring(queue, home[queue])
        harness.configure(queue, weight=harness.queues[queue].W, rate=0)
    drained = harness.run_until_idle(drain_limit)
    return harness, rung, drained, flagged


@pytest.mark.parametrize("seed", SEEDS)
def test_random_traffic(seed):
    start = time.monotonic()
    harness, rung, drained, flagged = run_random(seed)
    scheduler = harness.scheduler
    print(f"seed {seed}: {len(harness.grants)} grants, {len(harness.completions)} completions,"
          f" {harness.cycle} cycles, {scheduler.table_entries} entries a bank,"
          f" most grants {max(scheduler.queues[queue].G for queue in rung) if rung else 0},"
          f" {time.monotonic() - start:.2f} s")
    assert drained, "posted work was not all sent"
    assert all(harness.grant_count[queue] > 0 for queue in rung)
    assert not harness.outstanding
    for queue in rung:
        state = harness.queues[queue]
        assert state.G == 0
        assert not state.E or (state.A and state.D < sqs.DEFICIT_MIN)
    for _, grant in harness.grants:
        assert 1 <= grant.budget <= 63
    for _, _, result in harness.completions:
        assert result.outcome != "dropped"

    # every fenced or ordered WQE went out under a grant with that flag
    for _, _, serial, _, grant in harness.transmit.sent:
        fence, order = flagged.get(serial, (False, False))
        assert grant.fence or not fence
        assert grant.order or not order


@pytest.mark.parametrize("seed", range(4))
def test_random_shares_follow_weights(seed):
    rng = random.Random(100 + seed)
    harness = Harness(latency=rng.randint(1, 6))
    quanta = {}
    sizes = {}
    for index in range(4):
        queue = rng.randrange(sqs.NUM_QUEUES)
        while queue in quanta:
            queue = rng.randrange(sqs.NUM_QUEUES)
        weight = rng.randrange(4)
        harness.configure(queue, weight=weight)
        quanta[queue] = harness.scheduler.quantum(weight)
        sizes[queue] = rng.choice([64, 256, 1500, 4096])
        count = quanta[queue] * 64 * 1100 // sizes[queue] + 20
        for message in range(count):
            harness.post(queue, 0, sizes[queue], ring=message == 0)
    harness.run(8000)
    assert all(harness.transmit.posted[queue] for queue in quanta)
    error = sqs.share_error(harness.bytes_by_queue(since=1000), quanta)
    print(f"seed {seed}: quanta {sorted(quanta.values())}, worst share error {error:.3f}")
    assert error < 0.10
