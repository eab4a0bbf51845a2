#!/usr/bin/env python3
import argparse
import re
import sys

REGISTER = re.compile(r"^(DFF|SDF|ASYNC)")
PASS_THROUGH = {"Y": re.compile(r"^(BUF|INV|CKINV)"), "GCLK": re.compile(r"^ICG")}
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def section(lines, name):
    start = next((i for i, line in enumerate(lines) if re.match(rf"^{name} \d+ ;", line)), None)
    if start is None:
        return None
    end = next(i for i in range(start, len(lines)) if lines[i].startswith(f"END {name}"))
    return lines[start + 1:end]


def statements(lines):
    text = []
    for line in lines:
        if line.lstrip().startswith("- ") and text:
            yield " ".join(text)
            text = []
        text.append(line.strip())
    if text:
        yield " ".join(text)


def segment_length(points):
    length = 0
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        length += abs(x1 - x0) + abs(y1 - y0)
    return length


def read_net(text):
    head = text.partition(" + ")[0]
    name = head.split()[1]
    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    rule = re.search(r"\+ NONDEFAULTRULE (\S+)", text)
    length = tapered = 0
    routed = re.search(r"\+ ROUTED (.*)", text)
    if routed:
        for segment in re.split(r"\bNEW\b", routed.group(1)):
            segment = re.split(r"\+ (?!ROUTED)", segment)[0]
            points = []
            x = y = None
            for match in POINT.finditer(segment.split(" RECT ")[0]):
                x = x if match.group(1) == "*" else int(match.group(1))
                y = y if match.group(2) == "*" else int(match.group(2))
                points.append((x, y))
            segment_wire = segment_length(points)
            length += segment_wire
            if re.search(r"\bTAPER(RULE)?\b", segment):
                tapered += segment_wire
    return name, pins, rule.group(1) if rule else None, length, tapered


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--rule", required=True, nargs="+", help="rules, each defined, one of which every net above the registers carries")
    parser.add_argument("--ports", nargs="+", default=["clk"])
    parser.add_argument("--taper-limit", type=float, default=0.10, help="share of ruled wire written as taper")
    args = parser.parse_args()

    lines = open(args.def_file).read().splitlines()
    failures = []
    passes = []

    def verdict(passed, text):
        print(("PASS " if passed else "FAIL ") + text)
        (passes if passed else failures).append(text)

    units = next((int(line.split()[3]) for line in lines if line.startswith("UNITS DISTANCE MICRONS")), None)
    components = section(lines, "COMPONENTS")
    nets_section = section(lines, "NETS")
    rules = section(lines, "NONDEFAULTRULES") or []
    if units is None or components is None or nets_section is None:
        print(f"FAIL {args.def_file}: no units, components or nets")
        return 1

    masters = {}
    for text in statements(components):
        fields = text.split()
        masters[fields[1]] = fields[2]
    nets = {}
    driven = {}
    for text in statements(nets_section):
        name, pins, rule, length, tapered = read_net(text)
        nets[name] = (pins, rule, length, tapered)
        for pin in pins:
            driven[pin] = name

    for rule in args.rule:
        verdict(any(line.strip() == f"- {rule}" for line in rules), f"{rule} is defined")

    # Clock network from the ports, through buffers, inverters and clock gates
    queue = [net for net, (pins, *_) in nets.items() if any(pin == ("PIN", port) for pin in pins for port in args.ports)]
    verdict(bool(queue), f"clock ports {' '.join(args.ports)} have nets")
    seen = set()
    above = []
    at_registers = 0
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        registers = False
        for inst, pin in nets[net][0]:
            master = masters.get(inst, "")
            if REGISTER.match(master) and pin == "CLK":
                registers = True
            for output, pattern in PASS_THROUGH.items():
                if pattern.match(master) and pin in ("A", "CLK") and (inst, output) in driven:
                    queue.append(driven[(inst, output)])
        if registers:
            at_registers += 1
        else:
            above.append(net)

    named = " or ".join(args.rule)
    missing = [net for net in above if nets[net][1] not in args.rule]
    verdict(bool(above) and not missing, f"{len(above) - len(missing)} of {len(above)} clock nets above the registers "
            f"carry {named}" + (f", not {' '.join(missing[:5])}" if missing else ""))
    ruled = sum(nets[net][2] for net in above if nets[net][1] in args.rule)
    tapered = sum(nets[net][3] for net in above if nets[net][1] in args.rule)
    share = tapered / ruled if ruled else 1.0
    verdict(ruled > 0 and share <= args.taper_limit, f"{tapered / units:.0f} of {ruled / units:.0f} um of ruled clock wire "
            f"written as taper ({100 * share:.1f}%, limit {100 * args.taper_limit:.0f}%)")
    print(f"{at_registers} clock nets at registers keep the default rule")
    print(f"{len(passes)} passed, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
