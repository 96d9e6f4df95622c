#!/usr/bin/env python3

import argparse
import hashlib
import json
import re
import shutil
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "check"))
from judge import Report, fmt, number, read_table, session  # noqa: E402

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
SDC_TOLERANCE_PS = 0.05
EDGE_TOLERANCE_UM = 0.001

# pin plan of the specification: edge and layer of every signal pin, and the lane width of each lane bus
TOP_PLAN = [
    ("west", "M4", ("sym_valid", "sym_ovh", "sym_sof", "dec_valid", "sym_data[", "dec_data[")),
    ("east", "M4", ("llr_valid", "llr_resp", "llr_data[")),
    ("south", "M5", ("clk", "rst_n", "scan_en", "scan_in[", "scan_out[")),
]
TOP_LANES = {"sym_data": 32, "dec_data": 12, "llr_data": 72}
TOP_LANE_ZERO = ("sym_valid", "sym_ovh", "sym_sof", "dec_valid", "llr_valid", "llr_resp")
TILE_PLAN = [
    ("west", "M4", ("sym_data[", "dec_data[", "clk", "rst_n", "scan_en", "tile_id[", "ctl_")),
    ("east", "M4", ("llr_data[",)),
    ("north", "M5", ("ps_in_", "ld_out_", "scan_out[")),
    ("south", "M5", ("ps_out_", "ld_in_", "scan_in[")),
]
TILE_PARTNERS = [("ps_in_", "ps_out_"), ("ld_out_", "ld_in_"), ("scan_out", "scan_in")]
TILE_COUNT = 16


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def lower(corner):
    return corner.lower()


# sdc-check: the standalone constraints time each level exactly as the working ones do

def sdc_check(args):
    report = Report(args.report, "Standalone constraints against the working ones (standalone minus working, ps)")
    report.add(f"{'session':<20}{'ports':>7}{'setup':>9}{'hold':>9}{'arrival':>9}")
    for entry in args.dirs:
        level, folder = entry.split("=", 1)
        for mode in args.modes:
            for corner in args.corners:
                label = f"{level} {mode} {corner}"
                working, standalone = f"{folder}/{mode}_{corner}", f"{folder}/{mode}_{corner}_standalone"
                ready = session(report, working, ".ports", ".reference")
                ready = session(report, standalone, ".ports") and ready
                if not ready:
                    report.add(f"{label:<20}{'no result':>7}")
                    continue
                first = {row["port"]: row for row in read_table(f"{working}.ports")}
                second = {row["port"]: row for row in read_table(f"{standalone}.ports")}
                if set(first) != set(second) or not first:
                    report.fail(f"{label}: the sessions list {len(first)} and {len(second)} ports")
                    continue
                worst = {"setup": 0.0, "hold": 0.0, "arrival": 0.0}
                timed = 0
                over = []
                alone = []
                for port in sorted(first):
                    for column, key in (("setup", "setup"), ("hold", "hold"), ("arrival_max", "arrival"),
                                        ("arrival_min", "arrival")):
                        a, b = number(first[port][column]), number(second[port][column])
                        if (a is None) != (b is None):
                            alone.append(f"{port} {column}")
                            continue
                        if a is None:
                            continue
                        timed += 1
                        difference = b - a
                        if abs(difference) > abs(worst[key]):
                            worst[key] = difference
                        if abs(difference) > SDC_TOLERANCE_PS:
                            over.append((abs(difference), f"{port} {column} {a:.2f} with the working and {b:.2f} with"
                                                          f" the standalone constraints"))
                if over:
                    report.fail(f"{label}: {len(over)} values differ by more than {SDC_TOLERANCE_PS} ps, the worst"
                                f" {max(over)[1]}")
                if alone:
                    report.fail(f"{label}: {len(alone)} values are timed in only one session, the first {alone[0]}")
                if not timed:
                    report.fail(f"{label}: no port was timed")
                report.add(f"{label:<20}{len(first):>7}{worst['setup']:>+9.2f}{worst['hold']:>+9.2f}{worst['arrival']:>+9.2f}")
    report.add("")
    report.add(f"Limit: {SDC_TOLERANCE_PS} ps on every port's setup and hold slack and arrival, which the tables give to 0.01 ps.")
    return report.finish()


# model-check: the block's Liberty against flat timing at its ports

PORT_GROUPS = [
    ("sym_data", ("sym_data",)),
    ("sym_valid, ovh, sof", ("sym_valid", "sym_ovh", "sym_sof")),
    ("dec_data", ("dec_data",)),
    ("dec_valid", ("dec_valid",)),
    ("llr_data", ("llr_data",)),
    ("llr_valid, resp", ("llr_valid", "llr_resp")),
    ("rst_n", ("rst_n",)),
    ("scan_en", ("scan_en",)),
    ("scan_in", ("scan_in",)),
    ("scan_out", ("scan_out",)),
]


def port_group(port):
    for name, prefixes in PORT_GROUPS:
        if port.startswith(prefixes):
            return name
    return "other"


INTERFACE_TOLERANCE_PS = 0.5
INTERFACE_PINS = re.compile(r"g_tile\[(\d+)\]\.u_tile/(sym_data|dec_data|llr_data|scan_out)\[\d+\]$")


