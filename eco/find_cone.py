#!/usr/bin/env python3
"""Finds the cone that a functional change alters and a patch for it from spare gates."""

import argparse
import functools
import glob
import gzip
import hashlib
import itertools
import re
import sys

WIDTH = 1024
MASK = (1 << WIDTH) - 1

# Spare gates a patch may use, with the count of spare cells each takes
PATCH_GATES = {
    "inv": (1, lambda a, b: MASK ^ a),
    "nand2": (1, lambda a, b: MASK ^ (a & b)),
    "nor2": (1, lambda a, b: MASK ^ (a | b)),
    "xor2": (1, lambda a, b: a ^ b),
    "and2": (2, lambda a, b: a & b),
    "or2": (2, lambda a, b: a | b),
    "nand2_inverted_b": (2, lambda a, b: MASK ^ (a & (MASK ^ b))),
    "nor2_inverted_b": (2, lambda a, b: MASK ^ (a | (MASK ^ b))),
}


def fail(text):
    print(f"find_cone: {text}")
    sys.exit(1)


def read_functions(lib_dir):
    """Output functions of every combinational cell, from the slow Liberty files."""
    functions = {}
    files = glob.glob(f"{lib_dir}/asap7sc7p5t_*_SS_nldm_*.lib*")
    if not files:
        fail(f"no Liberty files in {lib_dir}")
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell_match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text):
            cell = cell_match.group(1)
            end = text.find("\n  cell (", cell_match.end())
            body = text[cell_match.end(): end if end > 0 else len(text)]
            outputs = {}
            for pin_match in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                chunk = body[pin_match.end(): pin_match.end() + 400]
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", chunk)
                if "direction : output" in chunk and function:
                    outputs[pin_match.group(1)] = function.group(1)
            functions[cell] = outputs
    return functions


