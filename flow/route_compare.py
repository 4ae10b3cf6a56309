"""Nets whose routing differs between two DEF files of one block.

usage: route_compare.py BEFORE.def AFTER.def REPORT
"""
import re
import sys


def routing(path):
    nets = {}
    name = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            match = re.match(r"\s*- (\S+)", line)
            if match:
                name = match.group(1)
                nets[name] = []
                wiring = False
            if name is None:
                continue
            # the status word aside, since the ECO route marks kept clock wires FIXED
            text = re.sub(r"\b(FIXED|ROUTED|COVER)\b", "WIRE", line.strip())
            if re.search(r"\+ WIRE|^NEW ", text):
                wiring = True
            elif text.startswith("+"):
                wiring = False
            if wiring:
                nets[name].append(text.rstrip(";").strip())
    if not inside:
        sys.exit(f"route_compare: {path} has no NETS section")
    return nets


before = routing(sys.argv[1])
after = routing(sys.argv[2])
released = sorted(name for name in after if after[name] and not before.get(name))
kept = [name for name in after if before.get(name)]
rerouted = sorted(name for name in kept if after[name] != before[name])
lost = sorted(name for name in before if before[name] and not after.get(name))

with open(sys.argv[3], "w") as report:
    report.write(f"nets in the routed layout          {len(after)}\n")
    report.write(f"routed again, without wires before {len(released)}\n")
    report.write(f"kept wires, unchanged              {len(kept) - len(rerouted)}\n")
    report.write(f"kept wires, rerouted               {len(rerouted)}\n")
    report.write(f"wires lost                         {len(lost)}\n")
    for name in rerouted:
        report.write(f"rerouted {name}\n")
    for name in lost:
        report.write(f"lost {name}\n")
print(f"eco: {len(released)} nets routed again, {len(rerouted)} of {len(kept)} kept nets rerouted, {len(lost)} wires lost")
if lost:
    sys.exit(f"route_compare: {len(lost)} nets lost their wires, such as {lost[0]}")
