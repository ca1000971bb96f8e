#!/usr/bin/env python3
import argparse
import random
import sys
from collections import deque, namedtuple

LANES = 32
SLOTS = 64
BUS_LANES = 16
PARTS = 8
POSITIONS = 4
PAYLOAD_BITS = 128
FULL_MASK = (1 << LANES) - 1

WARPS_IN_FLIGHT = 48
WARMUP = 2000
DEPTHS = (2, 3, 4)
NOT_MODELLED = (
    "payload data (entries carry slot and lane only), resets and the start-up wait, the register port, "
    "accept and release enables (always set), partial masks, stray and repeated lanes, scan and clock gating"
)

Notify = namedtuple("Notify", "slot mask")
Lane = namedtuple("Lane", "slot lane data")
Warp = namedtuple("Warp", "slot mask data")
Expected = namedtuple("Expected", "warps pending undefined errors_min errors_max")
RateResult = namedtuple(
    "RateResult",
    "depth cycles accepted rate idle max_queue max_ingress held_cycles waiting_cycles errors early "
    "latency_min latency_max",
)


def field(text, base, bits, name, number):
    try:
        value = int(text, base)
    except ValueError:
        raise ValueError(f"line {number}: {name} '{text}' is not a number") from None
    if value < 0 or value >> bits:
        raise ValueError(f"line {number}: {name} '{text}' does not fit in {bits} bits")
    return value


