import re
import sys
from collections import defaultdict

BUFFERS = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")
STATEMENT = re.compile(r"^\s*(\S+)\s+(\S+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def read_netlist(path):
    with open(path) as netlist:
        text = netlist.read()
    body = text[text.index(";") + 1:text.rindex("endmodule")]

    cells = {}
    loads = defaultdict(list)
    aliases = defaultdict(list)
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in ("input", "output", "wire", "inout"):
            continue
        if statement.startswith("assign"):
            left, right = statement[len("assign"):].split("=", 1)
            aliases[net_name(right)].append(net_name(left))
            continue
        match = STATEMENT.match(statement)
        if not match:
            sys.exit(f"chains: cannot read statement: {statement[:120]}")
        cell, name, connections = match.groups()
        pins = {pin: net_name(net) for pin, net in PIN.findall(connections + ",")}
        cells[net_name(name)] = (cell, pins)
        for pin, net in pins.items():
            loads[net].append((net_name(name), pin))
    return cells, loads, aliases


# nets that carry one signal through buffers and assignments
def spread(net, cells, loads, aliases):
    found = [net]
    index = 0
    while index < len(found):
        current = found[index]
        index += 1
        following = list(aliases.get(current, []))
        for name, pin in loads.get(current, []):
            cell, pins = cells[name]
            if pin == "A" and BUFFERS.match(cell) and "X" in pins:
                following.append(pins["X"])
        for item in following:
            if item not in found:
                found.append(item)
    return found


def trace(chain, cells, loads, aliases):
    net = f"scan_in[{chain}]"
    target = f"scan_out[{chain}]"
    order = []
    seen = set()
    while True:
        nets = spread(net, cells, loads, aliases)
        scan_pins = [name for item in nets for name, pin in loads.get(item, [])
                     if pin == "SCD"]
        outputs = [item for item in nets if item.startswith("scan_out[")]
        if len(scan_pins) > 1:
            raise ValueError(f"{net} drives {len(scan_pins)} scan inputs")
        if scan_pins:
            flop = scan_pins[0]
            if flop in seen:
                raise ValueError(f"loop at {flop}")
            seen.add(flop)
            order.append(flop)
            net = cells[flop][1].get("Q")
            if net is None:
                raise ValueError(f"{flop} has no Q net")
            continue
        if outputs != [target]:
            raise ValueError(f"{net} reaches {outputs or 'no scan output'} instead of {target}")
        return order


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: chains.py NETLIST CHAINS")
    cells, loads, aliases = read_netlist(sys.argv[1])
    # spare flops have their scan input on their cluster's tie net and belong to no chain
    spares = {name for name, (cell, pins) in cells.items()
              if "SCD" in pins and re.fullmatch(r"spare_\S+_tie_lo", pins["SCD"])}
    scan_flops = {name for name, (cell, pins) in cells.items() if "SCD" in pins} - spares
    print(f"{len(spares)} spare flops on their tie nets")

    failed = False
    chained = set()
    for chain in range(int(sys.argv[2])):
        try:
            order = trace(chain, cells, loads, aliases)
        except ValueError as error:
            print(f"chain {chain} broken: {error}")
            failed = True
            continue
        chained.update(order)
        print(f"chain {chain} {len(order)}")

    left = sorted(scan_flops - chained)
    if left and not failed:
        print(f"{len(left)} scan flops are on no chain, for example {left[0]}")
        failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
