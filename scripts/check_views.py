import argparse
import os
import re
import sys


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def read_lef(path):
    text = open(path).read()
    macros = re.findall(r"^MACRO\s+(\S+)", text, flags=re.M)
    signals, supplies = {}, set()
    for name, body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", text, flags=re.M | re.S):
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"USE\s+(\w+)", body)
        use = use.group(1).upper() if use else "SIGNAL"
        if use in ("POWER", "GROUND"):
            supplies.add(name)
        else:
            signals[name] = direction.group(1).lower() if direction else "missing"
    return {"cells": macros, "signals": signals, "supplies": supplies}


def read_liberty(path):
    text = strip_comments(open(path).read())
    library = re.search(r"\blibrary\s*\(\s*\"?([\w.]+)\"?\s*\)", text)
    cells = re.findall(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)
    signals, related = {}, {}
    matches = list(re.finditer(r"\b(?:pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", text))
    for match, after in zip(matches, matches[1:] + [None]):
        body = text[match.end():after.start() if after else len(text)]
        direction = re.search(r"direction\s*:\s*\"?(\w+)", body)
        signals[match.group(1)] = direction.group(1).lower() if direction else "missing"
        related[match.group(1)] = set(re.findall(r"\brelated_pin\s*:\s*\"?([\w\[\]]+)\"?", body))
    supplies = set(re.findall(r"\bpg_pin\s*\(\s*\"?(\w+)\"?\s*\)", text))
    return {"library": library.group(1) if library else None, "cells": cells, "signals": signals,
            "supplies": supplies, "related": related}


def read_verilog(path):
    text = strip_comments(open(path).read())
    module = re.search(r"\bmodule\s+(\w+)\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;", text, flags=re.S)
    if not module:
        return {"cells": [], "signals": {}, "supplies": None}
    signals = {}
    direction = "missing"
    for port in module.group(2).split(","):
        words = re.sub(r"\[[^\]]*\]", " ", port).split()
        if words and words[0] in ("input", "output", "inout"):
            direction = words[0]
        if words:
            signals[words[-1]] = direction
    return {"cells": [module.group(1)], "signals": signals, "supplies": None}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef")
    parser.add_argument("--model")
    parser.add_argument("--stub")
    parser.add_argument("--cell", default="lw_monitor")
    parser.add_argument("--related")
    parser.add_argument("liberty", nargs="+")
    parser.add_argument("--arcs", nargs="+", default=[])
    args = parser.parse_args()
    if args.arcs and not args.related:
        parser.error("--arcs needs --related")
    if not args.arcs and not (args.lef and args.model):
        parser.error("--lef and --model are needed unless --arcs is given")

    views = {}
    failures = []
    for path, reader in (([(args.lef, read_lef)] if args.lef else [])
                         + [(path, read_liberty) for path in args.liberty]
                         + ([(args.model, read_verilog)] if args.model else [])
                         + ([(args.stub, read_verilog)] if args.stub else [])):
        if not os.path.isfile(path):
            failures.append(f"{path} is missing")
            continue
        views[path] = reader(path)

    # names
    for path, view in views.items():
        if view["cells"] != [args.cell]:
            failures.append(f"{path} holds {view['cells'] or 'no cell'}, expected {args.cell}")
        stem = os.path.splitext(os.path.basename(path))[0]
        if "library" in view and view["library"] != stem:
            failures.append(f"{path} holds library {view['library']}, expected {stem}")

    # signal pins
    reference = args.lef or args.liberty[0]
    names = sorted({name for view in views.values() for name in view["signals"]})
    for name in names:
        for path, view in views.items():
            if name not in view["signals"]:
                failures.append(f"{name} is missing from {path}")
        if reference in views and name in views[reference]["signals"]:
            expected = views[reference]["signals"][name]
            for path, view in views.items():
                found = view["signals"].get(name)
                if found and found != expected:
                    failures.append(f"{name} is an {found} in {path}, an {expected} in {reference}")

    # supply pins
    libraries = [path for path in args.liberty if path in views]
    if reference in views:
        for path in libraries:
            if path == reference:
                continue
            if views[path]["supplies"] != views[reference]["supplies"]:
                failures.append(f"{path} has supply pins {sorted(views[path]['supplies'])}, "
                                f"{reference} has {sorted(views[reference]['supplies'])}")

    # timing arcs
    timed = set()
    for path in libraries:
        related = views[path]["related"]
        for pattern in args.arcs:
            expression = re.escape(pattern).replace(r"\*", r"[^\]]*")
            pins = [name for name in related if re.fullmatch(expression, name)]
            if not pins:
                failures.append(f"{pattern} is missing from {path}")
            for name in pins:
                if args.related not in related[name]:
                    found = f" (arcs from {', '.join(sorted(related[name]))})" if related[name] else ""
                    failures.append(f"{name} has no arc from {args.related} in {path}{found}")
                timed.add(name)

    for failure in failures:
        print(f"check_views: {failure}")
    if failures:
        print(f"check_views: {len(failures)} failures")
        sys.exit(1)
    if len(views) > 1:
        pins = ", ".join(f"{name} ({views[reference]['signals'][name]})" for name in names)
        supplies = ", ".join(sorted(views[reference]["supplies"])) or "none"
        print(f"check_views: {args.cell} agrees in {len(views)} files: pins {pins}, supplies {supplies}")
    if args.arcs:
        print(f"check_views: {len(timed)} pins have arcs from {args.related} in {len(libraries)} files: "
              + ", ".join(sorted(timed)))


main()
