#!/usr/bin/env python3
# ----------------------------------------------------------------------
# make_cases.py  Directed meter cases from the reference model
# ----------------------------------------------------------------------

import argparse
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import plcr_model as model
from plcr_model import BAD_COLOR, GREEN, RED, YELLOW, Direction, Profile

REPOSITORY = Path(__file__).resolve().parent.parent
CASE_FOLDER = REPOSITORY / "tests" / "cases"
TRACE_FOLDER = REPOSITORY / "build" / "model"
DIRECTIONS = ("us", "ds")
FRAME = 64
FRAME_TOKENS = FRAME * 16
ORIGIN_ALIGN = model.TICK_CYCLES * 64
MAX_LENGTH = model.LENGTH_MASK

# Setups the expectations must not depend on: (banks, register crossing, spare units of 4096 cycles)
VARIANTS = ((8, 30, 0), (6, 170, 1), (10, 90, 3))


# ----------------------------------------------------------------------
# Case description
# ----------------------------------------------------------------------

class Case:
    def __init__(self, name, *summary):
        self.name = name
        self.summary = list(summary)
        self.notes = []
        self.profiles = []
        self.meters = []
        self.descriptors = []
        self.refunds = []
        self.next_handle = {direction: 0x100 for direction in DIRECTIONS}
        self.profile_of = {}

    def profile(self, direction, index, profile):
        self.profiles.append((direction, index, profile))
        self.profile_of[(direction, index)] = profile

    def meter(self, direction, subscriber, index, committed=None, excess=None):
        profile = self.profile_of[(direction, index)]
        committed = profile.committed_cap if committed is None else committed
        excess = profile.excess_cap if excess is None else excess
        self.meters.append((direction, subscriber, committed, excess, index))

    def desc(self, slot, direction, subscriber, length=FRAME, color=GREEN):
        handle = self.next_handle[direction]
        self.next_handle[direction] += 1
        self.descriptors.append((slot, direction, subscriber, length, color, handle))
        return handle

    def refund(self, cycle, direction, subscriber, length=FRAME, bucket=0):
        self.refunds.append((cycle, direction, subscriber, length, bucket))

    def refund_at_b(self, slot, direction, subscriber, length=FRAME, bucket=0):
        # phase 3 of the slot before: admitted by B of this slot when the queue is empty
        self.refund(4 * slot - 1, direction, subscriber, length, bucket)

    def renumber(self):
        """Handles in pin order per direction."""
        self.descriptors.sort(key=lambda item: (item[0], item[1]))
        handles = {direction: 0x100 for direction in DIRECTIONS}
        for position, (slot, direction, subscriber, length, color, _) in enumerate(self.descriptors):
            self.descriptors[position] = (slot, direction, subscriber, length, color, handles[direction])
            handles[direction] += 1

    def last_cycle(self):
        cycles = [4 * slot for slot, *_ in self.descriptors] + [cycle for cycle, *_ in self.refunds]
        return max(cycles)

    def check_setup(self):
        """Meters full or at zero rate, K <= 6: the outcome cannot depend on setup time."""
        for direction, index, profile in self.profiles:
            if profile.exponent > 6:
                raise ValueError(f"{self.name}: profile {index} has K > 6")
        for direction, subscriber, committed, excess, index in self.meters:
            profile = self.profile_of[(direction, index)]
            committed_fixed = committed == profile.committed_cap or (
                profile.committed_rate == 0 and committed <= profile.committed_cap)
            inflow = profile.excess_rate > 0 or (profile.coupling and profile.committed_rate > 0)
            excess_fixed = excess == profile.excess_cap or (
                not inflow and excess <= profile.excess_cap)
            if not (committed_fixed and excess_fixed):
                raise ValueError(f"{self.name}: meter {direction} {subscriber} depends on setup time")


# ----------------------------------------------------------------------
# Running a case on the model
# ----------------------------------------------------------------------

class Run:
    pass


