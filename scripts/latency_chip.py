"""Copies a chip netlist with the D input of one flip-flop tied low or left open."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("flop", help="instance name without the suffix that synthesis appends after $")
    parser.add_argument("value", choices=["low", "open"])
    args = parser.parse_args()

    with open(args.netlist) as netlist:
        text = netlist.read()

    name = re.escape("\\" + args.flop) + r"(?:\$\S*)?"
    flops = list(re.finditer(r"^\s*sg13g2_\w+\s+(" + name + r")\s+\((.*?)\);", text, re.M | re.S))
    if len(flops) != 1:
        sys.exit(f"latency_chip: {len(flops)} instances named {args.flop} in {args.netlist}")
    flop = flops[0]

    value = "1'b0" if args.value == "low" else ""
    pins, count = re.subn(r"\.D\([^()]*\)", f".D({value})", flop.group(2))
    if count != 1:
        sys.exit(f"latency_chip: {flop.group(1)} has {count} D pins")

    with open(args.output, "w") as output:
        output.write(text[:flop.start(2)] + pins + text[flop.end(2):])
    print(f"latency_chip: D of {flop.group(1)} {'tied low' if value else 'left open'}")


if __name__ == "__main__":
    main()
