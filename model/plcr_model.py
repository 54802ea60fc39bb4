# ----------------------------------------------------------------------
# plcr_model.py  Cycle-level reference model of one policer direction
# ----------------------------------------------------------------------

from collections import deque
from dataclasses import dataclass

# Schedule
SLOT_CYCLES = 4
TICK_CYCLES = 64
RESTAMP_SLOTS_PER_BANK = 128
DECISION_LATENCY = 10
TICK_STAGE = 5            # op cycle 6, counted from the issue cycle (op cycle 1)
PROFILE_READ_STAGE = 3    # profile RAM samples at the end of op cycle 4
WRITE_STAGE = 10          # meter written at the end of op cycle 11
RESPONSE_STAGE = 8        # result registered at the end of op cycle 9
FORWARD_DISTANCES = (2, 4, 6, 8)

# Word widths
TOKEN_MASK = (1 << 22) - 1
TIMESTAMP_MASK = 0xFFF
CREDIT_LIMIT = (1 << 23) - 1
COUNTER_MASK = 0xFFFFFFFF
SUBSCRIBER_MASK = 0xFFF
LENGTH_MASK = 0x3FFF
QUEUE_READY_LIMIT = 63

# Colours and buckets
GREEN, YELLOW, RED, BAD_COLOR = 0, 1, 2, 3
COMMITTED, EXCESS = 0, 1

# Counter indexes
GREEN_DECISIONS = 0
YELLOW_DECISIONS = 1
RED_DECISIONS = 2
RED_BYTES = 3
REFUNDS_APPLIED = 4
REFUND_BYTES = 5
INVALID_DESCRIPTORS = 6
INVALID_REFUNDS = 7
MISALIGNED_DESCRIPTORS = 8
BAD_COLOR_DESCRIPTORS = 9
COUNTER_NAMES = (
    "green decisions", "yellow decisions", "red decisions", "red bytes",
    "refunds applied", "refund bytes", "invalid-subscriber descriptors",
    "invalid-subscriber refunds", "misaligned descriptors", "colour code 3 descriptors",
)

# A meter whose content the model cannot know (after a core reset cut an operation short)
UNCERTAIN = "uncertain"


# ----------------------------------------------------------------------
# Words
# ----------------------------------------------------------------------

@dataclass(frozen=True)
class Profile:
    committed_rate: int = 0
    excess_rate: int = 0
    exponent: int = 0
    committed_burst: int = 0
    excess_burst: int = 0
    color_aware: bool = False
    coupling: bool = False

    @property
    def committed_cap(self):
        return self.committed_burst * 16

    @property
    def excess_cap(self):
        return self.excess_burst * 16

    def to_word(self):
        word = self.committed_rate & 0xFFFFFF
        word |= (self.excess_rate & 0xFFFFFF) << 24
        word |= (self.exponent & 0xF) << 48
        word |= (self.committed_burst & 0x3FFFF) << 52
        word |= (self.excess_burst & 0x3FFFF) << 70
        word |= int(bool(self.color_aware)) << 88
        word |= int(bool(self.coupling)) << 89
        return word

    @classmethod
    def from_word(cls, word):
        return cls(
            committed_rate=word & 0xFFFFFF,
            excess_rate=(word >> 24) & 0xFFFFFF,
            exponent=(word >> 48) & 0xF,
            committed_burst=(word >> 52) & 0x3FFFF,
            excess_burst=(word >> 70) & 0x3FFFF,
            color_aware=bool((word >> 88) & 1),
            coupling=bool((word >> 89) & 1),
        )

    def to_registers(self):
        word = self.to_word()
        return tuple((word >> (32 * i)) & 0xFFFFFFFF for i in range(4))

    @classmethod
    def from_registers(cls, registers):
        word = 0
        for i, value in enumerate(registers):
            word |= (value & 0xFFFFFFFF) << (32 * i)
        return cls.from_word(word)


@dataclass(frozen=True)
class Meter:
    committed: int
    excess: int
    timestamp: int
    profile: int

    def to_word(self):
        return (self.committed | self.excess << 22 | self.timestamp << 44
                | self.profile << 56)


@dataclass
class Operation:
    kind: str                 # descriptor, invalid, refund, sweep, restamp, meter_read, meter_write
    issue: int
    subscriber: int
    length: int = 0
    color: int = 0
    handle: int = 0
    bucket: int = 0
    committed: int = 0
    excess: int = 0
    profile: int = 0
    accepted: int = None      # pin cycle of a descriptor or refund
    request: object = None
    result: object = None


@dataclass
class Decision:
    cycle: int
    handle: int
    color: object             # None when the meter content is unknown
    subscriber: int
    issue: int
    reason: str = ""          # why the colour is unknown
    optional: bool = False    # may be lost to a core reset


