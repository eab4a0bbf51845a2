#!/usr/bin/env python3
import sys

GROUP_ELEMS = 4
LANE_ELEMS = 32
START_COUNT = 7                       # loaded with the micro-op, the port loads at 0 (edge E12)
WB_GROUPS = 2
LD_CREDITS = 12
DEPTHS = range(4, 9)
LATENCIES = range(2, 20)

# read streams: name, pipe, frame slot
STREAMS = [("fma_a", "fma", 0), ("fma_b", "fma", 1), ("fma_c", "fma", 2),
           ("alu_a", "alu", 0), ("alu_b", "alu", 1), ("store", "store", 2)]
WRITE_SLOT = {"fma": 0, "alu": 1, "load": 2}

# CASES
# Each micro-op: unit, destination, sources by stream, arrival cycle at the lane micro-op register.
CASES = {
    "lone ALU": [("alu", 3, {"alu_a": 1, "alu_b": 2}, 0)],
    "lone FMA": [("fma", 4, {"fma_a": 1, "fma_b": 2, "fma_c": 3}, 0)],
    "FMA then ALU": [("fma", 1, {"fma_a": 0, "fma_b": 0, "fma_c": 0}, 0),
                     ("alu", 2, {"alu_a": 0, "alu_b": 0}, 1)],
    "ALU then FMA": [("alu", 2, {"alu_a": 0, "alu_b": 0}, 0),
                     ("fma", 1, {"fma_a": 0, "fma_b": 0, "fma_c": 0}, 1)],
    "FMA, ALU, STORE": [("fma", 1, {"fma_a": 0, "fma_b": 0, "fma_c": 0}, 0),
                        ("alu", 2, {"alu_a": 0, "alu_b": 0}, 1),
                        ("store", None, {"store": 0}, 2)],
    "chain": [("load", 1, {}, 0),
              ("fma", 2, {"fma_a": 1, "fma_b": 3, "fma_c": 4}, 1),
              ("alu", 5, {"alu_a": 2, "alu_b": 6}, 2),
              ("store", None, {"store": 5}, 3)],
}


def group_size(group, start):
    return min(GROUP_ELEMS * group + GROUP_ELEMS, LANE_ELEMS) - max(GROUP_ELEMS * group, start)


class Stream:
    def __init__(self, name, pipe, slot, reg, writer):
        self.name = name
        self.pipe = pipe
        self.slot = slot
        self.reg = reg
        self.writer = writer              # write port of a chained source, or None
        self.bank_mode = writer is None
        self.present = 0
        self.recv = 0
        self.next_group = 0
        self.flights = []                 # [group, stage]
        self.lost = False
        self.number = [n for n, _, _ in STREAMS].index(name)

    def buffered(self):
        return self.recv - self.present + sum(group_size(g, self.recv) for g, _ in self.flights)


