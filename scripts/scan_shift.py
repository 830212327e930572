"""Inputs for the scan shift simulation of the lane's final netlist.

length  prints the number of scan flip-flops in a netlist
cells   copies the kit's cell models with a delay on every flip-flop's Q
cut     copies a netlist with one scan flip-flop's SCD tied low
"""

import argparse
import re
import sys

SCAN_FLOP = re.compile(r"^\s*(sg13g2_sdfrbpq?_\d+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
FLOP_OUTPUT = "buf (Q, int_fwire_IQ);"


def scan_flops(text):
    return list(SCAN_FLOP.finditer(text))


def length(args):
    with open(args.netlist) as netlist:
        flops = scan_flops(netlist.read())
    if not flops:
        sys.exit(f"scan_shift: no scan flip-flops in {args.netlist}")
    print(len(flops))


# icarus runs the clock tree's buffers at zero delay, one event after another,
# so a flip-flop late on the tree would read its neighbour's new Q
def cells(args):
    with open(args.models) as models:
        text = models.read()
    count = text.count(FLOP_OUTPUT)
    if count == 0:
        sys.exit(f"scan_shift: no flip-flop output in {args.models}")
    with open(args.output, "w") as output:
        output.write(text.replace(FLOP_OUTPUT, f"buf #({args.delay}) (Q, int_fwire_IQ);"))
    print(f"scan_shift: {count} flip-flop outputs delayed by {args.delay} ns")


def cut(args):
    with open(args.netlist) as netlist:
        text = netlist.read()
    flops = scan_flops(text)
    if not flops:
        sys.exit(f"scan_shift: no scan flip-flops in {args.netlist}")
    flop = flops[len(flops) // 2]
    pins, count = re.subn(r"\.SCD\([^()]*\)", ".SCD(1'b0)", flop.group(3))
    if count != 1:
        sys.exit(f"scan_shift: {flop.group(2)} has {count} SCD pins")
    with open(args.output, "w") as output:
        output.write(text[:flop.start(3)] + pins + text[flop.end(3):])
    print(f"scan_shift: SCD of {flop.group(2)} tied low")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("length")
    command.add_argument("netlist")
    command.set_defaults(run=length)
    command = commands.add_parser("cells")
    command.add_argument("models")
    command.add_argument("output")
    command.add_argument("--delay", type=float, default=1.0)
    command.set_defaults(run=cells)
    command = commands.add_parser("cut")
    command.add_argument("netlist")
    command.add_argument("output")
    command.set_defaults(run=cut)
    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