def parse_trace(lines):
    events = []
    for number, line in enumerate(lines, 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "notify" and len(words) == 3:
            slot = field(words[1], 10, 6, "slot", number)
            mask = field(words[2], 16, LANES, "mask", number)
            events.append(Notify(slot, mask))
        elif words[0] == "lane" and len(words) == 4:
            slot = field(words[1], 10, 6, "slot", number)
            lane = field(words[2], 10, 5, "lane", number)
            data = field(words[3], 16, PAYLOAD_BITS, "data", number)
            events.append(Lane(slot, lane, data))
        else:
            raise ValueError(f"line {number}: cannot read '{line.strip()}'")
    return events


def run_trace(events):
    armed = {}
    payloads = {}
    returned = {}
    undefined = set()
    warps = []
    errors = 0
    uncertain = 0

    for event in events:
        slot = event.slot

        # a slot in an undefined state may or may not count each later event as an error
        if slot in undefined:
            uncertain += 1
            continue

        if isinstance(event, Notify):
            if slot in armed:
                errors += 1
                del armed[slot]
                undefined.add(slot)
            elif event.mask == 0:
                warps.append(Warp(slot, 0, (0,) * LANES))
            else:
                armed[slot] = event.mask
                payloads[slot] = [0] * LANES
                returned[slot] = 0
            continue

        # stray lane
        if slot not in armed:
            errors += 1
            continue

        bit = 1 << event.lane
        if not armed[slot] & bit or returned[slot] & bit:
            del armed[slot]
            undefined.add(slot)
            continue
        payloads[slot][event.lane] = event.data
        returned[slot] |= bit
        if returned[slot] == armed[slot]:
            warps.append(Warp(slot, armed[slot], tuple(payloads[slot])))
            del armed[slot]

    return Expected(warps, sorted(armed.items()), sorted(undefined), errors, errors + uncertain)


def format_expected(expected):
    lines = []
    for warp in expected.warps:
        lines.append(f"warp {warp.slot} {warp.mask:08x}")
        for lane, data in enumerate(warp.data):
            lines.append(f"lane {lane} {data:032x}")
    for slot, mask in expected.pending:
        lines.append(f"pending {slot} {mask:08x}")
    for slot in expected.undefined:
        lines.append(f"undefined {slot}")
    if expected.errors_min == expected.errors_max:
        lines.append(f"errors {expected.errors_min}")
    else:
        lines.append(f"errors {expected.errors_min} {expected.errors_max}")
    return "\n".join(lines) + "\n"


def parse_warps(lines):
    warps = []
    errors = None
    slot = None
    for number, line in enumerate(lines, 1):
        words = line.split("#")[0].split()
        if not words or words[0] in ("pending", "undefined"):
            continue
        if words[0] == "warp" and len(words) == 3:
            if slot is not None:
                warps.append(Warp(slot, mask, tuple(data)))
            slot = field(words[1], 10, 6, "slot", number)
            mask = field(words[2], 16, LANES, "mask", number)
            data = [0] * LANES
        elif words[0] == "lane" and len(words) == 3 and slot is not None:
            lane = field(words[1], 10, 5, "lane", number)
            data[lane] = field(words[2], 16, PAYLOAD_BITS, "data", number)
        elif words[0] == "errors" and len(words) == 2:
            errors = field(words[1], 10, 32, "errors", number)
        else:
            raise ValueError(f"line {number}: cannot read '{line.strip()}'")
    if slot is not None:
        warps.append(Warp(slot, mask, tuple(data)))
    return warps, errors


def check(expected, observed, errors=None):
    """Compare observed warps with the model. Returns a list of problems, empty when they agree.

    Warps of one slot must appear in the model's order, and warps of different slots may appear in
    any order. Warps of a slot after it became undefined are not checked.
    """
    problems = []
    wanted = {}
    seen = {}
    for warp in expected.warps:
        wanted.setdefault(warp.slot, []).append(warp)
    for warp in observed:
        seen.setdefault(warp.slot, []).append(warp)

    for slot in sorted(set(wanted) | set(seen)):
        want = wanted.get(slot, [])
        got = seen.get(slot, [])
        if slot in expected.undefined:
            got = got[: len(want)]
        for index, (model, warp) in enumerate(zip(want, got)):
            if warp.mask != model.mask:
                problems.append(f"slot {slot} warp {index}: mask {warp.mask:08x}, expected {model.mask:08x}")
            for lane in range(LANES):
                if warp.data[lane] != model.data[lane]:
                    problems.append(
                        f"slot {slot} warp {index} lane {lane}: data {warp.data[lane]:032x}, "
                        f"expected {model.data[lane]:032x}"
                    )
        if len(got) > len(want):
            problems.append(f"slot {slot}: {len(got) - len(want)} warp(s) not expected")
        if len(got) < len(want):
            problems.append(f"slot {slot}: {len(want) - len(got)} warp(s) missing")

    if errors is not None and not expected.errors_min <= errors <= expected.errors_max:
        if expected.errors_min == expected.errors_max:
            problems.append(f"errors {errors}, expected {expected.errors_min}")
        else:
            problems.append(f"errors {errors}, expected {expected.errors_min} to {expected.errors_max}")
    return problems


def room(occupancy, depth):
    return depth - occupancy + (occupancy > 0)


class Barrier:
    """Admission path, staging queues and release loop, one step() per clk cycle.

    Attributes hold flop values during the current cycle. step() evaluates the cycle and loads
    every flop at the edge that ends it.
    """

    def __init__(self, depth):
        self.depth = depth

        # top
        self.ingress = [deque() for _ in range(BUS_LANES)]
        self.ready = [True] * BUS_LANES
        self.start = 0
        self.occupancy = [0] * LANES
        self.armed = [False] * SLOTS
        self.notify = None
        self.pick = None
        self.pointer = 0
        self.warp = None
        self.errors = 0
        self.held_cycles = 0
        self.waiting_cycles = 0

        # partitions
        self.lane_port = []
        self.notify_port = None
        self.queues = [deque() for _ in range(LANES)]
        self.slice = [[0] * SLOTS for _ in range(PARTS)]
        self.part_armed = [[False] * SLOTS for _ in range(PARTS)]
        self.count = [[0] * SLOTS for _ in range(PARTS)]
        self.done = [[False] * SLOTS for _ in range(PARTS)]
        self.not_done = [PARTS] * SLOTS
        self.read_port = None
        self.read = None
        self.egress = None

        # macro contents as the lanes written to each row since its notify
        self.written = [0] * SLOTS

        self.max_queue = 0
        self.max_ingress = 0
        self.early = 0

    def set_done(self, part, slot, value):
        if value != self.done[part][slot]:
            self.done[part][slot] = value
            self.not_done[slot] += -1 if value else 1

    def step(self, bus, call):
        """bus: 16 entries of (slot, lane) or None (ret_valid low); call: (slot, mask) or None.

        Returns the bus lanes accepted in this cycle and the restored warp on the pins, (slot, mask) or None.
        """
        warp = self.warp
        accepted = [i for i in range(BUS_LANES) if bus[i] is not None and self.ready[i]]

        # admission in rotating rank order
        granted = [0] * LANES
        grants = []
        popped = []
        held = False
        for k in range(BUS_LANES):
            i = (self.start + k) % BUS_LANES
            if not self.ingress[i]:
                continue
            slot, lane = self.ingress[i][0]
            if not self.armed[slot]:
                self.errors += 1
                popped.append(i)
            elif granted[lane] < room(self.occupancy[lane], self.depth):
                granted[lane] += 1
                popped.append(i)
                grants.append((i, slot, lane))
            else:
                held = True
        self.held_cycles += held

        # release pick
        pick = None
        waiting = False
        for k in range(SLOTS):
            slot = (self.pointer + k) % SLOTS
            if self.armed[slot] and self.not_done[slot] == 0:
                if pick is None:
                    pick = slot
                else:
                    waiting = True
                    break
        self.waiting_cycles += waiting

        # notify for a slot that is still armed
        if self.notify is not None and self.armed[self.notify[0]]:
            self.errors += 1

        # edge: ingress buffers and ready
        for i in popped:
            self.ingress[i].popleft()
        for i in accepted:
            self.ingress[i].append(bus[i])
        self.max_ingress = max(self.max_ingress, max(len(entries) for entries in self.ingress))
        self.ready = [len(entries) <= 1 for entries in self.ingress]

        # edge: occupancy copy and rank pointer
        self.occupancy = [c - (c > 0) + g for c, g in zip(self.occupancy, granted)]
        self.start = (self.start + 1) % BUS_LANES

        # edge: queue heads into the macros, lane port into the queues
        counts = {}
        for position, queue in enumerate(self.queues):
            if queue:
                slot, lane = queue.popleft()
                key = (position // POSITIONS, slot)
                counts[key] = counts.get(key, 0) + 1
                self.written[slot] |= 1 << lane
        for slot, lane in self.lane_port:
            self.queues[lane].append((slot, lane))
        self.max_queue = max(self.max_queue, max(len(queue) for queue in self.queues))
        self.lane_port = [(slot, lane) for _, slot, lane in sorted(grants)]

        # edge: slot counts and done flags
        for (part, slot), added in counts.items():
            self.count[part][slot] += added
            population = bin(self.slice[part][slot]).count("1")
            complete = self.count[part][slot] == population
            self.set_done(part, slot, self.part_armed[part][slot] and complete)

        # edge: release pipeline
        self.warp = self.egress
        self.egress = self.read
        if self.read_port is not None:
            slot = self.read_port
            mask = 0
            for part in range(PARTS):
                mask |= self.slice[part][slot] << (POSITIONS * part)
                self.part_armed[part][slot] = False
                self.set_done(part, slot, False)
            if self.written[slot] != mask:
                self.early += 1
            self.read = (slot, mask)
        else:
            self.read = None
        self.read_port = self.pick
        self.pick = pick
        if pick is not None:
            self.armed[pick] = False
            self.pointer = (pick + 1) % SLOTS

        # edge: notify path, which wins over a count or read of the same slot
        if self.notify_port is not None:
            slot, mask = self.notify_port
            for part in range(PARTS):
                piece = (mask >> (POSITIONS * part)) & ((1 << POSITIONS) - 1)
                self.slice[part][slot] = piece
                self.part_armed[part][slot] = True
                self.count[part][slot] = 0
                self.set_done(part, slot, piece == 0)
            self.written[slot] = 0
        self.notify_port = self.notify
        if self.notify is not None:
            self.armed[self.notify[0]] = True
        self.notify = call

        return accepted, warp


def run_rate(depth, seed, cycles, warmup=WARMUP):
    rng = random.Random(seed)
    barrier = Barrier(depth)
    pool = []
    arriving = []
    calls = deque(range(WARPS_IN_FLIGHT))
    bus = [None] * BUS_LANES
    remaining = [0] * SLOTS
    last_accepted = [0] * SLOTS
    accepted_lanes = 0
    idle = 0
    latencies = []

    for cycle in range(warmup + cycles):
        measured = cycle >= warmup
        if cycle == warmup:
            held_start = barrier.held_cycles
            waiting_start = barrier.waiting_cycles

        # a warp's lanes may return from the cycle after its notify
        pool.extend(arriving)
        arriving = []
        for i in range(BUS_LANES):
            if bus[i] is None and pool:
                k = rng.randrange(len(pool))
                pool[k], pool[-1] = pool[-1], pool[k]
                bus[i] = pool.pop()
        if measured:
            idle += bus.count(None)

        call = None
        if calls:
            slot = calls.popleft()
            call = (slot, FULL_MASK)
            arriving = [(slot, lane) for lane in range(LANES)]
            remaining[slot] = LANES

        accepted, warp = barrier.step(bus, call)

        for i in accepted:
            slot, lane = bus[i]
            bus[i] = None
            remaining[slot] -= 1
            if remaining[slot] == 0:
                last_accepted[slot] = cycle
            accepted_lanes += measured

        # the slot is notified again in the cycle after its warp is seen on the pins
        if warp is not None:
            slot = warp[0]
            if measured:
                latencies.append(cycle - last_accepted[slot])
            calls.append(slot)

    return RateResult(
        depth=depth,
        cycles=cycles,
        accepted=accepted_lanes,
        rate=accepted_lanes / (BUS_LANES * cycles),
        idle=idle,
        max_queue=barrier.max_queue,
        max_ingress=barrier.max_ingress,
        held_cycles=barrier.held_cycles - held_start,
        waiting_cycles=barrier.waiting_cycles - waiting_start,
        errors=barrier.errors,
        early=barrier.early,
        latency_min=min(latencies) if latencies else None,
        latency_max=max(latencies) if latencies else None,
    )


def rate_command(arguments):
    if arguments.cycles < 1 or arguments.depth is not None and arguments.depth < 1:
        print("error: --depth and --cycles must be positive", file=sys.stderr)
        return 2
    depths = DEPTHS if arguments.depth is None else (arguments.depth,)
    print(f"admission cycle model, {WARPS_IN_FLIGHT} warps in flight, full masks, random lane order")
    print(f"seed {arguments.seed}, warm-up {WARMUP} cycles, measured {arguments.cycles} cycles")
    print(f"not modelled: {NOT_MODELLED}")
    print()
    print(
        "depth  rate    accepted  idle  max queue  max ingress  held cycles  waiting cycles  latency  errors  early"
    )
    failed = False
    for depth in depths:
        result = run_rate(depth, arguments.seed, arguments.cycles)
        print(
            f"{depth:<5}  {result.rate:.4f}  {result.accepted:<8}  {result.idle:<4}  {result.max_queue:<9}  "
            f"{result.max_ingress:<11}  {result.held_cycles:<11}  {result.waiting_cycles:<14}  "
            f"{result.latency_min}-{result.latency_max:<5}  {result.errors:<6}  {result.early}"
        )
        if result.max_queue > depth:
            print(f"error: a queue held {result.max_queue} entries at depth {depth}")
            failed = True
        if result.max_ingress > 2 or result.errors or result.early:
            print("error: ingress overflow, protocol error or early release in the cycle model")
            failed = True
    return 1 if failed else 0


def read_lines(path):
    with open(path) as handle:
        return handle.readlines()


def trace_command(arguments):
    expected = run_trace(parse_trace(read_lines(arguments.file)))
    sys.stdout.write(format_expected(expected))
    return 0


def check_command(arguments):
    expected = run_trace(parse_trace(read_lines(arguments.trace)))
    observed, errors = parse_warps(read_lines(arguments.observed))
    problems = check(expected, observed, errors)
    for problem in problems:
        print(problem)
    print(f"{len(observed)} warps read, {len(problems)} problems")
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser(prog="wrb_model.py")
    commands = parser.add_subparsers(dest="command", required=True)

    rate = commands.add_parser("rate", help="sustained return rate of the admission cycle model")
    rate.add_argument("--depth", type=int, help="staging depth, default 2, 3 and 4")
    rate.add_argument("--seed", type=int, default=1)
    rate.add_argument("--cycles", type=int, default=50000, help="measured cycles after the warm-up")
    rate.set_defaults(run=rate_command)

    trace = commands.add_parser("trace", help="expected restored warps of a trace")
    trace.add_argument("file")
    trace.set_defaults(run=trace_command)

    compare = commands.add_parser("check", help="check observed warps against a trace")
    compare.add_argument("trace")
    compare.add_argument("observed")
    compare.set_defaults(run=check_command)

    arguments = parser.parse_args()
    try:
        return arguments.run(arguments)
    except (OSError, ValueError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
