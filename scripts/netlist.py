import glob
import os
import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    return TOKEN.findall(text)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # name -> (direction, width, lsb)
        self.order = []
        self.instances = {}    # name -> (cell, {pin: [bit nets, msb first]})
        self.assigns = []      # (left bit, right bit)
        self.buses = {}        # wire name -> (msb, lsb)

    def port_bits(self, name):
        direction, width, lsb = self.ports[name]
        if width == 1 and lsb is None:
            return [name]
        return [f"{name}[{index}]" for index in range(lsb + width - 1, lsb - 1, -1)]


def _bits(items, module):
    """Expands one connection into bit names, most significant first."""
    bits = []
    position = 0
    while position < len(items):
        item = items[position]
        if item in "{},":
            position += 1
            continue
        if re.match(r"\d+'", item):
            size, value = item.split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            bits += [f"1'b{(number >> shift) & 1}" for shift in range(int(size) - 1, -1, -1)]
            position += 1
            continue
        name = item
        if position + 3 < len(items) and items[position + 1] == "[" and items[position + 3] == "]":
            bits.append(f"{name}[{items[position + 2]}]")
            position += 4
            continue
        if position + 5 < len(items) and items[position + 1] == "[" and items[position + 3] == ":":
            high, low = int(items[position + 2]), int(items[position + 4])
            step = -1 if high >= low else 1
            bits += [f"{name}[{index}]" for index in range(high, low + step, step)]
            position += 6
            continue
        if name in module.ports and module.ports[name][2] is not None:
            bits += module.port_bits(name)
        elif name in module.buses:
            high, low = module.buses[name]
            bits += [f"{name}[{index}]" for index in range(high, low - 1, -1)]
        else:
            bits.append(name.rstrip())
        position += 1
    return bits


def read(path):
    """Returns the modules of a netlist by name."""
    with open(path) as handle:
        words = tokens(handle.read())
    modules = {}
    position = 0
    module = None
    while position < len(words):
        word = words[position]
        if word == "module":
            module = Module(words[position + 1])
            modules[module.name] = module
            position = words.index(";", position) + 1
            continue
        if word == "endmodule":
            module = None
            position += 1
            continue
        end = words.index(";", position)
        statement = words[position:end]
        position = end + 1
        if module is None or not statement:
            continue
        head = statement[0]
        if head in ("input", "output", "inout", "wire"):
            rest = statement[1:]
            width, lsb = 1, None
            if rest and rest[0] == "[":
                high, low = int(rest[1]), int(rest[3])
                width, lsb = abs(high - low) + 1, min(high, low)
                rest = rest[5:]
            for name in [item for item in rest if item != ","]:
                if head == "wire":
                    if lsb is not None:
                        module.buses[name] = (lsb + width - 1, lsb)
                else:
                    module.ports[name] = (head, width, lsb)
                    module.order.append(name)
            continue
        if head == "assign":
            equal = statement.index("=")
            left = _bits(statement[1:equal], module)
            right = _bits(statement[equal + 1:], module)
            module.assigns += list(zip(left, right))
            continue
        cell, name = statement[0], statement[1].rstrip()
        pins = {}
        index = 3
        while index < len(statement):
            if statement[index] == ".":
                pin = statement[index + 1]
                depth = 0
                start = index + 3
                cursor = index + 2
                while True:
                    if statement[cursor] == "(":
                        depth += 1
                    elif statement[cursor] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    cursor += 1
                pins[pin] = _bits(statement[start:cursor], module)
                index = cursor + 1
            else:
                index += 1
        module.instances[name] = (cell, pins)
    return modules


def only_module(path):
    modules = read(path)
    if len(modules) != 1:
        raise SystemExit(f"{path}: expected one module, found {len(modules)}")
    return next(iter(modules.values()))


# KIT CELLS
# The kit's Verilog holds only the RVT cells. Every LVT or SLVT cell has the function and pins of
# the RVT cell of the same name.
KIT_SUFFIX = re.compile(r"_ASAP7_75t_(L|SL|R)$")


def kit_name(cell):
    return KIT_SUFFIX.sub("_ASAP7_75t_R", cell)


def kit_cells(platform):
    """Pin directions of every cell model in the kit, by RVT name."""
    cells = {}
    for path in sorted(glob.glob(os.path.join(platform, "verilog", "stdcell", "*.v"))):
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"\bmodule\s+(\w+)\s*(\([^)]*\))?\s*;(.*?)\bendmodule", text, re.S):
            name, body = match.group(1), match.group(3)
            pins = {}
            for direction, names in re.findall(r"\b(input|output)\s+([^;]*);", body):
                for pin in re.split(r"[\s,]+", names.replace("reg", " ").strip()):
                    if pin:
                        pins[pin] = direction
            cells.setdefault(name, (path, pins))
    return cells
