#!/usr/bin/env python3
"""Re-checks the extra-rule DRC markers that the sign-off command reports
inside a partition on the top's flattened GDS.

Each marker inside a partition instance is checked again on a clip of the
flow's own top GDS, with the kit's deck, and passes only if the same rule
leaves no marker there. A marker outside every partition fails at once.

usage: drc_partition_clip.py DRC_FOLDER TOP_GDS PARTITION_CELL WORK_FOLDER
"""
import glob
import os
import subprocess
import sys

import klayout.db as db
import klayout.rdb as rdb

MARGIN = 30.0
DECK = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc")


def marker_boxes(report_file):
    report = rdb.ReportDatabase("")
    report.load(report_file)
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


def main(drc_folder, top_gds, partition_cell, work):
    reports = sorted(glob.glob(os.path.join(drc_folder, "*.lyrdb")))
    if not reports:
        print(f"FAIL no marker database in {drc_folder}")
        return 1
    markers = [marker for report in reports for marker in marker_boxes(report)]

    layout = db.Layout()
    layout.read(top_gds)
    top = layout.top_cells()
    if len(top) != 1:
        print(f"FAIL {top_gds} has {len(top)} top cells")
        return 1
    top = top[0]
    partition = layout.cell(partition_cell)
    if partition is None:
        print(f"FAIL {top_gds} holds no cell {partition_cell}")
        return 1
    partitions = [instance.dbbox() for instance in top.each_inst() if instance.cell_index == partition.cell_index()]
    if not partitions:
        print(f"FAIL {top_gds} places no {partition_cell}")
        return 1

    os.makedirs(work, exist_ok=True)
    failed = 0
    for index, (rule, box) in enumerate(markers):
        where = f"{rule} at ({box.center().x:.3f}, {box.center().y:.3f})"
        if not any(outline.contains(box.p1) and outline.contains(box.p2) for outline in partitions):
            print(f"FAIL {where}: outside every {partition_cell}")
            failed += 1
            continue

        window = box.enlarged(MARGIN, MARGIN)
        clip = db.Layout()
        clip.dbu = layout.dbu
        clip.create_cell(top.name).copy_tree(layout.cell(layout.clip(top.cell_index(), window)))
        clip_gds = os.path.join(work, f"clip_{index}.gds")
        clip_report = os.path.join(work, f"clip_{index}.lyrdb")
        clip.write(clip_gds)
        run = subprocess.run(
            ["klayout", "-b", "-r", DECK, "-rd", f"input={clip_gds}", "-rd", f"report={clip_report}",
             "-rd", "run_mode=flat", "-rd", "threads=1", "-rd", f"log={clip_report}.log", "-rd", f"topcell={top.name}"],
            capture_output=True, text=True)
        if run.returncode != 0 or not os.path.exists(clip_report):
            print(f"FAIL {where}: the deck did not run on the clip (exit {run.returncode})")
            failed += 1
            continue

        again = [found for found_rule, found in marker_boxes(clip_report) if found_rule == rule and found.overlaps(box)]
        if again:
            print(f"FAIL {where}: the flow's GDS breaks the rule there too")
            failed += 1
        else:
            print(f"PASS {where}: no {rule} marker on the flow's GDS within {MARGIN:g} um")

    print(f"{len(markers)} markers, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    if len(sys.argv) != 5:
        print(__doc__)
        sys.exit(2)
    sys.exit(main(*sys.argv[1:]))
