import argparse
import json
import re
import sys
import tomllib

# the line buffer takes 34.3% of the lane's core against 23.5% for the
# 512-word one, so the window is moved up by 10.8 points to leave the
# standard cells the same share of the core
LANE_UTILIZATION = (61.0, 71.0)
TOP_UTILIZATION = (45.0, 55.0)
MACRO_CLEARANCE_UM = 5.0
LANE_PORT_BITS = 396
KEEPOUT_UM = 350.0
KEEPOUT_TOLERANCE_UM = 2.5
SCAN_MASTERS = ("sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2", "sg13g2_sdfrbp_1", "sg13g2_sdfrbp_2")
FLOP_MASTERS = SCAN_MASTERS + ("sg13g2_dfrbpq_1", "sg13g2_dfrbpq_2", "sg13g2_dfrbp_1", "sg13g2_dfrbp_2")
LANE_PIN_SIDES = {
    "req_": {"east", "south"},
    "rsp_": {"east", "south"},
    "evt_": {"east", "south"},
    "lbl_": {"east", "south"},
    "row_": {"east", "south"},
    "mask_": {"south"},
    "cfg_": {"south"},
    "scan_": {"south"},
}
BANK_ORIENT = {"north": "R0", "south": "MX", "east": "R270", "west": "R90"}
LANES = 3
LINE_BUFFER = "RM_IHPSG13_1P_1024x32_c2_bm_bist"
LANE_PLACES = {0: ("north-west", "R0"), 1: ("north-east", "MY"), 2: ("south-east", "R180")}
FREE_QUARTER = "south-west"
PAD_SIDES = {
    "west": ("cam_",),
    "east": ("desc_",),
    "north": ("clk_core", "rst_n", "scan_en", "test_mode", "spi_", "status", "irq"),
    "south": ("mon_",),
}
METAL_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CHAINS = 8
CHAIN_BALANCE = 0.10
FIRST_STAGE = re.compile(r"sync[^/]*/meta|_reset/stage\W*0\W")
BUFFERS = ("sg13g2_buf_", "sg13g2_dlygate")


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box(block, rect):
    return [microns(block, rect.xMin()), microns(block, rect.yMin()),
            microns(block, rect.xMax()), microns(block, rect.yMax())]


def side_of(rect, outline):
    distances = {
        "west": rect[0] - outline[0],
        "south": rect[1] - outline[1],
        "east": outline[2] - rect[2],
        "north": outline[3] - rect[3],
    }
    return min(distances, key=distances.get)


def quadrant(rect, outline):
    x = (rect[0] + rect[2]) / 2
    y = (rect[1] + rect[3]) / 2
    vertical = "north" if y > (outline[1] + outline[3]) / 2 else "south"
    horizontal = "east" if x > (outline[0] + outline[2]) / 2 else "west"
    return f"{vertical}-{horizontal}"


def gap(a, b):
    dx = max(0.0, max(a[0], b[0]) - min(a[2], b[2]))
    dy = max(0.0, max(a[1], b[1]) - min(a[3], b[3]))
    return max(dx, dy)


def pins_facing(block, inst, prefixes=None):
    boxes = []
    for iterm in inst.getITerms():
        mterm = iterm.getMTerm()
        if mterm.getSigType() != "SIGNAL":
            continue
        if prefixes and not mterm.getName().startswith(prefixes):
            continue
        boxes.append(box(block, iterm.getBBox()))
    outline = box(block, inst.getBBox())
    if not boxes:
        return None
    pins = [min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes)]
    return side_of(pins, outline)


def cell_area(block, skip=()):
    area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() in skip or not master.getType().startswith(("CORE", "BLOCK")):
            continue
        area += microns(block, master.getWidth()) * microns(block, master.getHeight())
    return area


def core_area(block):
    core = box(block, block.getCoreArea())
    return (core[2] - core[0]) * (core[3] - core[1])


def utilization(block):
    return 100.0 * cell_area(block) / core_area(block)


