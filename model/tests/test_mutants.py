"""Broken variants of the model that the tests must catch."""

import dataclasses

import pytest

import sqs_model as sqs
import test_events
import test_grants
import test_properties
import test_scheduler
import test_transmit
import test_wheel


def reset_deficit_when_idle(monkeypatch):
    original = sqs.QueueModel.completion

    def completion(self, word):
        result = original(self, word)
        state = self.queues[result.completion.queue]
        if result.outcome == "charged" and not state.A:
            state.D = 0
        return result

    monkeypatch.setattr(sqs.QueueModel, "completion", completion)


def ignore_fence_block(monkeypatch):
    original = sqs.QueueModel.visit_case

    def visit_case(self, queue, engine_class):
        state = self.queues[queue]
        blocked, state.B = state.B, 0
        try:
            return original(self, queue, engine_class)
        finally:
            state.B = blocked

    monkeypatch.setattr(sqs.QueueModel, "visit_case", visit_case)


def uncapped_interval(monkeypatch):
    monkeypatch.setattr(sqs, "effective_interval", lambda field: field or 1)


def slot_time_waits_for_drains(monkeypatch):
    # the rule of release 1.1: no advance while the drains lag by more than three
    original = sqs.TimingWheel.advance_slot_time

    def advance_slot_time(self, rate_slot_cycles, *args):
        if self.lag > 3:
            return
        original(self, rate_slot_cycles, *args)

    monkeypatch.setattr(sqs.TimingWheel, "advance_slot_time", advance_slot_time)


def no_slot_time_hold(monkeypatch):
    # the rule of release 2.1: the slot time runs on while a park is not admitted
    monkeypatch.setattr(sqs.TimingWheel, "park_blocked", lambda self, *args: False)


def admission_without_lag(monkeypatch):
    monkeypatch.setattr(sqs.TimingWheel, "admitted", lambda self, interval: not self.lapped)


def no_lapped_mode(monkeypatch):
    # the lag stops counting at a full lap
    original = sqs.TimingWheel.advance_slot_time

    def advance_slot_time(self, rate_slot_cycles, *args):
        original(self, rate_slot_cycles, *args)
        if self.lapped:
            self.lapped = False
            self.laps -= 1

    monkeypatch.setattr(sqs.TimingWheel, "advance_slot_time", advance_slot_time)


def highest_free_walker(monkeypatch):
    original = sqs.TimingWheel.start_drain

    def start_drain(self):
        self.walkers.reverse()
        try:
            original(self)
        finally:
            self.walkers.reverse()
            cycle, slot, index, queues = self.drain_starts[-1]
            self.drain_starts[-1] = (cycle, slot, len(self.walkers) - 1 - index, queues)

    monkeypatch.setattr(sqs.TimingWheel, "start_drain", start_drain)


def empty_slots_take_a_walker(monkeypatch):
    def drain_ready(self):
        return self.due_waiting() and None in self.walkers

    monkeypatch.setattr(sqs.TimingWheel, "drain_ready", drain_ready)


def skip_past_word_end(monkeypatch):
    def skip_empty_slots(self):
        while self.due_waiting() and self.drain_pointer not in self.occupied:
            self.drain_pointer = (self.drain_pointer + 1) % sqs.WHEEL_SLOTS
            if not self.lapped:
                self.lag -= 1

    monkeypatch.setattr(sqs.TimingWheel, "skip_empty_slots", skip_empty_slots)


def drain_before_due(monkeypatch):
    # the slot after the slot time counts as due
    original = sqs.TimingWheel.drain_ready

    def drain_ready(self):
        if not self.lapped and self.lag == 0 and self.drain_pointer in self.occupied:
            self.lag = 1
            if None in self.walkers:
                return True
            self.lag = 0
        return original(self)

    monkeypatch.setattr(sqs.TimingWheel, "drain_ready", drain_ready)


