"""Every SRAM clock pin of a routed DEF on its own port gate.

Each pin must be the only load of a net that the GCLK output of its port
gate drives, the gate being the one in the SRAM's own wrapper.

usage: python3 flow/checks/sram_clocks.py ROUTED.def
"""

import re
import sys

# clock pins of each SRAM and the wrapper's gate instance on each
PORT_GATES = {
    "fakeregfile_128x64": {"rclk": "u_read_gate.u_icg", "wclk": "u_write_gate.u_icg"},
    "fakeram_256x128": {"clk": "u_gate.u_icg"},
}
GATE_CELL = re.compile(r"ICG\w*_ASAP7_75t_[A-Z]+$")


def statements(text, section):
    body = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.M | re.S)
    if not body:
        return None
    found = []
    for statement in body.group(1).split(";"):
        named = re.match(r"\s*-\s+(\S+)\s*(.*)", statement, re.S)
        if named:
            found.append((named.group(1).replace("\\", ""), named.group(2)))
    return found


def main(path):
    key = "sram-clocks/inputs"
    try:
        with open(path) as def_file:
            text = def_file.read()
    except OSError as error:
        print(f"MISS {key}: {error}")
        print("sram clocks: 1 misses")
        return 1
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    components = statements(text, "COMPONENTS")
    nets = statements(text, "NETS")
    if not design or components is None or nets is None:
        print(f"MISS {key}: {path} lacks its DESIGN, COMPONENTS or NETS")
        print("sram clocks: 1 misses")
        return 1
    key = f"sram-clocks/{design.group(1)}"

    masters = {name: rest.split()[0] for name, rest in components}
    srams = sorted(name for name, master in masters.items() if master in PORT_GATES)
    if not srams:
        print(f"MISS {key}: no SRAM in {path}")
        print("sram clocks: 1 misses")
        return 1

    # connections of each net, which come before its first option
    net_of = {}
    pins_of = {}
    for net, rest in nets:
        pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest.split("+")[0])]
        pins_of[net] = pins
        for pin in pins:
            net_of.setdefault(pin, []).append(net)

    misses = 0
    clock_pins = 0
    for sram in srams:
        wrapper = sram.rsplit(".", 1)[0]
        for pin, gate_name in PORT_GATES[masters[sram]].items():
            clock_pins += 1
            gate = f"{wrapper}.{gate_name}"
            where = f"{sram}/{pin}"
            if len(net_of.get((sram, pin), [])) != 1:
                print(f"MISS {key}: {where} is on {len(net_of.get((sram, pin), []))} nets, not one")
                misses += 1
                continue
            net = net_of[(sram, pin)][0]
            others = [item for item in pins_of[net] if item != (sram, pin)]
            if others != [(gate, "GCLK")]:
                named = ", ".join(f"{inst}/{name}" for inst, name in others[:3]) or "nothing"
                more = f" and {len(others) - 3} more" if len(others) > 3 else ""
                print(f"MISS {key}: {where} is on {net} with {named}{more}, not alone on its port gate {gate}/GCLK")
                misses += 1
            elif not GATE_CELL.match(masters.get(gate, "")):
                print(f"MISS {key}: {where} is driven by {gate}, a {masters.get(gate)}, not a clock gate")
                misses += 1

    print(f"sram clocks: {design.group(1)}, {len(srams)} SRAMs, {clock_pins} clock pins read from {path}")
    print(f"sram clocks: {misses} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:2]))