def next_scan_input(net):
    queue = [net]
    visited = set()
    while queue:
        current = queue.pop(0)
        if current.getName() in visited:
            continue
        visited.add(current.getName())
        for iterm in current.getITerms():
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            if pin == "SCD" or (pin == "scan_in" and inst.getMaster().isBlock()):
                return inst
            if inst.getMaster().getName().startswith(BUFFERS) and iterm.isInputSignal():
                output = inst.getFirstOutput()
                if output is not None and output.getNet() is not None:
                    queue.append(output.getNet())
    return None


def reaches(net, target):
    queue = [net]
    visited = set()
    while queue:
        current = queue.pop(0)
        if current.getName() in visited:
            continue
        visited.add(current.getName())
        if current.getName() == target.getName():
            return True
        for iterm in current.getITerms():
            inst = iterm.getInst()
            if inst.getMaster().getName().startswith(BUFFERS) and iterm.isInputSignal():
                output = inst.getFirstOutput()
                if output is not None and output.getNet() is not None:
                    queue.append(output.getNet())
    return False


def scan_chain(block):
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName() in FLOP_MASTERS]
    scan_out = block.findBTerm("scan_out").getNet()
    chain = []
    seen = set()
    net = block.findBTerm("scan_in").getNet()
    inst = next_scan_input(net)
    while inst is not None and inst.getName() not in seen:
        seen.add(inst.getName())
        chain.append(inst.getName())
        net = inst.findITerm("Q").getNet()
        inst = next_scan_input(net) if net is not None else None
    return {
        "flops": len(flops),
        "scan_flops": sum(inst.getMaster().getName() in SCAN_MASTERS for inst in flops),
        "length": len(chain),
        "reaches_scan_out": net is not None and scan_out is not None and reaches(net, scan_out),
        "last": chain[-1] if chain else "",
    }


# nets that feed the desc_data selector, up to two gates behind the pad
def selector_inputs(block, index):
    nets = {}
    frontier = [(block.findInst(f"pad_desc_data_{index}").findITerm("c2p").getNet(), 0)]
    while frontier:
        net, depth = frontier.pop()
        driver = net.getFirstOutput() if net is not None else None
        if driver is None:
            continue
        inst = driver.getInst()
        master = inst.getMaster()
        if master.isBlock() or master.getName() in FLOP_MASTERS:
            continue
        buffer = master.getName().startswith(BUFFERS)
        for iterm in inst.getITerms():
            if iterm.isInputSignal() and iterm.getNet() is not None:
                nets[iterm.getNet().getName()] = iterm.getNet()
                if buffer or depth == 0:
                    frontier.append((iterm.getNet(), depth if buffer else depth + 1))
    return list(nets.values())


def top_chains(block):
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName() in FLOP_MASTERS]
    chains = []
    owners = {}
    repeated = 0
    for index in range(CHAINS):
        net = block.findInst(f"pad_cam_data_{index}").findITerm("p2c").getNet()
        names = []
        lanes = []
        last = ""
        visited = set()
        inst = next_scan_input(net) if net is not None else None
        while inst is not None and inst.getName() not in visited:
            visited.add(inst.getName())
            last = inst.getName()
            if inst.getMaster().isBlock():
                lanes.append(inst.getName())
                net = inst.findITerm("scan_out").getNet()
            else:
                names.append(inst.getName())
                repeated += inst.getName() in owners
                owners[inst.getName()] = index
                net = inst.findITerm("Q").getNet()
            inst = next_scan_input(net) if net is not None else None
        chains.append({
            "flops": len(names),
            "lanes": lanes,
            "last": last,
            "reaches_desc_data": net is not None and any(reaches(net, end) for end in selector_inputs(block, index)),
        })
    scan = {
        "flops": len(flops),
        "scan_flops": sum(inst.getMaster().getName() in SCAN_MASTERS for inst in flops),
        "on_chains": len(owners),
        "repeated": repeated,
    }
    return chains, scan


def supply_layers(master):
    layers = set()
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            for mpin in mterm.getMPins():
                for shape in mpin.getGeometry():
                    layers.add(shape.getTechLayer().getName())
    return sorted(layers)