def drain_newest_first(monkeypatch):
    # a free walker takes the newest due slot that holds queues
    original = sqs.TimingWheel.start_drain

    def start_drain(self):
        due = [(self.drain_pointer + offset) % sqs.WHEEL_SLOTS for offset in range(self.lag)]
        held = [slot for slot in due if slot in self.occupied]
        if self.lapped or len(held) < 2:
            return original(self)
        pointer, lag = self.drain_pointer, self.lag
        self.drain_pointer = held[-1]
        original(self)
        self.drain_pointer, self.lag = pointer, lag

    monkeypatch.setattr(sqs.TimingWheel, "start_drain", start_drain)


def walker_drops_second_list(monkeypatch):
    original = sqs.TimingWheel.start_drain

    def start_drain(self):
        slot = self.drain_pointer
        for queue in self.lists[slot][1]:
            self.members.discard(queue)
        self.lists[slot][1].clear()
        original(self)

    monkeypatch.setattr(sqs.TimingWheel, "start_drain", start_drain)


def rate_slot_latched_per_period(monkeypatch):
    original = sqs.TimingWheel.advance_slot_time

    def advance_slot_time(self, rate_slot_cycles, *args):
        if self.slot_cycles == 0 or not hasattr(self, "period"):
            self.period = rate_slot_cycles
        original(self, self.period, *args)

    monkeypatch.setattr(sqs.TimingWheel, "advance_slot_time", advance_slot_time)


def interval_read_at_visit(monkeypatch):
    visit = sqs.Scheduler.engine_visit
    interval_of = sqs.Scheduler.interval_of

    def engine_visit(self, engine_class, queue, from_release=False):
        parks = self.wheel.park_queues[engine_class]
        count = len(parks)
        result = visit(self, engine_class, queue, from_release)
        if len(parks) > count:
            parks[-1].rate = ("fixed", interval_of(self, parks[-1].rate))
        return result

    def fixed_interval_of(self, rate):
        return rate[1] if isinstance(rate, tuple) else interval_of(self, rate)

    monkeypatch.setattr(sqs.Scheduler, "engine_visit", engine_visit)
    monkeypatch.setattr(sqs.Scheduler, "interval_of", fixed_interval_of)


def reset_keeps_walkers(monkeypatch):
    original = sqs.TimingWheel.reset

    def reset(self):
        walkers = getattr(self, "walkers", None)
        original(self)
        if walkers:
            self.walkers = walkers
            for walker in walkers:
                if walker:
                    self.members.update(queue for chain in walker.lists for queue in chain)

    monkeypatch.setattr(sqs.TimingWheel, "reset", reset)


def no_mark_on_class_change(monkeypatch):
    original = sqs.Scheduler.mark_ready

    def doorbell(self, word):
        self.mark_ready = lambda queue, traffic_class: None
        previous = self.queues[sqs.decode_doorbell(word).queue]
        idle = not previous.A and not previous.G
        try:
            result = sqs.QueueModel.doorbell(self, word)
        finally:
            del self.mark_ready
        if not result.dropped and idle:
            original(self, result.doorbell.queue, result.doorbell.traffic_class)
        self.touched.add(result.doorbell.queue)
        return result

    monkeypatch.setattr(sqs.Scheduler, "doorbell", doorbell)


def stale_without_grant(monkeypatch):
    original = sqs.QueueModel.completion

    def completion(self, word):
        if not self.queues[word & sqs.QUEUE_MASK].G:
            self.count("CPL_STALE")
            return sqs.CompletionResult(sqs.decode_completion(word), "stale")
        return original(self, word)

    monkeypatch.setattr(sqs.QueueModel, "completion", completion)


def no_only_ready_rule(monkeypatch):
    original = sqs.QueueModel.visit
    monkeypatch.setattr(sqs.QueueModel, "visit",
                        lambda self, queue, engine_class, only_ready=False, slot_time=0:
                        original(self, queue, engine_class, False, slot_time))