def interface_check(report, label, stem, check_stem):
    """The interface netlists against the own checks' full flat session at the tile pins that the
    block's ports reach, and at the mean clock arrival; the largest difference, or None."""
    if not session(report, check_stem, ".pins", ".summary"):
        report.fail(f"{label}: the own checks' flat session is needed to judge the interface netlists (make checks)")
        return None
    ours = {row["pin"]: row for row in read_table(f"{stem}.pins")}
    full = {row["pin"]: row for row in read_table(f"{check_stem}.pins")}
    worst = 0.0
    compared = 0
    for pin, row in full.items():
        match = INTERFACE_PINS.match(pin)
        if not match or (match.group(2) == "scan_out" and match.group(1) != "15"):
            continue
        if pin not in ours:
            report.fail(f"{label}: {pin} is missing from the interface session")
            continue
        for column in ("setup", "hold", "arrival_max", "arrival_min"):
            a, b = number(ours[pin][column]), number(row[column])
            if (a is None) != (b is None):
                report.fail(f"{label}: {pin} {column} is timed in only one of the flat sessions")
            elif a is not None:
                compared += 1
                worst = max(worst, abs(a - b))
    means = [number(dict(line.split("\t") for line in Path(f"{path}.summary").read_text().splitlines())["mean_arrival"])
             for path in (stem, check_stem)]
    worst = max(worst, abs(means[0] - means[1]))
    if not compared:
        report.fail(f"{label}: no tile pin compared with the own checks' flat session")
    if worst > INTERFACE_TOLERANCE_PS:
        report.fail(f"{label}: the interface netlists differ from the full flat session by {worst:.2f} ps")
    return worst


def model_check(args):
    report = Report(args.report, "Block view against flat timing at the block's ports (view minus flat, ps)")
    figures = {}
    for mode in args.modes:
        for corner in args.corners:
            label = f"{mode} {corner}"
            flat_stem, model_stem = f"{args.flat_dir}/{mode}_{corner}", f"{args.model_dir}/{mode}_{corner}"
            ready = session(report, flat_stem, ".ports", ".pins", ".summary")
            ready = session(report, model_stem, ".ports") and ready
            if not ready:
                report.add(f"{label}: no result")
                continue
            summary = dict(line.split("\t") for line in Path(f"{flat_stem}.summary").read_text().splitlines())
            if summary["unannotated_drivers"] != "0" or summary["partially_annotated_drivers"] != "0":
                report.fail(f"{label}: {summary['unannotated_drivers']} drivers without parasitics and"
                            f" {summary['partially_annotated_drivers']} partly without in the flat session")
            exact = interface_check(report, label, flat_stem, f"{args.check_dir}/{mode}_{corner}")
            flat = {row["port"]: row for row in read_table(f"{flat_stem}.ports")}
            model = {row["port"]: row for row in read_table(f"{model_stem}.ports")}
            alone = sorted(set(flat) ^ set(model))
            if alone:
                report.fail(f"{label}: {len(alone)} port(s) in only one session, the first {alone[0]}")
            groups = {}
            arrival = None
            for port in sorted(set(flat) & set(model)):
                group = groups.setdefault(port_group(port), {"ports": 0, "setup": None, "hold": None, "over": set(),
                                                             "flat_setup": None, "flat_hold": None, "one-sided": 0})
                group["ports"] += 1
                for check in ("setup", "hold"):
                    flat_slack, model_slack = number(flat[port][check]), number(model[port][check])
                    if (flat_slack is None) != (model_slack is None):
                        group["one-sided"] += 1
                        continue
                    if flat_slack is None:
                        continue
                    difference = model_slack - flat_slack
                    if group[check] is None or abs(difference) > abs(group[check][0]):
                        group[check] = (difference, port)
                    if group[f"flat_{check}"] is None or flat_slack < group[f"flat_{check}"]:
                        group[f"flat_{check}"] = flat_slack
                    if abs(difference) > args.agreement:
                        group["over"].add(port)
                if flat[port]["direction"] == "input":
                    for column in ("arrival_max", "arrival_min"):
                        a, b = number(flat[port][column]), number(model[port][column])
                        if a is not None and b is not None and (arrival is None or abs(b - a) > abs(arrival[0])):
                            arrival = (b - a, port)
            if not any(group["setup"] or group["hold"] for group in groups.values()):
                report.fail(f"{label}: no port was timed in both sessions")
            report.add(f"{label}: mean clock arrival {summary['mean_arrival']} flat; input arrivals differ by at most"
                       f" {fmt(arrival[0] if arrival else None, 2)}; interface netlists within {fmt(exact, 2)} of the full"
                       f" flat session")
            report.add(f"  {'ports':<20}{'count':>6}{'flat setup':>12}{'flat hold':>11}{'setup':>9}{'hold':>9}"
                       f"{'over':>6}{'alone':>7}   worst port")
            for name, _ in PORT_GROUPS + [("other", ())]:
                if name not in groups:
                    continue
                group = groups[name]
                candidates = [entry for entry in (group["setup"], group["hold"]) if entry]
                worst = max(candidates, key=lambda entry: abs(entry[0])) if candidates else None
                differences = [f"{group[check][0]:+.1f}" if group[check] else "-" for check in ("setup", "hold")]
                report.add(f"  {name:<20}{group['ports']:>6}{fmt(group['flat_setup']):>12}{fmt(group['flat_hold']):>11}"
                           f"{differences[0]:>9}{differences[1]:>9}{len(group['over']):>6}{group['one-sided']:>7}"
                           f"   {worst[1] if worst else '-'}")
                figures[f"{mode} {corner} {name}"] = {
                    "setup": group["setup"][0] if group["setup"] else None,
                    "hold": group["hold"][0] if group["hold"] else None,
                    "over": len(group["over"]), "ports": group["ports"], "one-sided": group["one-sided"],
                    "flat_setup": group["flat_setup"], "flat_hold": group["flat_hold"]}
            figures[f"{mode} {corner}"] = {"mean": number(summary["mean_arrival"]), "interface": exact,
                                           "arrival": arrival[0] if arrival else None}
            report.add("")
    report.add("Each port's worst setup and hold slack, flat (the top's netlist and SPEF with each tile's interface netlist")
    report.add("and SPEF, the working constraints) and with the block's view in a host design (the standalone")
    report.add("constraints of the same mode and corner). The interface netlist keeps the tile's clock network to every")
    report.add("flop, the scan enable's nets and the paths between its symbol, decision, llr and scan outputs and their")
    report.add(f"registers; it is held to the own checks' full flat session within {INTERFACE_TOLERANCE_PS} ps at those tile")
    report.add("pins and at the mean clock arrival.")
    report.add(f"'over' counts ports whose slack differs by more than {args.agreement:.0f} ps, and 'alone' the checks that")
    report.add("only one session times (the view keeps the scan arcs in both modes). Both are stated, not judged.")
    report.add("Input arrivals differ only through the driver's load, so they check the standalone constraints' delays.")
    if args.figures:
        Path(args.figures).write_text(json.dumps(figures, indent=1) + "\n")
    return report.finish()


