"""Inputs for the scan shift simulations of the lane's and the chip's final netlists.

length  prints the number of scan flip-flops in a netlist
cells   copies the kit's cell models with a delay on every flip-flop's Q
cut     copies a netlist with one scan flip-flop's SCD tied low
chains  traces the chip's scan chains from pad to pad and writes their lengths
"""

import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^=]+?)\s*=\s*(\\\S+\s|[^;]+?)\s*;", re.M)
SCAN_FLOP = re.compile(r"^\s*(sg13g2_sdfrbpq?_\d+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
SCAN_FLOPS = re.compile(r"sg13g2_sdfrbpq?_\d+$")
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
    if args.order:
        name = middle_flop(args.order, args.chain)
        named = [match for match in flops if plain(match.group(2)) == name]
        if len(named) != 1:
            sys.exit(f"scan_shift: {name} of chain {args.chain} is not a scan flip-flop of {args.netlist}")
        flop = named[0]
    pins, count = re.subn(r"\.SCD\([^()]*\)", ".SCD(1'b0)", flop.group(3))
    if count != 1:
        sys.exit(f"scan_shift: {flop.group(2)} has {count} SCD pins")
    with open(args.output, "w") as output:
        output.write(text[:flop.start(3)] + pins + text[flop.end(3):])
    print(f"scan_shift: SCD of {flop.group(2)} tied low")


def middle_flop(path, chain):
    with open(path) as listing:
        names = [fields[3] for fields in (line.split() for line in listing)
                 if int(fields[0]) == chain and fields[2] == "1"]
    if not names:
        sys.exit(f"scan_shift: chain {chain} has no top flip-flops in {path}")
    return names[len(names) // 2]


# chain tracing
TRANSPARENT = re.compile(r"sg13g2_(buf|dlygate)\w*$")
SEQUENTIAL = re.compile(r"sg13g2_(sdf|df|dl[hl]|slgcp)\w*$")
OUTPUT_PINS = ("X", "Y")
END_DEPTH = 4


class ChainError(Exception):
    pass


def plain(name):
    return name.lstrip("\\")


class Netlist:
    def __init__(self, path, module):
        with open(path) as netlist:
            text = netlist.read()
        start = re.search(rf"^module\s+{module}\b", text, re.M)
        if not start:
            sys.exit(f"scan_shift: no module {module} in {path}")
        end = text.find("\nendmodule", start.end())
        body = text[start.end():end]
        self.path = path
        self.cells = {}
        self.sinks = defaultdict(list)
        self.aliases = defaultdict(list)
        for match in INSTANCE.finditer(body):
            kind, name = match.group(1), match.group(2).strip()
            if kind in ("module", "assign"):
                continue
            pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
            self.cells[name] = (kind, pins)
            for pin, net in pins.items():
                self.sinks[net].append((name, pin))
        for target, source in ASSIGN.findall(body):
            self.aliases[source.strip()].append(target.strip())

    def kind(self, name):
        return self.cells[name][0]

    def net(self, name, pin):
        return self.cells[name][1].get(pin)

    # sinks of a net behind buffers, hold delays and assigns, and the nets on the way
    def fanout(self, net):
        found = []
        nets = [net]
        seen = set()
        while nets:
            current = nets.pop()
            if current in seen:
                continue
            seen.add(current)
            nets.extend(self.aliases.get(current, []))
            for name, pin in self.sinks.get(current, []):
                if TRANSPARENT.match(self.kind(name)) and pin == "A":
                    nets.append(self.net(name, "X"))
                else:
                    found.append((name, pin))
        return found, seen

    # whether a net reaches another through a few gates, as a chain end does
    # through the test_mode selector of its output pad
    def reaches(self, net, target, depth=END_DEPTH):
        nets = {net}
        for _ in range(depth + 1):
            following = set()
            for current in nets:
                found, seen = self.fanout(current)
                if target in seen:
                    return True
                for name, pin in found:
                    if self.kind(name) == "lw_lane" or SEQUENTIAL.match(self.kind(name)):
                        continue
                    for output in OUTPUT_PINS:
                        following.add(self.net(name, output))
            following.discard(None)
            nets = following - nets
        return False

    def scan_flops(self):
        return [name for name, (kind, pins) in self.cells.items() if SCAN_FLOPS.match(kind)]

    # follow SCD from a start net to the end net, a lane counting as its own chain
    def trace(self, start, end, lane_length=None):
        net = start
        order = []
        seen = set()
        while True:
            steps = [(name, pin) for name, pin in self.fanout(net)[0]
                     if pin == "SCD" and SCAN_FLOPS.match(self.kind(name))
                     or pin == "scan_in" and self.kind(name) == "lw_lane"]
            if len(steps) > 1:
                names = ", ".join(name for name, _ in steps)
                raise ChainError(f"{net} drives the scan inputs of {names}")
            if not steps:
                if self.reaches(net, end):
                    return order
                last = plain(order[-1][0]) if order else plain(start)
                length = sum(count for _, count in order)
                raise ChainError(f"the chain stops at {last}, {length} flip-flops from net {plain(start)}, "
                                 f"without reaching net {plain(end)}")
            name, pin = steps[0]
            if name in seen:
                raise ChainError(f"the chain from {start} loops at {name}")
            seen.add(name)
            if pin == "scan_in":
                if lane_length is None:
                    raise ChainError(f"{name} is a lane inside a lane")
                order.append((name, lane_length))
                net = self.net(name, "scan_out")
            else:
                order.append((name, 1))
                net = self.net(name, "Q")
            if not net:
                raise ChainError(f"{name} has no output net")


def pad_net(netlist, pad, pin):
    if pad not in netlist.cells:
        raise ChainError(f"no pad {pad} in {netlist.path}")
    net = netlist.net(pad, pin)
    if not net:
        raise ChainError(f"{pad} has no {pin} net")
    return net


def chains(args):
    try:
        lane = Netlist(args.lane, "lw_lane")
        lane_length = len(lane.trace("scan_in", "scan_out"))
        lane_total = len(lane.scan_flops())
        print(f"lane: {lane_length} flip-flops from scan_in to scan_out, "
              f"{lane_total} scan flip-flops in {args.lane}")
        if lane_length != lane_total:
            raise ChainError(f"{lane_total - lane_length} lane scan flip-flops are off the chain")

        chip = Netlist(args.netlist, "ludwigite")
        placed = [name for name, (kind, _) in chip.cells.items() if kind == "lw_lane"]
        if len(placed) != args.lanes:
            raise ChainError(f"{args.netlist} has {len(placed)} lanes, not {args.lanes}")
        lengths = []
        orders = []
        chained = 0
        for chain in range(args.chains):
            start = pad_net(chip, f"pad_cam_data_{chain}", "p2c")
            end = pad_net(chip, f"pad_desc_data_{chain}", "c2p")
            try:
                order = chip.trace(start, end, lane_length)
            except ChainError as error:
                raise ChainError(f"chain {chain} from cam_data[{chain}] to desc_data[{chain}]: {error}")
            lanes = [plain(name) for name, _ in order if chip.kind(name) == "lw_lane"]
            expected = [f"u_core/u_lane{chain}"] if chain < args.lanes else []
            if lanes != expected:
                raise ChainError(f"chain {chain} passes through lanes {lanes or 'none'}, not {expected or 'none'}")
            top = len(order) - len(lanes)
            chained += top
            lengths.append(sum(count for _, count in order))
            orders.append(order)
            through = f" and {lanes[0]}" if lanes else ""
            print(f"chain {chain}: {lengths[-1]} flip-flops, {top} of the top{through}, "
                  f"from cam_data[{chain}] to desc_data[{chain}]")

        top_total = len(chip.scan_flops())
        print(f"top: {chained} of {top_total} scan flip-flops on the chains")
        if chained != top_total:
            raise ChainError(f"{top_total - chained} top scan flip-flops are off the chains")
        balance = max(lengths) / min(lengths)
        print(f"balance: longest {max(lengths)}, shortest {min(lengths)}, ratio {balance:.3f}, "
              f"limit {1 + args.balance:.2f}")
        if balance > 1 + args.balance:
            raise ChainError(f"the chains are out of balance, ratio {balance:.3f}")
    except ChainError as error:
        sys.exit(f"scan_shift: {error}")

    # positions count from cam_data, a lane taking its whole length
    if args.order:
        with open(args.order, "w") as listing:
            for chain, order in enumerate(orders):
                position = 0
                for name, count in order:
                    listing.write(f"{chain} {position} {count} {plain(name)}\n")
                    position += count
    with open(args.output, "w") as output:
        output.write(",".join(str(length) for length in lengths) + "\n")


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
    command.add_argument("--order", help="chain order from chains, to cut the middle of one chain")
    command.add_argument("--chain", type=int, default=0)
    command.set_defaults(run=cut)
    command = commands.add_parser("chains")
    command.add_argument("netlist")
    command.add_argument("lane")
    command.add_argument("output")
    command.add_argument("--chains", type=int, default=8)
    command.add_argument("--lanes", type=int, default=3)
    command.add_argument("--balance", type=float, default=0.10)
    command.add_argument("--order", help="file for each chain's top flip-flops in shift order")
    command.set_defaults(run=chains)
    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
