#!/usr/bin/env python3
# Zero-delay cell models from Liberty

import gzip
import re
import sys

VT_SUFFIXES = ("R", "L", "SL")


def open_liberty(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_cells(path):
    cells = {}
    stack = []
    cell = None
    pin = None
    group = None
    with open_liberty(path) as liberty:
        for line in liberty:
            text = line.strip()
            opened = re.match(r"^(\w+)\s*\(([^)]*)\)\s*\{", text)
            if opened:
                kind, name = opened.group(1), opened.group(2).strip().strip('"')
                stack.append(kind)
                if kind == "cell" and len(stack) == 2:
                    cell = {"name": name, "pins": [], "functions": {}, "directions": {},
                            "state": None, "gating": False, "roles": {}}
                    cells[name] = cell
                elif cell is not None and kind == "pin" and len(stack) == 3:
                    pin = name
                    cell["pins"].append(name)
                elif cell is not None and kind in ("ff", "latch") and len(stack) == 3:
                    variables = [part.strip() for part in name.split(",")]
                    group = {"kind": kind, "variables": variables}
                    cell["state"] = group
            else:
                attribute = re.match(r'^(\w+)\s*:\s*"?([^";]*)"?\s*;', text)
                if attribute and cell is not None:
                    key, value = attribute.group(1), attribute.group(2).strip()
                    if len(stack) == 2 and key == "clock_gating_integrated_cell":
                        cell["gating"] = True
                    elif len(stack) == 3 and stack[-1] == "pin":
                        if key == "direction":
                            cell["directions"][pin] = value
                        elif key == "function":
                            cell["functions"][pin] = value
                        elif key.startswith("clock_gate_") and key.endswith("_pin") and value == "true":
                            cell["roles"][key] = pin
                    elif len(stack) == 3 and stack[-1] in ("ff", "latch"):
                        group[key] = value
            closes = text.count("}")
            for _ in range(closes):
                if stack:
                    kind = stack.pop()
                    if kind == "cell" and len(stack) == 1:
                        cell = None
                    elif kind == "pin" and len(stack) == 2:
                        pin = None
    return cells


def expression(function):
    # Turn Liberty operators into Verilog ones
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"(?<![\w'])1(?![\w'])", "1'b1", text)
    text = re.sub(r"(?<![\w'])0(?![\w'])", "1'b0", text)
    if re.search(r"[^\w\s~&|^()']", text) or re.search(r"\w\s+[\w(~]", text):
        raise ValueError(f"cannot translate the function {function!r}")
    return text


def model(cell, name):
    inputs = [pin for pin in cell["pins"] if cell["directions"].get(pin) == "input"]
    outputs = [pin for pin in cell["pins"] if cell["directions"].get(pin) == "output"]
    lines = [f"module {name} ("]
    ports = [f"  input  wire {pin}" for pin in inputs] + [f"  output wire {pin}" for pin in outputs]
    lines.append(",\n".join(ports))
    lines.append(");")

    # Clock gate: enable latch open while the clock is low
    if cell["gating"]:
        roles = cell["roles"]
        clock = roles["clock_gate_clock_pin"]
        enable = roles["clock_gate_enable_pin"]
        test = roles.get("clock_gate_test_pin")
        gated = roles["clock_gate_out_pin"]
        opened = f"{enable} | {test}" if test else enable
        lines.append("  reg enable_latch;")
        lines.append(f"  always @(*) if (!{clock}) enable_latch = {opened};")
        lines.append(f"  assign {gated} = {clock} & enable_latch;")
        lines.append("endmodule")
        return "\n".join(lines)

    state = cell["state"]
    if state is not None:
        variables = state["variables"]
        lines.append(f"  reg {variables[0]};")
        if state["kind"] == "ff":
            clock = expression(state["clocked_on"])
            edge = f"negedge {clock[1:]}" if re.fullmatch(r"~\w+", clock) else f"posedge {clock}"
            if not re.fullmatch(r"(posedge|negedge) \w+", edge):
                raise ValueError(f"{name}: cannot model the clock {state['clocked_on']!r}")
            if "clear" in state or "preset" in state:
                lines.append(f"  wire clear = {expression(state.get('clear', '0'))};")
                lines.append(f"  wire preset = {expression(state.get('preset', '0'))};")
                lines.append(f"  always @({edge} or posedge clear or posedge preset)")
                lines.append(f"    if (clear) {variables[0]} <= 1'b0;")
                lines.append(f"    else if (preset) {variables[0]} <= 1'b1;")
                lines.append(f"    else {variables[0]} <= {expression(state['next_state'])};")
            else:
                lines.append(f"  always @({edge}) {variables[0]} <= {expression(state['next_state'])};")
        else:
            enable = expression(state["enable"])
            lines.append(f"  always @(*) if ({enable}) {variables[0]} = {expression(state['data_in'])};")
        if len(variables) > 1 and any(re.search(rf"\b{variables[1]}\b", function) for function in cell["functions"].values()):
            lines.append(f"  wire {variables[1]} = ~{variables[0]};")

    for pin in outputs:
        if pin not in cell["functions"]:
            raise ValueError(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {expression(cell['functions'][pin])};")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    if len(sys.argv) < 3:
        print("usage: scan_cell_models.py OUT.v LIBERTY...")
        return 2
    out_path = sys.argv[1]
    modules = []
    for path in sys.argv[2:]:
        for cell_name, cell in read_cells(path).items():
            if not cell_name.endswith("_ASAP7_75t_R"):
                raise ValueError(f"{path}: cell {cell_name} is not an RVT cell")
            base = cell_name[: -len("R")]
            for vt in VT_SUFFIXES:
                modules.append(model(cell, base + vt))
    with open(out_path, "w") as out:
        out.write("// Zero-delay cell models written from the kit's Liberty views\n\n")
        out.write("\n\n".join(modules) + "\n")
    print(f"scan check: wrote {len(modules)} cell models to {out_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