# pins: the abstracts against the pin plan, and the integration notes' pin tables

def read_lef(path):
    macro = {"pins": {}, "obstructions": set(), "size": None}
    pin = None
    obstruction = False
    layer = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"direction": None, "use": None, "shapes": []}
            macro["pins"][words[1]] = pin
        elif words[0] == "OBS":
            obstruction = True
        elif words[0] == "END" and len(words) == 1 and obstruction:
            obstruction = False
        elif words[0] == "END" and pin is not None and len(words) == 2 and words[1] in macro["pins"]:
            pin = None
        elif words[0] == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
            if obstruction:
                macro["obstructions"].add(layer)
        elif words[0] == "RECT" and pin is not None:
            pin["shapes"].append((layer, *map(float, words[1:5])))
    if macro["size"] is None or not macro["pins"]:
        raise ValueError(f"{path}: no macro size or no pins")
    return macro


def edge_of(shape, size):
    _, x0, y0, x1, y1 = shape
    width, height = size
    edges = []
    if x0 <= EDGE_TOLERANCE_UM:
        edges.append("west")
    if x1 >= width - EDGE_TOLERANCE_UM:
        edges.append("east")
    if y0 <= EDGE_TOLERANCE_UM:
        edges.append("south")
    if y1 >= height - EDGE_TOLERANCE_UM:
        edges.append("north")
    return edges


