import re
import sys

import chains


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: break_chain.py NETLIST OUTPUT CHAIN PIN VALUE")
    source, output, chain, pin, value = sys.argv[1:]
    cells, loads, aliases = chains.read_netlist(source)
    order = chains.trace(int(chain), cells, loads, aliases)
    flop = order[len(order) // 2]

    with open(source) as netlist:
        text = netlist.read()
    start = re.search(r"\s\\?" + re.escape(flop) + r"\s", text).start()
    end = text.index(";", start)
    statement, count = re.subn(r"\." + pin + r"\([^)]*\)", f".{pin}({value})", text[start:end])
    if count != 1:
        sys.exit(f"break_chain: {flop} has no pin {pin}")
    with open(output, "w") as netlist:
        netlist.write(text[:start] + statement + text[end:])
    print(f"chain {chain}: {flop} ({len(order) // 2 + 1} of {len(order)}) has {pin} on {value}")


if __name__ == "__main__":
    main()