def overshoot_budget(monkeypatch):
    original = sqs.TransmitEngine.serve

    def serve(self, grant, cycle):
        wider = sqs.Grant(grant.queue, grant.traffic_class, grant.budget + 1,
                          grant.fence, grant.order)
        return original(self, wider, cycle)

    monkeypatch.setattr(sqs.TransmitEngine, "serve", serve)


def fence_unreached_needs_block(monkeypatch):
    # fence_unreached sets F only on a queue still blocked after fence_clear
    original = sqs.QueueModel.completion

    def completion(self, word):
        decoded = sqs.decode_completion(word)
        state = self.queues[decoded.queue]
        before_f, before_b = state.F, state.B
        result = original(self, word)
        if result.outcome == "charged" and decoded.fence_unreached:
            if not before_b or decoded.fence_clear:
                state.F = before_f
        return result

    monkeypatch.setattr(sqs.QueueModel, "completion", completion)


def clear_with_unreached_malformed(monkeypatch):
    monkeypatch.setattr(sqs.Completion, "malformed", property(
        lambda self: (self.fence_clear and self.fence_unreached)
        or (self.empty and (self.fence_unreached or self.order_unreached))))


def ignore_order_unreached(monkeypatch):
    original = sqs.QueueModel.completion

    def completion(self, word):
        state = self.queues[word & sqs.QUEUE_MASK]
        before = state.O
        result = original(self, word)
        if result.outcome == "charged":
            state.O = before
        return result

    monkeypatch.setattr(sqs.QueueModel, "completion", completion)


def stale_overrun_not_counted(monkeypatch):
    original = sqs.QueueModel.completion

    def completion(self, word):
        result = original(self, word)
        if result.outcome == "stale" and result.overrun:
            self.counters["CPL_OVERRUN"] -= 1
        return result

    monkeypatch.setattr(sqs.QueueModel, "completion", completion)


def fence_granted_with_grants_outstanding(monkeypatch):
    wants_visit = sqs.QueueModel.wants_visit
    visit_case = sqs.QueueModel.visit_case
    eligible = sqs.QueueModel.eligible

    def without_fence(method):
        def call(self, queue, traffic_class):
            state = self.queues[queue]
            fence, state.F = state.F, 0
            try:
                return method(self, queue, traffic_class)
            finally:
                state.F = fence
        return call

    monkeypatch.setattr(sqs.QueueModel, "wants_visit", without_fence(wants_visit))
    monkeypatch.setattr(sqs.QueueModel, "visit_case", without_fence(visit_case))
    monkeypatch.setattr(sqs.QueueModel, "eligible", without_fence(eligible))


def entry_freed_with_debt(monkeypatch):
    original = sqs.QueueModel.completion

    def completion(self, word):
        result = original(self, word)
        state = self.queues[result.completion.queue]
        if result.outcome == "charged" and state.E and not state.G:
            self.free_entry(result.completion.queue)
        return result

    monkeypatch.setattr(sqs.QueueModel, "completion", completion)


def work_expected_kept_on_empty(monkeypatch):
    original = sqs.QueueModel.completion

    def completion(self, word):
        state = self.queues[word & sqs.QUEUE_MASK]
        before = state.S
        result = original(self, word)
        if result.outcome == "charged" and result.completion.empty:
            state.S = before
        return result

    monkeypatch.setattr(sqs.QueueModel, "completion", completion)


def budget_always_deficit(monkeypatch):
    original = sqs.QueueModel.visit

    def visit(self, queue, engine_class, only_ready=False, slot_time=0):
        result = original(self, queue, engine_class, only_ready, slot_time)
        if result.grant:
            budget = max(1, min(self.queues[queue].D, sqs.DEFICIT_MAX))
            result.grant = dataclasses.replace(result.grant, budget=budget)
        return result

    monkeypatch.setattr(sqs.QueueModel, "visit", visit)


def no_grant_limit(monkeypatch):
    monkeypatch.setattr(sqs, "GRANTS_MAX", 1000)


def no_table_limit(monkeypatch):
    monkeypatch.setattr(sqs.QueueModel, "entry_free", lambda self, queue: True)


