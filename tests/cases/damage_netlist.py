#!/usr/bin/env python3
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts"))
import netlist  # noqa: E402
import scan_chains  # noqa: E402

PLATFORM = os.environ.get("PLATFORM", "/opt/orfs/flow/platforms/asap7")
DAMAGED_CHAIN = 2


def statement_span(text, name):
    """Start and end of the instance statement with this name."""
    escaped = re.escape(name + (" " if name.startswith("\\") else ""))
    match = re.search(r"^ \w+ " + escaped + r"\s*\(", text, re.M)
    if not match:
        raise SystemExit(f"no instance {name}")
    return match.start(), text.index(";", match.start()) + 1


def set_pin(text, name, pin, value):
    start, end = statement_span(text, name)
    statement, count = re.subn(r"\." + pin + r"\([^()]*\)", f".{pin}({value})", text[start:end])
    if count != 1:
        raise SystemExit(f"{name} has no single {pin} pin")
    return text[:start] + statement + text[end:]


def chain_flops(path):
    module = netlist.only_module(path)
    level = scan_chains.Level(module, netlist.kit_cells(PLATFORM), {})
    flops, inversions = scan_chains.chains_of(level)[DAMAGED_CHAIN]
    return module, flops


def main():
    kind, source, target = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()

    if kind == "broken_link":
        # The middle flop of a chain loses its scan input, which is tied low.
        module, flops = chain_flops(source)
        flop = flops[len(flops) // 2]
        text = set_pin(text, flop, "SI", "1'b0")
        print(f"{flop} on chain {DAMAGED_CHAIN} has SI tied low")
    elif kind == "scan_enable":
        # One flop of a chain sees scan_en low, so in shift it takes its functional input.
        module, flops = chain_flops(source)
        flop = flops[len(flops) // 2]
        text = set_pin(text, flop, "SE", "1'b0")
        print(f"{flop} on chain {DAMAGED_CHAIN} has SE tied low")
    elif kind == "open_output":
        # The cell that drives fma_op_valid loses the port, which is then left floating.
        text, count = re.subn(r"\.Y\(fma_op_valid\)", ".Y(damage_open)", text)
        if count != 1:
            raise SystemExit("no single driver of fma_op_valid")
        text = text.replace(" output fma_op_valid;", " output fma_op_valid;\n wire damage_open;", 1)
        print("fma_op_valid is left undriven")
    elif kind == "all_slvt":
        text, count = re.subn(r"^( (?!TAPCELL)\w+)_ASAP7_75t_L ", r"\1_ASAP7_75t_SL ", text, flags=re.M)
        print(f"{count} LVT cells turned into SLVT")
    else:
        raise SystemExit(f"unknown damage {kind}")

    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
