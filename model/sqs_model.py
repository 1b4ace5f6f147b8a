"""Send queue scheduler reference model."""

import heapq
from bisect import bisect_right, insort
from collections import defaultdict, deque
from dataclasses import dataclass

NUM_QUEUES = 4096
QUEUE_MASK = NUM_QUEUES - 1
UNIT_BYTES = 64
DEFICIT_MAX = 63
DEFICIT_MIN = -64
ENTRY_DEFICIT_MAX = 16383
ENTRY_DEFICIT_MIN = -16384
GRANTS_MAX = 127
CHARGE_UNITS_MAX = 127
NUM_BANKS = 8
TABLE_ENTRIES = 12
RELEASE_DEPTH = 4
COMPLETION_TIME = 128
MAX_MESSAGE_BYTES = 4096
OVERRUN_BYTES = DEFICIT_MAX * UNIT_BYTES + MAX_MESSAGE_BYTES
WHEEL_SLOTS = 512
WHEEL_WORD_SLOTS = 4
WHEEL_WALKERS = 4
WHEEL_RELEASE_CYCLES = 4
WHEEL_START_CYCLES = 3
PARK_CREDITS = 8
MAX_INTERVAL = 508
ENGINE_VISIT_CYCLES = 2
COUNTER_MASK = 0xFFFF_FFFF

# register map
REG_ID = 0x000
REG_STATUS = 0x004
REG_QUANTUM = 0x010
REG_RATE_SLOT = 0x014
REG_RATE_INTERVAL = 0x018
REG_QUEUE_SEL = 0x020
REG_QUEUE_CFG = 0x024
REG_QUEUE_STATE = 0x028
REG_QUEUE_GRANTS = 0x02C
REG_DB_DROPPED = 0x040
REG_CPL_DROPPED = 0x044
REG_CPL_STALE = 0x048
REG_CPL_OVERRUN = 0x04C
REG_GRANTS = 0x050

ID_VALUE = 0x5351_0100
QUANTUM_RESET = 0x2010_0804
RATE_SLOT_RESET = 0x0000_0040
RATE_INTERVAL_RESET = 0x0100_2001

COUNTERS = {
    REG_DB_DROPPED: "DB_DROPPED",
    REG_CPL_DROPPED: "CPL_DROPPED",
    REG_CPL_STALE: "CPL_STALE",
    REG_CPL_OVERRUN: "CPL_OVERRUN",
    REG_GRANTS: "GRANTS",
}

# bits outside the register fields read as zero
WRITE_MASKS = {
    REG_QUANTUM: 0x3F3F_3F3F,
    REG_RATE_SLOT: 0x0000_FFFF,
    REG_RATE_INTERVAL: 0x1FF7_FDFF,
    REG_QUEUE_SEL: 0x0000_0FFF,
    REG_QUEUE_CFG: 0x0000_0033,
}

# N is left out of a bench comparison: the tail of a slot list keeps a stale N
# and the order of queues within one slot is free.
QUEUE_STATE_COMPARE_MASK = 0xF000_FFFF


