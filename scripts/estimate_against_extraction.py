"""Compares the flow's parasitic estimate of a level with its extraction.

endpoints takes the worst setup and hold endpoints from sign-off's timing
facts. paths splits each endpoint's slack difference into data path, launch
clock, capture clock and check. wires compares estimated and extracted wire
capacitance, resistance and Elmore delay net by net, and fits capacitance
and resistance per um of layer.
"""

import argparse
import collections
import json
import math
import re
import sys

import numpy


def fail(message):
    sys.exit(f"error: {message}")


# endpoints

def read_facts(path, count_setup, count_hold):
    setup, hold = [], []
    with open(path) as facts:
        for line in facts:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) < 7:
                fail(f"{path}: short slack line: {line!r}")
            delay, kind, slack, endpoint, startpoint = fields[1], fields[2], float(fields[4]), fields[5], fields[6]
            if delay == "max" and kind in ("setup", "output setup"):
                setup.append((slack, endpoint, startpoint))
            elif delay == "min" and kind in ("hold", "output hold"):
                hold.append((slack, endpoint, startpoint))
    if not setup or not hold:
        fail(f"{path}: no setup or no hold slacks")
    return sorted(setup)[:count_setup], sorted(hold)[:count_hold]


def endpoints(arguments):
    setup, hold = read_facts(arguments.facts, arguments.setup, arguments.hold)
    with open(arguments.out, "w") as out:
        for delay, rows in (("max", setup), ("min", hold)):
            for slack, endpoint, startpoint in rows:
                out.write(f"{delay} {{{endpoint}}} {{{startpoint}}} {slack:.6f}\n")


# path reports

ROW = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(?:[\^v]\s+)?(.*?)\s*$")
TIME_ONLY = re.compile(r"^\s+(-?\d+\.\d+)\s+(data arrival time|data required time|slack \(\w+\))\s*$")
CHECK_ROWS = ("clock uncertainty", "clock reconvergence pessimism", "library setup time", "library hold time",
              "output external delay", "max_delay", "min_delay", "clock gating setup time", "clock gating hold time",
              "library recovery time", "library removal time")


def instance_of(description):
    pin = description.split(" (")[0]
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def parse_path(lines):
    path = {"startpoint": None, "endpoint": None}
    rows = []
    for line in lines:
        if line.startswith("Startpoint: "):
            path["startpoint"] = line.split()[1]
        elif line.startswith("Endpoint: "):
            path["endpoint"] = line.split()[1]
        elif line.startswith("Path Type: "):
            path["delay"] = line.split()[2]
        else:
            match = ROW.match(line)
            if match and not line.strip().startswith("-"):
                rows.append((float(match.group(1)), float(match.group(2)), match.group(3)))
                continue
            match = TIME_ONLY.match(line)
            if match:
                rows.append((0.0, float(match.group(1)), match.group(2)))
    slack_rows = [row for row in rows if row[2].startswith("slack (")]
    if not path["startpoint"] or not path["endpoint"] or not slack_rows:
        return None
    path["slack"] = slack_rows[-1][1]
    names = [row[2] for row in rows]
    try:
        arrival_at = names.index("data arrival time")
        required_at = names.index("data required time", arrival_at)
    except ValueError:
        fail(f"path to {path['endpoint']}: no arrival or required line")
    launch_rows = rows[:arrival_at]
    capture_rows = rows[arrival_at + 1:required_at]
    path["endpoint"] = launch_rows[-1][2].split(" (")[0]
    path["arrival"] = rows[arrival_at][1]
    path["required"] = rows[required_at][1]

    # launch: up to the row before the first data pin of the startpoint
    launch_edge = launch_rows[0][1]
    first = None
    for index, (delay, time, description) in enumerate(launch_rows):
        if instance_of(description) == path["startpoint"] and index > 0:
            pin = description.split(" (")[0]
            if index + 1 < len(launch_rows) and instance_of(launch_rows[index + 1][2]) == path["startpoint"] \
                    and "/" in pin:
                continue
            first = index
            break
    if first is None:
        fail(f"path to {path['endpoint']}: startpoint {path['startpoint']} not among its rows")
    path["launch"] = launch_rows[first - 1][1] - launch_edge
    path["data"] = path["arrival"] - launch_rows[first - 1][1]
    cell = net = 0.0
    data_rows = launch_rows[first:]
    for index, (delay, time, description) in enumerate(data_rows):
        following = data_rows[index + 1][2] if index + 1 < len(data_rows) else None
        is_input = following is None or ("/" in description and instance_of(following) == instance_of(description)
                                         and following != description)
        if is_input and index > 0:
            net += delay
        else:
            cell += delay
    path["data_cell"], path["data_net"] = cell, net

    # capture: clock rows up to the first check row
    capture_edge = capture_rows[0][1]
    last = len(capture_rows)
    for index, (delay, time, description) in enumerate(capture_rows):
        if any(description.startswith(name) for name in CHECK_ROWS):
            last = index
            break
    path["capture"] = capture_rows[last - 1][1] - capture_edge
    path["edge"] = capture_edge
    path["check"] = path["required"] - capture_rows[last - 1][1]
    return path


