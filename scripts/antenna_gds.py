#!/usr/bin/env python3
"""Antenna ratios of a level's GDS, macros' metal and gates included.

    antenna_gds.py GDS TOPCELL OUT_DIR [--threads N] [--stand RATIO]

The sign-off command's antenna check runs check_antennas on the routed
database, which sees neither the gates and wires inside a macro nor the
metal that the level above adds to a pin. This check runs the kit's antenna
deck on the whole GDS with one change: a driver's diffusion or a diode
protects a gate only from the metal layer at which the net's metal joins
it, and a layer's area counts while none is joined. The kit's deck counts
any diffusion anywhere on the net, and then holds the net to its
with-diode limit, which a standard-cell net never reaches.

The copy of the deck is made at run time in OUT_DIR from the kit's
antenna.drc by three edits (and its script folder set to the kit's), and
the check fails if any edit finds nothing to change. Every marker of the
deck fails the check, except a cumulative metal ratio (Ant.b) of at most
--stand (220), the figure that the kit's metal rule may exceed and still
stand; such markers are listed as standing. A marker whose ratio cannot be
read fails. The check also fails where KLayout exits with an error or
writes no marker database.
"""

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

DECK_EDITS = [
    # the diode flag is never set, so every gate is held to the limit
    # without diode
    (re.escape("area(d) > 0.16 ? 1 : 0"), "0"),
    # each layer's evaluation also sees the diffusion that the net's metal
    # up to that layer joins
    (re.escape("{ var =>"), '{ "d" => diode, var =>'),
    # and counts the layer's area only while none is joined
    (re.escape("area(#{var})"), lambda m: "area(d) > 0.16 ? 0 : " + m.group(0)),
]


def strict_deck(kit_deck, out):
    with open(kit_deck) as f:
        text = f.read()
    for pattern, replacement in DECK_EDITS:
        text, count = re.subn(pattern, replacement, text)
        if count == 0:
            raise SystemExit(f"FAIL: the kit's deck has no '{pattern}' to change")
    script_dir = os.path.dirname(os.path.abspath(kit_deck))
    text, count = re.subn(r"(?m)^ *script_dir = .*$",
                          lambda m: f"  script_dir = '{script_dir}'", text)
    if count == 0:
        raise SystemExit("FAIL: the kit's deck sets no script_dir")
    with open(out, "w") as f:
        f.write(text)


METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CUMULATIVE = dict(zip(METALS, ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4",
                               "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]))


def read_markers(lyrdb):
    """Returns (category, cell, shape, properties) for each item."""
    root = ET.parse(lyrdb).getroot()
    items = []
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip().strip("'")
        cell = (item.findtext("cell") or "").strip()
        shape = ""
        properties = {}
        for value in item.iter("value"):
            text = (value.text or "").strip()
            found = re.fullmatch(r"\[#(\w+)\] float: (\S+)", text)
            if found:
                properties[found.group(1)] = float(found.group(2))
            elif not shape:
                shape = text
        items.append((category, cell, shape, properties))
    return items


def judge(items, stand):
    """Groups the cumulative metal markers by gate. Returns the failing and
    the standing rows."""
    gates = {}
    failed = []
    for category, cell, shape, properties in items:
        metal = category[len("Ant.b_"):] if category.startswith("Ant.b_") else None
        if metal not in CUMULATIVE:
            failed.append(f"{category} in {cell} at {shape}")
            continue
        ratio = properties.get(CUMULATIVE[metal])
        if ratio is None:
            failed.append(f"{category} in {cell} at {shape}: ratio not read")
            continue
        gates.setdefault((cell, shape), {})[metal] = ratio
    standing = []
    for (cell, shape), ratios in sorted(gates.items()):
        first = min(ratios, key=METALS.index)
        worst = max(ratios.values())
        row = (f"Ant.b gate in {cell} at {shape}: {ratios[first]:.1f} on {first}, "
               f"{worst:.1f} summed up to {max(ratios, key=METALS.index)}")
        (standing if worst <= stand else failed).append(row)
    return failed, standing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("topcell")
    parser.add_argument("out")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--stand", type=float, default=220.0)
    args = parser.parse_args()

    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise SystemExit("FAIL: PDK_ROOT is not set")
    kit_deck = os.path.join(pdk, "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc")
    if not os.path.isfile(kit_deck):
        raise SystemExit(f"FAIL: no kit deck {kit_deck}")
    if not os.path.isfile(args.gds):
        raise SystemExit(f"FAIL: no GDS {args.gds}")
    os.makedirs(args.out, exist_ok=True)
    deck = os.path.join(args.out, "strict_antenna.drc")
    strict_deck(kit_deck, deck)
    lyrdb = os.path.join(args.out, "antenna.lyrdb")
    if os.path.exists(lyrdb):
        os.remove(lyrdb)
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(args.gds)}",
               "-rd", f"topcell={args.topcell}", "-rd", f"report={os.path.abspath(lyrdb)}",
               "-rd", f"threads={args.threads}", "-rd", "run_mode=deep"]
    print(" ".join(command), flush=True)
    with open(os.path.join(args.out, "klayout.log"), "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        raise SystemExit(f"FAIL: KLayout exited with {status} (see {args.out}/klayout.log)")
    if not os.path.isfile(lyrdb):
        raise SystemExit(f"FAIL: KLayout wrote no {lyrdb}")

    failed, standing = judge(read_markers(lyrdb), args.stand)
    with open(os.path.join(args.out, "markers.txt"), "w") as f:
        for row in failed:
            f.write("fail " + row + "\n")
        for row in standing:
            f.write("stands " + row + "\n")
    for row in failed[:40]:
        print("fail", row)
    for row in standing[:20]:
        print("stands", row)
    print(f"antenna markers: {len(failed)} failing, {len(standing)} standing at a ratio of at most {args.stand:g}")
    if failed:
        print("FAIL")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