@functools.lru_cache(maxsize=None)
def compile_function(text):
    """A Liberty function as a Python expression over integers of WIDTH bits."""
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ").strip()
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    code = compile(expression, text, "eval")
    return names, code


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    module = re.search(r"module\s+(\S+)\s*\((.*?)\);(.*)endmodule", text, re.S)
    if not module:
        fail(f"no module in {path}")
    body = module.group(3)
    ports = {"input": [], "output": []}
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                ports[direction] += [f"{name}[{bit}]" for bit in range(low, high + 1)]
            else:
                ports[direction].append(name)
    instances = []
    for cell, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);", body, re.M | re.S):
        if cell in ("input", "output", "wire", "module", "assign"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", pins):
            net = net.strip()
            if net.startswith("{"):
                bits = [clean(bit) for bit in net.strip("{} ").split(",")]
                for position, bit in enumerate(reversed(bits)):
                    connections[f"{pin}[{position}]"] = bit
            elif net:
                connections[pin] = clean(net)
        instances.append((cell, clean(name), connections))
    for target, source in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", body, re.M):
        instances.append(("ASSIGN", f"assign {target}", {"A": clean(source), "Y": clean(target)}))
    return ports, instances


def wire_levels(def_path):
    """Highest metal that each net's wires reach in a routed DEF (a via counts as its upper metal)"""
    with open(def_path) as handle:
        text = handle.read()
    start = text.find("\nNETS ")
    end = text.find("END NETS", start)
    if start < 0 or end < 0:
        fail(f"no NETS section in {def_path}")
    levels = {}
    for entry in re.split(r"\n\s*- ", text[start:end])[1:]:
        name = clean(entry.split()[0])
        metals = [int(level) for level in re.findall(r"\bM(\d)\b", entry)]
        metals += [int(upper) for upper in re.findall(r"\bVIA\d(\d)\b", entry)]
        levels[name] = max(metals, default=0)
    return levels


def random_value(key):
    digest = hashlib.shake_256(key.encode()).digest(WIDTH // 8)
    return int.from_bytes(digest, "little")


class Design:
    """A netlist evaluated on random values of every register, input and macro output"""

    def __init__(self, path, functions, held):
        self.ports, self.instances = read_netlist(path)
        self.functions = functions
        self.driver = {}
        self.loads = {}
        self.registers = {}
        for index, (cell, name, pins) in enumerate(self.instances):
            for pin, net in pins.items():
                if self.is_output(cell, pin):
                    self.driver[net] = (index, pin)
                else:
                    self.loads.setdefault(net, []).append((index, pin))
            if self.is_register(cell):
                self.registers[name] = index
        self.values = {}
        for port in self.ports["input"]:
            base = port.split("[")[0]
            self.values[port] = 0 if base in held else random_value("port " + port)
        self.values["1'b0"] = 0
        self.values["1'b1"] = MASK

    @staticmethod
    def is_register(cell):
        return cell.startswith(("DFF", "SDF"))

    def is_output(self, cell, pin):
        if cell == "ASSIGN":
            return pin == "Y"
        if self.is_register(cell):
            return pin in ("Q", "QN")
        if cell.startswith("ICG"):
            return pin == "GCLK"
        if cell.startswith("fake"):
            return pin.split("[")[0].endswith("_out")
        return pin in self.functions.get(cell, {})

    def evaluate(self, index, pin, pins, read):
        """Output of one cell, with its inputs taken through read()"""
        cell, name, _ = self.instances[index]
        if self.is_register(cell):
            state = random_value("register " + name)
            return state if pin == "Q" else MASK ^ state
        if cell.startswith("fake"):
            return random_value(f"macro {name}/{pin}")
        if cell.startswith("ICG") or cell.startswith("TIELO"):
            return 0
        if cell.startswith("TIEHI"):
            return MASK
        if cell == "ASSIGN":
            return read(pins["A"])
        names, code = compile_function(self.functions[cell][pin])
        return eval(code, {}, {n: read(pins[n]) for n in names}) & MASK

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current not in self.driver:
                fail(f"net {current} has no driver")
            index, pin = self.driver[current]
            cell, _, pins = self.instances[index]
            if not (self.is_register(cell) or cell.startswith(("fake", "ICG", "TIE"))):
                inputs = [pins[n] for n in self.input_names(cell, pin) if pins[n] not in self.values]
                if inputs:
                    stack.extend(inputs)
                    continue
            self.values[current] = self.evaluate(index, pin, pins, lambda n: self.values[n])
            stack.pop()
        return self.values[net]

    def input_names(self, cell, pin):
        if cell == "ASSIGN":
            return ["A"]
        return compile_function(self.functions[cell][pin])[0]

    def next_states(self):
        result = {}
        for name, index in self.registers.items():
            cell, _, pins = self.instances[index]
            if "D" not in pins:
                continue
            result[name] = self.value(pins["D"])
        for port in self.ports["output"]:
            result["port " + port] = self.value(port)
        return result

    def fanin_nets(self, net, depth):
        """Nets of the cone behind a net, to a given depth of gates"""
        found = [net]
        frontier = [net]
        for _ in range(depth):
            following = []
            for current in frontier:
                if current not in self.driver:
                    continue
                index, _ = self.driver[current]
                cell, _, pins = self.instances[index]
                if self.is_register(cell) or cell.startswith(("fake", "ICG", "TIE")):
                    continue
                for pin, source in pins.items():
                    if not self.is_output(cell, pin) and source not in found:
                        found.append(source)
                        following.append(source)
            frontier = following
        return found

    def fanout_ends(self, net):
        """Gates after a net, in order, and the register inputs and ports that they reach"""
        order = []
        ends = set()
        seen = set()
        frontier = [net]
        while frontier:
            current = frontier.pop()
            if current in self.ports["output"]:
                ends.add("port " + current)
            for index, pin in self.loads.get(current, []):
                cell, name, pins = self.instances[index]
                if self.is_register(cell):
                    if pin == "D":
                        ends.add(name)
                    continue
                if cell.startswith(("fake", "ICG")) or index in seen:
                    continue
                seen.add(index)
                order.append(index)
                frontier += [out for p, out in pins.items() if self.is_output(cell, p)]
        return order, ends


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="synthesized netlist of the frozen RTL")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--routed", required=True, help="routed netlist of the frozen RTL")
    parser.add_argument("--libs", required=True, help="folder of the kit's Liberty files")
    parser.add_argument("--hold", default="scan_en,test_mode", help="inputs held at 0")
    parser.add_argument("--routed-def", required=True, help="routed DEF of the frozen RTL")
    parser.add_argument("--top-metal", type=int, required=True,
                        help="highest metal the patch may route on; nets with wires above it are not touched")
    parser.add_argument("--inserted", default="scan_out", help="outputs that the layout flow added or rewired")
    parser.add_argument("--out", required=True, help="Tcl file of the patch")
    arguments = parser.parse_args()

    functions = read_functions(arguments.libs)
    levels = wire_levels(arguments.routed_def)
    held = set(arguments.hold.split(","))
    base = Design(arguments.base, functions, held)
    patched = Design(arguments.patched, functions, held)
    routed = Design(arguments.routed, functions, held)

    base_states = base.next_states()
    patched_states = patched.next_states()
    routed_states = routed.next_states()
    if set(base_states) != set(patched_states):
        fail("the two syntheses differ in their registers or ports: "
             + " ".join(sorted(set(base_states) ^ set(patched_states))[:10]))
    changed = sorted(key for key in base_states if base_states[key] != patched_states[key])
    print(f"find_cone: {len(base_states)} registers and outputs compared, {len(changed)} differ: {' '.join(changed)}")
    inserted = {"port " + name for name in routed.ports["output"] if name.split("[")[0] in arguments.inserted.split(",")}
    mismatched = [key for key in base_states
                  if key in routed_states and key not in inserted and routed_states[key] != base_states[key]]
    missing = [key for key in base_states if key not in routed_states]
    if mismatched or missing:
        fail(f"the routed netlist differs from its synthesis at {len(mismatched)} ends and lacks {len(missing)}: "
             + " ".join((mismatched + missing)[:10]))
    print(f"find_cone: the routed netlist matches its synthesis at all {len(base_states) - len(inserted)} ends "
          f"but the {len(inserted)} outputs that scan rewired")
    if not changed:
        fail("nothing differs")

    lines = ["# Patch found by eco/find_cone.py: spare gates {role kind inputs output} and pins moved {inst pin net}"]
    gates = []
    moves = []
    for key in changed:
        if key.startswith("port "):
            fail(f"{key} changes, and only register inputs are patched")
        target = patched_states[key]
        index = routed.registers[key]
        d_net = routed.instances[index][2]["D"]
        # Input pins of the gates within three levels of the register's input
        pins = []
        frontier = [(d_net, 0)]
        while frontier:
            net, depth = frontier.pop(0)
            if net not in routed.driver or depth >= 3:
                continue
            gate_index, _ = routed.driver[net]
            cell, name, gate_pins = routed.instances[gate_index]
            if routed.is_register(cell) or cell.startswith(("fake", "ICG", "TIE")):
                continue
            for pin, source in gate_pins.items():
                if not routed.is_output(cell, pin):
                    pins.append((depth, gate_index, pin, source))
                    frontier.append((source, depth + 1))
        best = None
        for depth, gate_index, pin, old_net in pins:
            cell, name, gate_pins = routed.instances[gate_index]
            output_net = gate_pins[[p for p in gate_pins if routed.is_output(cell, p)][0]]
            order, ends = routed.fanout_ends(output_net)
            ends.add(key)
            # Nets near the pin that a patch may read, but none after it
            after = {routed.instances[i][2][p] for i in [gate_index] + order
                     for p in routed.instances[i][2] if routed.is_output(routed.instances[i][0], p)}
            sources = [net for net in routed.fanin_nets(old_net, 3) if net != old_net]
            sources += [net for net in routed.fanin_nets(output_net, 2) if net not in sources and net != old_net]
            # A net that the patch touches is routed again below the held
            # layers, so none with wires above them may be read or moved.
            if levels.get(old_net, 0) > arguments.top_metal:
                continue
            sources = [net for net in sources if net not in after and not net.startswith("1'b")
                       and levels.get(net, 0) <= arguments.top_metal]
            values = {net: routed.value(net) for net in sources}
            candidates = [(0, "net", (net,)) for net in sources]
            for kind, (cost, _) in PATCH_GATES.items():
                if kind == "inv":
                    candidates += [(cost, kind, (net,)) for net in sources]
                elif kind.endswith("_inverted_b"):
                    candidates += [(cost, kind, pair) for pair in itertools.permutations(sources, 2)]
                else:
                    candidates += [(cost, kind, pair) for pair in itertools.combinations(sources, 2)]
            candidates.sort(key=lambda item: item[0])
            for cost, kind, inputs in candidates:
                if best is not None and (cost, depth) > best[0][:2]:
                    break
                if kind == "net":
                    value = values[inputs[0]]
                else:
                    value = PATCH_GATES[kind][1](values[inputs[0]], values[inputs[-1]])
                if value == routed.value(old_net):
                    continue
                # Evaluate the gates after the pin with its new value, in
                # passes until nothing changes, since the order is not sorted
                overrides = {}
                for _ in range(len(order) + 2):
                    stable = True
                    for step_index in [gate_index] + order:
                        step_cell, _, step_pins = routed.instances[step_index]
                        for out_pin in [p for p in step_pins if routed.is_output(step_cell, p)]:
                            def read(net, step_index=step_index):
                                if step_index == gate_index and net == old_net and gate_pins.get(pin) == net:
                                    return value
                                return overrides[net] if net in overrides else routed.value(net)
                            if step_index == gate_index:
                                trial_pins = dict(step_pins)
                                trial_pins[pin] = "__trial__"
                                overrides["__trial__"] = value
                                result = routed.evaluate(step_index, out_pin, trial_pins,
                                                         lambda n: overrides[n] if n in overrides else routed.value(n))
                            else:
                                result = routed.evaluate(step_index, out_pin, step_pins, read)
                            if overrides.get(step_pins[out_pin]) != result:
                                overrides[step_pins[out_pin]] = result
                                stable = False
                    if stable:
                        break
                good = True
                for end in ends:
                    if end.startswith("port "):
                        new = overrides.get(end[5:], routed.value(end[5:]))
                    else:
                        end_pins = routed.instances[routed.registers[end]][2]
                        new = overrides.get(end_pins["D"], routed.value(end_pins["D"]))
                    wanted = target if end == key else routed_states[end]
                    if new != wanted:
                        good = False
                        break
                if good:
                    # Of equal patches, the one that changes the moved pin's
                    # value least replaces the old term most closely.
                    change = bin(value ^ routed.value(old_net)).count("1")
                    if best is None or (cost, depth, change) < best[0]:
                        best = ((cost, depth, change), name, pin, old_net, kind, inputs)
                    break
        if best is None:
            fail(f"no patch of at most two spare gates found for {key}")
        (cost, depth, change), name, pin, old_net, kind, inputs = best
        print(f"find_cone: {key} differs; {name}/{pin} moves from {old_net} to {kind}({', '.join(inputs)}), "
              f"{cost} spare cells, {depth} gates before the register, the pin's value changes in {change} of {WIDTH} samples")
        new_net = f"padding_{len(moves)}"
        if kind == "net":
            moves.append((name, pin, inputs[0]))
            continue
        if kind.endswith("_inverted_b"):
            inner = f"{new_net}_n"
            gates.append(("inv", (inputs[1],), inner))
            gates.append((kind.split("_")[0], (inputs[0], inner), new_net))
        elif kind in ("and2", "or2"):
            inner = f"{new_net}_n"
            gates.append(("nand2" if kind == "and2" else "nor2", inputs, inner))
            gates.append(("inv", (inner,), new_net))
        else:
            gates.append((kind, inputs, new_net))
        moves.append((name, pin, new_net))
    lines.append("set patch_gates {")
    for kind, inputs, output in gates:
        lines.append(f"    {{{kind} {{{' '.join(inputs)}}} {output}}}")
    lines.append("}")
    lines.append("set patch_moves {")
    for name, pin, net in moves:
        lines.append(f"    {{{{{name}}} {pin} {net}}}")
    lines.append("}")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"find_cone: {len(gates)} spare gates and {len(moves)} moved pins in {arguments.out}")


if __name__ == "__main__":
    main()