def run_case(case, num_banks=8, crossing=30, spare=0, model_class=Direction, **options):
    models = {direction: model_class(num_banks, **options) for direction in DIRECTIONS}
    registers = []

    # register setup, one access at a time
    time = 64
    for direction, index, profile in case.profiles:
        models[direction].profile_write(time, index, profile)
        completion = time + crossing
        registers.append((completion, direction, "profile", index, profile))
        time = completion + 1
    for direction, subscriber, committed, excess, index in case.meters:
        direction_model = models[direction]
        request = direction_model.meter_write(time, subscriber, committed, excess, index)
        direction_model.run_until_admitted(request)
        completion = request.admitted + model.RESPONSE_STAGE + crossing
        registers.append((completion, direction, "mwrite", subscriber, (committed, excess, index)))
        time = completion + 1

    # traffic from a slot whose tick is a multiple of 64
    start = max(time + 64, models["us"].restamp_end)
    origin = -(-start // ORIGIN_ALIGN) * ORIGIN_ALIGN + spare * ORIGIN_ALIGN
    offered = []
    for slot, direction, subscriber, length, color, handle in case.descriptors:
        models[direction].descriptor(origin + 4 * slot, subscriber, length, color, handle)
    for cycle, direction, subscriber, length, bucket in case.refunds:
        refund = models[direction].refund(origin + cycle, subscriber, length, bucket)
        offered.append((cycle, direction, refund))
    end = origin + case.last_cycle() + 4 * model.DECISION_LATENCY
    for direction_model in models.values():
        direction_model.run(end)

    run = Run()
    run.models = models
    run.origin = origin
    run.registers = registers
    run.offered = offered
    run.decisions = {
        direction: [(decision.cycle - origin, decision.handle, decision.color)
                    for decision in models[direction].decisions]
        for direction in DIRECTIONS}
    run.counters = {direction: list(models[direction].counters) for direction in DIRECTIONS}
    return run


def evaluate(case):
    case.check_setup()
    case.renumber()
    runs = [run_case(case, banks, crossing, spare) for banks, crossing, spare in VARIANTS]
    first = runs[0]
    for direction in DIRECTIONS:
        direction_model = first.models[direction]
        if direction_model.refused_refunds:
            raise ValueError(f"{case.name}: refund offered while rfd_ready is low")
        if not direction_model.counters_known:
            raise ValueError(f"{case.name}: a meter was used before it was written")
        for run in runs[1:]:
            if run.decisions[direction] != first.decisions[direction]:
                raise ValueError(f"{case.name}: decisions depend on the setup ({direction})")
            if run.counters[direction] != first.counters[direction]:
                raise ValueError(f"{case.name}: counters depend on the setup ({direction})")
    return first


# ----------------------------------------------------------------------
# Case file
# ----------------------------------------------------------------------

def write_case(case, run):
    lines = ["# generated by model/make_cases.py from the reference model, do not edit"]
    lines += [f"# {text}" for text in case.summary]
    lines.append("# The expectations hold for NUM_BANKS 6 to 10 and any setup timing.")

    lines.append("")
    lines.append("# setup")
    for direction, index, profile in case.profiles:
        lines.append(
            f"profile {direction} {index} {profile.committed_rate} {profile.excess_rate} "
            f"{profile.exponent} {profile.committed_burst} {profile.excess_burst} "
            f"{int(profile.color_aware)} {int(profile.coupling)}")
    for direction, subscriber, committed, excess, index in case.meters:
        lines.append(f"meter {direction} {subscriber} {committed} {excess} {index}")

    lines.append("")
    lines.append("# traffic")
    events = []
    for slot, direction, subscriber, length, color, handle in case.descriptors:
        events.append((4 * slot, 0, f"desc {slot} {direction} {subscriber} {length} {color} {handle}"))
    for cycle, direction, subscriber, length, bucket in case.refunds:
        events.append((cycle, 1, f"refund {cycle} {direction} {subscriber} {length} {bucket}"))
    lines += [text for _, _, text in sorted(events)]

    lines.append("")
    lines.append("# decisions")
    for direction in DIRECTIONS:
        for _, handle, color in run.decisions[direction]:
            lines.append(f"expect {direction} {handle} {color}")

    lines.append("")
    lines.append("# counters")
    for direction in DIRECTIONS:
        for index, value in enumerate(run.counters[direction]):
            lines.append(f"counter {direction} {index} {value}")

    if case.notes:
        lines.append("")
        lines += [f"# {text}" for text in case.notes]
    path = CASE_FOLDER / f"{case.name}.case"
    path.write_text("\n".join(lines) + "\n")
    return path


def write_trace(case, run, path, base=1000):
    """The trace the testbench would print for this case, as the model sees it."""
    records = [(base, 0, f"TRACE {base} reset")]
    for completion, direction, kind, key, data in run.registers:
        if kind == "profile":
            words = " ".join(str(word) for word in data.to_registers())
            text = f"profile {key} {words}"
        else:
            text = f"mwrite {key} {data[0]} {data[1]} {data[2]}"
        records.append((base + completion, 1, f"TRACE {base + completion} {direction} {text}"))
    origin = base + run.origin
    for slot, direction, subscriber, length, color, handle in case.descriptors:
        cycle = origin + 4 * slot
        records.append((cycle, 2, f"TRACE {cycle} {direction} desc {subscriber} {length} {color} {handle}"))
    for cycle, direction, refund in run.offered:
        cycle = base + refund.accepted
        records.append((cycle, 3, f"TRACE {cycle} {direction} refund {refund.subscriber} "
                                  f"{refund.length} {refund.bucket}"))
    for direction in DIRECTIONS:
        for decision in run.models[direction].decisions:
            cycle = base + decision.cycle
            records.append((cycle, 4, f"TRACE {cycle} {direction} dec {decision.handle} {decision.color}"))
    lines = ["simulation of " + case.name] + [text for _, _, text in sorted(records)]
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")


# ----------------------------------------------------------------------
# Traffic helpers
# ----------------------------------------------------------------------

def zero_rate(burst_committed, burst_excess, aware=False, coupling=False):
    return Profile(0, 0, 0, burst_committed, burst_excess, aware, coupling)


class Bucket:
    """Frame-granular colour-blind tracker used to plan a storm."""

    def __init__(self, committed_cap, excess_cap):
        self.caps = [committed_cap, excess_cap]
        self.level = [committed_cap, excess_cap]

    def descriptor(self):
        for bucket in (0, 1):
            if self.level[bucket]:
                self.level[bucket] -= 1
                return
        return

    def refund(self, bucket):
        self.level[bucket] = min(self.level[bucket] + 1, self.caps[bucket])


def storm(case, direction, subscriber, decoys, committed_frames, excess_frames):
    """Pairs of operations on one subscriber at each issue distance, with decoys between."""
    tracker = Bucket(committed_frames, excess_frames)
    used_a = set()
    used_b = set()

    def descriptor(slot):
        case.desc(slot, direction, subscriber)
        used_a.add(slot)
        tracker.descriptor()

    def refund(slot, bucket):
        case.refund_at_b(slot, direction, subscriber, FRAME, bucket)
        used_b.add(slot)
        tracker.refund(bucket)

    # (older operation, distance, state before the older one, refund bucket)
    scenarios = [
        ("desc", 4, (1, 0), 0), ("desc", 8, (1, 0), 0),
        ("desc", 2, (1, 0), 0), ("desc", 6, (1, 0), 1),
        ("refund", 2, (0, 0), 0), ("refund", 6, (0, 0), 1),
        ("refund", 4, (0, 0), 0), ("refund", 8, (0, 1), 1),
        ("desc", 12, (1, 0), 0), ("desc", 16, (1, 0), 0), ("desc", 20, (1, 0), 0),
        ("desc", 10, (1, 0), 0), ("refund", 10, (0, 0), 1), ("refund", 12, (0, 0), 0),
    ]
    slot = 2
    first = slot
    for older, distance, (committed, excess), bucket in scenarios:
        committed = min(committed, committed_frames)
        excess = min(excess, excess_frames)

        # drain, then refill to the starting state, 3 slots apart (no forwarding)
        while tracker.level != [0, 0]:
            descriptor(slot)
            slot += 3
        for target, which in ((committed, 0), (excess, 1)):
            for _ in range(target):
                refund(slot, which)
                slot += 3

        # the pair
        older_issue = 4 * slot + (1 if older == "desc" else 3)
        younger_issue = older_issue + distance
        younger_slot = younger_issue // 4
        if older == "desc":
            descriptor(slot)
        else:
            refund(slot, bucket)
        if younger_issue % 4 == 1:
            descriptor(younger_slot)
        else:
            refund(younger_slot, bucket)
        slot = younger_slot + 3
    while tracker.level != [0, 0]:
        descriptor(slot)
        slot += 3
    descriptor(slot)
    last = slot

    # decoys in the free operations: same row in another bank, and the next row
    free_b = 0
    for decoy_slot in range(first, last + 1):
        if decoy_slot not in used_a:
            case.desc(decoy_slot, direction, decoys[decoy_slot % 2])
        if decoy_slot not in used_b:
            free_b += 1
            if free_b % 2:
                case.refund_at_b(decoy_slot, direction, decoys[0], FRAME, decoy_slot % 2)
    return last


# ----------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------

def case_storm():
    case = Case(
        "storm_same_subscriber",
        "Descriptors (A) and refunds (B) on subscriber 300 at issue distances 2 to 20 cycles:",
        "A then B of one slot, B then the next A, consecutive slots, and 2 to 5 slots apart.",
        "Each pair starts from a known level reached by draining and refunding 3 slots apart.",
        "Every other operation is a decoy on subscriber 556 (same row, other bank) or 301.",
        "Zero rates, so every colour follows from the debits and refunds alone.",
        "Upstream caps are 2 committed and 2 excess frames, downstream 3 and 1.",
        "The model checks that losing the forward at any one distance changes the colours.")
    for direction, committed, excess in (("us", 2, 2), ("ds", 3, 1)):
        case.profile(direction, 1, zero_rate(committed * FRAME, excess * FRAME))
        case.profile(direction, 2, zero_rate(200000, 200000))
        case.meter(direction, 300, 1)
        case.meter(direction, 556, 2)
        case.meter(direction, 301, 2)
        storm(case, direction, 300, (556, 301), committed, excess)
    return case


def case_admission_order():
    case = Case(
        "admission_order",
        "Refund and descriptor of one subscriber close together, each pair on its own subscriber.",
        "Arrival order is the order of admission: a refund at the pins in phase p of cycle c",
        "with an empty queue is admitted by B at c+7, c+6, c+5, c+4 for p = 0, 1, 2, 3,",
        "and A and B of one slot apply A first. Zero rates and empty buckets of one frame",
        "(four in the backlog pair); upstream refunds the committed bucket, downstream the excess.")
    for direction, bucket in (("us", 0), ("ds", 1)):
        committed, excess = (FRAME, 0) if bucket == 0 else (0, FRAME)
        case.profile(direction, 1, zero_rate(committed, excess))
        case.profile(direction, 2, zero_rate(4 * committed, 4 * excess))
        for subscriber in range(600, 607):
            case.meter(direction, subscriber, 1, 0, 0)
        case.meter(direction, 607, 2, 0, 0)

        # refund in phase 3, descriptor in the next phase 0: descriptor first (red)
        case.refund(4 * 4 - 1, direction, 600, FRAME, bucket)
        case.desc(4, direction, 600)
        case.desc(5, direction, 600)

        # refund 4 cycles ahead of the descriptor, still admitted after it (red)
        case.refund(4 * 10 - 4, direction, 601, FRAME, bucket)
        case.desc(10, direction, 601)
        case.desc(11, direction, 601)

        # refund 5 and 6 cycles ahead: admitted in the slot before (green)
        case.refund(4 * 16 - 5, direction, 602, FRAME, bucket)
        case.desc(16, direction, 602)
        case.refund(4 * 22 - 6, direction, 603, FRAME, bucket)
        case.desc(22, direction, 603)

        # descriptor then refund in the same cycle or in phase 3: next slot's A overtakes it
        case.desc(28, direction, 604)
        case.refund(4 * 28, direction, 604, FRAME, bucket)
        case.desc(29, direction, 604)
        case.desc(30, direction, 604)
        case.desc(34, direction, 605)
        case.refund(4 * 34 + 3, direction, 605, FRAME, bucket)
        case.desc(35, direction, 605)
        case.desc(36, direction, 605)

        # descriptor in phase 0 and refund in phase 1: admitted after the next descriptor
        case.desc(40, direction, 606)
        case.refund(4 * 40 + 1, direction, 606, FRAME, bucket)
        case.desc(41, direction, 606)
        case.desc(42, direction, 606)

        # four refunds back to back: one admitted per slot, descriptors overtake the backlog
        for cycle in range(4 * 48 - 4, 4 * 48):
            case.refund(cycle, direction, 607, FRAME, bucket)
        for slot in (48, 49, 50, 51, 54, 57):
            case.desc(slot, direction, 607)
    return case


def overload(case, direction, subscriber, slots):
    for slot in range(slots):
        case.desc(slot, direction, subscriber)


def green_note(case, run, label):
    for direction in DIRECTIONS:
        greens = [(cycle - model.DECISION_LATENCY) // 4
                  for cycle, _, color in run.decisions[direction] if color == GREEN]
        case.notes.append(f"{direction} {label[direction]}: green bytes {FRAME * len(greens)}, "
                          f"green slots {' '.join(str(slot) for slot in greens)}")


def case_rate_2mbps():
    case = Case(
        "rate_2mbps_overload",
        "2 Mbit/s committed rate under a 64-byte frame in every slot for 1,100 slots.",
        "2 Mbit/s is 0.256 token units per tick (tick 64 ns, unit 1/16 byte), never an integer",
        "for K <= 6, so it rounds down to 1.953125 Mbit/s (-2.3%): upstream K = 6 with",
        "CR = 16 per 64 ticks, downstream K = 4 with CR = 4 per 16 ticks.",
        "CBS = 319 bytes: four frames leave 1,008 units, and the frame in slot 1,023 (whose",
        "cycle 6 falls after tick 64) is green from exactly 16 units of refill in both directions.")
    for direction, exponent, rate in (("us", 6, 16), ("ds", 4, 4)):
        case.profile(direction, 3, Profile(rate, 0, exponent, 319, 0))
        case.meter(direction, 700, 3)
        overload(case, direction, 700, 1100)
    case.note = {"us": "K 6 CR 16", "ds": "K 4 CR 4"}
    return case


def case_rate_15mbps():
    case = Case(
        "rate_15mbps_overload",
        "15 Mbit/s committed rate under a 64-byte frame in every slot for 1,100 slots.",
        "15 Mbit/s is 1.92 token units per tick. Upstream K = 6 rounds 122.88 up to",
        "CR = 123 per 64 ticks (15.015 Mbit/s, +0.10%), downstream K = 5 rounds 61.44 down",
        "to CR = 61 per 32 ticks (14.893 Mbit/s, -0.71%).",
        "Upstream CBS = 185 bytes leaves 912 units after two frames, and 123 units at tick 64",
        "make the frame of slot 1,023 green. Downstream CBS = 189 bytes leaves 976 units,",
        "and 61 units at tick 32 make the frame of slot 511 green.")
    for direction, exponent, rate, burst in (("us", 6, 123, 185), ("ds", 5, 61, 189)):
        case.profile(direction, 4, Profile(rate, 0, exponent, burst, 0))
        case.meter(direction, 701, 4)
        overload(case, direction, 701, 1100)
    case.note = {"us": "K 6 CR 123", "ds": "K 5 CR 61"}
    return case


def case_coupling():
    case = Case(
        "coupling",
        "Colour-aware profile with CR = 1,024 units per tick (K = 0), ER = 0, CBS = 64 and",
        "EBS = 256 bytes, coupling on upstream and off downstream, same traffic.",
        "Pre-coloured yellow frames drain the excess bucket in four slots. Upstream, the",
        "committed bucket stays full and its refill overflows into the excess bucket, one",
        "frame per tick. Downstream the excess bucket stays empty. A pre-coloured green frame",
        "every 48 slots empties the committed bucket, so the next tick has no overflow.")
    for direction, coupling in (("us", True), ("ds", False)):
        case.profile(direction, 5, Profile(FRAME_TOKENS, 0, 0, FRAME, 4 * FRAME, True, coupling))
        case.meter(direction, 800, 5)
        for slot in range(320):
            color = GREEN if slot % 48 == 40 else YELLOW
            case.desc(slot, direction, 800, FRAME, color)
    return case


def case_color_aware():
    case = Case(
        "color_aware",
        "Each pre-colour against each bucket state, colour-aware upstream and colour-blind",
        "downstream with the same traffic. Zero rates.",
        "Subscriber 20 has two committed and two excess frames and gets green, yellow, red",
        "three times. Subscriber 21 has only one excess frame and gets green twice.",
        "Subscriber 22 has one frame in each bucket and gets red, red, green, yellow.")
    for direction, aware in (("us", True), ("ds", False)):
        case.profile(direction, 6, zero_rate(2 * FRAME, 2 * FRAME, aware))
        case.profile(direction, 7, zero_rate(0, FRAME, aware))
        case.profile(direction, 8, zero_rate(FRAME, FRAME, aware))
        case.meter(direction, 20, 6)
        case.meter(direction, 21, 7)
        case.meter(direction, 22, 8)
        slot = 1
        for color in (GREEN, YELLOW, RED) * 3:
            case.desc(slot, direction, 20, FRAME, color)
            slot += 2
        for color in (GREEN, GREEN):
            case.desc(slot, direction, 21, FRAME, color)
            slot += 1
        for color in (RED, RED, GREEN, YELLOW):
            case.desc(slot, direction, 22, FRAME, color)
            slot += 1
    return case


def case_color_code_3():
    case = Case(
        "color_code_3",
        "Descriptors with colour code 3 are red, debit nothing and are counted, colour-aware",
        "upstream and colour-blind downstream. Subscriber 30 holds one frame in each bucket",
        "(zero rates), and frames of colour 0 and 1 between the code-3 frames show the buckets",
        "untouched.")
    for direction, aware in (("us", True), ("ds", False)):
        case.profile(direction, 9, zero_rate(FRAME, FRAME, aware))
        case.meter(direction, 30, 9)
        for slot, color in enumerate((BAD_COLOR, GREEN, BAD_COLOR, YELLOW, BAD_COLOR, GREEN, YELLOW)):
            length = 100 + slot if color == BAD_COLOR else FRAME
            case.desc(slot + 1, direction, 30, length, color)
    return case


def case_out_of_range():
    case = Case(
        "out_of_range",
        "Subscribers 2565, 3333, 3845 and 4095 are out of range for 6 to 10 banks. Their",
        "descriptors are red and counted, their refunds are dropped and counted, and neither",
        "touches subscribers 5, 517 or 1285 that share their row. A dropped refund takes no",
        "B operation: the valid refund one cycle behind it is admitted in slot 10.",
        "Each valid subscriber holds one committed frame at zero rate.")
    invalid = (2565, 3333, 3845, 4095)
    for direction in DIRECTIONS:
        case.profile(direction, 10, zero_rate(FRAME, 0))
        for subscriber in (5, 517, 1285):
            case.meter(direction, subscriber, 10)
        for slot, subscriber in enumerate(invalid):
            case.desc(slot, direction, subscriber, FRAME + slot)
        case.desc(5, direction, 5)
        case.desc(6, direction, 517)
        case.desc(7, direction, 1285)

        # dropped refund ahead of a valid one
        case.refund(4 * 10 - 2, direction, 2565, FRAME, 0)
        case.refund(4 * 10 - 1, direction, 5, FRAME, 0)
        case.desc(11, direction, 5)

        # refunds to the out-of-range subscribers, every cycle, then probes
        for cycle, subscriber in enumerate(invalid * 2, start=4 * 14):
            case.refund(cycle, direction, subscriber, FRAME, cycle % 2)
        case.desc(19, direction, 517)
        case.desc(20, direction, 1285)
        case.desc(21, direction, 5)
    return case


def case_out_of_range_color_3():
    case = Case(
        "out_of_range_color_3",
        "A colour code 3 descriptor on an out-of-range subscriber is red and counted both as an",
        "invalid subscriber and as colour code 3. Subscriber 9 (one committed frame, zero rate)",
        "shows the valid case for comparison.")
    for direction in DIRECTIONS:
        case.profile(direction, 11, zero_rate(FRAME, 0))
        case.meter(direction, 9, 11)
        case.desc(1, direction, 4095, 100, BAD_COLOR)
        case.desc(2, direction, 9, 100, BAD_COLOR)
        case.desc(3, direction, 9, FRAME, GREEN)
    return case


def case_refund_cap():
    case = Case(
        "refund_cap",
        "Refunds are capped at the bucket's burst, and the committed overflow of a refund never",
        "passes to the excess bucket, with coupling on (upstream) or off (downstream).",
        "Subscriber 40 holds CBS = 128 and EBS = 64 bytes (two and one frames), zero rates.",
        "A refund to the full committed bucket is lost (slot 5 yellow), 96 + 64 bytes refund",
        "to an empty committed bucket fill it to two frames only (slot 13 red), and three",
        "32-byte excess refunds fill the excess bucket to its one frame.")
    for direction, coupling in (("us", True), ("ds", False)):
        case.profile(direction, 12, zero_rate(2 * FRAME, FRAME, False, coupling))
        case.meter(direction, 40, 12)
        case.refund_at_b(1, direction, 40, FRAME, 0)
        for slot in (3, 4, 5, 6):
            case.desc(slot, direction, 40)
        case.refund_at_b(8, direction, 40, 96, 0)
        case.refund_at_b(9, direction, 40, FRAME, 0)
        for slot in (11, 12, 13):
            case.desc(slot, direction, 40)
        for slot in (15, 16, 17):
            case.refund_at_b(slot, direction, 40, 32, 1)
        case.desc(19, direction, 40)
        case.desc(20, direction, 40)
    return case


def case_length_extremes():
    case = Case(
        "length_extremes",
        "Length 0 and the maximum length of 16,383 bytes. Subscriber 50 holds one maximum frame",
        "in each bucket (zero rates). Upstream (colour-blind) it takes maximum frames, zero-length",
        "frames (green even from an empty committed bucket) and maximum and zero-length refunds.",
        "Downstream (colour-aware) zero-length frames keep their pre-colour, or turn red with",
        "code 3. Subscriber 51 has the largest CBS (262,143 bytes, 4,194,288 units), which takes",
        "16 maximum frames and leaves 15 bytes.")
    for direction, aware in (("us", False), ("ds", True)):
        case.profile(direction, 13, zero_rate(MAX_LENGTH, MAX_LENGTH, aware))
        case.profile(direction, 14, zero_rate(0x3FFFF, 0, aware))
        case.meter(direction, 50, 13)
        case.meter(direction, 51, 14)
        if direction == "us":
            for slot, length in enumerate((MAX_LENGTH, 0, MAX_LENGTH, 0, MAX_LENGTH)):
                case.desc(slot, direction, 50, length)
            case.refund_at_b(5, direction, 50, MAX_LENGTH, 0)
            case.refund_at_b(6, direction, 50, 0, 1)
            case.desc(8, direction, 50, MAX_LENGTH)
            case.desc(9, direction, 50, 1)
        else:
            for slot, (length, color) in enumerate(((0, RED), (0, YELLOW), (0, GREEN),
                                                    (MAX_LENGTH, YELLOW), (MAX_LENGTH, GREEN),
                                                    (0, BAD_COLOR), (0, YELLOW), (1, YELLOW))):
                case.desc(slot, direction, 50, length, color)
        for slot in range(12, 29):
            case.desc(slot, direction, 51, MAX_LENGTH)
        case.desc(29, direction, 51, 15)
        case.desc(30, direction, 51, 1)
    return case


def case_excess_product_overflow():
    case = Case(
        "excess_product_overflow",
        "An excess product of exactly 2^24 units fills the bucket. Profile 15 has ER = 2^23 =",
        "8,388,608 units per tick (K = 0), EBS = 1,500 bytes (24,000 units), CR = 0 and CBS = 0,",
        "colour-blind. Subscriber 62 starts full, and its 1,500-byte frame in slot 1 (cycle 6 in",
        "tick 0) empties the excess bucket (yellow). Every A and B operation of slots 2 to 31",
        "carries a descriptor or a refund of decoy subscriber 318 (zero rates, 200,000-byte",
        "buckets), so no sweep step reaches 62. The frame in slot 32 (cycle 134, tick 2) sees 2",
        "units, a product of 2 x 2^23 = 2^24 far above the cap, and is yellow. The low 24 bits",
        "of that product are zero, so a product taken modulo 2^24 would credit nothing (red).")
    for direction in DIRECTIONS:
        case.profile(direction, 15, Profile(0, 1 << 23, 0, 0, 1500))
        case.profile(direction, 16, zero_rate(200000, 200000))
        case.meter(direction, 62, 15)
        case.meter(direction, 318, 16)
        case.desc(1, direction, 62, 1500)
        for slot in range(2, 32):
            case.desc(slot, direction, 318)
        for slot in range(1, 32):
            case.refund_at_b(slot, direction, 318)
        case.desc(32, direction, 62, 1500)
    return case


CASES = (case_storm, case_admission_order, case_rate_2mbps, case_rate_15mbps, case_coupling,
         case_color_aware, case_color_code_3, case_out_of_range, case_out_of_range_color_3,
         case_refund_cap, case_length_extremes, case_excess_product_overflow)


# ----------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------

class StaleForward(Direction):
    """Drops the forward from one issue distance, as a broken hazard compare would."""

    def __init__(self, num_banks=8, skipped=()):
        self.skipped = set(skipped)
        self.history = {}
        super().__init__(num_banks)

    def _load(self, subscriber, issue):
        history = self.history.get(subscriber)
        if history is None:
            return super()._load(subscriber, issue)
        for older, meter in reversed(history):
            distance = issue - older
            if distance >= model.WRITE_STAGE:
                return meter
            if distance in model.FORWARD_DISTANCES and distance not in self.skipped:
                return meter
        raise AssertionError("history too short")

    def _store(self, subscriber, issue, meter):
        history = self.history.setdefault(subscriber, [(-1 << 30, self.meters.get(subscriber))])
        history.append((issue, meter))
        super()._store(subscriber, issue, meter)


def self_test():
    # admission cycle of a refund into an empty queue, per pin phase
    for phase, delay in enumerate((7, 6, 5, 4)):
        direction = Direction(8)
        direction.profile_write(0, 0, zero_rate(FRAME, 0))
        pin = direction.restamp_end + 40 + phase
        refund = direction.refund(pin, 1, FRAME, 0)
        direction.run(pin + 20)
        assert refund.admitted == pin + delay, (phase, refund.admitted)

    # first slot_start, decision latency, invalid subscriber
    direction = Direction(8)
    assert not direction.slot_start(4095) and direction.slot_start(4096)
    direction.descriptor(4096, 2048, 64, GREEN, 7)
    direction.descriptor(4098, 1, 64, GREEN, 8)
    direction.run(4200)
    assert [(d.cycle, d.handle, d.color) for d in direction.decisions] == [(4106, 7, RED)]
    assert direction.counters[model.MISALIGNED_DESCRIPTORS] == 1

    # exact refill: 16 units per 64 ticks credited at the op's cycle-6 tick
    profile = Profile(16, 0, 6, 100, 0)
    meter = model.Meter(0, 0, 0, 0)
    assert model.refill(meter, profile, 63).committed == 0
    assert model.refill(meter, profile, 64).committed == 16
    assert model.refill(model.Meter(0, 0, 4095, 0), profile, 0).committed == 16
    assert Profile.from_registers(Profile(5, 6, 7, 8, 9, True, True).to_registers()) == \
        Profile(5, 6, 7, 8, 9, True, True)


def forward_sensitivity(case, reference):
    for skipped in [(distance,) for distance in model.FORWARD_DISTANCES] + [model.FORWARD_DISTANCES]:
        mutant = run_case(case, model_class=StaleForward, skipped=skipped)
        for direction in DIRECTIONS:
            if mutant.decisions[direction] == reference.decisions[direction]:
                raise AssertionError(f"{case.name} {direction}: blind to lost forward {skipped}")
    return "forward loss at 2, 4, 6, 8 and all distances each changes the decisions"


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Write tests/cases from the reference model.")
    parser.add_argument("--trace", metavar="CASE",
                        help="also write the model's own trace of CASE to build/model/CASE.trace")
    arguments = parser.parse_args()

    self_test()
    CASE_FOLDER.mkdir(parents=True, exist_ok=True)
    for make in CASES:
        case = make()
        run = evaluate(case)
        if hasattr(case, "note"):
            green_note(case, run, case.note)
        path = write_case(case, run)
        extra = ""
        if case.name == "storm_same_subscriber":
            extra = "; " + forward_sensitivity(case, run)
        decisions = sum(len(run.decisions[direction]) for direction in DIRECTIONS)
        print(f"{path.relative_to(REPOSITORY)}: {decisions} decisions{extra}")
        if arguments.trace == case.name:
            trace = TRACE_FOLDER / f"{case.name}.trace"
            write_trace(case, run, trace)
            print(f"{trace}: model trace")


if __name__ == "__main__":
    main()