def ceil_units(byte_count):
    return -(-byte_count // UNIT_BYTES)


def saturate_deficit(value):
    return max(DEFICIT_MIN, min(DEFICIT_MAX, value))


def bank_of(queue):
    return (queue ^ (queue >> 3) ^ (queue >> 6) ^ (queue >> 9)) & 0x7


# link formats

@dataclass(frozen=True)
class Doorbell:
    queue: int
    traffic_class: int
    fence: bool = False
    order: bool = False
    reserved: int = 0

    def malformed(self, num_classes):
        return self.reserved != 0 or self.traffic_class >= num_classes


def encode_doorbell(doorbell):
    word = doorbell.queue & QUEUE_MASK
    word |= (doorbell.traffic_class & 0x7) << 12
    word |= int(doorbell.fence) << 15
    word |= int(doorbell.order) << 16
    word |= (doorbell.reserved & 0x7FFF) << 17
    return word


def decode_doorbell(word):
    return Doorbell(
        queue=word & QUEUE_MASK,
        traffic_class=(word >> 12) & 0x7,
        fence=bool((word >> 15) & 1),
        order=bool((word >> 16) & 1),
        reserved=(word >> 17) & 0x7FFF,
    )


@dataclass(frozen=True)
class Completion:
    queue: int
    byte_count: int = 0
    empty: bool = False
    fence_clear: bool = False
    fence_unreached: bool = False
    order_unreached: bool = False

    @property
    def malformed(self):
        return self.empty and (self.fence_unreached or self.order_unreached)

    @property
    def overrun(self):
        return self.byte_count > OVERRUN_BYTES


def encode_completion(completion):
    word = completion.queue & QUEUE_MASK
    word |= (completion.byte_count & 0xFFFF) << 12
    word |= int(completion.empty) << 28
    word |= int(completion.fence_clear) << 29
    word |= int(completion.fence_unreached) << 30
    word |= int(completion.order_unreached) << 31
    return word


def decode_completion(word):
    return Completion(
        queue=word & QUEUE_MASK,
        byte_count=(word >> 12) & 0xFFFF,
        empty=bool((word >> 28) & 1),
        fence_clear=bool((word >> 29) & 1),
        fence_unreached=bool((word >> 30) & 1),
        order_unreached=bool((word >> 31) & 1),
    )


@dataclass(frozen=True)
class Grant:
    queue: int
    traffic_class: int
    budget: int
    fence: bool = False
    order: bool = False
    reserved: int = 0

    def malformed(self, num_classes):
        if self.reserved != 0 or self.traffic_class >= num_classes:
            return True
        return not 1 <= self.budget <= DEFICIT_MAX


def encode_grant(grant):
    word = grant.queue & QUEUE_MASK
    word |= (grant.traffic_class & 0x7) << 12
    word |= (grant.budget & 0x3F) << 15
    word |= int(grant.fence) << 21
    word |= int(grant.order) << 22
    word |= (grant.reserved & 0x1FF) << 23
    return word


def decode_grant(word):
    return Grant(
        queue=word & QUEUE_MASK,
        traffic_class=(word >> 12) & 0x7,
        budget=(word >> 15) & 0x3F,
        fence=bool((word >> 21) & 1),
        order=bool((word >> 22) & 1),
        reserved=(word >> 23) & 0x1FF,
    )


# queue state

@dataclass
class QueueState:
    D: int = 0
    C: int = 0
    G: int = 0
    S: int = 0
    E: int = 0
    P: int = 0
    A: int = 0
    F: int = 0
    B: int = 0
    O: int = 0
    N: int = 0
    W: int = 0
    T: int = 0

    @property
    def I(self):
        return int(self.G != 0)

    def pack(self):
        word = saturate_deficit(self.D) & 0x7F
        word |= self.C << 7
        word |= self.I << 10
        word |= self.P << 11
        word |= self.A << 12
        word |= self.F << 13
        word |= self.B << 14
        word |= self.O << 15
        word |= self.N << 16
        word |= self.W << 28
        word |= self.T << 30
        return word

    def pack_grants(self):
        word = self.G
        word |= self.S << 8
        word |= self.E << 9
        word |= (self.D & 0x7FFF) << 16
        return word

    @classmethod
    def unpack(cls, word):
        """Rebuild a queue with no grant-table entry from its QUEUE_STATE word."""
        deficit = word & 0x7F
        if deficit & 0x40:
            deficit -= 0x80
        in_flight = (word >> 10) & 1
        return cls(
            D=deficit,
            C=(word >> 7) & 0x7,
            G=in_flight,
            S=in_flight,
            P=(word >> 11) & 1,
            A=(word >> 12) & 1,
            F=(word >> 13) & 1,
            B=(word >> 14) & 1,
            O=(word >> 15) & 1,
            N=(word >> 16) & QUEUE_MASK,
            W=(word >> 28) & 0x3,
            T=(word >> 30) & 0x3,
        )


# event results

@dataclass
class DoorbellResult:
    doorbell: Doorbell
    dropped: bool
    previous: QueueState | None = None


@dataclass
class VisitResult:
    queue: int
    engine_class: int
    eligible: bool
    grant: Grant | None = None
    park_slot: int | None = None
    quantum: int = 0
    case: int = 5


@dataclass
class CompletionResult:
    completion: Completion
    outcome: str
    overrun: bool = False
    unblocked: bool = False


# helpers for tests and benches

def quantum_of(quantum_register, weight):
    return ((quantum_register >> (8 * weight)) & 0x3F) or 1


def interval_field(interval_register, rate):
    if rate == 0:
        return 0
    return (interval_register >> (10 * (rate - 1))) & 0x1FF


def effective_interval(field_value):
    if field_value == 0:
        return 1
    return min(field_value, MAX_INTERVAL)


def expected_release_slot(slot_time, field_value):
    return (slot_time + effective_interval(field_value)) % WHEEL_SLOTS


def first_visit_grants(deficit, quantum, rate, only_ready):
    topped = min(deficit + quantum, DEFICIT_MAX)
    return topped > 0 or (rate == 0 and only_ready)


def visits_until_grant(deficit, quantum, rate=0, only_ready=False):
    visits = 1
    while not first_visit_grants(deficit, quantum, rate, only_ready):
        deficit = min(deficit + quantum, DEFICIT_MAX)
        visits += 1
    return visits


def expected_byte_shares(quanta):
    total = sum(quanta.values())
    return {queue: quantum / total for queue, quantum in quanta.items()}


def share_error(measured_bytes, quanta):
    expected = expected_byte_shares(quanta)
    total = sum(measured_bytes[queue] for queue in quanta)
    worst = 0.0
    for queue, share in expected.items():
        measured = measured_bytes[queue] / total if total else 0.0
        worst = max(worst, abs(measured - share) / share)
    return worst


# event layer

class QueueModel:
    def __init__(self, num_classes=8, table_entries=TABLE_ENTRIES):
        if not 4 <= num_classes <= 8:
            raise ValueError("NUM_CLASSES must be 4 to 8")
        self.num_classes = num_classes
        self.table_entries = table_entries
        self.reset()

    def reset(self):
        self.queues = [QueueState() for _ in range(NUM_QUEUES)]
        self.quantum_register = QUANTUM_RESET
        self.rate_slot_register = RATE_SLOT_RESET
        self.rate_interval_register = RATE_INTERVAL_RESET
        self.queue_select = 0
        self.counters = dict.fromkeys(COUNTERS.values(), 0)
        self.table = [set() for _ in range(NUM_BANKS)]
        self.initialized = True

    # configuration

    def quantum(self, weight):
        return quantum_of(self.quantum_register, weight)

    def interval_field(self, rate):
        return interval_field(self.rate_interval_register, rate)

    def rate_slot_cycles(self):
        return (self.rate_slot_register & 0xFFFF) or 1

    def count(self, name):
        self.counters[name] = (self.counters[name] + 1) & COUNTER_MASK

    # grant table

    def entry_free(self, queue):
        return len(self.table[bank_of(queue)]) < self.table_entries

    def allocate_entry(self, queue):
        self.table[bank_of(queue)].add(queue)
        self.queues[queue].E = 1

    def free_entry(self, queue):
        state = self.queues[queue]
        self.table[bank_of(queue)].discard(queue)
        state.E = 0
        state.D = saturate_deficit(state.D)

    def entries_held(self, queue):
        return len(self.table[bank_of(queue)])

    def wants_visit(self, queue, traffic_class):
        """Eligible but for the grant limit and a full grant table."""
        state = self.queues[queue]
        if state.C != traffic_class or state.P or state.B or (state.F and state.G):
            return False
        return bool(state.A or (state.G and state.S))

    def eligible(self, queue, traffic_class):
        if not self.wants_visit(queue, traffic_class):
            return False
        state = self.queues[queue]
        if state.G >= GRANTS_MAX or (state.F and state.G):
            return False
        return not (state.G == 1 and not state.E and not self.entry_free(queue))

    def visit_case(self, queue, engine_class):
        """Bank operation case of a visit: 1 idle or elsewhere, 2 blocked,
        3 no work expected or a fence waiting, 4 held back, 5 eligible."""
        state = self.queues[queue]
        if state.C != engine_class or state.P or (not state.A and not state.G):
            return 1
        if state.B:
            return 2
        if (not state.A and not state.S) or (state.F and state.G):
            return 3
        if not self.eligible(queue, engine_class):
            return 4
        return 5

    # events

    def doorbell(self, word):
        doorbell = decode_doorbell(word)
        if doorbell.malformed(self.num_classes):
            self.count("DB_DROPPED")
            return DoorbellResult(doorbell, dropped=True)

        state = self.queues[doorbell.queue]
        previous = QueueState(**vars(state))
        state.A = 1
        state.C = doorbell.traffic_class
        if doorbell.fence:
            state.F = 1
        if doorbell.order:
            state.O = 1
        return DoorbellResult(doorbell, dropped=False, previous=previous)

    def visit(self, queue, engine_class, only_ready=False, slot_time=0):
        case = self.visit_case(queue, engine_class)
        if case != 5:
            return VisitResult(queue, engine_class, eligible=False, case=case)

        state = self.queues[queue]
        quantum = self.quantum(state.W)
        limit = DEFICIT_MAX if state.G == 0 else ENTRY_DEFICIT_MAX
        topped = min(state.D + quantum, limit)

        # pick budget
        budget = 0
        if topped > 0:
            budget = topped if state.G == 0 else quantum
        elif only_ready and state.G == 0 and state.T == 0:
            budget = quantum

        state.D = topped
        grant = None
        if budget:
            grant = Grant(queue, engine_class, budget, bool(state.F), bool(state.O))
            state.G += 1
            if state.F:
                state.B = 1
            if state.A:
                state.S = 1
            state.A = 0
            state.F = 0
            state.O = 0
            if state.G == 2 and not state.E:
                self.allocate_entry(queue)
        elif state.E and state.G == 0 and state.D >= DEFICIT_MIN:
            self.free_entry(queue)

        # park rate-limited queue
        park_slot = None
        if state.T:
            state.P = 1
            park_slot = expected_release_slot(slot_time, self.interval_field(state.T))
        return VisitResult(queue, engine_class, True, grant, park_slot, quantum, case)

    def completion(self, word):
        completion = decode_completion(word)
        if completion.malformed:
            self.count("CPL_DROPPED")
            return CompletionResult(completion, "dropped")

        # overrun counts stale completions too
        if completion.overrun:
            self.count("CPL_OVERRUN")
        state = self.queues[completion.queue]
        if not state.G and not state.B:
            self.count("CPL_STALE")
            return CompletionResult(completion, "stale", completion.overrun)

        blocked = state.B

        # charge and count
        units = min(ceil_units(completion.byte_count), CHARGE_UNITS_MAX)
        floor = ENTRY_DEFICIT_MIN if state.E else DEFICIT_MIN
        state.D = max(state.D - units, floor)
        if state.G:
            state.G -= 1

        # fence, order and work bits
        if completion.fence_clear:
            state.B = 0
        if completion.fence_unreached:
            state.F = 1
            state.B = 0
        if completion.order_unreached:
            state.O = 1
        if completion.empty:
            state.S = 0
        else:
            state.S = 1
            if not state.G:
                state.A = 1
        if not state.G:
            state.S = 0
        if not state.G and not state.A:
            state.D = min(state.D, 0)

        # free the entry of a queue with nothing outstanding
        if state.E and not state.G and (state.D >= DEFICIT_MIN or not state.A):
            self.free_entry(completion.queue)

        unblocked = bool(blocked and not state.B)
        return CompletionResult(completion, "charged", completion.overrun, unblocked)

    def release(self, queue):
        state = self.queues[queue]
        state.P = 0
        return bool((state.A or state.G) and not state.B)

    def write_queue_config(self, queue, value):
        state = self.queues[queue]
        state.W = value & 0x3
        state.T = (value >> 4) & 0x3

    def read_queue_state(self, queue):
        return self.queues[queue].pack()

    def read_queue_grants(self, queue):
        return self.queues[queue].pack_grants()

    # registers

    def apb_write(self, address, data):
        """Return True when the access ends with an error."""
        if not self.initialized or address & 0x3:
            return True
        data &= 0xFFFF_FFFF
        if address in COUNTERS:
            self.counters[COUNTERS[address]] = 0
        elif address == REG_QUANTUM:
            self.quantum_register = data & WRITE_MASKS[address]
        elif address == REG_RATE_SLOT:
            self.rate_slot_register = data & WRITE_MASKS[address]
        elif address == REG_RATE_INTERVAL:
            self.rate_interval_register = data & WRITE_MASKS[address]
        elif address == REG_QUEUE_SEL:
            self.queue_select = data & WRITE_MASKS[address]
        elif address == REG_QUEUE_CFG:
            self.write_queue_config(self.queue_select, data)
        elif address not in (REG_ID, REG_STATUS, REG_QUEUE_STATE, REG_QUEUE_GRANTS):
            return True
        return False

    def apb_read(self, address):
        """Return (data, error)."""
        if not self.initialized or address & 0x3:
            return 0, True
        if address in COUNTERS:
            return self.counters[COUNTERS[address]], False
        state = self.queues[self.queue_select]
        values = {
            REG_ID: ID_VALUE,
            REG_STATUS: 1 | (self.num_classes << 8),
            REG_QUANTUM: self.quantum_register,
            REG_RATE_SLOT: self.rate_slot_register,
            REG_RATE_INTERVAL: self.rate_interval_register,
            REG_QUEUE_SEL: self.queue_select,
            REG_QUEUE_CFG: state.W | (state.T << 4),
            REG_QUEUE_STATE: state.pack(),
            REG_QUEUE_GRANTS: state.pack_grants(),
        }
        if address not in values:
            return 0, True
        return values[address], False


# timing wheel

@dataclass
class Park:
    queue: int
    traffic_class: int
    rate: int
    ready_cycle: int = 0


@dataclass
class Walker:
    slot: int
    lists: tuple
    wait: int


class TimingWheel:
    def __init__(self, num_classes=8, release_cycles=WHEEL_RELEASE_CYCLES,
                 start_cycles=WHEEL_START_CYCLES):
        self.num_classes = num_classes
        self.release_cycles = max(release_cycles, 1)
        self.start_cycles = max(start_cycles, 1)
        self.reset()

    def reset(self):
        self.slot_time = 0
        self.slot_cycles = 0
        self.slot_count = 0
        self.lists = [(deque(), deque()) for _ in range(WHEEL_SLOTS)]
        self.occupied = set()
        self.drain_pointer = 1
        self.lag = 0
        self.lapped = False
        self.walkers = [None] * WHEEL_WALKERS
        self.park_queues = [deque() for _ in range(self.num_classes)]
        self.class_pointer = self.num_classes - 1
        self.append_list = 0
        self.last_was_drain = False
        self.members = set()
        self.cycle = 0
        self.advances = []
        self.drain_starts = []
        self.max_lag = 0
        self.max_busy = 0
        self.laps = 0
        self.passed_over = 0
        self.holds = 0

    # placement

    def push(self, queue, slot, which=0):
        """Push a queue onto the front of one list of a slot, returning the old front."""
        chain = self.lists[slot][which]
        front = chain[0] if chain else None
        chain.appendleft(queue)
        self.occupied.add(slot)
        self.members.add(queue)
        return front

    def append(self, queue, slot, which=0):
        return self.push(queue, slot, which)

    def park(self, queue, traffic_class, rate, ready_cycle=0):
        self.park_queues[traffic_class].append(Park(queue, traffic_class, rate, ready_cycle))

    # one cycle

    def tick(self, rate_slot_cycles, interval_of=effective_interval):
        """Advance one cycle, returning the released (queue, slot) pairs and the appends."""
        self.advance_slot_time(rate_slot_cycles, interval_of)
        released = self.step_walkers()

        # drain pointer and sequencer
        appended = []
        self.leave_lapped_mode()
        choice = self.choose_append(interval_of)
        start = self.drain_ready()
        if start and not (self.last_was_drain and choice):
            self.start_drain()
            self.last_was_drain = True
            self.leave_lapped_mode()
        else:
            self.last_was_drain = False
            if not start:
                self.skip_empty_slots()
                self.leave_lapped_mode()
                choice = self.choose_append(interval_of)
            if choice:
                appended = self.commit_append(choice)
        self.cycle += 1
        return released, appended

    def advance_slot_time(self, rate_slot_cycles, interval_of=effective_interval):
        # a shorter RATE_SLOT written mid-period ends the period at once
        self.slot_cycles += 1
        if self.slot_cycles < max(rate_slot_cycles, 1):
            return
        self.slot_cycles = 0

        # a period that ends while a class's oldest park is not admitted passes without an advance
        if self.park_blocked(interval_of):
            self.holds += 1
            return
        self.slot_time = (self.slot_time + 1) % WHEEL_SLOTS
        self.slot_count += 1
        self.advances.append(self.cycle)
        if self.lapped:
            return
        if self.lag == WHEEL_SLOTS:
            self.lapped = True
            self.laps += 1
        else:
            self.lag += 1
            self.max_lag = max(self.max_lag, self.lag)

    def step_walkers(self):
        released = []
        for index, walker in enumerate(self.walkers):
            if walker is None:
                continue
            if walker.wait:
                walker.wait -= 1
                continue
            if not any(walker.lists):
                self.walkers[index] = None
                continue
            for chain in walker.lists:
                if chain:
                    queue = chain.popleft()
                    self.members.discard(queue)
                    released.append((queue, walker.slot))
            walker.wait = self.release_cycles - 1
        return released

    def due_waiting(self):
        return self.lapped or self.lag > 0

    def drain_ready(self):
        if not self.due_waiting() or self.drain_pointer not in self.occupied:
            return False
        return None in self.walkers

    def start_drain(self):
        slot = self.drain_pointer
        index = self.walkers.index(None)
        heads, tails = self.lists[slot]
        self.walkers[index] = Walker(slot, (deque(heads), deque(tails)), self.start_cycles - 1)
        self.lists[slot] = (deque(), deque())
        self.occupied.discard(slot)
        self.drain_starts.append((self.cycle, slot, index, tuple(heads) + tuple(tails)))
        self.max_busy = max(self.max_busy, self.busy_walkers())
        self.drain_pointer = (slot + 1) % WHEEL_SLOTS
        if not self.lapped:
            self.lag -= 1

    def skip_empty_slots(self):
        # skip to the end of the drain pointer's memory word at most
        while self.due_waiting() and self.drain_pointer not in self.occupied:
            self.drain_pointer = (self.drain_pointer + 1) % WHEEL_SLOTS
            if not self.lapped:
                self.lag -= 1
            if self.drain_pointer % WHEEL_WORD_SLOTS == 0:
                break

    def leave_lapped_mode(self):
        if self.lapped and not self.occupied:
            self.lapped = False
            self.drain_pointer = (self.slot_time + 1) % WHEEL_SLOTS
            self.lag = 0

    def admitted(self, interval):
        return not self.lapped and interval + self.lag <= WHEEL_SLOTS

    def park_blocked(self, interval_of=effective_interval):
        for parks in self.park_queues:
            if parks and parks[0].ready_cycle <= self.cycle and not self.admitted(interval_of(parks[0].rate)):
                return True
        return False

    def choose_append(self, interval_of):
        """Pick the next class in turn whose oldest park is admitted, and a partner."""
        if self.lapped:
            return None
        chosen = None
        for offset in range(1, self.num_classes + 1):
            traffic_class = (self.class_pointer + offset) % self.num_classes
            parks = self.park_queues[traffic_class]
            if not parks or parks[0].ready_cycle > self.cycle:
                continue
            interval = interval_of(parks[0].rate)
            if self.admitted(interval):
                chosen = (traffic_class, interval)
                break
            self.passed_over += 1
        if chosen is None:
            return None

        # partner: the lowest other class with the same interval, else the
        # next park of the same class with the same rate code
        traffic_class, interval = chosen
        for other in range(self.num_classes):
            parks = self.park_queues[other]
            if other == traffic_class or not parks:
                continue
            if parks[0].ready_cycle <= self.cycle and interval_of(parks[0].rate) == interval:
                return traffic_class, other, interval
        parks = self.park_queues[traffic_class]
        if len(parks) > 1 and parks[1].ready_cycle <= self.cycle and parks[1].rate == parks[0].rate:
            return traffic_class, traffic_class, interval
        return traffic_class, None, interval

    def commit_append(self, choice):
        traffic_class, partner, interval = choice
        self.class_pointer = traffic_class
        target = (self.slot_time + interval) % WHEEL_SLOTS
        appended = []
        first_list = self.append_list
        self.append_list ^= 1
        for index, source in enumerate((traffic_class, partner)):
            if source is None:
                continue
            park = self.park_queues[source].popleft()
            front = self.push(park.queue, target, first_list ^ index)
            appended.append((park.queue, self.slot_time, target, front))
        return appended

    # views

    def due_unstarted_slots(self):
        if self.lapped:
            return set(range(WHEEL_SLOTS))
        return {(self.drain_pointer + offset) % WHEEL_SLOTS for offset in range(self.lag)}

    def busy_walkers(self):
        return sum(walker is not None for walker in self.walkers)

    def waiting_parks(self):
        return [park.queue for parks in self.park_queues for park in parks]

    def parked(self):
        return set(self.members) | set(self.waiting_parks())


# scheduler

class Scheduler(QueueModel):
    def __init__(self, num_classes=8, fifo_depth=4, release_cycles=WHEEL_RELEASE_CYCLES,
                 append_cycles=0, table_entries=TABLE_ENTRIES, release_depth=RELEASE_DEPTH,
                 park_credits=PARK_CREDITS, start_cycles=WHEEL_START_CYCLES):
        self.fifo_depth = fifo_depth
        self.append_cycles = append_cycles
        self.release_depth = release_depth
        self.park_credits = park_credits
        self.wheel = TimingWheel(num_classes, release_cycles, start_cycles)
        super().__init__(num_classes, table_entries)

    def reset(self):
        super().reset()
        self.wheel.reset()
        self.ready = [[] for _ in range(self.num_classes)]
        self.ready_sets = [set() for _ in range(self.num_classes)]
        self.pointers = [QUEUE_MASK] * self.num_classes
        self.last_visit = [-ENGINE_VISIT_CYCLES] * self.num_classes
        self.fifos = [deque() for _ in range(self.num_classes)]
        self.release_queues = [deque() for _ in range(self.num_classes)]
        self.release_turn = [False] * self.num_classes
        self.arbiter_pointer = self.num_classes - 1
        self.cycle = 0
        self.leaf_writes = 0
        self.reported_empty = set()
        self.late_grants = defaultdict(int)
        self.touched = set()
        self.visits = []
        self.parks = []
        self.releases = []
        self.violations = []
        self.log_visits = False

    # ready map

    def mark_ready(self, queue, traffic_class):
        self.leaf_writes += 1
        if queue not in self.ready_sets[traffic_class]:
            self.ready_sets[traffic_class].add(queue)
            insort(self.ready[traffic_class], queue)

    def clear_ready(self, queue, traffic_class):
        self.leaf_writes += 1
        if queue in self.ready_sets[traffic_class]:
            self.ready_sets[traffic_class].discard(queue)
            self.ready[traffic_class].remove(queue)

    def next_ready(self, traffic_class):
        members = self.ready[traffic_class]
        if not members:
            return None
        index = bisect_right(members, self.pointers[traffic_class])
        return members[index % len(members)]

    # events with ready-map upkeep

    def doorbell(self, word):
        result = super().doorbell(word)
        if result.dropped:
            return result
        queue = result.doorbell.queue
        self.touched.add(queue)
        self.reported_empty.discard(queue)
        # a visit may have cleared the bit of a queue with no work pending
        previous = result.previous
        unmarked = not previous.A and (not previous.G or not previous.S)
        if unmarked or previous.C != result.doorbell.traffic_class:
            self.mark_ready(queue, result.doorbell.traffic_class)
        return result

    def completion(self, word):
        before = self.queues[word & QUEUE_MASK]
        waiting = bool(not before.A and not before.S and before.G)
        last = before.G == 1
        result = super().completion(word)
        if result.outcome != "charged":
            return result
        state = self.queues[result.completion.queue]
        if not result.completion.empty:
            self.reported_empty.discard(result.completion.queue)
        if result.unblocked and state.A and not state.P:
            self.mark_ready(result.completion.queue, state.C)
        elif (waiting and not result.completion.empty and not state.B and not state.P):
            self.mark_ready(result.completion.queue, state.C)
        elif last and not state.G and state.F and not state.B and not state.P:
            self.mark_ready(result.completion.queue, state.C)
        return result

    def release(self, queue):
        visit_again = super().release(queue)
        if visit_again:
            traffic_class = self.queues[queue].C
            if len(self.release_queues[traffic_class]) < self.release_depth:
                self.release_queues[traffic_class].append(queue)
            else:
                self.mark_ready(queue, traffic_class)
        return visit_again

    def engine_visit(self, engine_class, queue, from_release=False):
        only_ready = (not from_release and len(self.ready[engine_class]) == 1
                      and not self.release_queues[engine_class])
        in_wheel = self.is_parked(queue)
        result = self.visit(queue, engine_class, only_ready, self.wheel.slot_time)
        if result.grant and in_wheel:
            self.violations.append(f"queue {queue} granted while parked")
        if result.grant and queue in self.reported_empty:
            self.late_grants[queue] += 1

        # ready bit after the visit
        parked = result.park_slot is not None
        if from_release:
            if result.case == 4 or (result.case == 5 and not parked):
                self.mark_ready(queue, engine_class)
        elif result.case in (1, 2, 3) or parked:
            self.clear_ready(queue, engine_class)

        if parked:
            self.wheel.park(queue, engine_class, self.queues[queue].T,
                            self.cycle + 1 + self.append_cycles)
        if self.log_visits:
            self.visits.append((self.cycle, result, only_ready))
        return result

    def interval_of(self, rate):
        return effective_interval(self.interval_field(rate))

    def wheel_cycle(self):
        """Run the wheel for one cycle and apply its appends and releases."""
        released, appended = self.wheel.tick(self.rate_slot_cycles(), self.interval_of)

        # link each pushed queue to the old front of its list
        unstarted = self.wheel.due_unstarted_slots() if appended else ()
        for queue, slot_time, slot, front in appended:
            if slot in unstarted:
                self.violations.append(f"queue {queue} appended to due slot {slot}")
            self.queues[queue].N = queue if front is None else front
            self.parks.append((self.cycle, queue, slot_time, slot))
        for queue, slot in released:
            self.release(queue)
            self.releases.append((self.cycle, queue, slot))

    def parked(self):
        return self.wheel.parked()

    def is_parked(self, queue):
        return queue in self.wheel.members or queue in self.wheel.waiting_parks()

    def step(self, grant_ready=True):
        """Advance one clk cycle, returning the grant that moved, if any."""
        self.wheel_cycle()

        # class engines
        for engine_class in range(self.num_classes):
            if self.cycle - self.last_visit[engine_class] < ENGINE_VISIT_CYCLES:
                continue
            if len(self.fifos[engine_class]) >= self.fifo_depth:
                continue
            # a visit needs a park credit, held while its park waits for the wheel
            if len(self.wheel.park_queues[engine_class]) >= self.park_credits:
                continue
            queue = self.next_ready(engine_class)
            releases = self.release_queues[engine_class]

            # release queue and leaf search in turn
            from_release = bool(releases) and (queue is None or self.release_turn[engine_class])
            if from_release:
                queue = releases.popleft()
                self.release_turn[engine_class] = False
            elif queue is None:
                continue
            else:
                self.pointers[engine_class] = queue
                self.release_turn[engine_class] = True
            self.last_visit[engine_class] = self.cycle
            result = self.engine_visit(engine_class, queue, from_release)
            if result.grant:
                self.fifos[engine_class].append(result.grant)

        # grant port
        moved = None
        if grant_ready:
            for offset in range(1, self.num_classes + 1):
                traffic_class = (self.arbiter_pointer + offset) % self.num_classes
                if self.fifos[traffic_class]:
                    moved = self.fifos[traffic_class].popleft()
                    self.arbiter_pointer = traffic_class
                    self.count("GRANTS")
                    break
        self.cycle += 1
        return moved

    def waiting_grants(self):
        return sum(len(fifo) for fifo in self.fifos)

    def missed_ready(self):
        """Queues with work that neither a ready map nor a release queue holds."""
        missed = []
        for queue in self.touched:
            state = self.queues[queue]
            if not self.wants_visit(queue, state.C):
                continue
            if queue in self.ready_sets[state.C] or queue in self.release_queues[state.C]:
                continue
            missed.append(queue)
        return missed


# transmit engine

@dataclass
class Wqe:
    size: int
    fence: bool = False
    order: bool = False
    serial: int = 0


class TransmitEngine:
    def __init__(self, latency=1, fence_hold=0):
        self.now = 0
        self.latency = latency
        self.fence_hold = fence_hold
        self.posted = defaultdict(deque)
        # fenced and ordered WQEs not yet sent
        self.fenced = defaultdict(int)
        self.ordered = defaultdict(int)
        self.pending = []
        self.sequence = 0
        self.serial = 0
        self.last_post = defaultdict(lambda: -1)
        self.served_at = {}
        self.sent_bytes = defaultdict(int)
        self.sent = []

    def reset(self):
        self.pending = []

    def post(self, queue, size, fence=False, order=False):
        if not 0 <= size <= MAX_MESSAGE_BYTES:
            raise ValueError("message size out of range")
        self.serial += 1
        self.last_post[queue] = self.now
        self.posted[queue].append(Wqe(size, fence, order, serial=self.serial))
        self.fenced[queue] += fence
        self.ordered[queue] += order
        return self.serial

    def schedule(self, due, item):
        self.sequence += 1
        heapq.heappush(self.pending, (due, self.sequence, item))

    def serve(self, grant, cycle):
        """Send WQEs for a grant and schedule its completion."""
        wqes = self.posted[grant.queue]
        limit = UNIT_BYTES * grant.budget
        sent = 0
        fence_sent = False
        order_sent = False
        held = False

        # walk posted WQEs within budget
        while wqes and sent < limit:
            wqe = wqes[0]
            if wqe.fence and (not grant.fence or fence_sent):
                break
            if wqe.order and (not grant.order or order_sent):
                break
            sent += wqe.size
            wqes.popleft()
            self.fenced[grant.queue] -= wqe.fence
            self.ordered[grant.queue] -= wqe.order
            self.sent.append((cycle, grant.queue, wqe.serial, wqe.size, grant))
            order_sent |= wqe.order
            if wqe.fence:
                fence_sent = True
                if self.fence_hold:
                    # later WQEs wait for the release
                    held = True
                    break

        # stopped at a fenced or ordered WQE not sent
        head = wqes[0] if wqes else None
        fence_left = self.fenced[grant.queue] > 0
        order_left = self.ordered[grant.queue] > 0
        fence_unreached = not held and bool(
            (head and head.fence) or (grant.fence and not fence_sent and fence_left))
        order_unreached = not held and bool(
            (head and head.order) or (grant.order and not order_sent and order_left))
        fence_clear = grant.fence and not held and (fence_sent or not fence_left)

        self.sent_bytes[grant.queue] += sent
        completion = Completion(
            queue=grant.queue,
            byte_count=sent,
            empty=not wqes,
            fence_clear=fence_clear,
            fence_unreached=fence_unreached,
            order_unreached=order_unreached,
        )
        self.served_at[id(completion)] = cycle
        self.schedule(cycle + self.latency, completion)
        if held:
            self.schedule(cycle + self.latency + self.fence_hold, ("fence_clear", grant.queue))
        return completion

    def due(self, cycle):
        """Pop the completions due by this cycle, oldest first."""
        ready = []
        while self.pending and self.pending[0][0] <= cycle:
            _, _, item = heapq.heappop(self.pending)
            if isinstance(item, tuple):
                # the release reports the next fenced or ordered WQE at the head
                queue = item[1]
                head = self.posted[queue][0] if self.posted[queue] else None
                item = Completion(queue, 0, empty=head is None, fence_clear=True,
                                  fence_unreached=bool(head and head.fence),
                                  order_unreached=bool(head and head.order))
            ready.append(item)
        return ready


# scheduler with its transmit engine and links

class Harness:
    def __init__(self, num_classes=8, latency=1, fence_hold=0, fifo_depth=4,
                 release_cycles=WHEEL_RELEASE_CYCLES, append_cycles=0, check=True,
                 table_entries=TABLE_ENTRIES, release_depth=RELEASE_DEPTH,
                 park_credits=PARK_CREDITS, start_cycles=WHEEL_START_CYCLES):
        self.scheduler = Scheduler(num_classes, fifo_depth, release_cycles, append_cycles,
                                   table_entries, release_depth, park_credits, start_cycles)
        self.transmit = TransmitEngine(latency, fence_hold)
        self.check = check
        self.doorbell_link = deque()
        self.completion_link = deque()
        self.grants = []
        self.completions = []
        self.outstanding = defaultdict(int)
        self.blocked = set()
        self.cycle = 0
        self.grant_count = defaultdict(int)
        self.unrung = defaultdict(lambda: [False, False])

    @property
    def queues(self):
        return self.scheduler.queues

    def configure(self, queue, weight=0, rate=0):
        self.scheduler.write_queue_config(queue, weight | (rate << 4))

    def ring(self, queue, traffic_class, fence=False, order=False):
        # Carry the flags of WQEs posted since the last ring of this queue.
        pending = self.unrung.pop(queue, [False, False])
        doorbell = Doorbell(queue, traffic_class, fence or pending[0], order or pending[1])
        self.doorbell_link.append(encode_doorbell(doorbell))

    def post(self, queue, traffic_class, size, fence=False, order=False, ring=True):
        serial = self.transmit.post(queue, size, fence, order)
        if ring:
            self.ring(queue, traffic_class, fence, order)
        else:
            pending = self.unrung[queue]
            pending[0] |= fence
            pending[1] |= order
        return serial

    def core_reset(self):
        self.scheduler.reset()
        self.transmit.reset()
        self.doorbell_link.clear()
        self.completion_link.clear()
        self.outstanding.clear()
        self.blocked.clear()

    def step(self, grant_ready=True):
        scheduler = self.scheduler
        self.transmit.now = self.cycle

        # one word a cycle on each inbound link
        if self.doorbell_link:
            scheduler.doorbell(self.doorbell_link.popleft())
        self.completion_link.extend(self.transmit.due(self.cycle))
        if self.completion_link:
            completion = self.completion_link.popleft()
            queue = completion.queue
            result = scheduler.completion(encode_completion(completion))

            # an empty completion served after the last post tells the queue is empty
            served = self.transmit.served_at.pop(id(completion), None)
            if (completion.empty and result.outcome == "charged" and served is not None
                    and self.transmit.last_post[queue] < served):
                scheduler.reported_empty.add(queue)
            self.completions.append((self.cycle, completion, result))
            if self.outstanding[queue]:
                self.outstanding[queue] -= 1
            if not self.outstanding[queue]:
                del self.outstanding[queue]
            # the fenced grant is the youngest, so only its own completion releases
            if completion.fence_clear or (completion.fence_unreached
                                          and queue not in self.outstanding):
                self.blocked.discard(queue)

        grant = scheduler.step(grant_ready)
        if grant is not None:
            if self.check:
                self.check_grant(grant)
            self.grants.append((self.cycle, grant))
            self.grant_count[grant.queue] += 1
            self.outstanding[grant.queue] += 1
            if grant.fence:
                self.blocked.add(grant.queue)
            self.transmit.serve(grant, self.cycle)
        if self.check:
            self.check_queues()
        self.cycle += 1
        return grant

    def run(self, cycles, grant_ready=True):
        for _ in range(cycles):
            self.step(grant_ready(self.cycle) if callable(grant_ready) else grant_ready)

    def busy(self):
        if self.doorbell_link or self.completion_link or self.transmit.pending:
            return True
        if self.scheduler.waiting_grants():
            return True
        return any(self.transmit.posted[queue] for queue in self.scheduler.touched)

    def run_until_idle(self, limit):
        for _ in range(limit):
            if not self.busy() and not self.scheduler.parked():
                return True
            self.step()
        return not self.busy()

    def check_grant(self, grant):
        if grant.queue in self.blocked:
            raise AssertionError(f"queue {grant.queue} granted while fence blocked")
        if grant.malformed(self.scheduler.num_classes):
            raise AssertionError(f"malformed grant {grant}")

    def check_queues(self):
        if self.scheduler.violations:
            raise AssertionError(self.scheduler.violations[0])
        scheduler = self.scheduler
        for queue in scheduler.touched:
            state = self.queues[queue]
            low, high = ((ENTRY_DEFICIT_MIN, ENTRY_DEFICIT_MAX) if state.E
                         else (DEFICIT_MIN, DEFICIT_MAX))
            if not low <= state.D <= high:
                raise AssertionError(f"queue {queue} deficit {state.D}")
            if not 0 <= state.G <= GRANTS_MAX:
                raise AssertionError(f"queue {queue} holds {state.G} grants")
            if state.G >= 2 and not state.E:
                raise AssertionError(f"queue {queue} holds {state.G} grants without an entry")
        for bank, entries in enumerate(scheduler.table):
            if len(entries) > scheduler.table_entries:
                raise AssertionError(f"bank {bank} grant table overfull")
        missed = self.scheduler.missed_ready()
        if missed:
            raise AssertionError(f"eligible queues not marked ready: {missed}")

    def bytes_by_queue(self, since=0):
        totals = defaultdict(int)
        for cycle, queue, _, size, _ in self.transmit.sent:
            if cycle >= since:
                totals[queue] += size
        return totals
