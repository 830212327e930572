"""Print each lane-to-bank path's length and slack from a chip database."""

import os
import re
import sys

import odb
from openroad import Design, Tech

OUT = "build/ludwigite"
LANE_VIEWS = os.environ.get("LANE_VIEWS", "build/lw_lane")
KIT = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
LIBERTY = [
    f"{KIT}/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib",
    f"{KIT}/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib",
    f"{KIT}/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib",
    f"{LANE_VIEWS}/lw_lane_slow_1p08V_125C.lib",
    "views/lw_monitor_slow_1p08V_125C.lib",
]
RCX = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "librelane", "openrcx",
                   "IHP_rcx_patterns.rules")
SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"


def default_db():
    for stage in ("7_final", "6_route", "6_grt", "5_cts", "4_place"):
        path = f"{OUT}/{stage}.odb"
        if os.path.exists(path):
            return path
    sys.exit("lane_bank_paths: no chip database under " + OUT)


def pin_points(iterm):
    box = iterm.getBBox()
    return [((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)]


def pin_edge_ends(inst):
    # The macro's signal pins all lie on one edge, so their bounding box is
    # that edge, and its two ends are the corners along it.
    xs, ys = [], []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        for x, y in pin_points(iterm):
            xs.append(x)
            ys.append(y)
    if max(xs) - min(xs) >= max(ys) - min(ys):
        y = sum(ys) // len(ys)
        return [(min(xs), y), (max(xs), y)]
    x = sum(xs) // len(xs)
    return [(x, min(ys)), (x, max(ys))]


def wire_length(net):
    wire = net.getWire()
    return wire.getLength() if wire else 0


def main():
    path = sys.argv[1] if len(sys.argv) > 1 else default_db()
    tech = Tech()
    for lib in LIBERTY:
        tech.readLiberty(lib)
    design = Design(tech)
    design.readDb(path)
    block = design.getBlock()
    routed = any(net.getWire() for net in block.getNets() if net.getSigType() == "SIGNAL")

    design.evalTclString("set ::clock_tree_built 1")
    design.evalTclString("read_sdc constraints/ludwigite_func.sdc")
    if routed:
        # cut resistances in ohms, as sign-off extracts
        for layer, ohms in (("Cont", 22.0), ("Via1", 20.0), ("Via2", 20.0), ("Via3", 20.0), ("Via4", 20.0),
                            ("TopVia1", 4.0), ("TopVia2", 2.2)):
            design.getTech().getDB().getTech().findLayer(layer).setResistance(ohms)
        design.evalTclString("define_process_corner -ext_model_index 0 nominal")
        design.evalTclString(f"extract_parasitics -ext_model_file {RCX}")
    else:
        design.evalTclString("set_wire_rc -signal -resistance 2.07e-3 -capacitance 1.73e-4")
        design.evalTclString("set_wire_rc -clock -resistance 2.49e-3 -capacitance 1.45e-4")
        design.evalTclString("estimate_parasitics -placement")

    banks = {}
    lanes = []
    for inst in block.getInsts():
        name = inst.getName()
        if inst.getMaster().getName() == SRAM and name.startswith("u_core/u_bank"):
            banks.setdefault(int(name[len("u_core/u_bank")]), []).extend(pin_edge_ends(inst))
        match = re.fullmatch(r"u_core/u_lane(\d+)", name)
        if match and inst.getMaster().getName() == "lw_lane":
            lanes.append(int(match.group(1)))
    lanes.sort()
    if not lanes or not banks:
        sys.exit(f"lane_bank_paths: {len(lanes)} lanes and {len(banks)} banks in {path}")

    def slack(from_pins, to_pins):
        design.evalTclString(
            f"set paths [find_timing_paths -path_delay max -from [get_pins {{{from_pins}}}] "
            f"-to [get_pins {{{to_pins}}}]]")
        value = design.evalTclString(
            "if {[llength $paths]} {format %.3f [get_property [lindex $paths 0] slack]} else {return -}")
        return value

    # A request runs from the lane's req_ pins to the far end of the bank's
    # pin edge, and a response from there back to its rsp_ pins. Slack is the
    # slow corner's, on extracted parasitics once the database is routed.
    print(f"database {path}, {'extracted' if routed else 'placement estimate'}, slow corner, "
          f"{len(lanes)} lanes and {len(banks)} banks")
    print(f"{'lane':>4} {'bank':>4} {'req um':>8} {'rsp um':>8} {'req slack':>10} {'rsp slack':>10}")
    for lane in lanes:
        inst = block.findInst(f"u_core/u_lane{lane}")
        req = [p for it in inst.getITerms() if it.getMTerm().getName().startswith("req_")
               for p in pin_points(it)]
        rsp = [p for it in inst.getITerms() if it.getMTerm().getName().startswith("rsp_")
               for p in pin_points(it)]
        for bank in sorted(banks):
            ends = banks[bank]

            def farthest(points):
                return max(abs(x - ex) + abs(y - ey) for x, y in points for ex, ey in ends)

            request = slack(f"u_core/u_lane{lane}/req_*", f"u_core/u_bank{bank}/*/*")
            response = slack(f"u_core/u_bank{bank}/*/*",
                             f"u_core/u_lane{lane}/rsp_*")
            print(f"{lane:>4} {bank:>4} {block.dbuToMicrons(farthest(req)):>8.0f} "
                  f"{block.dbuToMicrons(farthest(rsp)):>8.0f} {request:>10} {response:>10}")

    if routed:
        print("longest routed nets at the lanes' pins")
        for lane in lanes:
            inst = block.findInst(f"u_core/u_lane{lane}")
            for prefix in ("req_", "rsp_"):
                nets = [it.getNet() for it in inst.getITerms()
                        if it.getMTerm().getName().startswith(prefix) and it.getNet()]
                longest = max(nets, key=wire_length)
                print(f"lane {lane} {prefix:5} {longest.getName()} "
                      f"{block.dbuToMicrons(wire_length(longest)):.0f} um")


main()
