"""Write the pad list in bonding order from the chip database."""

import sys

import odb

SUPPLIES = {
    "sg13g2_IOPadVdd": ("VDD", "core supply"),
    "sg13g2_IOPadVss": ("VSS", "core ground"),
    "sg13g2_IOPadIOVdd": ("IOVDD", "I/O supply"),
    "sg13g2_IOPadIOVss": ("IOVSS", "I/O ground"),
}
KINDS = {
    "sg13g2_IOPadIn": "input",
    "sg13g2_IOPadOut16mA": "output, 16 mA",
}
SIDE_NAMES = {"W": "west", "S": "south", "E": "east", "N": "north"}


def side_of(box, die):
    distances = {
        "W": box.xMin() - die.xMin(),
        "E": die.xMax() - box.xMax(),
        "S": box.yMin() - die.yMin(),
        "N": die.yMax() - box.yMax(),
    }
    return min(distances, key=distances.get)


def port_of(inst):
    pad = inst.findITerm("pad")
    net = pad.getNet() if pad else None
    if net is None:
        return None
    names = sorted(bterm.getName() for bterm in net.getBTerms())
    return names[0] if names else None


def read_pads(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    pads = []
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master in SUPPLIES:
            signal, kind = SUPPLIES[master]
        elif master in KINDS:
            signal, kind = port_of(inst), KINDS[master]
        else:
            continue
        if signal is None:
            sys.exit(f"pad {inst.getName()} has no port")
        box = inst.getBBox()
        pads.append({
            "name": inst.getName(),
            "cell": master,
            "signal": signal,
            "kind": kind,
            "side": side_of(box, die),
            "orient": inst.getOrient(),
            "x": (box.xMin() + box.xMax()) / 2 / scale,
            "y": (box.yMin() + box.yMax()) / 2 / scale,
        })
    die_size = (die.dx() / scale, die.dy() / scale)
    return pads, die_size


def bonding_order(pads):
    # counter-clockwise from the north end of the west side
    keys = {
        "W": lambda pad: -pad["y"],
        "S": lambda pad: pad["x"],
        "E": lambda pad: pad["y"],
        "N": lambda pad: -pad["x"],
    }
    ordered = []
    for side in "WSEN":
        ordered += sorted((pad for pad in pads if pad["side"] == side), key=keys[side])
    return ordered


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: openroad -python -exit scripts/pad_list.py FLOORPLAN.odb OUTPUT.rst")
    pads, (die_x, die_y) = read_pads(sys.argv[1])
    if len(pads) != 60:
        sys.exit(f"found {len(pads)} pads, expected 60")
    ordered = bonding_order(pads)

    rows = []
    for number, pad in enumerate(ordered, start=1):
        rows.append((
            number,
            SIDE_NAMES[pad["side"]],
            pad["signal"],
            pad["kind"],
            pad["name"],
            pad["cell"],
            pad["orient"],
            f"{pad['x']:.1f}",
            f"{pad['y']:.1f}",
        ))
    header = ("Pin", "Side", "Signal", "Type", "Instance", "Cell", "Orient.", "X (um)", "Y (um)")

    counts = {side: sum(1 for pad in pads if pad["side"] == side) for side in SIDE_NAMES}
    if len(set(counts.values())) != 1:
        sys.exit(f"pads per side differ: {counts}")
    supplies = sum(1 for pad in pads if pad["cell"] in SUPPLIES)

    lines = [
        "Pad list",
        "========",
        "",
        "This list is generated from the routed chip database by ``scripts/pad_list.py``",
        "and is not edited by hand.",
        "",
        f"The die is {die_x:,.0f} x {die_y:,.0f} um. It has {len(pads)} pads, {supplies} of them supply pads,",
        f"with {counts['W']} on each side. Pins are numbered in bonding order,",
        "counter-clockwise from the north end of the west side. X and Y give the",
        "centre of the pad cell from the die's lower-left corner. Each pad cell has",
        "a 70 x 70 um bond pad on its outer edge.",
        "",
    ]
    lines += table(header, rows)
    with open(sys.argv[2], "w") as handle:
        handle.write("\n".join(lines) + "\n")


main()
