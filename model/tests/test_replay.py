"""Replay of a queue traced in the bench."""

from sqs_model import Completion, QueueModel, encode_completion


QUEUE = 2169


def completion_word(byte_count, empty):
    return encode_completion(Completion(QUEUE, byte_count, empty, False, False, False))


def test_visit_without_grant_before_an_empty_completion():
    # Start from the bank's state after its charge at cycle 22899 in the four-state run of test=apb with seed 3.
    model = QueueModel(num_classes=8)
    state = model.queues[QUEUE]
    state.C, state.A, state.D = 0, 1, -8
    assert model.quantum(state.W) == 4

    # step, cycle, then the bank's deficit and grant count after it
    steps = [
        ("visit", 22904, -4, 0, False),
        ("visit", 22922, 0, 0, False),
        ("visit", 22940, 4, 1, True),
        ("visit", 22958, 8, 2, True),
        (completion_word(760, False), 22975, -4, 1, None),
        ("visit", 22976, 0, 1, False),
        (completion_word(3571, True), 22990, -56, 0, None),
    ]
    for event, cycle, deficit, grants, granted in steps:
        if event == "visit":
            result = model.visit(QUEUE, 0)
            assert bool(result.grant) == granted, cycle
        else:
            model.completion(event)
        print(f"cycle {cycle}: D {state.D}, G {state.G}, S {state.S}, A {state.A}, entry {state.E}")
        assert (state.D, state.G) == (deficit, grants), cycle

    # The visit at cycle 22976 grants nothing and still adds the quantum, so QUEUE_GRANTS reads -56, not -60.
    word = model.read_queue_grants(QUEUE)
    deficit = ((word >> 16) & 0x7FFF) - (0x8000 if word & (1 << 30) else 0)
    assert deficit == -56
    assert (state.G, state.S, state.A, state.E) == (0, 0, 0, 0)
