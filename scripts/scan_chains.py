#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

MAX_LENGTH = 600
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(R|L|SL|SRAM)$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_(R|L|SL|SRAM)$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(R|L|SL|SRAM)$")
DECLARATION = re.compile(r"^(input|output|inout|wire|tri|supply0|supply1)\b\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$",
                         re.DOTALL)
INSTANCE = re.compile(r"^(\S+)\s+(\S+)\s*\((.*)\)$", re.DOTALL)
CONNECTION = re.compile(r"\.\s*(\S+?)\s*\(")


class NetlistError(Exception):
    pass


# PARSING
# Escaped names may hold any character, so each becomes a plain token before the text is split.
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def parse(paths):
    modules = {}
    for path in paths:
        text = Path(path).read_text()
        escaped = []

        def hide(match):
            escaped.append(match.group(0))
            return " @%d " % (len(escaped) - 1)

        text = re.sub(r"\\\S+", hide, text)
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
        text = re.sub(r"//[^\n]*", " ", text)
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.DOTALL)
        text = re.sub(r"^\s*`[^\n]*", " ", text, flags=re.MULTILINE)

        # The file's own list is bound here, since instances keep this function for later lookups
        # and the next file starts a new list.
        def name(token, escaped=escaped):
            found = re.fullmatch(r"@(\d+)", token)
            return escaped[int(found.group(1))] if found else token

        for match in re.finditer(r"\bmodule\s+(\S+)(.*?)\bendmodule\b", text, re.DOTALL):
            module = Module(name(match.group(1)))
            statements = match.group(2).split(";")
            header = statements[0]
            inside = re.search(r"\((.*)\)", header, re.DOTALL)
            if inside:
                module.ports = [name(port.strip()) for port in inside.group(1).split(",") if port.strip()]
            for statement in statements[1:]:
                statement = " ".join(statement.split())
                if not statement:
                    continue
                declared = DECLARATION.match(statement)
                if declared:
                    kind, msb, lsb, names = declared.groups()
                    for item in names.split(","):
                        item = name(item.strip())
                        if not item:
                            continue
                        if msb is not None:
                            module.ranges[item] = (int(msb), int(lsb))
                        if kind in ("input", "output", "inout"):
                            module.directions[item] = kind
                    continue
                if statement.startswith("assign "):
                    left, _, right = statement[len("assign "):].partition("=")
                    module.assigns.append((left.strip(), right.strip()))
                    continue
                found = INSTANCE.match(statement)
                if not found:
                    raise NetlistError("module %s: statement not understood: %r" % (module.name, statement[:120]))
                master, instance, body = found.groups()
                pins = {}
                starts = list(CONNECTION.finditer(body))
                for index, start in enumerate(starts):
                    end = starts[index + 1].start() if index + 1 < len(starts) else len(body)
                    expression = body[start.end():end].strip()
                    if expression.endswith(","):
                        expression = expression[:-1].strip()
                    if not expression.endswith(")"):
                        raise NetlistError("module %s: pin %s of %s not understood" % (module.name, start.group(1), instance))
                    pins[name(start.group(1))] = expression[:-1].strip()
                if body.strip() and not starts:
                    raise NetlistError("module %s: %s connects by position, which is not read" % (module.name, instance))
                module.instances.append((name(master), name(instance), pins, name))
            module.assigns = [(left, right, name) for left, right in module.assigns]
            modules[module.name] = module
    return modules


# Bits of an expression, most significant first.
def bits(expression, module, name, constants):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{") and expression.endswith("}"):
        parts = []
        depth = 0
        current = ""
        for character in expression[1:-1]:
            if character == "{":
                depth += 1
            elif character == "}":
                depth -= 1
            if character == "," and depth == 0:
                parts.append(current)
                current = ""
            else:
                current += character
        parts.append(current)
        result = []
        for part in parts:
            if re.match(r"^\s*\d+\s*\{", part):
                raise NetlistError("replication in %r is not read" % expression[:80])
            result.extend(bits(part, module, name, constants))
        return result
    constant = re.fullmatch(r"(\d+)'([bBhHdD])([0-9a-fA-FxXzZ_]+)", expression)
    if constant:
        width = int(constant.group(1))
        constants[0] += 1
        return ["constant %d.%d" % (constants[0], index) for index in range(width)]
    selected = re.fullmatch(r"(\S+?)\s*\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\]", expression)
    if selected:
        base = name(selected.group(1))
        if base.startswith("\\") and base[1:] in module.ranges:
            base = base[1:]
        high = int(selected.group(2))
        low = int(selected.group(3)) if selected.group(3) is not None else high
        step = -1 if high >= low else 1
        return ["%s[%d]" % (base, index) for index in range(high, low + step, step)]
    base = name(expression)
    if " " in base:
        raise NetlistError("expression %r is not read" % expression[:80])

    # A block's bus pin can be written as one escaped name a bit, such as \scan_in[3].
    bit_name = re.fullmatch(r"\\(\w+)\[(\d+)\]", base)
    if bit_name and bit_name.group(1) in module.ranges:
        return ["%s[%s]" % bit_name.groups()]
    if base in module.ranges:
        high, low = module.ranges[base]
        step = -1 if high >= low else 1
        return ["%s[%d]" % (base, index) for index in range(high, low + step, step)]
    return [base]


