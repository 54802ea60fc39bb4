#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_trace.py  Simulation trace against the reference model
# ----------------------------------------------------------------------

import argparse
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))
import plcr_model as model

DIRECTIONS = ("us", "ds")
MISMATCH_LIMIT = 40

# field names and upper bounds per event
FIELDS = {
    "desc": (("subscriber", 1 << 12), ("length", 1 << 14), ("color", 4), ("handle", 1 << 16)),
    "refund": (("subscriber", 1 << 12), ("length", 1 << 14), ("bucket", 2)),
    "dec": (("handle", 1 << 16), ("color", 4)),
    "mwrite": (("subscriber", 1 << 12), ("committed", 1 << 22), ("excess", 1 << 22),
               ("profile", 1 << 8)),
    "profile": (("index", 1 << 8), ("w0", 1 << 32), ("w1", 1 << 32), ("w2", 1 << 32),
                ("w3", 1 << 32)),
}

NOTE = ("meter writes are taken as admitted at the first free operation after the previous "
        "register access completed, so each is assumed to complete before the traffic on its "
        "subscriber; profile writes take effect at their completion cycle")


class TraceError(Exception):
    pass


class Event:
    def __init__(self, line_number, cycle, direction, kind, values):
        self.line_number = line_number
        self.cycle = cycle
        self.direction = direction
        self.kind = kind
        self.values = values


# ----------------------------------------------------------------------
# Parsing
# ----------------------------------------------------------------------

def number(text):
    if text.lower().startswith("0x"):
        return int(text[2:], 16)
    if not text.isdigit():
        raise ValueError(text)
    return int(text, 10)


def parse(path):
    events = []
    with open(path, errors="replace") as stream:
        for line_number, line in enumerate(stream, start=1):
            tokens = line.split()
            if "TRACE" not in tokens:
                continue
            try:
                if tokens[0] != "TRACE":
                    raise ValueError("TRACE is not the first word")
                cycle = number(tokens[1])
                if tokens[2:] == ["reset"]:
                    events.append(Event(line_number, cycle, None, "reset", {}))
                    continue
                direction, kind = tokens[2], tokens[3]
                if direction not in DIRECTIONS or kind not in FIELDS:
                    raise ValueError("unknown direction or event")
                fields = FIELDS[kind]
                if len(tokens) != 4 + len(fields):
                    raise ValueError("wrong number of fields")
                values = {}
                for (name, bound), text in zip(fields, tokens[4:]):
                    value = number(text)
                    if value >= bound:
                        raise ValueError(f"{name} out of range")
                    values[name] = value
                events.append(Event(line_number, cycle, direction, kind, values))
            except (ValueError, IndexError) as error:
                raise TraceError(f"line {line_number}: cannot parse ({error}): {line.strip()}")
    events.sort(key=lambda event: event.cycle)
    return events


# ----------------------------------------------------------------------
# Checking
# ----------------------------------------------------------------------

