"""Port timing of the mxu_top model against the flat top."""

import re
import sys


def read_slacks(path):
    """Direction, setup slack and hold slack of each port, in ps."""
    ports = {}
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            if len(fields) != 4:
                sys.exit(f"compare: FAIL: unparsed line in {path}: {line.strip()}")
            name, direction, setup, hold = fields
            ports[name] = (direction, None if setup == "-" else float(setup), None if hold == "-" else float(hold))
    if not ports:
        sys.exit(f"compare: FAIL: {path} lists no port")
    return ports


def group_name(port):
    return re.sub(r"\[\d+\]$", "", port)


corner, model_file, flat_file = sys.argv[1:4]
model = read_slacks(model_file)
flat = read_slacks(flat_file)
if model.keys() != flat.keys():
    missing = sorted(model.keys() ^ flat.keys())
    sys.exit(f"compare: FAIL: {len(missing)} ports are on one side only: {', '.join(missing[:5])}")

# Collect the worst slack and the largest difference of each group
groups = {}
one_sided = []
largest = {0: None, 1: None}
for port in sorted(model):
    direction = model[port][0]
    group = groups.setdefault(group_name(port), {"direction": direction, "ports": 0, "sides": {}})
    group["ports"] += 1
    for check in (0, 1):
        model_slack = model[port][check + 1]
        flat_slack = flat[port][check + 1]
        if (model_slack is None) != (flat_slack is None):
            one_sided.append(f"{port} {('setup', 'hold')[check]}")
            continue
        if model_slack is None:
            continue
        difference = model_slack - flat_slack
        side = group["sides"].setdefault(check, {"model": model_slack, "flat": flat_slack, "difference": difference})
        side["model"] = min(side["model"], model_slack)
        side["flat"] = min(side["flat"], flat_slack)
        if abs(difference) > abs(side["difference"]):
            side["difference"] = difference
        if largest[check] is None or abs(difference) > abs(largest[check][0]):
            largest[check] = (difference, port, model_slack, flat_slack)

# Print one row for each group
print(f"Port slack of the {corner.upper()} model against the flat top, in ps "
      "(difference: model minus flat, the largest of the group)")
print(f"{'group':16} {'dir':6} {'ports':>5}  {'setup model':>11} {'flat':>8} {'diff':>7}  "
      f"{'hold model':>10} {'flat':>8} {'diff':>7}")
for name, group in groups.items():
    cells = []
    for check in (0, 1):
        side = group["sides"].get(check)
        cells.append(f"{side['model']:11.1f} {side['flat']:8.1f} {side['difference']:7.1f}" if side
                     else f"{'-':>11} {'-':>8} {'-':>7}")
    print(f"{name:16} {group['direction']:6} {group['ports']:5d}  {cells[0]}  {cells[1]}")
for check in (0, 1):
    if largest[check] is not None:
        difference, port, model_slack, flat_slack = largest[check]
        print(f"largest {('setup', 'hold')[check]} difference at {corner.upper()}: {difference:.1f} ps "
              f"at {port} (model {model_slack:.1f}, flat {flat_slack:.1f})")
if one_sided:
    sys.exit(f"compare: FAIL: {len(one_sided)} checks are timed on one side only: {', '.join(one_sided[:5])}")
