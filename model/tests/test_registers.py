"""Register map over the model's APB view."""

import pytest

import sqs_model as sqs
from sqs_model import QueueModel

RESET_VALUES = {
    sqs.REG_ID: 0x5351_0100,
    sqs.REG_QUANTUM: 0x2010_0804,
    sqs.REG_RATE_SLOT: 0x40,
    sqs.REG_RATE_INTERVAL: 0x0100_2001,
    sqs.REG_QUEUE_SEL: 0,
    sqs.REG_QUEUE_CFG: 0,
    sqs.REG_QUEUE_STATE: 0,
    sqs.REG_QUEUE_GRANTS: 0,
    sqs.REG_DB_DROPPED: 0,
    sqs.REG_CPL_DROPPED: 0,
    sqs.REG_CPL_STALE: 0,
    sqs.REG_CPL_OVERRUN: 0,
    sqs.REG_GRANTS: 0,
}


@pytest.mark.parametrize("address, value", sorted(RESET_VALUES.items()))
def test_reset_values(address, value):
    assert QueueModel().apb_read(address) == (value, False)


@pytest.mark.parametrize("classes", [4, 5, 8])
def test_status(classes):
    data, error = QueueModel(classes).apb_read(sqs.REG_STATUS)
    assert not error
    assert data & 1 == 1
    assert (data >> 8) & 0xF == classes


def test_reset_configuration_decodes():
    model = QueueModel()
    assert [model.quantum(weight) for weight in range(4)] == [4, 8, 16, 32]
    assert [model.interval_field(rate) for rate in range(4)] == [0, 1, 8, 16]
    assert model.rate_slot_cycles() == 64


@pytest.mark.parametrize("address", [0x001, 0x002, 0x00C, 0x02E, 0x030, 0x054, 0xFFC])
def test_bad_address_errors(address):
    model = QueueModel()
    assert model.apb_read(address)[1]
    assert model.apb_write(address, 0xFFFF_FFFF)
    assert model.quantum_register == sqs.QUANTUM_RESET


def test_access_while_initializing_errors():
    model = QueueModel()
    model.initialized = False
    assert model.apb_read(sqs.REG_ID) == (0, True)
    assert model.apb_write(sqs.REG_QUANTUM, 0)
    assert model.quantum_register == sqs.QUANTUM_RESET


def test_read_only_write_has_no_effect():
    model = QueueModel()
    model.queues[0].D = 5
    for address in (sqs.REG_ID, sqs.REG_STATUS, sqs.REG_QUEUE_STATE, sqs.REG_QUEUE_GRANTS):
        assert model.apb_write(address, 0) is False
    assert model.apb_read(sqs.REG_ID)[0] == sqs.ID_VALUE
    assert model.queues[0].D == 5


def test_zero_quantum_and_slot_act_as_one():
    model = QueueModel()
    model.apb_write(sqs.REG_QUANTUM, 0x3F00_0000)
    assert [model.quantum(weight) for weight in range(4)] == [1, 1, 1, 63]
    model.apb_write(sqs.REG_RATE_SLOT, 0xFFFF_0000)
    assert model.rate_slot_cycles() == 1


def test_rate_interval_fields():
    model = QueueModel()
    model.apb_write(sqs.REG_RATE_INTERVAL, (511 << 20) | (0 << 10) | 300)
    assert [model.interval_field(rate) for rate in (1, 2, 3)] == [300, 0, 511]
    assert [sqs.effective_interval(model.interval_field(rate)) for rate in (1, 2, 3)] == [
        300, 1, 508]


@pytest.mark.parametrize("address, fields", [
    (sqs.REG_QUANTUM, 0x3F3F_3F3F),
    (sqs.REG_RATE_SLOT, 0x0000_FFFF),
    (sqs.REG_RATE_INTERVAL, 0x1FF7_FDFF),
    (sqs.REG_QUEUE_SEL, 0x0000_0FFF),
    (sqs.REG_QUEUE_CFG, 0x0000_0033),
])
def test_bits_outside_fields_read_zero(address, fields):
    model = QueueModel()
    assert model.apb_write(address, 0xFFFF_FFFF) is False
    assert model.apb_read(address) == (fields, False)


@pytest.mark.parametrize("classes", [4, 8])
def test_status_bits_outside_fields_read_zero(classes):
    data, _ = QueueModel(classes).apb_read(sqs.REG_STATUS)
    assert data & ~0xF01 == 0


def test_queue_select_reaches_config_and_state():
    model = QueueModel()
    model.apb_write(sqs.REG_QUEUE_SEL, 0x1ABC)
    assert model.apb_read(sqs.REG_QUEUE_SEL)[0] == 0xABC
    model.apb_write(sqs.REG_QUEUE_CFG, 0xFFFF_FFFF)
    assert (model.queues[0xABC].W, model.queues[0xABC].T) == (3, 3)
    assert model.apb_read(sqs.REG_QUEUE_CFG)[0] == 0x33
    assert model.apb_read(sqs.REG_QUEUE_STATE)[0] == (3 << 28) | (3 << 30)


def test_counter_write_clears_and_wraps():
    model = QueueModel()
    model.counters["GRANTS"] = 0xFFFF_FFFF
    model.count("GRANTS")
    assert model.apb_read(sqs.REG_GRANTS)[0] == 0
    model.count("DB_DROPPED")
    model.count("DB_DROPPED")
    assert model.apb_read(sqs.REG_DB_DROPPED)[0] == 2
    assert model.apb_write(sqs.REG_DB_DROPPED, 0x1234) is False
    assert model.apb_read(sqs.REG_DB_DROPPED)[0] == 0


def test_core_reset_restores_everything():
    model = QueueModel()
    model.apb_write(sqs.REG_QUANTUM, 0)
    model.queues[3].A = 1
    model.count("GRANTS")
    model.reset()
    assert model.quantum_register == sqs.QUANTUM_RESET
    assert model.queues[3] == sqs.QueueState()
    assert model.counters["GRANTS"] == 0
