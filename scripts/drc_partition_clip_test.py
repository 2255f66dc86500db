#!/usr/bin/env python3
"""Cases that drc_partition_clip.py must fail, and the one it must pass, on
small made-up inputs. The clip re-check itself runs the kit's deck and is
not exercised here."""
import json
import os
import subprocess
import sys
import tempfile

import klayout.db as db
import klayout.rdb as rdb

HERE = os.path.dirname(os.path.abspath(__file__))
MACRO = "RM_IHPSG13_1P_512x64_c2_bm_bist"


def write_gds(path):
    layout = db.Layout()
    layout.dbu = 0.001
    layer = layout.layer(8, 0)
    macro = layout.create_cell(MACRO)
    macro.shapes(layer).insert(db.DBox(0, 0, 100, 50))
    partition = layout.create_cell("ray_engine")
    partition.shapes(layer).insert(db.DBox(0, 0, 400, 300))
    partition.insert(db.DCellInstArray(macro.cell_index(), db.DTrans(db.DVector(50, 50))))
    top = layout.create_cell("renderer")
    top.insert(db.DCellInstArray(partition.cell_index(), db.DTrans(db.DVector(1000, 0))))
    layout.write(path)


def write_markers(path, markers):
    report = rdb.ReportDatabase("drc")
    cell = report.create_cell("renderer")
    categories = {}
    for rule, box in markers:
        if rule not in categories:
            categories[rule] = report.create_category(rule)
        item = report.create_item(cell.rdb_id(), categories[rule].rdb_id())
        item.add_value(db.DBox(*box))
    report.save(path)


def write_case(folder, status, items, markers):
    os.makedirs(os.path.join(folder, "drc"), exist_ok=True)
    if items is not None:
        with open(os.path.join(folder, "report.json"), "w") as handle:
            json.dump({"checks": {"drc": {"status": status, "items": items}}}, handle)
    if markers is not None:
        write_markers(os.path.join(folder, "drc", "main.lyrdb"), markers)


def judge(root, name, command_exit, status, items, markers):
    folder = os.path.join(root, name)
    write_case(folder, status, items, markers)
    run = subprocess.run([sys.executable, os.path.join(HERE, "drc_partition_clip.py"), folder, str(command_exit),
                          os.path.join(root, "top.gds"), "ray_engine", os.path.join(folder, "clips"), MACRO],
                         capture_output=True, text=True)
    return run.returncode, run.stdout.strip().splitlines()[-1] if run.stdout.strip() else run.stderr.strip()


def main():
    passed = [{"name": "gds/wires", "status": "pass"}, {"name": "gds/cells", "status": "pass"},
              {"name": "deck", "status": "pass"}]
    inside_macro = (1060.0, 60.0, 1061.0, 61.0)
    outside = (10.0, 10.0, 11.0, 11.0)
    cases = [
        ("clean", 0, 0, "pass", passed, []),
        ("no_report", 1, 1, "fail", None, []),
        ("command_error", 1, 2, "error", passed, []),
        ("deck_ended", 1, 1, "error",
         passed[:2] + [{"name": "run", "status": "error", "text": "klayout exited with -9"}], []),
        ("one_clean_database", 1, 1, "error",
         passed[:2] + [{"name": "deck", "status": "error", "text": "no report from the maximal deck"}], []),
        ("gds_differs", 1, 1, "fail",
         [{"name": "gds/wires", "status": "fail", "text": "12 wires differ"}] + passed[1:], []),
        ("rule_without_markers", 1, 1, "fail", passed + [{"name": "rule/M1.b", "status": "fail"}], []),
        ("marker_outside", 1, 1, "fail", passed + [{"name": "rule/M1.b", "status": "fail"}], [("M1.b", outside)]),
        ("marker_in_macro", 1, 1, "fail", passed + [{"name": "rule/M1.b", "status": "fail"}],
         [("M1.b", inside_macro)]),
        ("exit_disagrees", 1, 0, "fail", passed + [{"name": "rule/M1.b", "status": "fail"}], []),
    ]
    failures = 0
    with tempfile.TemporaryDirectory() as root:
        write_gds(os.path.join(root, "top.gds"))
        for name, expected, command_exit, status, items, markers in cases:
            returned, last = judge(root, name, command_exit, status, items, markers)
            verdict = "PASS" if returned == expected else "FAIL"
            failures += returned != expected
            print(f"{verdict} {name}: exit {returned}, expected {expected} ({last})")
    print(f"{len(cases) - failures} of {len(cases)} cases as expected")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