def signal_pins(macro, report, level, plan):
    """Edge, layer and centre of every signal pin, each checked against the plan."""
    placed = {}
    for name, pin in sorted(macro["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        rule = next(((edge, layer) for edge, layer, prefixes in plan if name.startswith(prefixes) or name in prefixes), None)
        if rule is None:
            report.fail(f"{level}: {name} is not in the pin plan")
            continue
        if len(pin["shapes"]) != 1:
            report.fail(f"{level}: {name} has {len(pin['shapes'])} shapes")
            continue
        shape = pin["shapes"][0]
        edges = edge_of(shape, macro["size"])
        if edges != [rule[0]] or shape[0] != rule[1]:
            report.fail(f"{level}: {name} is on {'/'.join(edges) or 'no edge'} {shape[0]}, planned {rule[0]} {rule[1]}")
        placed[name] = (edges[0] if edges else "-", shape[0], (shape[1] + shape[3]) / 2, (shape[2] + shape[4]) / 2,
                        shape[3] - shape[1] if rule[0] in ("north", "south") else shape[4] - shape[2])
    return placed


def supply_pins(macro, report, level, layer):
    found = {}
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = macro["pins"].get(name)
        if pin is None or pin["use"] != use:
            report.fail(f"{level}: no {use.lower()} pin {name}")
            continue
        layers = {shape[0] for shape in pin["shapes"]}
        if layers != {layer}:
            report.fail(f"{level}: {name} is on {', '.join(sorted(layers))}, planned {layer}")
        xs = sorted((shape[1] + shape[3]) / 2 for shape in pin["shapes"])
        widths = {round(shape[3] - shape[1], 3) for shape in pin["shapes"]}
        found[name] = {"count": len(xs), "first": xs[0], "widths": sorted(widths),
                       "pitch": min((b - a for a, b in zip(xs, xs[1:])), default=0.0),
                       "span": (min(s[2] for s in pin["shapes"]), max(s[4] for s in pin["shapes"]))}
    return found


def read_tile_places(path):
    """Origins of the tile instances in the top's DEF, in um."""
    places = {}
    units = None
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        match = re.match(r"\s*- g_tile\\\[(\d+)\\\]\.u_tile sdm_tile \+ (?:FIXED|PLACED) \( (\d+) (\d+) \) (\S+) ;", line)
        if match:
            places[int(match.group(1))] = (int(match.group(2)) / units, int(match.group(3)) / units, match.group(4))
        if line.startswith("END COMPONENTS"):
            break
    return places


def bus_bits(placed, bus):
    bits = {}
    for name, place in placed.items():
        match = re.fullmatch(rf"{re.escape(bus)}\[(\d+)\]", name)
        if match:
            bits[int(match.group(1))] = place
    return bits


def span(values):
    return f"{min(values):.3f} to {max(values):.3f}" if len(values) > 1 else f"{values[0]:.3f}"


def rst_table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines)


def pins(args):
    report = Report(args.report, "Abstracts against the pin plan")
    top, tile = read_lef(args.top_lef), read_lef(args.tile_lef)
    places = read_tile_places(args.top_def)
    tables = {}

    # tiles in one column, lane k in tile k from the south
    if sorted(places) != list(range(TILE_COUNT)):
        report.fail(f"top DEF: tiles {sorted(places)}, expected 0 to {TILE_COUNT - 1}")
        return report.finish()
    tile_width, tile_height = tile["size"]
    xs = {x for x, _, _ in places.values()}
    orientations = {orientation for _, _, orientation in places.values()}
    ys = [places[k][1] for k in range(TILE_COUNT)]
    pitches = {round(b - a, 3) for a, b in zip(ys, ys[1:])}
    if len(xs) != 1 or orientations != {"N"} or len(pitches) != 1:
        report.fail(f"tiles: x {sorted(xs)}, orientations {sorted(orientations)}, pitches {sorted(pitches)}")
        return report.finish()
    pitch = pitches.pop()
    channel = pitch - tile_height
    report.add(f"tiles: {TILE_COUNT} in one column at x {xs.pop():.3f} um, unflipped, from y {ys[0]:.3f} um at a pitch of"
               f" {pitch:.3f} um; tile {tile_width:.3f} x {tile_height:.3f} um, channel {channel:.3f} um")
    tables["stacking"] = (f"The tiles stand unflipped in one column, tile k at ({places[0][0]:.3f}, {ys[0]:.3f} + k x {pitch:.2f}) um"
                          f" from the block's south-west corner. Each tile is {tile_width:.2f} x {tile_height:.2f} um, so"
                          f" the channels between them are {channel:.2f} um high.")

    # top: edges, layers, lanes beside their tiles at the same offset in every lane
    placed = signal_pins(top, report, "top", TOP_PLAN)
    report.add(f"top: {len(placed)} signal pins, {top['size'][0]:.3f} x {top['size'][1]:.3f} um")
    rows = []
    south = sorted((place[2], name) for name, place in placed.items() if place[0] == "south")
    for label, names in (("``clk``, ``rst_n``, ``scan_en``", ("clk", "rst_n", "scan_en")),
                         ("``scan_out[7:0]``", tuple(f"scan_out[{k}]" for k in range(8))),
                         ("``scan_in[7:0]``", tuple(f"scan_in[{k}]" for k in range(8)))):
        values = [placed[name][2] for name in names if name in placed]
        if len(values) != len(names):
            report.fail(f"top: missing one of {', '.join(names)}")
            continue
        text = ", ".join(f"{value:.3f}" for value in values) if len(values) <= 3 else f"{span(values)}, in order"
        rows.append([label, "south", "M5", f"x {text}"])
    if [name for _, name in south][:5] == [f"scan_out[{k}]" for k in range(4)] + ["clk"]:
        report.add("top: south pins west to east: " + ", ".join(name for _, name in south))
    for name in TOP_LANE_ZERO:
        if name not in placed:
            report.fail(f"top: no pin {name}")
            continue
        y = placed[name][3]
        if not ys[0] <= y <= ys[0] + tile_height:
            report.fail(f"top: {name} at y {y:.3f} is not beside tile 0 ({ys[0]:.3f} to {ys[0] + tile_height:.3f})")
    for edge, names in (("west", ("sym_valid", "sym_ovh", "sym_sof", "dec_valid")), ("east", ("llr_valid", "llr_resp"))):
        present = [name for name in names if name in placed]
        rows.append([", ".join(f"``{name}``" for name in present), edge, "M4",
                     "y " + ", ".join(f"{placed[name][3]:.3f}" for name in present)])
    for bus, width in TOP_LANES.items():
        bits = bus_bits(placed, bus)
        if sorted(bits) != list(range(TILE_COUNT * width)):
            report.fail(f"top: {bus} has {len(bits)} bits, expected {TILE_COUNT * width}")
            continue
        offsets = {}
        for bit, place in bits.items():
            lane, member = divmod(bit, width)
            offset = place[3] - ys[lane]
            if not 0 <= offset <= tile_height:
                report.fail(f"top: {bus}[{bit}] at y {place[3]:.3f} is not beside tile {lane}")
            offsets.setdefault(member, set()).add(round(offset, 3))
        moved = [member for member, values in offsets.items() if len(values) != 1]
        if moved:
            report.fail(f"top: {bus} bit {moved[0]} of a lane sits at {len(offsets[moved[0]])} different offsets")
        lane_zero = [bits[bit][3] for bit in range(width)]
        rows.append([f"``{bus}[{width}k+{width - 1}:{width}k]``", bits[0][0], bits[0][1],
                     f"y {span(lane_zero)} in lane 0, plus k x {pitch:.2f}"])
    supplies = supply_pins(top, report, "top", "M7")
    for name, supply in supplies.items():
        rows.append([f"``{name}``", "top face", "M7",
                     f"{supply['count']} straps {'/'.join(f'{w:.3f}' for w in supply['widths'])} um wide, x from"
                     f" {supply['first']:.3f}, y {supply['span'][0]:.3f} to {supply['span'][1]:.3f}"])
    missing = [f"M{k}" for k in range(1, 8) if f"M{k}" not in top["obstructions"]]
    if missing:
        report.fail(f"top: no obstruction on {', '.join(missing)}")
    report.add(f"top: obstructions on {', '.join(sorted(layer for layer in top['obstructions'] if layer.startswith('M')))}")
    tables["block-pins"] = rst_table(["Pins", "Edge", "Layer", "Centre (um from the south-west corner)"], rows, [30, 10, 8, 52])

    # tile: edges and layers, and each chain pin on the north edge with its partner on the south edge
    placed = signal_pins(tile, report, "tile", TILE_PLAN)
    report.add(f"tile: {len(placed)} signal pins, {tile_width:.3f} x {tile_height:.3f} um")
    rows = []
    for north, south in TILE_PARTNERS:
        buses = sorted({re.sub(r"\[\d+\]$", "", name) for name in placed if name.startswith(north)})
        for bus in buses:
            partner = south + bus[len(north):]
            first, second = bus_bits(placed, bus), bus_bits(placed, partner)
            if not first and bus in placed:
                first, second = {0: placed[bus]}, ({0: placed[partner]} if partner in placed else {})
            if sorted(first) != sorted(second):
                report.fail(f"tile: {bus} and {partner} have {len(first)} and {len(second)} bits")
                continue
            for bit in first:
                a, b = first[bit], second[bit]
                if abs(a[2] - b[2]) > EDGE_TOLERANCE_UM or a[1] != b[1] or abs(a[4] - b[4]) > EDGE_TOLERANCE_UM:
                    report.fail(f"tile: {bus}[{bit}] at x {a[2]:.3f} on {a[1]} and {partner}[{bit}] at x {b[2]:.3f} on {b[1]}")
            xs = [first[bit][2] for bit in sorted(first)]
            bits = f"[{max(first)}:0]" if len(first) > 1 else ""
            rows.append([f"``{bus}{bits}``", f"``{partner}{bits}``", first[min(first)][1], f"{span(xs)}"])
    supplies = supply_pins(tile, report, "tile", "M5")
    tables["tile-chain-pins"] = rst_table(["North edge", "South edge", "Layer", "Centre x (um from the west edge)"],
                                          rows, [32, 32, 8, 28])
    west = sorted((place[3], name) for name, place in placed.items() if place[0] == "west" and not name.startswith(("sym_", "dec_")))
    report.add("tile: west control pins, south to north: " + ", ".join(f"{name} {y:.3f}" for y, name in west))
    tile_supply = supplies.get("VDD")
    if tile_supply:
        report.add(f"tile: VDD {tile_supply['count']} M5 straps at a pitch of {tile_supply['pitch']:.2f} um")

    if args.tables:
        Path(args.tables).write_text(json.dumps(tables, indent=1) + "\n")
    return report.finish()


# interface: the tile's netlist and SPEF cut down to its clock network and the paths to and from
# the ports that reach the block's ports, so that flat timing of those ports fits in a few GB

def plain(name):
    return name.strip().replace("\\", "")


def interface(args):
    keep = {plain(line) for line in Path(args.nets).read_text().splitlines() if line.strip()}
    if not keep:
        print(f"interface: {args.nets} lists no net")
        return 1

    def connection(match):
        return match.group(0) if plain(match.group(2)) in keep else f".{match.group(1)}()"

    text = Path(args.netlist).read_text()
    body = text.find(";")
    if not text.startswith("module ") or body < 0:
        print(f"interface: {args.netlist} does not start with a module")
        return 1
    cut, count = re.subn(r"\.(\w+)\(([^()]*)\)", connection, text[body:])
    Path(args.out_netlist).write_text(text[:body] + cut)
    kept = sum(1 for match in re.finditer(r"\.(\w+)\(([^()]*)\)", cut) if match.group(2).strip())

    for source, target in zip(args.spef, args.out_spef):
        names = {}
        found = set()
        lines = []
        header = True
        block = None
        for line in open(source):
            if line.startswith("*D_NET"):
                header = False
                index = line.split()[1]
                name = plain(names.get(index, index))
                block = [line] if name in keep else None
                part = "*D_NET"
                own = set()
                found.update([name] if block else [])
            elif header:
                lines.append(line)
                if re.match(r"\*\d+ \S+$", line.strip()):
                    index, name = line.split()
                    names[index] = name
            elif block is not None:
                # couplings become ground capacitance, as the timer reads them anyway, since the
                # net on the other side may be left out
                fields = line.split()
                if line.startswith("*"):
                    part = fields[0]
                    if part in ("*I", "*P"):
                        own.add(fields[1])
                elif part == "*CAP" and len(fields) == 4:
                    node = next((node for node in fields[1:3] if node in own or node.startswith(f"{index}:")), None)
                    if node is None:
                        print(f"interface: {source}: neither node of the coupling '{line.strip()}' is on its net")
                        return 1
                    line = f"{fields[0]} {node} {fields[3]}\n"
                block.append(line)
                if line.startswith("*END"):
                    lines.extend(block + ["\n"])
                    block = None
        missing = keep - found
        if missing:
            print(f"interface: {source} has no parasitics for {len(missing)} of the nets, the first {sorted(missing)[0]}")
            return 1
        Path(target).write_text("".join(lines))
    print(f"interface: {len(keep)} nets kept, {kept} of {count} pin connections, in {args.out_netlist} and {len(args.spef)} SPEF")
    return 0


# view-outputs: the block's output arcs set to its own arrival at each port. The tile's view script
# keeps the slope of write_timing_model's tables over the load, which suits a tile pin, but at the
# block's ports that slope is about twice the real one and put the arcs 50 ps early at 4 fF

def view_outputs(args):
    arrivals = {}
    for row in read_table(args.arrivals):
        arrivals[(row["port"], row["side"], row["edge"], float(row["clock_slew"]), float(row["load"]))] = float(row["arrival"])
    lines = Path(args.view).read_text().splitlines(keepends=True)
    template = re.search(r'lu_table_template\(output_delay\) \{[^}]*index_1\("([^"]+)"\);\s*index_2\("([^"]+)"\);',
                         "".join(lines))
    if not template:
        print(f"view-outputs: {args.view} has no output_delay template")
        return 1
    slews, loads = ([float(value) for value in group.split(",")] for group in template.groups())
    outputs = {key[0] for key in arrivals}
    indexes = [f'index_{number_}("{", ".join(f"{value:.5f}" for value in values)}");'
               for number_, values in ((1, slews), (2, loads))]
    pin = side = edge = None
    replaced = 0
    written = []
    for line in lines:
        indent = line[:len(line) - len(line.lstrip())]
        match = re.match(r'\s*pin\("([^"]+)"\)', line)
        if match:
            pin, side, edge = match.group(1), None, None
        elif pin in outputs and re.match(r"\s*timing\(\) \{", line):
            side, edge = "max", None
        elif side and 'sdf_cond : "early";' in line:
            side = "min"
        elif side and re.match(r"\s*cell_(rise|fall)\(\w+\) \{", line):
            # a table of the load alone becomes one over clock slew and load, as the others are
            edge = re.match(r"\s*cell_(rise|fall)", line).group(1)
            written.append(f"{indent}cell_{edge}(output_delay) {{\n")
            written.extend(f"{indent}  {index}\n" for index in indexes)
            continue
        elif side and edge and re.match(r"\s*index_\d\(", line):
            continue
        elif side and edge and re.match(r"\s*values\(", line):
            try:
                rows = [", ".join(f"{arrivals[(pin, side, edge, slew, load)]:.5f}" for load in loads) for slew in slews]
            except KeyError as missing:
                print(f"view-outputs: no arrival for {missing}")
                return 1
            line = indent + "values(" + ", ".join(f'"{row}"' for row in rows) + ");\n"
            edge = None
            replaced += 1
        written.append(line)
    lines = written
    if replaced != 4 * len(outputs):
        print(f"view-outputs: {replaced} output tables replaced, expected {4 * len(outputs)} for {len(outputs)} outputs")
        return 1
    Path(args.out).write_text("".join(lines))
    print(f"view-outputs: {replaced} output tables of {len(outputs)} outputs set to the block's own arrivals")
    return 0


# spef: the signoff run's SPEF with an empty *DATE, so that the same extraction gives the same bytes

SPEF_HEADER = {b"*SPEF", b"*DESIGN", b"*DATE", b"*VENDOR", b"*PROGRAM", b"*VERSION", b"*DESIGN_FLOW", b"*DIVIDER",
               b"*DELIMITER", b"*BUS_DELIMITER", b"*T_UNIT", b"*C_UNIT", b"*R_UNIT", b"*L_UNIT"}
SPEF_DATE = b'*DATE ""'


def spef_header(handle, path):
    """The header with its *DATE line fixed, up to and with the first line after it."""
    lines = []
    for line in handle:
        lines.append(line)
        words = line.split()
        if words and words[0] not in SPEF_HEADER and not line.startswith(b"//"):
            break
    if not lines or not lines[0].startswith(b"*SPEF"):
        raise ValueError(f"{path} does not begin with *SPEF")
    dates = [index for index, line in enumerate(lines) if line.split()[:1] == [b"*DATE"]]
    if len(dates) != 1:
        raise ValueError(f"{path} has {len(dates)} *DATE lines in its header, expected exactly one")
    date = lines[dates[0]]
    lines[dates[0]] = SPEF_DATE + date[len(date.rstrip(b"\r\n")):]
    return b"".join(lines)


def spef_matches(source, copy):
    with open(source, "rb") as first, open(copy, "rb") as second:
        header = spef_header(first, source)
        if second.read(len(header)) != header:
            return False
        while True:
            block = first.read(1 << 20)
            if second.read(1 << 20) != block:
                return False
            if not block:
                return True


def spef(args):
    try:
        with open(args.source, "rb") as source:
            header = spef_header(source, args.source)
            with open(args.target, "wb") as target:
                target.write(header)
                shutil.copyfileobj(source, target, 1 << 20)
    except (OSError, ValueError) as error:
        print(f"spef: {error}")
        return 1
    return 0


# manifest: every delivered file, the database that it came from, its corner and the commit

CONSTRAINTS_NOTE = """\
Every SDC stands alone. It is the working constraints of its level and mode (constraints/LEVEL.MODE.sdc)
with every variable and expression resolved: clock, uncertainty, transition, derates, drivers and loads
are numbers. The working constraints count each port budget from the mean clock arrival at the flops
through the signoff command's procedures, which refer the delay to the register nearest that mean. Here
an input's -max delay is its budget plus that register's late clock arrival and its -min delay the
budget plus the early arrival, and an output's delays are their budgets less the same arrivals, at the
file's corner. The delays so count from the clock port, and the files need neither the procedures nor
a built tree. For the tile the arrivals are measured on its own extracted database. For the block they
are measured flat, with the top's netlist and SPEF and each tile's interface netlist and SPEF (its clock
network, scan enable and port paths), so the mean counts every flop, the tiles' included; signoff times
the block with the tiles as views and takes the mean over the top's own registers alone. Timing either
level with a standalone file gives the same port slacks as with the working file, within 0.05 ps
(sdc-check). Times are in ps and capacitance in fF. The mean, and the early and late arrival at the
reference register, in ps:"""


def manifest(args):
    handoff, work = Path(args.handoff), Path(args.work)
    tile, top = Path(args.tile_build), Path(args.top_build)
    tile_signoff, top_signoff = Path(args.tile_signoff), Path(args.top_signoff)
    entries = [
        ("sdm_tile/sdm_tile.lef", "-", [tile / "final.odb"], tile / "views/sdm_tile.lef",
         "write_abstract_lef in the tile's final stage (flow/sdm_tile/final.tcl)"),
        ("sdm_tile/sdm_tile.gds", "-", [tile / "final.def"], tile / "views/sdm_tile.gds",
         "the final DEF streamed with the kit's cell layouts (flow/lib/stream.py)"),
        ("sdm_tile/sdm_tile.v", "-", [tile / "final.odb"], tile / "views/sdm_tile.v",
         "write_verilog in the tile's final stage, taps, fill and decaps left out"),
    ]
    for corner in CORNERS:
        entries.append((f"sdm_tile/sdm_tile_{lower(corner)}.lib", corner, [tile / "final.odb", tile / "views/sdm_tile.spef"],
                        tile / f"views/sdm_tile_{lower(corner)}.lib",
                        "write_timing_model on the routed, extracted tile, one session a corner (flow/sdm_tile/views.tcl)"))
        entries.append((f"sdm_tile/sdm_tile_{lower(corner)}.spef", corner, [tile / "final.odb"],
                        tile_signoff / f"parasitics/{corner}.spef", "extracted by the tile's signoff run"))
    for mode in MODES:
        for corner in CORNERS:
            entries.append((f"sdm_tile/sdm_tile.{mode}.{lower(corner)}.sdc", corner,
                            [Path(f"constraints/sdm_tile.{mode}.sdc"), tile / "final.odb",
                             handoff / f"sdm_tile/sdm_tile_{lower(corner)}.spef"], None,
                            "standalone constraints (flow/handoff/sdc.tcl), see Constraints"))
    entries += [
        ("sinopia_sdm/sinopia_sdm.lef", "-", [top / "final.odb"], None,
         "write_abstract_lef on the routed top (flow/handoff/abstract.tcl)"),
        ("sinopia_sdm/sinopia_sdm.gds", "-", [top / "final.def", tile / "views/sdm_tile.gds"], top / "final.gds",
         "the final DEF streamed with the kit's cells and the tile's GDS (flow/lib/stream.py); the SRAM cells are empty"),
        ("sinopia_sdm/sinopia_sdm.v", "-", [top / "final.odb"], top / "final.v",
         "write_verilog in the top's final stage, taps, fill and decaps left out; the tiles are instances of sdm_tile"),
    ]
    for corner in CORNERS:
        entries.append((f"sinopia_sdm/sinopia_sdm_{lower(corner)}.spef", corner, [top / "final.odb"],
                        top_signoff / f"parasitics/{corner}.spef", "extracted by the top's signoff run, the tiles as macros"))
        entries.append((f"sinopia_sdm/sinopia_sdm_{lower(corner)}.lib", corner,
                        [top / "final.odb", handoff / f"sinopia_sdm/sinopia_sdm_{lower(corner)}.spef",
                         handoff / f"sdm_tile/sdm_tile_{lower(corner)}.lib"], None,
                        "write_timing_model on the routed top with the tile's views, one session a corner, by"
                        " flow/sdm_tile/views.tcl with flow/handoff/model_setup.tcl; output arcs set to the top's own"
                        " arrival at each port over clock slew and load (flow/handoff/view_outputs.tcl)"))
    for mode in MODES:
        for corner in CORNERS:
            entries.append((f"sinopia_sdm/sinopia_sdm.{mode}.{lower(corner)}.sdc", corner,
                            [Path(f"constraints/sinopia_sdm.{mode}.sdc"), top / "final.v",
                             handoff / f"sinopia_sdm/sinopia_sdm_{lower(corner)}.spef", tile / "views/sdm_tile.v",
                             handoff / f"sdm_tile/sdm_tile_{lower(corner)}.spef"], None,
                            "standalone constraints (flow/handoff/sdc.tcl), see Constraints"))
    entries.append(("sinopia_sdm/sinopia_sdm.model-check.rpt", "SS TT FF",
                    [handoff / f"sinopia_sdm/sinopia_sdm_{lower(corner)}.lib" for corner in CORNERS], None,
                    "the block's views against flat timing at its ports (flow/handoff/handoff.py model-check)"))

    problems = []
    hashes = {}

    def digest(path):
        if path not in hashes:
            if not path.is_file():
                problems.append(f"{path} is missing")
                hashes[path] = None
            else:
                hashes[path] = sha256(path)
        return hashes[path]

    lines = ["Sinopia-SDM hand-off", "",
             f"Written by flow/handoff/handoff.py at commit {args.commit}. Each file is listed with its sha256, its"
             " corner, the databases and files that it was made from with theirs, and how it was made.", ""]
    listed = set()
    for name, corner, sources, copy, how in entries:
        path = handoff / name
        listed.add(path)
        lines.append(name)
        lines.append(f"  sha256    {digest(path)}")
        lines.append(f"  corner    {corner}")
        for source in sources:
            lines.append(f"  source    {source}  {digest(source)}")
        if copy is not None and name.endswith(".spef"):
            try:
                if digest(copy) and digest(path) and not spef_matches(copy, path):
                    problems.append(f"{path} differs from {copy} in more than its *DATE line")
            except ValueError as error:
                problems.append(str(error))
            lines.append(f"  copy of   {copy}  {digest(copy)}, with {SPEF_DATE.decode()}")
        elif copy is not None:
            if digest(copy) != digest(path):
                problems.append(f"{path} differs from {copy}")
            lines.append(f"  copy of   {copy}")
        lines.append(f"  made by   {how}")
        lines.append("")
    strays = sorted(str(path) for path in handoff.rglob("*") if path.is_file() and path not in listed and path.name != "MANIFEST")
    if strays:
        problems.append(f"files not in the manifest: {', '.join(strays)}")

    lines += ["Signoff", ""]
    for level, run in (("sdm_tile", Path(args.tile_signoff)), ("sinopia_sdm", Path(args.top_signoff))):
        path = run / "report.json"
        try:
            judged = json.loads(path.read_text())
        except (OSError, ValueError) as error:
            problems.append(f"{path}: {error}")
            continue
        stale = [name for name, value in judged.get("inputs", {}).items()
                 if name.startswith("build/") and Path(name).is_file() and digest(Path(name)) != value]
        if stale:
            problems.append(f"{path} judged other files than these: {', '.join(stale)}")
        lines.append(f"  {level:<13}{judged.get('verdict', 'no verdict')} in {path}, on the databases and views listed above")
    lines += ["", "Constraints", "", *CONSTRAINTS_NOTE.splitlines(), ""]
    lines.append(f"{'level':<13}{'mode':<7}{'corner':<8}{'mean':>9}{'early':>9}{'late':>9}   reference register")
    for level, folder in (("sdm_tile", work / "tile"), ("sinopia_sdm", work / "flat")):
        for mode in MODES:
            for corner in CORNERS:
                reference = folder / f"{mode}_{corner}.reference"
                if not reference.is_file():
                    problems.append(f"{reference} is missing")
                    continue
                fields = reference.read_text().strip().split("\t")
                if len(fields) != 5:
                    problems.append(f"{reference} is not one line of five fields")
                    continue
                register, mean, early, late, _ = fields
                lines.append(f"{level:<13}{mode:<7}{corner:<8}{mean:>9}{early:>9}{late:>9}   {register}")

    if problems:
        print("\n".join(f"manifest: {problem}" for problem in problems))
        return 1
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"manifest: {len(entries)} files, {args.out}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("sdc-check")
    command.add_argument("--dirs", nargs="+", required=True, help="LEVEL=FOLDER of the sessions")
    command.add_argument("--modes", nargs="+", default=list(MODES))
    command.add_argument("--corners", nargs="+", default=list(CORNERS))
    command.add_argument("--report", required=True)

    command = commands.add_parser("model-check")
    command.add_argument("--flat-dir", required=True)
    command.add_argument("--model-dir", required=True)
    command.add_argument("--check-dir", required=True)
    command.add_argument("--modes", nargs="+", default=list(MODES))
    command.add_argument("--corners", nargs="+", default=list(CORNERS))
    command.add_argument("--agreement", type=float, default=10.0)
    command.add_argument("--report", required=True)
    command.add_argument("--figures")

    command = commands.add_parser("pins")
    command.add_argument("--top-lef", required=True)
    command.add_argument("--tile-lef", required=True)
    command.add_argument("--top-def", required=True)
    command.add_argument("--report", required=True)
    command.add_argument("--tables")

    command = commands.add_parser("interface")
    command.add_argument("--nets", required=True)
    command.add_argument("--netlist", required=True)
    command.add_argument("--out-netlist", required=True)
    command.add_argument("--spef", nargs="+", required=True)
    command.add_argument("--out-spef", nargs="+", required=True)

    command = commands.add_parser("view-outputs")
    command.add_argument("--view", required=True)
    command.add_argument("--arrivals", required=True)
    command.add_argument("--out", required=True)

    command = commands.add_parser("spef")
    command.add_argument("--source", required=True)
    command.add_argument("--target", required=True)

    command = commands.add_parser("manifest")
    for option in ("--handoff", "--work", "--tile-build", "--top-build", "--tile-signoff", "--top-signoff",
                   "--commit", "--out"):
        command.add_argument(option, required=True)

    args = parser.parse_args()
    return {"sdc-check": sdc_check, "model-check": model_check, "pins": pins, "interface": interface,
            "view-outputs": view_outputs, "spef": spef,
            "manifest": manifest}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
