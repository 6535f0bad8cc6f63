#!/usr/bin/env python3
# SAIF activity as a flat table

import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: scripts/check_power_saif.py FILE.saif SCOPE OUT.txt")
saif_path, scope, out_path = sys.argv[1:]
scope_names = scope.split("/")

# Follow the instance and net nesting, one opening or closing a line
net_line = re.compile(r"^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ \d+\) \(TX (\d+)\) \(TB \d+\) \(TC (\d+)\)")
stack = []
rows = 0
unknown = 0
with open(saif_path) as saif, open(out_path, "w") as out:
    for line in saif:
        text = line.strip()
        if text.startswith("(INSTANCE "):
            stack.append(text.split()[1])
        elif text == "(NET":
            stack.append(None)
        elif text == ")":
            if stack:
                stack.pop()
        elif stack and stack[-1] is None:
            match = net_line.match(line)
            if not match:
                sys.exit(f"power check: FAIL: unparsed SAIF line: {text}")
            path = [name for name in stack if name is not None]
            if path[:len(scope_names)] != scope_names:
                continue
            name, _, high, unknown_time, toggles = match.groups()
            if int(unknown_time) > 0:
                unknown += 1
            local = ".".join(path[len(scope_names):] + [name.replace("\\", "")])
            out.write(f"{local} {high} {toggles}\n")
            rows += 1
if rows == 0:
    sys.exit(f"power check: FAIL: {saif_path} has no nets under {scope}")
print(f"power check: {rows} signal bits under {scope} in {saif_path}, {unknown} of them unknown for a while")