def lane_facts(database):
    block = database.getChip().getBlock()
    die = box(block, block.getDieArea())
    pins = {}
    supply = set()
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                if bterm.getSigType() in ("POWER", "GROUND"):
                    supply.add(shape.getTechLayer().getName())
                else:
                    pins[bterm.getName()] = [side_of(box(block, shape), die), shape.getTechLayer().getName()]
    macros = []
    cells = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            macros.append(inst)
        else:
            cells.append(box(block, inst.getBBox()))
    facts = {"die": die, "utilization_pct": utilization(block), "cell_area_um2": cell_area(block), "pins": pins,
             "supply_layers": sorted(supply), "macros": [], "scan": scan_chain(block)}
    for inst in macros:
        outline = box(block, inst.getBBox())
        facts["macros"].append({
            "name": inst.getName(),
            "master": inst.getMaster().getName(),
            "orient": inst.getOrient(),
            "quadrant": quadrant(outline, die),
            "pins_face": pins_facing(block, inst),
            "clearance_um": min((gap(outline, cell) for cell in cells), default=1e9),
        })
    return facts


def top_facts(database):
    block = database.getChip().getBlock()
    die = box(block, block.getDieArea())
    core = box(block, block.getCoreArea())
    facts = {"core": core, "utilization_pct": utilization(block), "core_area_um2": core_area(block),
             "area_without_lanes_um2": cell_area(block, skip=("lw_lane",)), "banks": [], "lanes": [], "pads": {},
             "blockages": [], "obstructions": [], "monitor": None, "lane_supply_layers": []}
    for inst in block.getInsts():
        name = inst.getName()
        master = inst.getMaster()
        outline = box(block, inst.getBBox())
        if master.getName().startswith("RM_IHPSG13_1P_512x64"):
            centre = [(core[0] + core[2]) / 2, (core[1] + core[3]) / 2]
            if outline[2] - outline[0] > outline[3] - outline[1]:
                side = "north" if outline[1] > centre[1] else "south"
            else:
                side = "east" if outline[0] > centre[0] else "west"
            facts["banks"].append({"name": name, "orient": inst.getOrient(), "side": side,
                                   "pins_face": pins_facing(block, inst)})
        elif master.getName() == "lw_lane":
            facts["lanes"].append({"name": name, "orient": inst.getOrient(), "quadrant": quadrant(outline, core)})
            facts["lane_supply_layers"] = supply_layers(master)
        elif master.getName() == "lw_monitor":
            facts["monitor"] = outline
        elif name.startswith("pad_"):
            facts["pads"][name[4:]] = side_of(outline, die)
    for blockage in block.getBlockages():
        if not blockage.isSoft():
            facts["blockages"].append(box(block, blockage.getBBox()))
    for obstruction in block.getObstructions():
        shape = obstruction.getBBox()
        facts["obstructions"].append([shape.getTechLayer().getName()] + box(block, shape))
    facts["chains"], facts["scan"] = top_chains(block)
    return facts


def check_lane(facts, limits):
    failures = []
    low, high = LANE_UTILIZATION
    if not low <= facts["utilization_pct"] <= high:
        failures.append(f"lane utilization {facts['utilization_pct']:.1f}% is outside {low:.0f} to {high:.0f}%")

    if len(facts["pins"]) != LANE_PORT_BITS:
        failures.append(f"lane has {len(facts['pins'])} signal pins, not {LANE_PORT_BITS}")
    for port, (side, layer) in sorted(facts["pins"].items()):
        for prefix, sides in LANE_PIN_SIDES.items():
            if port.startswith(prefix) and side not in sides:
                failures.append(f"lane pin {port} is on the {side} edge")
        if side == "north":
            failures.append(f"lane pin {port} is on the line buffer's edge")
        if METAL_ORDER.index(layer) > METAL_ORDER.index(limits["routing"]["top_layer"]):
            failures.append(f"lane pin {port} is on {layer}")
    if facts["supply_layers"] != [limits["routing"]["top_supply_layer"]]:
        failures.append(f"lane supply pins are on {', '.join(facts['supply_layers']) or 'no layer'}")

    if len(facts["macros"]) != 1:
        failures.append(f"lane has {len(facts['macros'])} macros in place of its line buffer")
    for macro in facts["macros"]:
        if macro["master"] != LINE_BUFFER:
            failures.append(f"line buffer {macro['name']} is {macro['master']}, not {LINE_BUFFER}")
        if macro["orient"] != "R0" or macro["quadrant"] != "north-west" or macro["pins_face"] != "south":
            failures.append(f"line buffer {macro['name']} is {macro['orient']} in the {macro['quadrant']} "
                            f"with pins facing {macro['pins_face']}")
        if macro["clearance_um"] < MACRO_CLEARANCE_UM:
            failures.append(f"a cell is {macro['clearance_um']:.2f} um from the line buffer")

    scan = facts["scan"]
    if scan["scan_flops"] != scan["flops"]:
        failures.append(f"{scan['flops'] - scan['scan_flops']} flip-flops are not scan flip-flops")
    if scan["length"] != scan["flops"] or not scan["reaches_scan_out"]:
        failures.append(f"the scan chain holds {scan['length']} of {scan['flops']} flip-flops"
                        + ("" if scan["reaches_scan_out"] else " and does not reach scan_out"))
    if "sync" in scan["last"] and "/meta" in scan["last"]:
        failures.append(f"the scan chain ends on the synchronizer stage {scan['last']}")
    return failures


