#!/usr/bin/env python3
import argparse
import glob
import json
import mmap
import os
import re
import struct
import subprocess
import sys

ENGINES = 4
# placed instances: the first estimate, reported only, and the corrected plan
ENGINE_ESTIMATE = 16000
TOP_ESTIMATE = 15000
ALL_ESTIMATE = 79000
ENGINE_PLAN = 45400
TOP_PLAN = 72000
ALL_PLAN = ENGINES * ENGINE_PLAN + TOP_PLAN
PLAN_MARGIN = 0.10
STARTING_UTILIZATION = 52.0
# the outline is rounded to whole strap pitches and rows, as in the floorplan check
UTILIZATION_TOLERANCE = 2.0
MACRO_HALO_UM = 10.0
CHANNEL_UM = 40.0
ASPECT = 4.0
ASPECT_TOLERANCE = 0.10
IR_DROP_PCT = 3.0
WITHDRAWN = "RM_IHPSG13_1P_1024x32"
VIEW_LAYOUTS = ["final.v", "final.gds"]
STAGES = ["final", "route", "cts", "place"]


class Unreadable(Exception):
    pass


results = []


def item(name, passed, text):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'}  {name:34s} {text}")


def cannot(name, error):
    results.append(False)
    print(f"FAIL  {name:34s} cannot be read: {error}")


facts_of = {}


def database_facts(path, level):
    if path in facts_of:
        return facts_of[path]
    if not os.path.isfile(path):
        raise Unreadable(f"{path} is missing")
    try:
        run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", "scripts/check_requirements.tcl"],
                             env=os.environ | {"DB": path}, capture_output=True, text=True, timeout=900)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Unreadable(f"openroad did not run on {path}: {error}")
    lines = [line.split()[1:] for line in run.stdout.splitlines() if line.startswith("fact ")]
    if run.returncode or not lines or lines[-1] != ["end"]:
        raise Unreadable(f"openroad stopped on {path}: {(run.stdout + run.stderr).strip().splitlines()[-3:]}")
    facts = {"macros": [], "instances": {}, "path": path}
    for words in lines[:-1]:
        kind, rest = words[0], words[1:]
        if kind == "block":
            facts["block"] = rest[0]
        elif kind in ("die", "core"):
            facts[kind] = [float(value) for value in rest]
        elif kind == "macro":
            facts["macros"].append((rest[0], rest[1], [float(value) for value in rest[2:6]]))
        elif kind == "instances":
            facts["instances"][rest[0]] = int(rest[1])
        elif kind in ("cell_area", "row_area"):
            facts[kind] = float(rest[0])
        else:
            raise Unreadable(f"unknown fact '{' '.join(words)}' from {path}")
    if facts.get("block") != level:
        raise Unreadable(f"{path} holds {facts.get('block')}, not {level}")
    facts_of[path] = facts
    return facts


def latest_database(build, level):
    for stage in STAGES:
        path = os.path.join(build, level, f"{stage}.odb")
        if os.path.isfile(path):
            return path
    raise Unreadable(f"no database at placement or later in {build}/{level}")


def union_area(boxes):
    # overlaps counted once
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered, top = 0.0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def gds_structures(path):
    # structures defined or referenced
    names = set()
    with open(path, "rb") as stream, mmap.mmap(stream.fileno(), 0, access=mmap.ACCESS_READ) as data:
        if len(data) < 4 or data[2:4] != b"\x00\x02":
            raise Unreadable(f"{path} does not start with a GDS header")
        position, ended = 0, False
        while position + 4 <= len(data):
            size, kind = struct.unpack_from(">HH", data, position)
            if size < 4:
                raise Unreadable(f"{path}: bad record at byte {position}")
            # STRNAME and SNAME
            if kind in (0x0606, 0x1206):
                names.add(data[position + 4:position + size].rstrip(b"\x00").decode("ascii", "replace"))
            elif kind == 0x0400:
                ended = True
                break
            position += size
        if not ended:
            raise Unreadable(f"{path} has no end-of-library record")
    return names


def signoff_figure(folder, figure):
    try:
        with open(os.path.join(folder, "report.json")) as stream:
            return json.load(stream).get("figures", {}).get(figure)
    except (OSError, ValueError):
        return None