@dataclass
class Refund:
    subscriber: int
    length: int
    bucket: int
    accepted: int = None
    admitted: object = None   # issue cycle, "dropped", or None while queued


@dataclass
class RegisterRequest:
    write: bool
    subscriber: int
    visible: int
    committed: int = 0
    excess: int = 0
    profile: int = 0
    admitted: int = None
    result: object = None
    tag: object = None


# ----------------------------------------------------------------------
# Meter arithmetic
# ----------------------------------------------------------------------

def now_units(tick, profile):
    return (tick >> profile.exponent) & TIMESTAMP_MASK


def refill(meter, profile, tick):
    now = now_units(tick, profile)
    elapsed = (now - meter.timestamp) & TIMESTAMP_MASK
    credit_committed = min(elapsed * profile.committed_rate, CREDIT_LIMIT)
    credit_excess = min(elapsed * profile.excess_rate, CREDIT_LIMIT)

    # cap and coupling
    total_committed = meter.committed + credit_committed
    committed = min(total_committed, profile.committed_cap)
    overflow = total_committed - committed
    total_excess = meter.excess + credit_excess
    if profile.coupling:
        total_excess += overflow
    excess = min(total_excess, profile.excess_cap)
    return Meter(committed, excess, now, meter.profile)


def color_packet(meter, profile, length, color):
    if color == BAD_COLOR:
        return RED, meter
    tokens = length * 16
    green_allowed = not profile.color_aware or color == GREEN
    yellow_allowed = not profile.color_aware or color != RED
    if green_allowed and tokens <= meter.committed:
        return GREEN, Meter(meter.committed - tokens, meter.excess, meter.timestamp, meter.profile)
    if yellow_allowed and tokens <= meter.excess:
        return YELLOW, Meter(meter.committed, meter.excess - tokens, meter.timestamp, meter.profile)
    return RED, meter


def credit_refund(meter, profile, length, bucket):
    tokens = length * 16
    if bucket == COMMITTED:
        committed = min(meter.committed + tokens, profile.committed_cap)
        return Meter(committed, meter.excess, meter.timestamp, meter.profile)
    excess = min(meter.excess + tokens, profile.excess_cap)
    return Meter(meter.committed, excess, meter.timestamp, meter.profile)


# ----------------------------------------------------------------------
# One direction
# ----------------------------------------------------------------------

