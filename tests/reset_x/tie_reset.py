import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan"))
import chains

OUTPUT_PINS = ("X", "Y", "Q", "Q_N", "GCLK")


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: tie_reset.py NETLIST OUTPUT PORT")
    source, output, port = sys.argv[1:]
    cells, loads, aliases = chains.read_netlist(source)

    drivers = {}
    for name, (cell, pins) in cells.items():
        for pin in OUTPUT_PINS:
            if pin in pins:
                drivers[pins[pin]] = name
    sources = {left: right for right, lefts in aliases.items() for left in lefts}

    # back from the port through buffers to the register that drives it
    net = port
    while True:
        net = sources.get(net, net)
        name = drivers.get(net)
        if name is None:
            sys.exit(f"tie_reset: no cell drives {net}")
        cell, pins = cells[name]
        if "RESET_B" in pins:
            break
        if not chains.BUFFERS.match(cell):
            sys.exit(f"tie_reset: {port} comes from {cell} {name}, not from a register with a reset")
        net = pins["A"]

    with open(source) as netlist:
        text = netlist.read()
    start = re.search(r"\s\\?" + re.escape(name) + r"\s", text).start()
    end = text.index(";", start)
    statement = re.sub(r"\.RESET_B\([^)]*\)", ".RESET_B(1'b1)", text[start:end])
    with open(output, "w") as netlist:
        netlist.write(text[:start] + statement + text[end:])
    print(f"{port}: {name} has RESET_B on 1'b1")


if __name__ == "__main__":
    main()