def against_plan(count, estimate, plan):
    bar = round(plan * (1 + PLAN_MARGIN))
    excess = round(100 * (count / plan - 1), 1) + 0.0
    text = (f"{excess:+.1f}% against the corrected plan of {plan:,} (at most {bar:,}), "
            f"{count / estimate:.1f} times the estimate of {estimate:,}")
    return count <= bar, text


def check_instances(build, runs):
    counts = {}
    for level, estimate, plan, excluded in (("ray_engine", ENGINE_ESTIMATE, ENGINE_PLAN, ()),
                                            ("renderer", TOP_ESTIMATE, TOP_PLAN, ("ray_engine",))):
        name = f"placed instances {level}"
        try:
            facts = database_facts(latest_database(build, level), level)
            if facts["instances"]["unplaced"]:
                raise Unreadable(f"{facts['instances']['unplaced']} instances of {facts['path']} are not placed")
            partitions = sum(1 for master, _, _ in facts["macros"] if master in excluded)
            count = facts["instances"]["placed"] - partitions
        except (Unreadable, KeyError, ValueError, IndexError) as error:
            cannot(name, error)
            continue
        counts[level] = count
        own = " of its own" if excluded else ""
        measured = signoff_figure(runs[level], "placed_cells")
        measured = "not measured" if measured is None else f"{measured:,}"
        passed, text = against_plan(count, estimate, plan)
        item(name, passed, f"{count:,}{own}, {text} ({facts['path']}, {facts['instances']['spacer']:,} fill cells "
             f"left out; signoff's placed_cells {measured})")
    if len(counts) == 2:
        total = ENGINES * counts["ray_engine"] + counts["renderer"]
        measured = signoff_figure(runs["renderer"], "all_levels_cells")
        measured = "not measured" if measured is None else f"{measured:,}"
        passed, text = against_plan(total, ALL_ESTIMATE, ALL_PLAN)
        item("placed instances in all", passed,
             f"{total:,} = {ENGINES} x {counts['ray_engine']:,} + {counts['renderer']:,}, {text} "
             f"(signoff's all_levels_cells {measured})")
    else:
        cannot("placed instances in all", "a level's count is missing")


def withdrawn_in(path):
    if not os.path.isfile(path):
        raise Unreadable(f"{path} is missing")
    if path.endswith(".gds"):
        return sorted(structure for structure in gds_structures(path) if structure.startswith(WITHDRAWN))
    with open(path, errors="replace") as stream:
        return sorted(set(re.findall(rf"\b{WITHDRAWN}\w*", stream.read())))


def check_withdrawn(build):
    paths = []
    for level in ("ray_engine", "renderer"):
        paths += [(f"{level}/{stem}", os.path.join(build, level, stem)) for stem in ("synth.v", "final.v", "final.gds")]

    # hand-off views: the netlist and GDS that make views copies, and any other
    # netlist or GDS found beside them
    for level in ("ray_engine", "renderer"):
        folder = os.path.join(build, "views", level)
        required = [os.path.join(folder, stem) for stem in VIEW_LAYOUTS]
        found = sorted(glob.glob(os.path.join(folder, "*.v")) + glob.glob(os.path.join(folder, "*.gds")))
        for path in required + [path for path in found if path not in required]:
            paths.append((f"views/{level}/{os.path.basename(path)}", path))

    for label, path in paths:
        name = f"no {WITHDRAWN} in {label}"
        try:
            found = withdrawn_in(path)
        except (Unreadable, OSError) as error:
            cannot(name, error)
            continue
        item(name, not found, f"{path}: " + (", ".join(found) if found else "not instantiated"))