def narrow_deficit_with_grants(monkeypatch):
    monkeypatch.setattr(sqs, "ENTRY_DEFICIT_MAX", sqs.DEFICIT_MAX)


def freed_entry_keeps_credit(monkeypatch):
    def free_entry(self, queue):
        self.table[sqs.bank_of(queue)].discard(queue)
        self.queues[queue].E = 0

    monkeypatch.setattr(sqs.QueueModel, "free_entry", free_entry)


def overrun_charged_in_full(monkeypatch):
    monkeypatch.setattr(sqs, "CHARGE_UNITS_MAX", 1 << 20)


def release_visit_sets_no_bit(monkeypatch):
    original = sqs.Scheduler.engine_visit

    def engine_visit(self, engine_class, queue, from_release=False):
        if not from_release:
            return original(self, engine_class, queue, from_release)
        self.mark_ready = lambda queue, traffic_class: None
        try:
            return original(self, engine_class, queue, from_release)
        finally:
            del self.mark_ready

    monkeypatch.setattr(sqs.Scheduler, "engine_visit", engine_visit)


def no_set_when_work_returns(monkeypatch):
    original = sqs.Scheduler.completion

    def completion(self, word):
        self.mark_ready = lambda queue, traffic_class: None
        try:
            return original(self, word)
        finally:
            del self.mark_ready

    monkeypatch.setattr(sqs.Scheduler, "completion", completion)


def ring_sets_only_idle_queues(monkeypatch):
    original = sqs.Scheduler.doorbell

    def doorbell(self, word):
        state = self.queues[word & sqs.QUEUE_MASK]
        if state.G:
            self.mark_ready = lambda queue, traffic_class: None
        try:
            return original(self, word)
        finally:
            self.__dict__.pop("mark_ready", None)

    monkeypatch.setattr(sqs.Scheduler, "doorbell", doorbell)


def random_traffic_fails():
    for seed in test_properties.SEEDS:
        test_properties.test_random_traffic(seed)