def simulate(case, depth, latency, phase):
    uops = CASES[case]
    streams = []
    arrive = {}
    writes = {}
    for unit, dest, sources, at in uops:
        arrive[unit] = at
        if dest is not None:
            writes[unit] = dest
        for name, pipe, slot in STREAMS:
            if name in sources:
                reg = sources[name]
                writer = next((u for u, d in writes.items() if d == reg and u != unit), None)
                streams.append(Stream(name, pipe, slot, reg, writer))
    pipes = sorted({s.pipe for s in streams})
    first = {}
    last = {}

    # write ports: produced elements, committed groups, result port register
    produced = {u: 0 for u in writes}
    committed = {u: 0 for u in writes}
    result_reg = {u: None for u in writes}
    pipe_flight = {p: [] for p in ("fma", "alu")}
    op_reg = {p: None for p in pipes}
    ld_sent = 0
    ld_buffer = 0
    ld_credits = LD_CREDITS
    credit_return = False

    for cycle in range(400):
        frame = (cycle + phase) % 4

        # ARBITRATION
        want = {}
        for s in streams:
            if not s.bank_mode or cycle < arrive[s.pipe] or s.next_group >= LANE_ELEMS // GROUP_ELEMS:
                continue
            if len(s.flights) == 2:
                continue
            g = s.next_group
            if s.writer is not None and g >= committed[s.writer]:
                continue
            take = min(2, s.recv - s.present)
            if s.buffered() + group_size(g, s.recv) <= depth + take:
                want[s] = g % 2

        # A slot owner and a stream that lost its slot in this frame go first, the one with fewer
        # elements buffered ahead and the owner on a tie. Other streams take the bank when neither
        # wants it.
        def order(s):
            owner = s.slot == frame
            start_count = max(0, START_COUNT - (cycle - arrive[s.pipe]))
            return (not (owner or s.lost), s.buffered(), not owner, start_count, s.number)

        served = set()
        for bank in (0, 1):
            asking = [s for s in want if want[s] == bank]
            if asking:
                served.add(min(asking, key=order))
        for s in want:
            if s not in served and s.slot == frame:
                s.lost = True

        # BYPASS AND OPERAND PORTS
        pipe_ready = {p: True for p in pipes}
        take = {p: op_reg[p] is not None for p in pipes}
        avail = {}
        bypass = {}
        for s in streams:
            hit = (not s.bank_mode and cycle >= arrive[s.pipe] and result_reg[s.writer] == s.recv)
            bypass[s] = hit
            avail[s] = s.recv > s.present or hit
        load_port = {}
        for p in pipes:
            mine = [s for s in streams if s.pipe == p]
            load_port[p] = (cycle >= arrive[p] + START_COUNT and (op_reg[p] is None or take[p])
                            and all(avail[s] and s.present < LANE_ELEMS for s in mine))

        # COLLECTORS
        for s in streams:
            if load_port[s.pipe]:
                s.present += 1
            if bypass[s]:
                if s.recv + 1 == s.present or s.recv - s.present < depth:
                    s.recv += 1
                else:
                    s.bank_mode = True
                    s.next_group = s.recv // GROUP_ELEMS
            dropped = False
            if s.flights and s.flights[0][1] == 1:
                g = s.flights[0][0]
                head = max(GROUP_ELEMS * g, s.recv)
                size = group_size(g, s.recv)
                if s.recv - s.present + size <= depth:
                    s.recv = head + size
                    s.flights.pop(0)
                else:
                    s.next_group = g
                    s.flights = []
                    dropped = True
            for f in s.flights:
                f[1] = 1
            if s in served and not dropped:
                s.flights.append([s.next_group, 0])
                s.next_group += 1

        # WRITE SLOT (committed is seen from the next cycle)
        commit = set()
        for unit in writes:
            if WRITE_SLOT[unit] == frame:
                g = committed[unit]
                buffered = produced[unit] - (1 if result_reg[unit] is not None else 0)
                if g < LANE_ELEMS // GROUP_ELEMS and (buffered >= GROUP_ELEMS * g + GROUP_ELEMS
                                                      or buffered == LANE_ELEMS):
                    commit.add(unit)

        # PIPES AND LOAD DATA
        result_in = set()
        for p in ("fma", "alu"):
            if p not in writes:
                continue
            flight = pipe_flight[p]
            if flight and flight[0] >= latency and produced[p] - GROUP_ELEMS * (committed[p] + (p in commit)) < WB_GROUPS * GROUP_ELEMS:
                flight.pop(0)
                result_in.add(p)
            pipe_flight[p] = [age + 1 for age in flight]
            if take.get(p):
                pipe_flight[p].append(1)
        beat = False
        if "load" in writes and cycle >= arrive["load"] and ld_buffer > 0 and produced["load"] < LANE_ELEMS:
            if produced["load"] - GROUP_ELEMS * (committed["load"] + ("load" in commit)) < WB_GROUPS * GROUP_ELEMS:
                result_in.add("load")
                beat = True
        if credit_return:
            ld_credits += 1
        credit_return = beat
        if beat:
            ld_buffer -= 1
        if "load" in writes and ld_sent < LANE_ELEMS and ld_credits > 0:
            ld_buffer += 1
            ld_credits -= 1
            ld_sent += 1

        # REGISTERS
        for p in pipes:
            if take[p]:
                op_reg[p] = None
            if load_port[p]:
                op_reg[p] = cycle
                first.setdefault(p, cycle)
                last[p] = cycle
        for unit in writes:
            if unit in result_in:
                result_reg[unit] = produced[unit]
                first.setdefault("w_" + unit, cycle)
                last["w_" + unit] = cycle
                produced[unit] += 1
            else:
                result_reg[unit] = None
            if unit in commit:
                committed[unit] += 1
        for s in streams:
            if not s.bank_mode and s.writer is not None:
                if produced[s.writer] - (1 if result_reg[s.writer] is not None else 0) > s.recv:
                    s.bank_mode = True
                    s.next_group = s.recv // GROUP_ELEMS
        if frame == 3:
            for s in streams:
                s.lost = False

        if all(s.present == LANE_ELEMS for s in streams) and all(
                committed[u] == LANE_ELEMS // GROUP_ELEMS for u in writes) and not any(op_reg.values()):
            break

    spans = {k: last[k] - first[k] + 1 for k in first}
    # first port load edge of every port whose sources are all unchained, counted from E0
    chained = {s.pipe for s in streams if s.writer is not None}
    edges = {p: 5 + first[p] - arrive[p] for p in pipes if p not in chained}
    return max(spans.values()), spans, edges


def main():
    print("%-16s %7s %6s %-20s %s" % ("case", "latency", "depth", "worst span, 4..8", "first element edge"))
    overall = 0
    failures = []
    for case in CASES:
        for latency in LATENCIES:
            worst = []
            edges = set()
            for depth in DEPTHS:
                runs = [simulate(case, depth, latency, phase) for phase in range(4)]
                worst.append(max(run[0] for run in runs))
                if depth == max(DEPTHS):
                    edges = {edge for run in runs for edge in run[2].values()}
            least = next((d for d, w in zip(DEPTHS, worst) if w == LANE_ELEMS), None)
            if least is None or edges - {12}:
                failures.append((case, latency))
            if least is not None:
                overall = max(overall, least)
            print("%-16s %7d %6s %-20s %s" % (case, latency, least if least else "none",
                                              " ".join("%3d" % w for w in worst),
                                              " ".join("E%d" % e for e in sorted(edges))))
    if failures:
        print("no depth in 4..8 reaches span %d with the first element at E12 for: %s"
              % (LANE_ELEMS, failures))
        return 1
    print("COLLECTOR_DEPTH %d" % overall)
    return 0


if __name__ == "__main__":
    sys.exit(main())