# FLATTENING
# Nets are merged through port connections and assigns; leaf cells keep their pins.
class Design:
    def __init__(self):
        self.parent = {}
        self.cells = []

    def find(self, net):
        self.parent.setdefault(net, net)
        root = net
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[net] != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        self.parent[self.find(first)] = self.find(second)


def flatten(modules, top):
    design = Design()
    constants = [0]

    def walk(module, prefix, depth):
        if depth > 20:
            raise NetlistError("hierarchy deeper than 20 levels")
        for left, right, name in module.assigns:
            left_bits = bits(left, module, name, constants)
            right_bits = bits(right, module, name, constants)
            if len(left_bits) != len(right_bits):
                raise NetlistError("assign of unequal widths in %s: %s" % (module.name, left[:60]))
            for first, second in zip(left_bits, right_bits):
                design.join(prefix + first, prefix + second)
        for master, instance, pins, name in module.instances:
            if master in modules:
                child = modules[master]
                child_prefix = prefix + instance.lstrip("\\").strip() + "/"
                for pin, expression in pins.items():
                    outer = bits(expression, module, name, constants)
                    if not outer:
                        continue
                    inner = bits(pin, child, lambda token: token, constants)
                    if len(inner) != len(outer):
                        raise NetlistError("pin %s of %s: %d bits on %d" % (pin, instance, len(outer), len(inner)))
                    for first, second in zip(outer, inner):
                        design.join(prefix + first, child_prefix + second)
                walk(child, child_prefix, depth + 1)
            else:
                connected = {}
                for pin, expression in pins.items():
                    pin_bits = bits(expression, module, name, constants)
                    if len(pin_bits) == 1:
                        connected[pin] = prefix + pin_bits[0]
                    else:
                        for index, bit in enumerate(reversed(pin_bits)):
                            connected["%s[%d]" % (pin, index)] = prefix + bit
                design.cells.append((master, prefix + instance, connected))

    walk(modules[top], "", 0)
    return design


# TRACING
def trace(design, top_module, max_length):
    loads = {}
    flops = []
    for master, instance, pins in design.cells:
        if SCAN_FLOP.match(master):
            flops.append(instance)
            if "SI" in pins:
                loads.setdefault(design.find(pins["SI"]), []).append(("flop", master, instance, pins))
        elif INVERTER.match(master) or BUFFER.match(master):
            if "A" in pins and "Y" in pins:
                loads.setdefault(design.find(pins["A"]), []).append(("inverter" if INVERTER.match(master) else "buffer",
                                                                     master, instance, pins))
    if "scan_in" not in top_module.ranges or "scan_out" not in top_module.ranges:
        raise NetlistError("%s has no scan_in and scan_out buses" % top_module.name)
    high, low = top_module.ranges["scan_in"]
    outputs = {}
    out_high, out_low = top_module.ranges["scan_out"]
    for index in range(min(out_high, out_low), max(out_high, out_low) + 1):
        outputs.setdefault(design.find("scan_out[%d]" % index), []).append(index)

    # Every scan input or port reached from a net through buffers and inverters, with the inverter count.
    def reach(net):
        found = []
        pending = [(design.find(net), 0, 0)]
        seen = set()
        while pending:
            current, inversions, hops = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for index in outputs.get(current, []):
                found.append(("port", index, inversions))
            for kind, master, instance, pins in loads.get(current, []):
                if kind == "flop":
                    found.append(("flop", instance, inversions, master, pins))
                elif hops < 64:
                    pending.append((design.find(pins["Y"]), inversions + (kind == "inverter"), hops + 1))
        return found

    chains = []
    placed = set()
    problems = []
    for index in range(min(high, low), max(high, low) + 1):
        net = "scan_in[%d]" % index
        length = 0
        inversions = 0
        end = None
        while True:
            found = reach(net)
            if len(found) != 1:
                where = "scan_in[%d]" % index if length == 0 else "flop %d of chain %d" % (length, index)
                problems.append("chain %d: %s reaches %d scan inputs or ports" % (index, where, len(found)))
                break
            item = found[0]
            inversions += item[2]
            if item[0] == "port":
                end = item[1]
                break
            instance, master, pins = item[1], item[3], item[4]
            if instance in placed:
                problems.append("chain %d: flop %s is met twice" % (index, instance))
                break
            placed.add(instance)
            length += 1
            if "QN" in pins:
                inversions += 1
                net = pins["QN"]
            elif "Q" in pins:
                net = pins["Q"]
            else:
                problems.append("chain %d: %s has no output" % (index, instance))
                break
            if length > max_length + 1:
                break
        if end is not None and end != index:
            problems.append("chain %d ends on scan_out[%d]" % (index, end))
        if end is not None and length == 0:
            problems.append("chain %d holds no flop" % index)
        if length > max_length:
            problems.append("chain %d is longer than %d flops" % (index, max_length))
        chains.append((index, length, inversions % 2, end))

    missing = [flop for flop in flops if flop not in placed]
    if missing:
        problems.append("%d scan flops are in no chain, such as %s" % (len(missing), missing[0]))
    return chains, len(flops), problems


