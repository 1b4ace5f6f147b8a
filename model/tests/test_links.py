"""Link formats and queue state words."""

import pytest

from sqs_model import (
    Completion, Doorbell, Grant, QueueState, decode_completion, decode_doorbell,
    decode_grant, encode_completion, encode_doorbell, encode_grant,
)


def test_doorbell_fields():
    word = encode_doorbell(Doorbell(0xABC, 5, fence=True, order=True))
    assert word == 0x1DABC
    assert decode_doorbell(word) == Doorbell(0xABC, 5, True, True)
    assert decode_doorbell(1 << 15).fence and not decode_doorbell(1 << 15).order
    assert decode_doorbell(1 << 16).order and not decode_doorbell(1 << 16).fence


@pytest.mark.parametrize("bit", range(17, 32))
def test_doorbell_reserved_bit_is_malformed(bit):
    doorbell = decode_doorbell((1 << bit) | 0x123)
    assert doorbell.malformed(8)


def test_doorbell_class_range():
    for traffic_class in range(8):
        doorbell = decode_doorbell(traffic_class << 12)
        assert doorbell.malformed(8) is False
        assert doorbell.malformed(4) is (traffic_class >= 4)
        assert doorbell.malformed(6) is (traffic_class >= 6)


def test_completion_fields():
    completion = Completion(0x7FF, 65535, empty=True, fence_clear=True)
    word = encode_completion(completion)
    assert word == 0x7FF | (0xFFFF << 12) | (1 << 28) | (1 << 29)
    assert decode_completion(word) == completion
    assert decode_completion(1 << 30).fence_unreached
    assert decode_completion(1 << 31).order_unreached
    assert decode_completion(0x1000 * 8128).byte_count == 8128


@pytest.mark.parametrize("empty, clear, fence_unreached, order_unreached, bad", [
    (0, 0, 0, 0, False),
    (1, 0, 0, 0, False),
    (1, 1, 0, 0, False),
    (0, 1, 0, 1, False),
    (0, 0, 1, 1, False),
    (0, 1, 1, 0, False),
    (0, 1, 1, 1, False),
    (1, 0, 1, 0, True),
    (1, 1, 1, 0, True),
    (1, 0, 0, 1, True),
    (1, 1, 1, 1, True),
])
def test_completion_malformed(empty, clear, fence_unreached, order_unreached, bad):
    completion = Completion(3, 64, bool(empty), bool(clear), bool(fence_unreached),
                            bool(order_unreached))
    assert completion.malformed is bad


def test_completion_overrun_threshold():
    assert not Completion(0, 8128).overrun
    assert Completion(0, 8129).overrun
    assert Completion(0, 65535).overrun


def test_grant_fields():
    grant = Grant(0xFFF, 7, 63, fence=True, order=True)
    word = encode_grant(grant)
    assert word == 0xFFF | (7 << 12) | (63 << 15) | (1 << 21) | (1 << 22)
    assert decode_grant(word) == grant
    assert word >> 23 == 0


def test_grant_malformed():
    assert not decode_grant(encode_grant(Grant(1, 0, 1))).malformed(8)
    assert decode_grant(encode_grant(Grant(1, 0, 0))).malformed(8)
    assert decode_grant((1 << 23) | (1 << 15)).malformed(8)
    assert decode_grant((5 << 12) | (1 << 15)).malformed(4)


def test_queue_state_word():
    state = QueueState(D=-64, C=6, G=1, S=1, P=0, A=1, F=0, B=1, O=0, N=0xABC, W=2, T=3)
    word = state.pack()
    assert word & 0x7F == 0x40
    assert (word >> 7) & 7 == 6
    assert (word >> 10) & 0x3F == 0b010101
    assert (word >> 16) & 0xFFF == 0xABC
    assert word >> 28 == (3 << 2) | 2
    assert QueueState.unpack(word) == state
    for deficit in (-64, -1, 0, 1, 63):
        assert QueueState.unpack(QueueState(D=deficit).pack()).D == deficit
