#!/usr/bin/env python3
"""Judges the sign-off command's DRC check of the top's flattened GDS with the
kit's extra rules, and re-checks the markers that it reports inside a
partition.

The command's verdict stands, with one exception. A failed `rule/NAME` item
is excused when every marker of that rule lies inside a partition instance
and a clip of the flow's own top GDS around it, checked with the kit's deck,
shows no marker of the rule there. Any other item that did not pass (a deck
that ended without a report, the GDS held against the database, the run
itself), a check in error, a command that could not run and a failed rule
with no marker in the marker databases all fail. A marker outside every
partition fails at once. A marker inside one of the kit's macros (KIT_MACRO
names, which both levels' sign-off configurations list as the kit's black
boxes) is counted apart, by rule and macro, and fails too: the rule stands
broken in the kit's own layout, and only the configuration's reading of
that macro can excuse it.

usage: drc_partition_clip.py SIGNOFF_FOLDER COMMAND_EXIT TOP_GDS PARTITION_CELL WORK_FOLDER [KIT_MACRO ...]
"""
import collections
import glob
import json
import os
import subprocess
import sys

import klayout.db as db
import klayout.rdb as rdb

MARGIN = 30.0
DECK = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc")


def load(report_file):
    report = rdb.ReportDatabase("")
    report.load(report_file)
    return report


def rule_names(report):
    return {category.name().strip("'") for category in report.each_category()}


def marker_boxes(report):
    for item in report.each_item():
        rule = report.category_by_id(item.category_id()).name().strip("'")
        for value in item.each_value():
            if value.is_box():
                box = value.box()
            elif value.is_polygon():
                box = value.polygon().bbox()
            elif value.is_edge():
                box = value.edge().bbox()
            elif value.is_edge_pair():
                box = value.edge_pair().bbox()
            else:
                continue
            yield rule, box


def placements(layout, top, cell_name):
    """Outlines, in the top's micrometres, of every placement of a cell at any depth."""
    cell = layout.cell(cell_name)
    if cell is None:
        return []
    found = []
    iterator = top.begin_instances_rec()
    iterator.targets = [cell.cell_index()]
    while not iterator.at_end():
        found.append((iterator.dtrans() * iterator.inst_dtrans()) * cell.dbbox())
        iterator.next()
    return found


def command_items(signoff_folder, command_exit):
    """Failed rules that a clip may excuse, or None after printing why the check fails."""
    report_file = os.path.join(signoff_folder, "report.json")
    if command_exit not in (0, 1):
        print(f"FAIL the sign-off command exited with {command_exit}")
        return None
    if not os.path.exists(report_file):
        print(f"FAIL no {report_file}")
        return None
    with open(report_file) as handle:
        check = json.load(handle).get("checks", {}).get("drc")
    if check is None:
        print(f"FAIL {report_file} has no drc check")
        return None
    items = check.get("items", [])
    if not items:
        print("FAIL the drc check has no items")
        return None
    rules = set()
    blocking = 0
    for item in items:
        name, status = item.get("name", ""), item.get("status")
        if status == "pass":
            continue
        if name.startswith("rule/") and status == "fail":
            rules.add(name[len("rule/"):])
            continue
        print(f"FAIL drc item {name} ({status}): {item.get('text', '')}")
        blocking += 1
    if check.get("status") not in ("pass", "fail"):
        print(f"FAIL the drc check ended in {check.get('status')}")
        blocking += 1
    if (command_exit == 0) != (check.get("status") == "pass"):
        print(f"FAIL the command exited {command_exit} on a drc check that ended in {check.get('status')}")
        blocking += 1
    if blocking:
        return None
    return rules


def main(signoff_folder, command_exit, top_gds, partition_cell, work, *kit_macros):
    signoff_folder, top_gds, work = (os.path.abspath(path) for path in (signoff_folder, top_gds, work))
    rules = command_items(signoff_folder, int(command_exit))
    if rules is None:
        return 1
    if not rules:
        print("PASS the drc check passed every item")
        return 0

    reports = sorted(glob.glob(os.path.join(signoff_folder, "drc", "*.lyrdb")))
    markers = [marker for report in reports for marker in marker_boxes(load(report)) if marker[0] in rules]
    unplaced = rules - {rule for rule, _ in markers}
    if unplaced:
        for rule in sorted(unplaced):
            print(f"FAIL rule/{rule} failed with no marker in {signoff_folder}/drc")
        return 1

    layout = db.Layout()
    layout.read(top_gds)
    top = layout.top_cells()
    if len(top) != 1:
        print(f"FAIL {top_gds} has {len(top)} top cells")
        return 1
    top = top[0]
    partitions = placements(layout, top, partition_cell)
    if not partitions:
        print(f"FAIL {top_gds} places no {partition_cell}")
        return 1
    macros = {name: placements(layout, top, name) for name in kit_macros}
    for name, outlines in macros.items():
        if not outlines:
            print(f"FAIL {top_gds} places no {name}")
            return 1

    os.makedirs(work, exist_ok=True)
    failed = 0
    in_macro = collections.Counter()
    for rule, box in markers:
        dbox = box
        where = f"{rule} at ({dbox.center().x:.3f}, {dbox.center().y:.3f})"
        if not any(outline.contains(dbox.p1) and outline.contains(dbox.p2) for outline in partitions):
            print(f"FAIL {where}: outside every {partition_cell}")
            failed += 1
            continue
        macro = next((name for name, outlines in macros.items()
                      if any(outline.contains(dbox.p1) and outline.contains(dbox.p2) for outline in outlines)), None)
        if macro is not None:
            in_macro[rule, macro] += 1
            failed += 1
            continue

        window = dbox.enlarged(MARGIN, MARGIN)
        clip = db.Layout()
        clip.dbu = layout.dbu
        clip.create_cell(top.name).copy_tree(layout.cell(layout.clip(top.cell_index(), window)))
        index = len(glob.glob(os.path.join(work, "clip_*.gds")))
        clip_gds = os.path.join(work, f"clip_{index}.gds")
        clip_report = os.path.join(work, f"clip_{index}.lyrdb")
        clip.write(clip_gds)
        run = subprocess.run(
            ["klayout", "-b", "-r", DECK, "-rd", f"input={clip_gds}", "-rd", f"report={clip_report}",
             "-rd", "run_mode=flat", "-rd", "threads=1", "-rd", f"log={clip_report}.log", "-rd", f"topcell={top.name}"],
            capture_output=True, text=True, cwd=work)
        if run.returncode != 0 or not os.path.exists(clip_report):
            print(f"FAIL {where}: the deck did not run on the clip (exit {run.returncode})")
            failed += 1
            continue
        clip_rdb = load(clip_report)
        if rule not in rule_names(clip_rdb):
            print(f"FAIL {where}: the kit's deck does not check {rule}")
            failed += 1
            continue
        again = [found for found_rule, found in marker_boxes(clip_rdb)
                 if found_rule == rule and found.overlaps(dbox)]
        if again:
            print(f"FAIL {where}: the flow's GDS breaks the rule there too")
            failed += 1
        else:
            print(f"PASS {where}: no {rule} marker on the flow's GDS within {MARGIN:g} um")

    for (rule, macro), count in sorted(in_macro.items()):
        print(f"FAIL {count} {rule} markers inside the kit's {macro}, within a {partition_cell}")
    print(f"{len(markers)} markers of {len(rules)} failed rules, {failed} not excused")
    return 1 if failed else 0


if __name__ == "__main__":
    if len(sys.argv) < 6:
        print(__doc__)
        sys.exit(2)
    sys.exit(main(*sys.argv[1:]))
