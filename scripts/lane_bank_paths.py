"""Print each lane-to-bank path's length and slack from a routed chip database."""

import argparse
import os
import re
import sys
import tempfile

import odb
from openroad import Design, Tech

OUT = "build/ludwigite"
LANE_VIEWS = os.environ.get("LANE_VIEWS", "build/lw_lane")
KIT = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
CORNER = "slow_1p08V_125C"
LIBERTY = [
    f"{KIT}/sg13g2_stdcell/lib/sg13g2_stdcell_{CORNER}.lib",
    f"{KIT}/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_{CORNER}.lib",
    f"{KIT}/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib",
    f"{LANE_VIEWS}/lw_lane_{CORNER}.lib",
    f"views/lw_monitor_{CORNER}.lib",
]
SDC = "constraints/ludwigite_func.sdc"
RCX = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "librelane", "openrcx",
                   "IHP_rcx_patterns.rules")
SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"


def fail(*messages):
    # openroad -python can crash in its teardown after a failed extraction and
    # lose the buffered output, so a failure flushes it and leaves at once.
    for message in messages:
        print(f"lane_bank_paths: {message}")
    sys.stdout.flush()
    os._exit(1)


def default_db():
    for stage in ("7_final", "6_final", "6_route"):
        path = f"{OUT}/{stage}.odb"
        if os.path.exists(path):
            return path
    fail(f"error: no routed chip database under {OUT}")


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


def tcl(design, command):
    # evalTclString returns a failed command's message as its result, so each
    # command runs under catch and a failure stops the report.
    design.evalTclString(f"set status [catch {{{command}}} result]")
    result = design.evalTclString("set result")
    if design.evalTclString("set status") != "0":
        fail(f"error: {command}: {result}")
    return result


def unannotated_drivers(design):
    report = tcl(design, "sta::with_output_to_variable report {report_parasitic_annotation -report_unannotated}; "
                         "set report")
    return {line.strip() for line in report.splitlines() if line.startswith(" ")}


def worst_path(design, options):
    tcl(design, f"set paths [find_timing_paths {options}]")
    if tcl(design, "llength $paths") == "0":
        return None
    tcl(design, "set path [lindex $paths 0]")
    return {
        "slack": float(tcl(design, "get_property $path slack")),
        "check": tcl(design, "$path check_role"),
        "start": tcl(design, "get_full_name [get_property $path startpoint]"),
        "end": tcl(design, "get_full_name [get_property $path endpoint]"),
    }


def path_pins(design):
    return tcl(design, "join [lmap point [get_property $path points] "
                       "{get_full_name [get_property $point pin]}] \\n").splitlines()


