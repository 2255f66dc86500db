#!/usr/bin/env python3
"""Cases for antenna_gds.py on small made-up layouts, each run through the
kit's deck as the check runs it.

- bare: a gate whose Metal1 wire gives a ratio of 311.5, with no diode.
  Must fail.
- diode_m1: the same with a diode that the wire joins on Metal1. Must pass.
- diode_m2: the same with a diode that the wire joins only through Via1 and
  Metal2. The kit's own deck counts that diode for the whole net; the check
  counts the gate's Metal1 and must fail.
- stands: a wire that gives a ratio of 210, which the check lets stand and
  lists. Must pass with one standing gate.
- no_gds: a GDS that is not there. Must fail.
"""
import os
import subprocess
import sys
import tempfile

import klayout.db as db

HERE = os.path.dirname(os.path.abspath(__file__))
CHECK = os.path.join(HERE, "antenna_gds.py")


def write_gds(path, variant):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("TOP")

    def box(layer, x1, y1, x2, y2):
        top.shapes(layout.layer(*layer)).insert(db.DBox(x1, y1, x2, y2))

    activ, gatpoly, cont, metal1, via1, metal2 = (1, 0), (5, 0), (6, 0), (8, 0), (19, 0), (10, 0)
    box(activ, 0, 0, 2, 0.5)
    box(gatpoly, 0.9, -0.5, 1.03, 1.5)    # gate of 0.13 x 0.5 um
    box(gatpoly, 0.7, 1.5, 1.2, 2.0)
    box(cont, 0.87, 1.67, 1.03, 1.83)
    box(metal1, 0.7, 1.5, 1.2, 2.0)
    length = 68.25 if variant == "stands" else 100.0  # 13.65 or 20 um2
    box(metal1, 1.2, 1.6, 1.2 + length, 1.8)
    if variant in ("diode_m1", "diode_m2"):
        box(activ, 3, 3, 4, 4)
        box(cont, 3.42, 3.42, 3.58, 3.58)
    if variant == "diode_m1":
        box(metal1, 3.3, 1.6, 3.7, 3.7)
    if variant == "diode_m2":
        box(metal1, 3.3, 3.3, 3.7, 3.7)
        box(via1, 3.41, 3.41, 3.59, 3.59)
        box(metal2, 3.3, 1.6, 3.7, 3.7)
        box(via1, 3.41, 1.61, 3.59, 1.79)
    layout.write(path)


def run(gds, out):
    result = subprocess.run([sys.executable, CHECK, gds, "TOP", out, "--threads", "1"],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    cases = [("bare", 1, "311.5 on Metal1"), ("diode_m1", 0, "0 failing, 0 standing"),
             ("diode_m2", 1, "311.5 on Metal1"), ("stands", 0, "0 failing, 1 standing"),
             ("no_gds", 1, "no GDS")]
    failed = 0
    with tempfile.TemporaryDirectory() as folder:
        for name, expected, text in cases:
            gds = os.path.join(folder, name + ".gds")
            if name != "no_gds":
                write_gds(gds, name)
            status, output = run(gds, os.path.join(folder, name))
            good = (status != 0) == (expected != 0) and text in output
            print(f"{'PASS' if good else 'FAIL'} {name}: exit {status}, expected {'failure' if expected else 'pass'}")
            if not good:
                print(output)
                failed += 1
    print(f"{len(cases) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