@pytest.mark.parametrize("mutant, check", [
    (reset_deficit_when_idle, test_scheduler.test_emptying_queue_keeps_its_debt_and_share),
    (reset_deficit_when_idle, lambda: test_events.test_empty_completion_keeps_debt_drops_credit(
        sqs.QueueModel())),
    (ignore_fence_block, random_traffic_fails),
    (ignore_fence_block, test_scheduler.test_second_fence_while_blocked),
    (uncapped_interval, lambda: test_wheel.test_release_slot_rule(0, 511, 508)),
    (slot_time_waits_for_drains, test_wheel.test_slot_time_never_waits_for_drains),
    (no_slot_time_hold, test_wheel.test_blocked_park_holds_the_slot_time),
    (highest_free_walker, test_wheel.test_each_walker_releases_one_queue_a_list_every_step),
    (empty_slots_take_a_walker, test_wheel.test_empty_slots_are_skipped_without_a_walker),
    (skip_past_word_end, test_wheel.test_drain_pointer_skips_to_the_end_of_a_memory_word),
    (admission_without_lag, test_wheel.test_admission_waits_while_interval_and_lag_exceed_a_lap),
    (admission_without_lag,
     lambda: test_wheel.test_random_parks_are_released_once_in_slot_order_never_early(0)),
    (admission_without_lag,
     test_wheel.test_long_interval_park_waits_for_the_lag_then_keeps_its_interval),
    (no_lapped_mode, test_wheel.test_lapped_wheel_drains_every_slot_then_recovers),
    (drain_before_due,
     lambda: test_wheel.test_random_parks_are_released_once_in_slot_order_never_early(4)),
    (drain_before_due, test_wheel.test_rate_register_writes_mid_traffic),
    (drain_newest_first,
     lambda: test_wheel.test_random_parks_are_released_once_in_slot_order_never_early(0)),
    (walker_drops_second_list,
     lambda: test_wheel.test_random_parks_are_released_once_in_slot_order_never_early(0)),
    (walker_drops_second_list, test_wheel.test_rate_limited_traffic_loses_no_park),
    (rate_slot_latched_per_period,
     test_wheel.test_rate_slot_write_ends_the_period_at_the_new_length),
    (interval_read_at_visit, test_wheel.test_rate_register_writes_mid_traffic),
    (reset_keeps_walkers, test_wheel.test_core_reset_mid_walk),
    (no_mark_on_class_change, test_scheduler.test_class_change_during_flight),
    (stale_without_grant, lambda: test_events.test_fence_clear_after_grant_completion(
        sqs.QueueModel())),
    (no_only_ready_rule, test_scheduler.test_idle_queue_in_debt_is_granted_on_first_visit),
    (overshoot_budget, test_transmit.test_stops_at_first_message_reaching_budget),
    (fence_unreached_needs_block,
     lambda: test_scheduler.test_two_fenced_doorbells_before_one_grant(0)),
    (fence_unreached_needs_block, test_scheduler.test_fenced_wqe_rung_without_fence_is_fenced),
    (fence_unreached_needs_block, random_traffic_fails),
    (clear_with_unreached_malformed,
     lambda: test_events.test_fence_clear_with_fence_unreached_is_charged(sqs.QueueModel())),
    (clear_with_unreached_malformed, test_scheduler.test_fenced_wqes_rung_by_one_doorbell),
    (ignore_order_unreached, test_scheduler.test_two_ordered_doorbells_before_one_grant),
    (stale_overrun_not_counted, lambda: test_events.test_stale_overrun_is_counted_not_charged(
        sqs.QueueModel())),
    (fence_granted_with_grants_outstanding,
     lambda: test_grants.test_fence_waits_for_grants_outstanding(sqs.QueueModel())),
    (fence_granted_with_grants_outstanding,
     test_grants.test_class_change_with_grants_outstanding_keeps_the_fence),
    (fence_granted_with_grants_outstanding, random_traffic_fails),
    (entry_freed_with_debt,
     lambda: test_grants.test_entry_held_for_debt_and_freed_when_debt_is_paid(sqs.QueueModel())),
    (work_expected_kept_on_empty,
     lambda: test_grants.test_empty_completion_clears_work_expected(sqs.QueueModel())),
    (work_expected_kept_on_empty, test_grants.test_empty_grant_bound_of_a_single_wqe_queue),
    (budget_always_deficit,
     lambda: test_grants.test_first_grant_budget_is_the_deficit_later_ones_the_quantum(
         sqs.QueueModel())),
    (no_grant_limit, lambda: test_grants.test_no_grant_beyond_127(sqs.QueueModel())),
    (no_table_limit, test_grants.test_table_exhaustion_in_one_bank),
    (no_table_limit, test_grants.test_exhausted_queue_is_granted_after_its_grant_completes),
    (narrow_deficit_with_grants,
     lambda: test_grants.test_deficit_limit_depends_on_grants_outstanding(sqs.QueueModel())),
    (freed_entry_keeps_credit,
     lambda: test_grants.test_entry_freed_with_credit_drops_it(sqs.QueueModel())),
    (overrun_charged_in_full,
     lambda: test_grants.test_overrun_charge_is_limited_to_127_units(sqs.QueueModel())),
    (release_visit_sets_no_bit, test_grants.test_release_visit_held_back_sets_the_ready_bit),
    (release_visit_sets_no_bit, random_traffic_fails),
    (no_set_when_work_returns, test_grants.test_emptied_queue_leaves_the_ready_map),
    (no_set_when_work_returns, random_traffic_fails),
    (ring_sets_only_idle_queues,
     test_grants.test_ring_of_a_queue_waiting_for_empty_grants_sets_the_ready_bit),
    (narrow_deficit_with_grants,
     lambda: test_grants.test_deficit_extremes_fit_fifteen_bits(sqs.QueueModel())),
])
def test_broken_model_is_caught(monkeypatch, mutant, check):
    mutant(monkeypatch)
    print(f"mutant {mutant.__name__}")
    with pytest.raises(AssertionError):
        check()