def read_paths(path):
    paths = []
    block = []
    with open(path) as report:
        for line in report:
            if line.startswith("Startpoint: ") and block:
                parsed = parse_path(block)
                if parsed:
                    paths.append(parsed)
                block = []
            block.append(line.rstrip("\n"))
    if block:
        parsed = parse_path(block)
        if parsed:
            paths.append(parsed)
    if not paths:
        fail(f"{path}: no paths read")
    return paths


def by_endpoint(paths):
    worst = {}
    pair = {}
    for path in paths:
        key = (path["delay"], path["endpoint"])
        if key not in worst:
            worst[key] = path
        else:
            pair[key] = path
    return worst, pair


def sign(delay, difference):
    return difference if delay == "max" else -difference


def compare(arguments):
    estimate_worst, estimate_pair = by_endpoint(read_paths(arguments.estimate))
    signed_worst, _ = by_endpoint(read_paths(arguments.signed))
    expected = {}
    with open(arguments.endpoints) as listing:
        for line in listing:
            match = re.match(r"^(max|min) \{(.*)\} \{(.*)\} (\S+)$", line.strip())
            if not match:
                fail(f"{arguments.endpoints}: unread line {line!r}")
            expected[(match.group(1), match.group(2))] = (match.group(3), float(match.group(4)))
    rows = []
    for (delay, endpoint), (startpoint, facts_slack) in expected.items():
        signed = signed_worst.get((delay, endpoint))
        if signed is None:
            fail(f"{endpoint}: not timed in the extracted view")
        if abs(signed["slack"] - facts_slack) > arguments.tolerance:
            fail(f"{endpoint}: slack {signed['slack']:.4f} against sign-off's {facts_slack:.4f}")
        estimate = estimate_worst.get((delay, endpoint))
        same = estimate_pair.get((delay, endpoint))
        if same is None and estimate is not None and estimate["startpoint"] == signed["startpoint"]:
            same = estimate
        row = {"delay": delay, "endpoint": endpoint, "startpoint": signed["startpoint"], "signoff": signed["slack"]}
        if estimate is not None:
            row["estimate"] = estimate["slack"]
            row["estimate_startpoint"] = estimate["startpoint"]
        if same is not None:
            # sign-off slack less the estimate's on the same path, split into parts that add up to it
            row["same_path"] = same["slack"]
            for part in ("data", "data_cell", "data_net", "launch"):
                row[part] = -sign(delay, signed[part] - same[part])
            for part in ("capture", "check"):
                row[part] = sign(delay, signed[part] - same[part])
            row["total"] = signed["slack"] - same["slack"]
        rows.append(row)
    with open(arguments.out, "w") as out:
        json.dump(rows, out, indent=1)
    for delay in ("max", "min"):
        chosen = [row for row in rows if row["delay"] == delay]
        if not chosen:
            continue
        matched = [row for row in chosen if "estimate" in row]
        paired = [row for row in chosen if "total" in row]
        print(f"{'setup' if delay == 'max' else 'hold'}: {len(chosen)} endpoints, {len(matched)} found in the "
              f"estimate, {len(paired)} with the sign-off's startpoint")
        print(f"{'endpoint':48} {'signoff':>8} {'estim':>8} {'same':>8} {'diff':>7} {'data':>7} {'cell':>7} "
              f"{'net':>7} {'launch':>7} {'capt':>7} {'check':>7}")
        for row in chosen:
            figures = [row.get(name) for name in ("signoff", "estimate", "same_path", "total", "data", "data_cell",
                                                   "data_net", "launch", "capture", "check")]
            print(f"{row['endpoint'][-48:]:48} " + " ".join("      --" if value is None else f"{value:8.3f}"
                                                               for value in figures))
        for name in ("total", "data", "data_cell", "data_net", "launch", "capture", "check"):
            values = [row[name] for row in paired]
            if values:
                print(f"  mean {name:9} {numpy.mean(values):7.3f}  min {min(values):7.3f}  max {max(values):7.3f}")