def check_chains(facts, lane_flops):
    failures = []
    scan = facts["scan"]
    if scan["scan_flops"] != scan["flops"]:
        failures.append(f"{scan['flops'] - scan['scan_flops']} top flip-flops are not scan flip-flops")
    if scan["on_chains"] != scan["flops"] or scan["repeated"]:
        failures.append(f"the scan chains hold {scan['on_chains']} of {scan['flops']} top flip-flops"
                        + (f", {scan['repeated']} of them more than once" if scan["repeated"] else ""))

    chains = facts["chains"]
    if len(chains) != CHAINS:
        failures.append(f"top has {len(chains)} scan chains, not {CHAINS}")
    for index, chain in enumerate(chains):
        lanes = [int(re.search(r"lane\D*(\d+)$", name).group(1)) for name in chain["lanes"]]
        expected = [index] if index < LANES else []
        if lanes != expected:
            held = ", ".join(chain["lanes"]) or "no lane"
            failures.append(f"scan chain {index} holds {held}" + (f", not lane {index}" if expected else ""))
        if not chain["reaches_desc_data"]:
            failures.append(f"scan chain {index} from cam_data[{index}] does not reach desc_data[{index}]")
        if FIRST_STAGE.search(chain["last"]):
            failures.append(f"scan chain {index} ends on the synchronizer stage {chain['last']}")

    if lane_flops is None:
        failures.append("scan chain balance needs the placed lane database")
    elif chains:
        lengths = [chain["flops"] + len(chain["lanes"]) * lane_flops for chain in chains]
        print("scan chain lengths " + " ".join(str(length) for length in lengths))
        if max(lengths) > (1 + CHAIN_BALANCE) * min(lengths):
            failures.append(f"scan chains of {min(lengths)} to {max(lengths)} flip-flops differ by more than "
                            f"{100 * CHAIN_BALANCE:.0f}%")
    return failures