def path_nets(design, block):
    names = tcl(design, "join [lmap point [get_property $path points] "
                        "{[sta::sta_to_db_net [get_nets -of_objects [get_property $point pin]]] getName}] \\n")
    return [block.findNet(name) for name in dict.fromkeys(names.splitlines())]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database", nargs="?",
                        help="routed chip database (default: latest routed stage in build/ludwigite)")
    parser.add_argument("--output", help="also write the report to this file, only when every check passes")
    args = parser.parse_args()
    path = args.database or default_db()

    tech = Tech()
    for lib in LIBERTY:
        tech.readLiberty(lib)
    design = Design(tech)
    design.readDb(path)
    block = design.getBlock()
    if not any(net.getWire() for net in block.getNets() if net.getSigType() == "SIGNAL"):
        fail(f"error: no routed signal nets in {path}, and the routed lengths need the detailed route")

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
        fail(f"error: {len(lanes)} lanes and {len(banks)} banks in {path}")

    # Extraction drops the router's patches from the wires in memory, so the
    # routed lengths are read before it.
    lengths = {net.getName(): wire_length(net) for net in block.getNets()}

    # parasitics
    # The extraction reaches the timer only through a SPEF, which is scaled to
    # the slow corner as the flow scales it.
    tcl(design, "set ::clock_tree_built 1")
    tcl(design, f"read_sdc {SDC}")
    # cut resistances in ohms, as sign-off extracts
    for layer, ohms in (("Cont", 22.0), ("Via1", 20.0), ("Via2", 20.0), ("Via3", 20.0), ("Via4", 20.0),
                        ("TopVia1", 4.0), ("TopVia2", 2.2)):
        design.getTech().getDB().getTech().findLayer(layer).setResistance(ohms)
    tcl(design, "define_process_corner -ext_model_index 0 nominal")
    tcl(design, f"extract_parasitics -ext_model_file {RCX}")
    tcl(design, "source flow/spef.tcl")
    scale = tcl(design, "dict get $spef_scale slow")
    with tempfile.TemporaryDirectory() as folder:
        tcl(design, f"write_spef {folder}/nominal.spef")
        tcl(design, f"scaled_spef {folder}/nominal.spef {folder}/slow.spef {scale}")
        tcl(design, f"read_spef {folder}/slow.spef")
    unannotated = unannotated_drivers(design)

    lines = []
    errors = []

    def report(line):
        print(line)
        lines.append(line)

    def measure(lane, bank, direction, options):
        found = worst_path(design, f"-path_delay max {options}")
        if found is None:
            errors.append(f"lane {lane} bank {bank}: no {direction} path")
            return "no path", "no path"
        for pin in unannotated.intersection(path_pins(design)):
            errors.append(f"lane {lane} bank {bank}: {direction} path driver {pin} has no parasitics")
        length = 0
        for net in path_nets(design, block):
            if not lengths[net.getName()]:
                errors.append(f"lane {lane} bank {bank}: {direction} net {net.getName()} is not routed")
            length += lengths[net.getName()]
        return f"{block.dbuToMicrons(length):.0f}", f"{found['slack']:.3f}"

    # A request runs from the lane's req_ pins to the far end of the bank's
    # pin edge, and a response from there back to its rsp_ pins. The routed
    # length adds up every net of the worst path, from the lane pin to the
    # bank register or back.
    report(f"database {path}, {len(lanes)} lanes and {len(banks)} banks")
    report(f"func mode ({SDC}), slow corner ({CORNER} libraries), propagated clocks")
    report(f"parasitics extracted by OpenRCX from the routes with IHP_rcx_patterns.rules and sign-off's cut "
           f"resistances, capacitance scaled by {scale} for the slow corner (flow/spef.tcl)")
    report("distance is Manhattan to the far end of the bank's pin edge, and routed length is the sum of the "
           "whole routed wire of every net on the worst path")
    report("")
    report(f"{'lane':>4} {'bank':>4} {'req dist':>9} {'rsp dist':>9} {'req route':>10} {'rsp route':>10} "
           f"{'req slack':>10} {'rsp slack':>10}")
    report(f"{'':>4} {'':>4} {'um':>9} {'um':>9} {'um':>10} {'um':>10} {'ns':>10} {'ns':>10}")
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

            request_route, request_slack = measure(
                lane, bank, "request",
                f"-from [get_pins {{u_core/u_lane{lane}/req_*}}] -to [get_pins {{u_core/u_bank{bank}/*/*}}]")
            response_route, response_slack = measure(
                lane, bank, "response",
                f"-from [get_pins {{u_core/u_bank{bank}/*/*}}] -to [get_pins {{u_core/u_lane{lane}/rsp_*}}]")
            report(f"{lane:>4} {bank:>4} {block.dbuToMicrons(farthest(req)):>9.0f} "
                   f"{block.dbuToMicrons(farthest(rsp)):>9.0f} {request_route:>10} {response_route:>10} "
                   f"{request_slack:>10} {response_slack:>10}")

    # chip worst paths
    # Hold is repaired at the fast corner, so the slow corner's hold path is
    # given for comparison only.
    report("")
    report("worst paths of the chip, func mode, slow corner")
    for delay, label in (("max", "setup"), ("min", "hold")):
        found = worst_path(design, f"-path_delay {delay} -sort_by_slack -group_path_count 1")
        if found is None:
            errors.append(f"no {label} path in the chip")
            continue
        # a chip port meets its pad cell's pad pin with no wire, so its net has no parasitics
        for pin in unannotated.intersection(path_pins(design)):
            if "/" in pin:
                errors.append(f"worst {label} path driver {pin} has no parasitics")
        report(f"{label:5} slack {found['slack']:.3f} ns ({found['check']} check)")
        report(f"      start {found['start']}")
        report(f"      end   {found['end']}")

    report("")
    report("longest routed nets at the lanes' pins")
    for lane in lanes:
        inst = block.findInst(f"u_core/u_lane{lane}")
        for prefix in ("req_", "rsp_"):
            nets = [it.getNet() for it in inst.getITerms()
                    if it.getMTerm().getName().startswith(prefix) and it.getNet()]
            if not nets:
                errors.append(f"lane {lane}: no nets on its {prefix} pins")
                continue
            longest = max(nets, key=lambda net: lengths[net.getName()])
            report(f"lane {lane} {prefix:5} {longest.getName()} "
                   f"{block.dbuToMicrons(lengths[longest.getName()]):.0f} um")

    if errors:
        fail(*[f"error: {error}" for error in errors], f"{path} rejected with {len(errors)} errors")
    if args.output:
        with open(args.output, "w") as output:
            output.write("\n".join(lines) + "\n")


main()
