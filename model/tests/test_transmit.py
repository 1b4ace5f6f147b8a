"""Transmit engine contract."""

import random

from sqs_model import Grant, TransmitEngine, OVERRUN_BYTES


def serve(engine, queue=1, budget=4, fence=False, order=False, cycle=0):
    return engine.serve(Grant(queue, 0, budget, fence, order), cycle)


def test_stops_at_first_message_reaching_budget():
    engine = TransmitEngine()
    for size in (100, 100, 100):
        engine.post(1, size)
    completion = serve(engine, budget=2)
    assert completion.byte_count == 200
    assert not completion.empty

    for _ in range(5):
        engine.post(2, 64)
    completion = serve(engine, queue=2, budget=2)
    assert completion.byte_count == 128


def test_one_message_past_the_budget_at_most():
    rng = random.Random(7)
    engine = TransmitEngine()
    for _ in range(4000):
        engine.post(1, rng.choice([1, 64, 1000, 4096]))
    worst = 0
    while engine.posted[1]:
        budget = rng.randint(1, 63)
        completion = serve(engine, budget=budget)
        assert completion.byte_count < 64 * budget + 4096
        worst = max(worst, completion.byte_count)
    assert worst <= OVERRUN_BYTES


def test_grant_without_work_answers_zero_bytes_empty():
    completion = serve(TransmitEngine())
    assert (completion.byte_count, completion.empty) == (0, True)


def test_empty_when_no_wqe_left():
    engine = TransmitEngine()
    engine.post(1, 64)
    engine.post(1, 64)
    assert not serve(engine, budget=1).empty
    assert serve(engine, budget=1).empty


def test_completion_is_due_after_latency():
    engine = TransmitEngine(latency=5)
    serve(engine, cycle=10)
    assert engine.due(14) == []
    assert [completion.queue for completion in engine.due(15)] == [1]


def test_fence_released_in_own_completion():
    engine = TransmitEngine()
    engine.post(1, 64)
    engine.post(1, 64, fence=True)
    engine.post(1, 64)
    completion = serve(engine, budget=3, fence=True)
    assert completion.fence_clear and not completion.fence_unreached
    assert completion.byte_count == 192


def test_fence_unreached_when_budget_runs_out():
    engine = TransmitEngine()
    for _ in range(4):
        engine.post(1, 64)
    engine.post(1, 64, fence=True)
    completion = serve(engine, budget=2, fence=True)
    assert completion.fence_unreached and not completion.fence_clear
    assert completion.byte_count == 128 and not completion.empty


def test_fence_held_then_cleared_by_zero_byte_completion():
    engine = TransmitEngine(latency=3, fence_hold=10)
    engine.post(1, 64)
    engine.post(1, 64, fence=True)
    engine.post(1, 64)
    completion = serve(engine, budget=8, fence=True)
    assert completion.byte_count == 128 and not completion.empty
    assert not completion.fence_clear and not completion.fence_unreached
    assert engine.due(3) == [completion]
    later = engine.due(13)
    assert len(later) == 1
    assert later[0].fence_clear and later[0].byte_count == 0 and not later[0].empty


def test_held_fence_reports_no_fence_unreached():
    # fence_unreached would clear B before the held fence is released
    engine = TransmitEngine(latency=3, fence_hold=10)
    engine.post(1, 64, fence=True)
    engine.post(1, 64, fence=True)
    completion = serve(engine, budget=8, fence=True)
    assert completion.byte_count == 64
    assert not completion.fence_clear and not completion.fence_unreached
    later = engine.due(13)[-1]
    assert later.fence_clear and not later.empty
    completion = serve(engine, budget=8)
    assert completion.byte_count == 0 and completion.fence_unreached


def test_fence_with_nothing_to_fence_clears_at_once():
    engine = TransmitEngine()
    engine.post(1, 64)
    completion = serve(engine, fence=True)
    assert completion.fence_clear


def test_grant_without_fence_stops_at_fenced_wqe():
    engine = TransmitEngine()
    engine.post(1, 64)
    engine.post(1, 64, fence=True)
    completion = serve(engine, budget=8)
    assert completion.byte_count == 64
    assert not completion.empty and completion.fence_unreached
    assert not completion.fence_clear


def test_budget_running_out_at_fenced_wqe():
    engine = TransmitEngine()
    engine.post(1, 128)
    engine.post(1, 64, fence=True)
    completion = serve(engine, budget=2)
    assert completion.byte_count == 128 and completion.fence_unreached


def test_fenced_grant_stops_at_second_fenced_wqe():
    engine = TransmitEngine()
    engine.post(1, 64, fence=True)
    engine.post(1, 64)
    engine.post(1, 64, fence=True)
    completion = serve(engine, budget=8, fence=True)
    assert completion.byte_count == 128
    assert completion.fence_clear and completion.fence_unreached
    completion = serve(engine, budget=8, fence=True)
    assert completion.byte_count == 64 and completion.fence_clear
    assert not completion.fence_unreached and completion.empty


def test_order_unreached():
    engine = TransmitEngine()
    for _ in range(3):
        engine.post(1, 64)
    engine.post(1, 64, order=True)
    completion = serve(engine, budget=2, order=True)
    assert completion.order_unreached
    completion = serve(engine, budget=8, order=True)
    assert not completion.order_unreached and completion.empty


def test_second_ordered_wqe_asks_for_order_again():
    engine = TransmitEngine()
    engine.post(1, 64, order=True)
    engine.post(1, 64, order=True)
    completion = serve(engine, budget=8, order=True)
    assert completion.byte_count == 64 and completion.order_unreached


def test_grant_without_order_stops_at_ordered_wqe():
    engine = TransmitEngine()
    engine.post(1, 64)
    engine.post(1, 64, order=True)
    completion = serve(engine, budget=8)
    assert completion.byte_count == 64 and completion.order_unreached
    assert not completion.fence_unreached


def test_core_reset_discards_pending_completions():
    engine = TransmitEngine(latency=5)
    engine.post(1, 64)
    serve(engine)
    engine.reset()
    assert engine.due(100) == []


def test_completions_are_never_malformed():
    rng = random.Random(3)
    engine = TransmitEngine()
    for _ in range(2000):
        queue = rng.randrange(4)
        if rng.random() < 0.6:
            engine.post(queue, rng.choice([64, 512, 4096]), fence=rng.random() < 0.2,
                        order=rng.random() < 0.1)
        else:
            completion = serve(engine, queue, rng.randint(1, 63), rng.random() < 0.3,
                               rng.random() < 0.3)
            assert not completion.malformed