def check_top(facts, lane_limits, lane_area):
    failures = []
    # the specification counts standard cells and macros flat, so each lane
    # adds its own cells and line buffer rather than its outline
    if lane_area is None:
        failures.append("top utilization needs the placed lane database")
    else:
        area = facts["area_without_lanes_um2"] + len(facts["lanes"]) * lane_area
        flat = 100.0 * area / facts["core_area_um2"]
        print(f"top utilization {flat:.1f}% flat, {facts['utilization_pct']:.1f}% with lane outlines")
        low, high = TOP_UTILIZATION
        if not low <= flat <= high:
            failures.append(f"top utilization {flat:.1f}% is outside {low:.0f} to {high:.0f}%")

    if len(facts["banks"]) != 8:
        failures.append(f"top has {len(facts['banks'])} bank macros")
    for bank in facts["banks"]:
        expected = BANK_ORIENT[bank["side"]]
        if bank["orient"] != expected:
            failures.append(f"bank macro {bank['name']} on the {bank['side']} edge is {bank['orient']}, not {expected}")
        opposite = {"north": "south", "south": "north", "east": "west", "west": "east"}[bank["side"]]
        if bank["pins_face"] != opposite:
            failures.append(f"bank macro {bank['name']} has its pins facing {bank['pins_face']}")

    if len(facts["lanes"]) != LANES:
        failures.append(f"top has {len(facts['lanes'])} lanes, not {LANES}")
    for lane in facts["lanes"]:
        number = re.search(r"lane\D*(\d+)$", lane["name"])
        index = int(number.group(1)) if number else None
        if index not in LANE_PLACES:
            failures.append(f"lane {lane['name']} has no place in the floorplan")
            continue
        place, orient = LANE_PLACES[index]
        if lane["quadrant"] != place or lane["orient"] != orient:
            failures.append(f"lane {lane['name']} is {lane['orient']} in the {lane['quadrant']}, "
                            f"not {orient} in the {place}")
    crowded = [lane["name"] for lane in facts["lanes"] if lane["quadrant"] == FREE_QUARTER]
    if crowded:
        failures.append(f"the {FREE_QUARTER} quarter, kept for the camera capture and the hub, holds "
                        f"{', '.join(crowded)}")
    if facts["lane_supply_layers"] != [lane_limits["routing"]["top_supply_layer"]]:
        failures.append(f"the lane view's supply pins are on {', '.join(facts['lane_supply_layers']) or 'no layer'}")

    for port, side in sorted(facts["pads"].items()):
        for expected, prefixes in PAD_SIDES.items():
            if port.startswith(prefixes) and side != expected:
                failures.append(f"pad_{port} is on the {side} side")

    core = facts["core"]
    keepout = [core[0], core[1], core[0] + KEEPOUT_UM, core[1] + KEEPOUT_UM]
    slack = KEEPOUT_TOLERANCE_UM
    if not any(b[0] <= keepout[0] + slack and b[1] <= keepout[1] + slack
               and b[2] >= keepout[2] - slack and b[3] >= keepout[3] - slack for b in facts["blockages"]):
        failures.append("no hard placement blockage covers the monitor keep-out")
    for layer in METAL_ORDER[:5]:
        if not any(o[0] == layer and o[1] <= keepout[0] + slack and o[2] <= keepout[1] + slack
                   and o[3] >= keepout[2] - slack and o[4] >= keepout[3] - slack for o in facts["obstructions"]):
            failures.append(f"no {layer} routing blockage covers the monitor keep-out")
    monitor = facts["monitor"]
    if monitor is None or gap(monitor, keepout) > 0 or monitor[2] > keepout[2] + slack or monitor[3] > keepout[3] + slack:
        failures.append("the monitor is not inside its keep-out")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane", help="placed lane database")
    parser.add_argument("--top", help="top database, placed and with its scan chains")
    parser.add_argument("--facts", help="facts written by --dump, in place of the databases")
    parser.add_argument("--dump", help="write the facts read from the databases to this file")
    arguments = parser.parse_args()

    with open("signoff/lw_lane.limits.toml", "rb") as handle:
        lane_limits = tomllib.load(handle)
    if arguments.facts:
        with open(arguments.facts) as handle:
            facts = json.load(handle)
    else:
        import odb
        facts = {}
        for level, path, reader in (("lane", arguments.lane, lane_facts), ("top", arguments.top, top_facts)):
            if path:
                database = odb.dbDatabase.create()
                odb.read_db(database, path)
                facts[level] = reader(database)
    if not facts:
        parser.error("give --lane, --top or --facts")
    if arguments.dump:
        with open(arguments.dump, "w") as handle:
            json.dump(facts, handle, indent=1, sort_keys=True)

    failures = []
    if "lane" in facts:
        failures += check_lane(facts["lane"], lane_limits)
    if "top" in facts:
        lane_area = facts["lane"].get("cell_area_um2") if "lane" in facts else None
        lane_flops = facts["lane"]["scan"]["flops"] if "lane" in facts else None
        failures += check_top(facts["top"], lane_limits, lane_area)
        failures += check_chains(facts["top"], lane_flops)
    for failure in failures:
        print(f"fail: {failure}")
    print(f"check_floorplan: {len(failures)} failures in {', '.join(sorted(facts))}")
    sys.exit(1 if failures else 0)


main()