def check_floorplan(build):
    name = "starting utilization ray_engine"
    try:
        facts = database_facts(os.path.join(build, "ray_engine", "global_place.odb"), "ray_engine")
        core = facts["core"]
        blocked = []
        for _, _, box in facts["macros"]:
            halo = [box[0] - MACRO_HALO_UM, box[1] - MACRO_HALO_UM, box[2] + MACRO_HALO_UM, box[3] + MACRO_HALO_UM]
            clipped = [max(halo[0], core[0]), max(halo[1], core[1]), min(halo[2], core[2]), min(halo[3], core[3])]
            if clipped[0] < clipped[2] and clipped[1] < clipped[3]:
                blocked.append(clipped)
        free = (core[2] - core[0]) * (core[3] - core[1]) - union_area(blocked)
        utilization = 100 * facts["cell_area"] / free
        item(name, abs(utilization - STARTING_UTILIZATION) <= UTILIZATION_TOLERANCE,
             f"{utilization:.1f}% ({facts['cell_area']:,.0f} um2 of cells over {free:,.0f} um2 of core outside the "
             f"macros and their {MACRO_HALO_UM:g} um halos; {STARTING_UTILIZATION:g}% within {UTILIZATION_TOLERANCE:g} points)")
    except (Unreadable, KeyError, ValueError, IndexError) as error:
        cannot(name, error)

    try:
        facts = database_facts(latest_database(build, "renderer"), "renderer")
        engines = sorted((box for master, _, box in facts["macros"] if master == "ray_engine"), key=lambda box: box[0])
        if len(engines) != ENGINES:
            raise Unreadable(f"{facts['path']} holds {len(engines)} partitions, not {ENGINES}")
        channels = [east[0] - west[2] for west, east in zip(engines, engines[1:])]
        item("channels between partitions", all(0 <= channel <= CHANNEL_UM for channel in channels),
             ", ".join(f"{channel:.2f}" for channel in channels) + f" um (at most {CHANNEL_UM:g}; {facts['path']})")
        die = facts["die"]
        width, height = die[2] - die[0], die[3] - die[1]
        aspect = max(width, height) / min(width, height)
        low, high = ASPECT * (1 - ASPECT_TOLERANCE), ASPECT * (1 + ASPECT_TOLERANCE)
        item("die aspect renderer", round(low, 6) <= aspect <= round(high, 6),
             f"{aspect:.2f}:1 ({width:,.1f} x {height:,.1f} um; {low:.1f}:1 to {high:.1f}:1)")
    except (Unreadable, KeyError, ValueError, IndexError, ZeroDivisionError) as error:
        cannot("channels and die aspect renderer", error)


def rail_drops(folder):
    # worst drop of each rail in percent, from items named drop/NET
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        raise Unreadable(f"{path} is missing")
    with open(path) as stream:
        report = json.load(stream)
    check = report.get("checks", {}).get("ir")
    if not check:
        raise Unreadable(f"{path} has no ir check")
    drops = {}
    for entry in check.get("items", []):
        if not entry["name"].startswith("drop/"):
            continue
        found = re.match(r"([-+0-9.eE]+) %", entry.get("text", ""))
        if not found:
            raise Unreadable(f"{path}: {entry['name']} gives no drop: {entry.get('text')}")
        drops[entry["name"][len("drop/"):]] = float(found.group(1))
    if not drops:
        raise Unreadable(f"{path}: the ir check measured no rail ({check.get('status')}: {check.get('notes')})")
    return drops


def check_ir(engine_run, top_run):
    try:
        engine, top = rail_drops(engine_run), rail_drops(top_run)
    except (Unreadable, OSError, ValueError) as error:
        cannot("IR drop over the levels", error)
        return
    for rail in sorted(engine.keys() | top.keys()):
        name = f"IR drop {rail}"
        if rail not in engine or rail not in top:
            cannot(name, f"measured only in {'ray_engine' if rail in engine else 'renderer'}")
            continue
        total = engine[rail] + top[rail]
        item(name, total <= IR_DROP_PCT,
             f"{total:.3f}% = {engine[rail]:.3f}% in ray_engine + {top[rail]:.3f}% in renderer (at most {IR_DROP_PCT:g}%)")


def main():
    parser = argparse.ArgumentParser(description="Checks the specification's figures that sign-off does not judge.")
    parser.add_argument("--build", default="build")
    parser.add_argument("--engine-signoff", default="build/signoff/ray_engine", help="--out folder of the partition's signoff run")
    parser.add_argument("--top-signoff", default="build/signoff/renderer", help="--out folder of the top's signoff run")
    args = parser.parse_args()
    os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

    check_instances(args.build, {"ray_engine": args.engine_signoff, "renderer": args.top_signoff})
    check_withdrawn(args.build)
    check_floorplan(args.build)
    check_ir(args.engine_signoff, args.top_signoff)

    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed or not results else 0


if __name__ == "__main__":
    sys.exit(main())