# BENCH WRAPPER
# Clocks follow one shift clock, resets stay released and other inputs are held at 0.
def write_wrapper(path, top_module, chains):
    width = len(chains)
    lines = ["module scan_shift_dut (",
             "  input  logic clk,",
             "  input  logic scan_en,",
             "  input  logic test_mode,",
             "  input  logic [%d:0] scan_in," % (width - 1),
             "  output logic [%d:0] scan_out" % (width - 1),
             ");", "", "  %s dut (" % top_module.name]
    connections = []
    for port in top_module.ports:
        direction = top_module.directions.get(port)
        plain = port.lstrip("\\").strip()
        handle = port if port.startswith("\\") else plain
        if plain in ("scan_en", "test_mode", "scan_in", "scan_out"):
            connections.append("    .%s(%s)" % (plain, plain))
        elif direction == "input" and plain.startswith("clk"):
            connections.append("    .%s(clk)" % handle)
        elif direction == "input" and plain.startswith("rst") and plain.endswith("_n"):
            connections.append("    .%s(1'b1)" % handle)
        elif direction == "input":
            connections.append("    .%s('0)" % handle)
        else:
            connections.append("    .%s()" % handle)
    lines.append(",\n".join(connections))
    lines += ["  );", "", "endmodule", ""]
    Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a stitched netlist")
    parser.add_argument("netlists", nargs="+", type=Path, help="the level's netlist first, then any netlist of its blocks")
    parser.add_argument("--top", help="top module, by default the first module of the first netlist")
    parser.add_argument("--chains", type=Path, required=True, help="chain table for the bench")
    parser.add_argument("--wrapper", type=Path, required=True, help="bench wrapper to write")
    parser.add_argument("--max-length", type=int, default=MAX_LENGTH)
    options = parser.parse_args()

    try:
        modules = parse(options.netlists)
        top = options.top
        if top is None:
            first = parse(options.netlists[:1])
            if not first:
                raise NetlistError("no module in %s" % options.netlists[0])
            top = next(iter(first))
        if top not in modules:
            raise NetlistError("no module %s" % top)
        design = flatten(modules, top)
        chains, flop_count, problems = trace(design, modules[top], options.max_length)
    except (NetlistError, OSError) as error:
        print("scan_chains: FAIL %s" % error)
        return 1

    for index, length, parity, end in chains:
        print("scan_chains: chain %d length %d %s" % (index, length, "inverting" if parity else "non-inverting"))
    print("scan_chains: %s, %d chains, %d scan flops, %d in chains" % (
        top, len(chains), flop_count, sum(chain[1] for chain in chains)))
    for problem in problems:
        print("scan_chains: %s" % problem)
    if problems:
        print("scan_chains: FAIL")
        return 1

    options.chains.write_text("".join("%d %d %d\n" % chain[:3] for chain in chains))
    write_wrapper(options.wrapper, modules[top], chains)
    return 0


if __name__ == "__main__":
    sys.exit(main())