# wires

def read_spef(path, wanted=None):
    """Per net: total capacitance (pF, scaled by C_UNIT), total resistance
    (ohm), and Elmore delay (ps, wire only) from the driver to each load."""
    nets = {}
    names = {}
    c_unit = r_unit = 1.0
    section = None
    with open(path) as spef:
        line = spef.readline()
        while line:
            if line.startswith("*C_UNIT"):
                parts = line.split()
                c_unit = float(parts[1]) * {"PF": 1.0, "FF": 1e-3}[parts[2].upper()]
            elif line.startswith("*R_UNIT"):
                parts = line.split()
                r_unit = float(parts[1]) * {"OHM": 1.0, "KOHM": 1e3}[parts[2].upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                break
            elif section == "map" and re.match(r"^\*\d+\s", line):
                key, name = line.split(None, 1)
                names[key] = name.strip().replace("\\", "")
            line = spef.readline()
        while line:
            if not line.startswith("*D_NET"):
                line = spef.readline()
                continue
            parts = line.split()
            name = names.get(parts[1], parts[1].replace("\\", ""))
            node_cap = collections.defaultdict(float)
            edges = []
            driver = None
            loads = []
            mode = None
            line = spef.readline()
            while line and not line.startswith("*END"):
                if line.startswith("*CONN"):
                    mode = "conn"
                elif line.startswith("*CAP"):
                    mode = "cap"
                elif line.startswith("*RES"):
                    mode = "res"
                elif mode == "conn" and line[:2] in ("*I", "*P"):
                    fields = line.split()
                    direction = fields[2]
                    if direction == "O" or (line[:2] == "*P" and direction == "I"):
                        driver = fields[1]
                    else:
                        loads.append(fields[1])
                elif mode == "cap":
                    fields = line.split()
                    if len(fields) == 3:
                        node_cap[fields[1]] += float(fields[2]) * c_unit
                    elif len(fields) == 4:
                        node_cap[fields[1]] += float(fields[3]) * c_unit
                elif mode == "res":
                    fields = line.split()
                    if len(fields) == 4:
                        edges.append((fields[1], fields[2], float(fields[3]) * r_unit))
                line = spef.readline()
            if wanted is None or name in wanted:
                figures = net_figures(node_cap, edges, driver, loads)
                nets[name] = (figures[0], figures[1], {unmapped(names, load): delay for load, delay in figures[2].items()})
            line = spef.readline()
    return nets


def unmapped(names, node):
    key, _, pin = node.partition(":")
    return names.get(key, key) + ":" + pin


def net_figures(node_cap, edges, driver, loads):
    total_cap = sum(node_cap.values())
    total_res = sum(edge[2] for edge in edges)
    elmore = {}
    if driver is not None and edges:
        adjacent = collections.defaultdict(list)
        for a, b, r in edges:
            adjacent[a].append((b, r))
            adjacent[b].append((a, r))
        parent = {driver: (None, 0.0)}
        order = [driver]
        for node in order:
            for other, r in adjacent[node]:
                if other not in parent:
                    parent[other] = (node, r)
                    order.append(other)
        downstream = {node: node_cap.get(node, 0.0) for node in order}
        for node in reversed(order[1:]):
            downstream[parent[node][0]] += downstream[node]
        delay = {driver: 0.0}
        for node in order[1:]:
            up, r = parent[node]
            delay[node] = delay[up] + r * downstream[node]
        for load in loads:
            if load in delay:
                elmore[load] = delay[load]
    return total_cap, total_res, elmore


def read_lengths(path):
    """Per net, global-route length by layer (um) from report_wire_length -verbose."""
    lengths = {}
    with open(path) as report:
        header = report.readline().split()
        if header[:2] != ["tool", "net"]:
            fail(f"{path}: unknown header {header}")
        layers = [(index, name[:-3]) for index, name in enumerate(header) if name.endswith("_wl") and name != "total_wl"]
        for line in report:
            fields = line.split()
            if len(fields) != len(header) or fields[0] != "grt:":
                fail(f"{path}: unread line {line!r}")
            net_lengths = {name: float(fields[index]) for index, name in layers if float(fields[index]) > 0.0}
            net_lengths["vias"] = float(fields[header.index("#vias")])
            lengths[fields[1].replace("\\", "")] = net_lengths
    if not lengths:
        fail(f"{path}: no net lengths read")
    return lengths


def read_def_routes(path):
    """Per net, routed length by layer (um) and vias by cut layer, from a DEF."""
    routes = {}
    units = None
    in_nets = False
    current = None
    layer = None
    last = None
    statement = []
    via_layers = {}
    with open(path) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("NETS "):
                in_nets = True
                continue
            elif line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            tokens = text.replace("(", " ( ").replace(")", " ) ").split()
            if len(tokens) < 2 or tokens[0] != "-":
                continue
            current = tokens[1].replace("\\", "")
            layers = collections.defaultdict(float)
            vias = collections.defaultdict(int)
            index = 2
            layer = None
            last = None
            while index < len(tokens):
                token = tokens[index]
                if token in ("ROUTED", "NEW", "FIXED", "COVER"):
                    layer = tokens[index + 1]
                    last = None
                    index += 2
                    continue
                if token == "(" and layer is None:
                    while index < len(tokens) and tokens[index] != ")":
                        index += 1
                    index += 1
                    continue
                if token == "(":
                    x, y = tokens[index + 1], tokens[index + 2]
                    point = (float(x) if x != "*" else last[0], float(y) if y != "*" else last[1])
                    if last is not None and layer is not None:
                        layers[layer] += (abs(point[0] - last[0]) + abs(point[1] - last[1])) / units
                    last = point
                    index += 3
                    while index < len(tokens) and tokens[index] != ")":
                        index += 1
                    index += 1
                    continue
                if token in ("RECT", "VIRTUAL", "MASK", "SHAPE", "TAPER", "TAPERRULE", "STYLE"):
                    if token == "RECT":
                        index += 1
                        while index < len(tokens) and tokens[index] != ")":
                            index += 1
                    index += 1
                    continue
                if token.startswith(("Via", "TopVia", "via")) or "_Via" in token or "VIA" in token.upper():
                    if layer is not None and last is not None:
                        vias[token] += 1
                    index += 1
                    continue
                index += 1
            routes[current] = (dict(layers), dict(vias))
    if units is None or not routes:
        fail(f"{path}: no units or no nets read")
    return routes


def cut_layer(via_name):
    match = re.match(r"^(Via\d|TopVia\d)", via_name, re.IGNORECASE)
    if match:
        return match.group(1)
    match = re.search(r"(Via\d|TopVia\d)", via_name)
    return match.group(1) if match else via_name


def least_squares(matrix, values):
    solution, _, rank, _ = numpy.linalg.lstsq(numpy.asarray(matrix), numpy.asarray(values), rcond=None)
    if rank < len(matrix[0]):
        fail("regression is singular")
    return solution


def wires(arguments):
    config = json.load(open(arguments.files))
    factor = config["capacitance_factor"]
    clock_nets = {line.strip().replace("\\", "") for line in open(config["clock_nets"]) if line.strip()}
    extracted = read_spef(config["extracted_spef"])
    estimated = read_spef(config["estimate_spef"])
    placement = read_spef(config["placement_spef"])
    lengths = read_lengths(config["lengths"])
    routes = read_def_routes(config["def"])
    layers = config["layers"]
    kit_wire = config["kit_wire_rc"]
    result = {"nets": {}, "layers": layers}

    for kind in ("signal", "clock"):
        names = [name for name in extracted if (name in clock_nets) == (kind == "clock")
                 and name in estimated and name in routes and name in lengths and name in placement]
        result["nets"][kind] = len(names)
        if not names:
            fail(f"no {kind} nets in common")

        # physical figures per layer from the routed wiring
        rows, caps, ress = [], [], []
        for name in names:
            routed, vias = routes[name]
            row = [routed.get(layer, 0.0) for layer in layers]
            if sum(row) < 1.0:
                continue
            via_res = sum(count * config["via_ohm"].get(cut_layer(via), 0.0) for via, count in vias.items())
            rows.append(row)
            caps.append(extracted[name][0] / factor)
            ress.append(extracted[name][1] - via_res)
        used = [index for index in range(len(layers)) if sum(row[index] for row in rows) > 10000.0]
        matrix = [[row[index] for index in used] for row in rows]
        capacitance = least_squares(matrix, caps)
        resistance = least_squares(matrix, ress)
        routed_total = {layers[index]: sum(row[index] for row in rows) for index in range(len(layers))}
        result[f"{kind}_routed"] = {layers[index]: {"pf_per_um": capacitance[position], "ohm_per_um": resistance[position],
                                                   "length_um": routed_total[layers[index]]}
                                    for position, index in enumerate(used)}

        # effective figures per um of global-route length
        rows, caps, ress, totals = [], [], [], []
        for name in names:
            row = [lengths[name].get(layer, 0.0) for layer in layers]
            if sum(row) < 1.0:
                continue
            row.append(lengths[name]["vias"])
            vias = routes[name][1]
            via_res = sum(count * config["via_ohm"].get(cut_layer(via), 0.0) for via, count in vias.items())
            rows.append(row)
            caps.append(extracted[name][0] / factor)
            ress.append(extracted[name][1] - via_res)
            totals.append(extracted[name][1])
        used_route = [index for index in range(len(layers)) if sum(row[index] for row in rows) > 10000.0]
        matrix = [[row[index] for index in used_route] for row in rows]
        capacitance = least_squares(matrix, caps)
        # total resistance against length and vias of the global route
        resistance_all = least_squares([[row[index] for index in used_route] + [row[-1]] for row in rows],
                                       totals)
        result[f"{kind}_global_route_with_vias"] = {
            "layers": {layers[index]: resistance_all[position] for position, index in enumerate(used_route)},
            "via_ohm": resistance_all[-1],
            "route_vias": sum(row[-1] for row in rows)}
        resistance = least_squares(matrix, ress)
        route_total = {layers[index]: sum(row[index] for row in rows) for index in range(len(layers))}
        result[f"{kind}_global_route"] = {layers[index]: {"pf_per_um": capacitance[position],
                                                         "ohm_per_um": resistance[position],
                                                         "length_um": route_total[layers[index]]}
                                          for position, index in enumerate(used_route)}
        result[f"{kind}_vias"] = {
            "routed": sum(sum(routes[name][1].values()) for name in names),
            "via_ohm_share": sum(sum(count * config["via_ohm"].get(cut_layer(via), 0.0)
                                     for via, count in routes[name][1].items()) for name in names)
            / max(1e-30, sum(extracted[name][1] for name in names)),
        }

        # placement: steiner length from the estimate's own uniform figure
        wire_c = kit_wire[kind]["pf_per_um"] * factor
        wire_r = kit_wire[kind]["ohm_per_um"]
        steiner = [placement[name][0] / wire_c for name in names]
        extracted_c = [extracted[name][0] / factor for name in names]
        extracted_r = [extracted[name][1] for name in names]
        total_steiner = sum(steiner)
        result[f"{kind}_placement"] = {
            "steiner_um": total_steiner,
            "routed_um": sum(sum(routes[name][0].values()) for name in names),
            "global_route_um": sum(sum(lengths[name].values()) for name in names),
            "pf_per_um": sum(extracted_c) / total_steiner,
            "ohm_per_um": sum(extracted_r) / total_steiner,
        }

        # estimate against extraction over all nets of the kind
        result[f"{kind}_totals"] = {
            "cap_ratio": sum(extracted[name][0] for name in names) / sum(estimated[name][0] for name in names),
            "res_ratio": sum(extracted[name][1] for name in names) / sum(estimated[name][1] for name in names),
            "placement_cap_ratio": sum(extracted[name][0] for name in names) / sum(placement[name][0] for name in names),
            "placement_res_ratio": sum(extracted[name][1] for name in names) / sum(placement[name][1] for name in names),
        }

        # estimate against extraction by global-route length
        bins = [0, 20, 50, 100, 200, 500, 1000, 1e9]
        table = []
        for low, high in zip(bins, bins[1:]):
            chosen = [name for name in names if low <= sum(lengths[name].values()) < high]
            if not chosen:
                continue
            cap_ratio = [extracted[name][0] / estimated[name][0] for name in chosen if estimated[name][0] > 0]
            elmore_ratio = []
            elmore_estimate = elmore_extracted = 0.0
            for name in chosen:
                for load, delay in extracted[name][2].items():
                    estimate = estimated[name][2].get(load)
                    if estimate is not None and estimate > 0.1 and delay > 0.0:
                        elmore_ratio.append(delay / estimate)
                        elmore_estimate += estimate
                        elmore_extracted += delay
            placement_ratio = [extracted[name][0] / placement[name][0] for name in chosen if placement[name][0] > 0]
            table.append({
                "bin": f"{low:g}-{high:g}" if high < 1e9 else f"{low:g}-",
                "nets": len(chosen),
                "cap_ratio_median": float(numpy.median(cap_ratio)) if cap_ratio else None,
                "cap_ratio_sum": sum(extracted[name][0] for name in chosen) / max(1e-30, sum(estimated[name][0] for name in chosen)),
                "placement_cap_ratio_sum": sum(extracted[name][0] for name in chosen) / max(1e-30, sum(placement[name][0] for name in chosen)),
                "elmore_pins": len(elmore_ratio),
                "elmore_ratio_median": float(numpy.median(elmore_ratio)) if elmore_ratio else None,
                "elmore_ratio_sum": elmore_extracted / elmore_estimate if elmore_estimate else None,
            })
        result[f"{kind}_bins"] = table

    with open(arguments.out, "w") as out:
        json.dump(result, out, indent=1)
    print(json.dumps(result, indent=1))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("endpoints")
    command.add_argument("facts")
    command.add_argument("out")
    command.add_argument("--setup", type=int, default=20)
    command.add_argument("--hold", type=int, default=10)
    command = commands.add_parser("paths")
    command.add_argument("estimate")
    command.add_argument("signed")
    command.add_argument("endpoints")
    command.add_argument("out")
    command.add_argument("--tolerance", type=float, default=0.002)
    command = commands.add_parser("wires")
    command.add_argument("files")
    command.add_argument("out")
    arguments = parser.parse_args()
    {"endpoints": endpoints, "paths": compare, "wires": wires}[arguments.command](arguments)


if __name__ == "__main__":
    main()