class Checker:
    def __init__(self, num_banks):
        self.num_banks = num_banks
        self.models = {direction: model.Direction(num_banks) for direction in DIRECTIONS}
        self.mismatches = []
        self.checked = {direction: 0 for direction in DIRECTIONS}
        self.unchecked = {direction: 0 for direction in DIRECTIONS}
        self.refunds = {direction: 0 for direction in DIRECTIONS}
        self.writes = {direction: 0 for direction in DIRECTIONS}
        self.rejected_writes = 0
        self.ignored = 0
        self.last_register = None

    def mismatch(self, cycle, direction, text):
        self.mismatches.append(f"cycle {cycle} {direction}: {text}")

    def run(self, events):
        releases = [event.cycle for event in events if event.kind == "reset"]
        if not releases:
            raise TraceError("no core reset in the trace")
        end = events[-1].cycle
        early = [event for event in events if event.cycle < releases[0]]
        for event in early:
            if event.kind != "desc":
                raise TraceError(f"line {event.line_number}: {event.kind} before the first core reset")
        self.ignored = len(early)

        for position, release in enumerate(releases):
            following = releases[position + 1] if position + 1 < len(releases) else None
            segment = [event for event in events
                       if event.cycle >= release and (following is None or event.cycle < following)
                       and event.kind != "reset"]
            self.segment(release, following, end, segment)

    def segment(self, release, following, end, events):
        # inputs, in core cycles from this release
        requests = []
        for event in events:
            local = event.cycle - release
            values = event.values
            direction_model = self.models[event.direction]
            if event.kind == "desc":
                direction_model.descriptor(local, values["subscriber"], values["length"],
                                           values["color"], values["handle"])
            elif event.kind == "refund":
                direction_model.refund(local, values["subscriber"], values["length"], values["bucket"])
                self.refunds[event.direction] += 1
            elif event.kind == "profile":
                registers = [values[name] for name in ("w0", "w1", "w2", "w3")]
                direction_model.profile_write(local, values["index"],
                                              model.Profile.from_registers(registers))
                self.last_register = event.cycle
            elif event.kind == "mwrite":
                if values["subscriber"] >= 256 * self.num_banks:
                    self.rejected_writes += 1
                else:
                    visible = 0 if self.last_register is None else self.last_register + 1 - release
                    request = direction_model.meter_write(
                        max(visible, 0), values["subscriber"], values["committed"],
                        values["excess"], values["profile"], tag=event)
                    requests.append((event, request))
                    self.writes[event.direction] += 1
                self.last_register = event.cycle

        # run to the next release, or to the end of the trace
        if following is None:
            stop = end - release + 1
            for direction_model in self.models.values():
                direction_model.run(stop)
        else:
            proofs = [event.cycle - release for event in events if event.kind in ("dec", "refund")]
            last_running = max(proofs) if proofs else 0
            stop = following - release
            for direction_model in self.models.values():
                direction_model.core_reset(last_running, stop)

        # compare
        for direction in DIRECTIONS:
            self.compare(direction, release, stop, events)
        for event, request in requests:
            if request.admitted is None:
                self.mismatch(event.cycle, event.direction,
                              f"meter write to {event.values['subscriber']} never ran in the model")
            elif request.admitted + model.RESPONSE_STAGE >= event.cycle - release:
                self.mismatch(event.cycle, event.direction,
                              f"meter write to {event.values['subscriber']} completed before the "
                              f"model could run it (issue at {request.admitted + release})")
        for direction_model in self.models.values():
            direction_model.restart()

    def compare(self, direction, release, stop, events):
        direction_model = self.models[direction]
        for cycle, refund in direction_model.refused_refunds:
            self.mismatch(cycle + release, direction,
                          f"refund to {refund.subscriber} taken while the model's rfd_ready is low")

        expected = {decision.cycle: decision for decision in direction_model.decisions}
        seen = set()
        for event in events:
            if event.direction != direction or event.kind != "dec":
                continue
            local = event.cycle - release
            handle, color = event.values["handle"], event.values["color"]
            if local in seen:
                self.mismatch(event.cycle, direction, "two decisions in one cycle")
                continue
            seen.add(local)
            decision = expected.get(local)
            if decision is None:
                self.mismatch(event.cycle, direction, f"unexpected decision, handle {handle}")
                continue
            if decision.handle != handle:
                self.mismatch(event.cycle, direction,
                              f"decision handle {handle}, model {decision.handle}")
                continue
            if decision.color is None:
                if decision.reason == "never written":
                    self.mismatch(event.cycle, direction,
                                  f"decision on subscriber {decision.subscriber}, "
                                  "whose meter was never written")
                else:
                    self.unchecked[direction] += 1
                continue
            self.checked[direction] += 1
            if decision.color != color:
                self.mismatch(event.cycle, direction,
                              f"handle {handle} colour {color}, model {decision.color} "
                              f"(subscriber {decision.subscriber})")
        for local, decision in expected.items():
            if local in seen or decision.optional or local >= stop:
                continue
            self.mismatch(local + release, direction,
                          f"missing decision, handle {decision.handle} "
                          f"(subscriber {decision.subscriber})")


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Check a simulation trace against the reference model.")
    parser.add_argument("log", help="simulation log with TRACE lines")
    parser.add_argument("--num-banks", type=int, default=8, help="NUM_BANKS of the simulated design")
    arguments = parser.parse_args()

    print(f"check_trace: {arguments.log}, NUM_BANKS {arguments.num_banks}")
    print(f"note: {NOTE}")
    checker = Checker(arguments.num_banks)
    try:
        events = parse(arguments.log)
        if not events:
            raise TraceError("no TRACE lines")
        checker.run(events)
    except (TraceError, OSError, ValueError) as error:
        print(f"error: {error}")
        print("FAIL")
        return 1

    for direction in DIRECTIONS:
        print(f"{direction}: {checker.checked[direction]} decisions checked, "
              f"{checker.unchecked[direction]} after a core reset not checked, "
              f"{checker.refunds[direction]} refunds, {checker.writes[direction]} meter writes")
    if checker.rejected_writes:
        print(f"{checker.rejected_writes} meter writes to out-of-range subscribers ignored")
    if checker.ignored:
        print(f"{checker.ignored} descriptors before the first core reset ignored")
    for text in checker.mismatches[:MISMATCH_LIMIT]:
        print(f"mismatch: {text}")
    if len(checker.mismatches) > MISMATCH_LIMIT:
        print(f"... {len(checker.mismatches) - MISMATCH_LIMIT} more")
    if checker.mismatches:
        print(f"FAIL: {len(checker.mismatches)} mismatches")
        return 1
    if sum(checker.checked.values()) == 0:
        print("FAIL: no decision was checked")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