class Direction:
    """Cycle 0 is the first core cycle out of reset; tick = cycle // 64."""

    def __init__(self, num_banks=8):
        self.num_banks = num_banks
        self.subscribers = 256 * num_banks
        self.restamp_end = SLOT_CYCLES * RESTAMP_SLOTS_PER_BANK * num_banks
        self.meters = {}
        self.profile_history = {}
        self._clear()

    def _clear(self):
        self.cycle = 0
        self.descriptor_inputs = {}
        self.refund_inputs = {}
        self.register_requests = deque()
        self.last_register_issue = None

        # refund queue
        self.input_stage = None
        self.fifo = deque()
        self.head = None
        self.held = 0
        self.ready = False

        # issue state
        self.accepted_descriptor = None
        self.sweep_pointer = 0
        self.restamp_pointer = 0

        # results
        self.counters = [0] * len(COUNTER_NAMES)
        self.counters_known = True
        self.decisions = []
        self.operations = []
        self.refunds = []
        self.refused_refunds = []
        self.misaligned = []
        self.register_log = []

    # ------------------------------------------------------------------
    # Inputs
    # ------------------------------------------------------------------

    def _future(self, cycle):
        if cycle < self.cycle:
            raise ValueError(f"input at cycle {cycle} is behind the model at {self.cycle}")

    def descriptor(self, cycle, subscriber, length, color, handle):
        self._future(cycle)
        if cycle in self.descriptor_inputs:
            raise ValueError(f"two descriptors at cycle {cycle}")
        self.descriptor_inputs[cycle] = (subscriber & SUBSCRIBER_MASK, length & LENGTH_MASK,
                                         color & 3, handle & 0xFFFF)

    def refund(self, cycle, subscriber, length, bucket):
        """rfd_valid at the pins in cycle; it is taken when rfd_ready is high there."""
        self._future(cycle)
        if cycle in self.refund_inputs:
            raise ValueError(f"two refunds at cycle {cycle}")
        refund = Refund(subscriber & SUBSCRIBER_MASK, length & LENGTH_MASK, bucket & 1)
        self.refund_inputs[cycle] = refund
        return refund

    def meter_write(self, cycle, subscriber, committed, excess, profile, tag=None):
        """Register meter write, admitted at the first free operation from cycle on."""
        self._future(cycle)
        request = RegisterRequest(True, subscriber, cycle, committed & TOKEN_MASK,
                                  excess & TOKEN_MASK, profile & 0xFF, tag=tag)
        self.register_requests.append(request)
        return request

    def meter_read(self, cycle, subscriber, tag=None):
        self._future(cycle)
        request = RegisterRequest(False, subscriber, cycle, tag=tag)
        self.register_requests.append(request)
        return request

    def profile_write(self, cycle, index, profile):
        """Profile RAM written at the end of cycle."""
        history = self.profile_history.setdefault(index, [])
        if history and history[-1][0] > cycle:
            raise ValueError("profile writes out of order")
        history.append((cycle, profile))

    def profile_at(self, index, edge):
        found = None
        for cycle, profile in self.profile_history.get(index, ()):
            if cycle < edge:
                found = profile
        return found

    # ------------------------------------------------------------------
    # Pin view
    # ------------------------------------------------------------------

    def running(self, cycle):
        return cycle >= self.restamp_end

    def slot_start(self, cycle):
        return self.running(cycle) and cycle % SLOT_CYCLES == 0

    def rfd_ready(self):
        """rfd_ready in the current cycle."""
        return self.ready

    # ------------------------------------------------------------------
    # Cycle loop
    # ------------------------------------------------------------------

    def run(self, until):
        while self.cycle < until:
            self._step(self.cycle)
            self.cycle += 1

    def run_until_admitted(self, request, limit=100000):
        stop = self.cycle + limit
        while request.admitted is None:
            if self.cycle >= stop:
                raise RuntimeError("register request never admitted")
            self._step(self.cycle)
            self.cycle += 1

    def _step(self, cycle):
        phase = cycle % SLOT_CYCLES
        running = self.running(cycle)
        ready = self.ready
        held = self.held

        # refund pins
        captured = None
        refund = self.refund_inputs.pop(cycle, None)
        if refund is not None:
            if ready:
                refund.accepted = cycle
                self.refunds.append(refund)
                captured = refund
                held += 1
            else:
                self.refused_refunds.append((cycle, refund))

        # range stage and queue write
        if self.input_stage is not None:
            refund = self.input_stage
            if refund.subscriber >= self.subscribers:
                refund.admitted = "dropped"
                self._count(INVALID_REFUNDS, 1)
                held -= 1
            else:
                self.fifo.append((cycle, refund))
        self.input_stage = captured

        # queue read, one per slot
        if phase == 1 and self.fifo and self.fifo[0][0] < cycle:
            self.head = self.fifo.popleft()[1]
            held -= 1

        # operation issue
        if phase == 1:
            self._issue_a(cycle, running)
        elif phase == 3:
            self._issue_b(cycle, running)

        # descriptor pins
        descriptor = self.descriptor_inputs.pop(cycle, None)
        if descriptor is not None:
            if running and phase == 0:
                self.accepted_descriptor = (cycle, descriptor)
            else:
                self.misaligned.append(cycle)
                self._count(MISALIGNED_DESCRIPTORS, 1)

        self.held = held

        # rfd_ready of the next cycle: a high ready counts as a refund taken
        self.ready = running and len(self.fifo) + int(ready) <= QUEUE_READY_LIMIT

    def _register_request(self, cycle):
        if not self.register_requests:
            return None
        request = self.register_requests[0]
        if request.visible > cycle:
            return None
        if self.last_register_issue is not None and cycle <= self.last_register_issue + RESPONSE_STAGE:
            return None
        return self.register_requests.popleft()

    def _issue_a(self, cycle, running):
        if not running:
            self._restamp(cycle)
            return
        accepted = self.accepted_descriptor
        self.accepted_descriptor = None
        if accepted is not None:
            pin_cycle, (subscriber, length, color, handle) = accepted
            kind = "descriptor" if subscriber < self.subscribers else "invalid"
            self._operate(Operation(kind, cycle, subscriber, length=length, color=color,
                                    handle=handle, accepted=pin_cycle))
            return
        request = self._register_request(cycle)
        if request is not None:
            self._register_operation(cycle, request)
            return
        self._sweep(cycle)

    def _issue_b(self, cycle, running):
        if not running:
            self._restamp(cycle)
            return
        if self.head is not None:
            refund = self.head
            self.head = None
            refund.admitted = cycle
            self._operate(Operation("refund", cycle, refund.subscriber, length=refund.length,
                                    bucket=refund.bucket, accepted=refund.accepted))
            return
        request = self._register_request(cycle)
        if request is not None:
            self._register_operation(cycle, request)
            return
        self._sweep(cycle)

    def _restamp(self, cycle):
        subscriber = self.restamp_pointer
        self.restamp_pointer = (self.restamp_pointer + 1) % self.subscribers
        self._operate(Operation("restamp", cycle, subscriber))

    def _sweep(self, cycle):
        subscriber = self.sweep_pointer
        self.sweep_pointer = (self.sweep_pointer + 1) % self.subscribers
        self._operate(Operation("sweep", cycle, subscriber))

    def _register_operation(self, cycle, request):
        request.admitted = cycle
        self.last_register_issue = cycle
        self.register_log.append(request)
        kind = "meter_write" if request.write else "meter_read"
        operation = Operation(kind, cycle, request.subscriber, committed=request.committed,
                              excess=request.excess, profile=request.profile, request=request)
        self._operate(operation)
        request.result = operation.result

    # ------------------------------------------------------------------
    # Serial application at the operation's own tick
    # ------------------------------------------------------------------

    def _load(self, subscriber, issue):
        return self.meters.get(subscriber)

    def _store(self, subscriber, issue, meter):
        self.meters[subscriber] = meter

    def _count(self, index, amount):
        self.counters[index] = (self.counters[index] + amount) & COUNTER_MASK

    def _decide(self, operation, color, reason=""):
        decision = Decision(operation.issue + DECISION_LATENCY - 1, operation.handle, color,
                            operation.subscriber, operation.issue, reason)
        self.decisions.append(decision)
        if operation.color == BAD_COLOR:
            self._count(BAD_COLOR_DESCRIPTORS, 1)
        if color is None:
            self.counters_known = False
        elif color == GREEN:
            self._count(GREEN_DECISIONS, 1)
        elif color == YELLOW:
            self._count(YELLOW_DECISIONS, 1)
        else:
            self._count(RED_DECISIONS, 1)
            self._count(RED_BYTES, operation.length)

    def _operate(self, operation):
        kind = operation.kind
        issue = operation.issue
        tick = (issue + TICK_STAGE) // TICK_CYCLES
        edge = issue + PROFILE_READ_STAGE
        if kind != "sweep" and kind != "restamp":
            self.operations.append(operation)

        # invalid subscriber: no meter access
        if kind == "invalid":
            self._count(INVALID_DESCRIPTORS, 1)
            self._decide(operation, RED)
            return

        # register write: new tokens and profile, stamped now in the new profile's unit
        if kind == "meter_write":
            profile = self.profile_at(operation.profile, edge)
            if profile is None:
                result = UNCERTAIN
            else:
                result = Meter(operation.committed, operation.excess, now_units(tick, profile),
                               operation.profile)
            self._store(operation.subscriber, issue, result)
            operation.result = result
            return

        meter = self._load(operation.subscriber, issue)
        known = isinstance(meter, Meter)
        profile = self.profile_at(meter.profile, edge) if known else None
        if known and profile is None:
            known = False
            meter = UNCERTAIN
        if not known:
            reason = "never written" if meter is None else "uncertain"
            if kind == "descriptor":
                self._decide(operation, None, reason)
            elif kind == "refund":
                self._count(REFUNDS_APPLIED, 1)
                self._count(REFUND_BYTES, operation.length)
            operation.result = meter
            return

        # restamp: keep tokens, stamp now
        if kind == "restamp":
            result = Meter(meter.committed, meter.excess, now_units(tick, profile), meter.profile)
            self._store(operation.subscriber, issue, result)
            operation.result = result
            return

        refilled = refill(meter, profile, tick)
        if kind == "descriptor":
            color, result = color_packet(refilled, profile, operation.length, operation.color)
            self._decide(operation, color)
        elif kind == "refund":
            result = credit_refund(refilled, profile, operation.length, operation.bucket)
            self._count(REFUNDS_APPLIED, 1)
            self._count(REFUND_BYTES, operation.length)
        else:
            result = refilled
        self._store(operation.subscriber, issue, result)
        operation.result = result

    # ------------------------------------------------------------------
    # Core reset
    # ------------------------------------------------------------------

    def core_reset(self, last_running, release):
        """Core reset released at cycle release; the core is known to have run up to last_running.

        Operations that may have written back after last_running leave their meter
        uncertain, and decisions after last_running may be lost. Register accesses are
        taken as complete, since only completed ones are known to the caller.
        """
        self.run(release)
        for decision in self.decisions:
            if decision.cycle > last_running:
                decision.optional = True
        for operation in self.operations:
            if operation.kind in ("meter_write", "meter_read"):
                continue
            if operation.issue + WRITE_STAGE >= last_running - 1:
                if self.meters.get(operation.subscriber) is not None:
                    self.meters[operation.subscriber] = UNCERTAIN
        queued = [self.input_stage, self.head] + [refund for _, refund in self.fifo]
        for refund in queued:
            if refund is not None and self.meters.get(refund.subscriber) is not None:
                self.meters[refund.subscriber] = UNCERTAIN

        # profile RAM survives, rebased to the new origin
        for index, history in self.profile_history.items():
            last = self.profile_at(index, release + 1)
            self.profile_history[index] = [(-1, last)] if last is not None else []

    def restart(self):
        self._clear()
