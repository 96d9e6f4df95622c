#!/usr/bin/env python3

import argparse
import math
import re
import statistics
import sys
from pathlib import Path

MODEL_AGREEMENT_PS = 10.0
INSERTION_LIMIT_PS = 595.0
SKEW_LIMIT_PS = 100.0
TILE_INSERTION_LIMIT_PS = 350.0
TILE_SKEW_LIMIT_PS = 80.0
DECISION_OFFSET_LIMIT_PS = 30.0
SLVT_LIMIT_PCT = 35.0
START_UTILIZATION_PCT = 58.0
START_UTILIZATION_TOLERANCE_PCT = 1.0
TILE_COUNT = 16

# warnings that the kit's own files give in every session
KNOWN_WARNINGS = [
    re.compile(r"^Warning 1212: \S+asap7sc7p5t_\S+\.lib(\.gz)? line \d+, timing group from output port\.$"),
    re.compile(r"^Warning 198: \S+ line \d+, module (TAPCELL|FILLER|DECAP)\w* not found\. Creating black box for \S+\.$"),
    re.compile(r"^\[WARNING STA-1212\] "),
]

PORT_GROUPS = [
    ("sym_", ("sym_",)),
    ("dec_", ("dec_",)),
    ("llr_", ("llr_",)),
    ("ps_in/ps_out", ("ps_in", "ps_out")),
    ("ld_in/ld_out", ("ld_in", "ld_out")),
    ("ctl_", ("ctl_",)),
    ("rst_n", ("rst_n",)),
    ("scan_", ("scan_",)),
    ("tile_id", ("tile_id",)),
]


class Report:
    def __init__(self, path, title):
        self.path = Path(path)
        self.lines = [title, ""]
        self.failures = []

    def add(self, line=""):
        self.lines.append(line)

    def fail(self, message):
        self.failures.append(message)

    def finish(self):
        self.lines.append("")
        if self.failures:
            self.lines.append(f"FAIL: {len(self.failures)} item(s)")
            self.lines.extend(f"  {message}" for message in self.failures)
        else:
            self.lines.append("PASS")
        self.path.parent.mkdir(parents=True, exist_ok=True)
        self.path.write_text("\n".join(self.lines) + "\n")
        print("\n".join(self.lines))
        return 1 if self.failures else 0


def number(text):
    if text in ("", "-"):
        return None
    value = float(text)
    if math.isnan(value) or abs(value) > 1e15:
        return None
    return value


def read_table(path):
    """Rows of a tab-separated table with a header line, as dictionaries."""
    lines = Path(path).read_text().splitlines()
    if not lines:
        raise ValueError(f"{path} is empty")
    header = lines[0].split("\t")
    rows = []
    for count, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise ValueError(f"{path} line {count} has {len(fields)} fields, expected {len(header)}")
        rows.append(dict(zip(header, fields)))
    return rows


def read_pairs(path):
    pairs = {}
    for count, line in enumerate(Path(path).read_text().splitlines(), start=1):
        fields = line.split("\t")
        if len(fields) != 2:
            raise ValueError(f"{path} line {count} is not a key and a value")
        pairs[fields[0]] = fields[1]
    return pairs


def session_problems(stem):
    """A session's log must exist and show no error and no warning beyond the kit's own."""
    log = Path(f"{stem}.log")
    if not log.exists():
        return [f"{log} is missing: the session did not run"]
    problems = []
    unknown = []
    for line in log.read_text(errors="replace").splitlines():
        if line.startswith("Error") or line.startswith("[ERROR"):
            problems.append(f"{log}: {line}")
        elif line.startswith("Warning") or line.startswith("[WARNING"):
            if not any(pattern.match(line) for pattern in KNOWN_WARNINGS):
                unknown.append(line)
    if unknown:
        problems.append(f"{log}: {len(unknown)} unexpected warning(s), the first: {unknown[0]}")
    return problems


def session(report, stem, *suffixes):
    """Records the session's log problems and missing outputs; true when every output is there."""
    for problem in session_problems(stem):
        report.fail(problem)
    missing = [f"{stem}{suffix}" for suffix in suffixes if not Path(f"{stem}{suffix}").exists()]
    for path in missing:
        report.fail(f"{path} is missing")
    return not missing


def fmt(value, digits=1):
    return "-" if value is None else f"{value:.{digits}f}"


def worst_paths(path):
    """The worst setup and hold path in a report_checks file: start, end and slack."""
    found = {}
    kind = start = end = None
    for line in Path(path).read_text().splitlines():
        if line.startswith("Startpoint:"):
            start = line.split()[1]
        elif line.startswith("Endpoint:"):
            end = line.split()[1]
        elif line.startswith("Path Type:"):
            kind = line.split()[2]
        elif "slack (" in line and start and end and kind:
            slack = float(line.split()[0])
            if kind not in found or slack < found[kind][2]:
                found[kind] = (start, end, slack)
            kind = start = end = None
    return found


def flat_timing(args):
    report = Report(args.report, "Flat timing: 16 tiles by their netlists and SPEF, clocks propagated")
    report.add(f"{'session':<10}{'setup wns':>11}{'setup tns':>13}{'hold wns':>11}{'hold tns':>13}   drivers without parasitics")
    for mode in args.modes:
        for corner in args.corners:
            stem = f"{args.dir}/{mode}_{corner}"
            label = f"{mode} {corner}"
            if not session(report, stem, ".summary", ".paths", ".pins"):
                report.add(f"{label:<10}{'no result':>11}")
                continue
            summary = read_pairs(f"{stem}.summary")
            values = {key: number(summary.get(key, "")) for key in ("setup_wns", "setup_tns", "hold_wns", "hold_tns")}
            drivers = int(summary["unannotated_drivers"]), int(summary["partially_annotated_drivers"])
            report.add(f"{label:<10}{fmt(values['setup_wns']):>11}{fmt(values['setup_tns']):>13}"
                       f"{fmt(values['hold_wns']):>11}{fmt(values['hold_tns']):>13}   {drivers[0]}, {drivers[1]} in part")
            for key in ("setup_wns", "hold_wns"):
                if values[key] is None:
                    report.fail(f"{label}: no {key.split('_')[0]} path was timed")
                elif values[key] < 0:
                    report.fail(f"{label}: {key.split('_')[0]} slack {values[key]:.1f} ps")
            if drivers[0] or drivers[1]:
                report.fail(f"{label}: {drivers[0]} loaded drivers without parasitics and {drivers[1]} partly without"
                            f" (see {stem}.summary.annotation)")
            paths = worst_paths(f"{stem}.paths")
            for kind in ("max", "min"):
                if kind not in paths:
                    report.fail(f"{label}: no {kind} path in {stem}.paths")
                    continue
                start, end, slack = paths[kind]
                report.add(f"    {'setup' if kind == 'max' else 'hold':<6}{slack:>9.1f}  {start} -> {end}")
    report.add("")
    report.add("Below each session are its worst setup and hold paths. The five worst of each, and the worst path")
    report.add(f"to dec_data, are in {args.dir}/MODE_CORNER.paths. In shift mode every clock gate's SE is held at 0,")
    report.add("since the kit's gate has no rising arc while SE is 1 and would leave the registers behind it untimed.")
    return report.finish()


def port_group(pin):
    port = pin.split("/")[-1]
    for name, prefixes in PORT_GROUPS:
        if port.startswith(prefixes):
            return name
    return "other"


def compare_pin(flat, model):
    """Setup and hold differences (model minus flat) and what was compared, or a reason they cannot be."""
    result = {}
    for check, arrival in (("setup", "arrival_max"), ("hold", "arrival_min")):
        flat_slack, model_slack = number(flat[check]), number(model[check])
        if flat_slack is not None and model_slack is not None:
            result[check] = ("slack", model_slack - flat_slack)
        elif flat_slack is not None or model_slack is not None:
            result[check] = ("one-sided", None)
        else:
            flat_time, model_time = number(flat[arrival]), number(model[arrival])
            if flat_time is not None and model_time is not None:
                result[check] = ("arrival", model_time - flat_time)
            elif flat_time is not None or model_time is not None:
                result[check] = ("one-sided", None)
            else:
                result[check] = ("untimed", None)
    return result


def model_timing(args):
    report = Report(args.report, "Tile models against flat timing at every tile pin (model minus flat, ps)")
    for mode in args.modes:
        for corner in args.corners:
            label = f"{mode} {corner}"
            flat_stem = f"{args.flat_dir}/{mode}_{corner}"
            model_stem = f"{args.dir}/{mode}_{corner}"
            ready = Path(f"{flat_stem}.pins").exists()
            if not ready:
                report.fail(f"{flat_stem}.pins is missing (see flat-timing)")
            if not session(report, model_stem, ".summary", ".pins") or not ready:
                report.add(f"{label}: no result")
                continue
            flat = {row["pin"]: row for row in read_table(f"{flat_stem}.pins")}
            model = {row["pin"]: row for row in read_table(f"{model_stem}.pins")}
            alone = sorted(set(flat) ^ set(model))
            if alone:
                report.fail(f"{label}: {len(alone)} pin(s) in only one session, the first {alone[0]}")
            groups = {}
            for pin in sorted(set(flat) & set(model)):
                group = groups.setdefault(port_group(pin), {"pins": 0, "untimed": 0, "setup": None, "hold": None,
                                                            "over": [], "one-sided": []})
                group["pins"] += 1
                if flat[pin]["loads"] == "0":
                    group["untimed"] += 1
                    continue
                result = compare_pin(flat[pin], model[pin])
                if all(kind == "untimed" for kind, _ in result.values()):
                    group["untimed"] += 1
                for check, (kind, difference) in result.items():
                    if kind == "one-sided":
                        group["one-sided"].append(f"{pin} {check}")
                    elif difference is not None:
                        worst = group[check]
                        if worst is None or abs(difference) > abs(worst[0]):
                            group[check] = (difference, pin, kind)
                        if abs(difference) > MODEL_AGREEMENT_PS:
                            group["over"].append(pin)
            if not any(group["setup"] or group["hold"] for group in groups.values()):
                report.fail(f"{label}: no tile pin was timed in both sessions")
            flat_summary = read_pairs(f"{flat_stem}.summary") if Path(f"{flat_stem}.summary").exists() else {}
            model_summary = read_pairs(f"{model_stem}.summary")
            report.add(f"{label}: worst setup {flat_summary.get('setup_wns', '-')} flat and {model_summary['setup_wns']} with the"
                       f" models, hold {flat_summary.get('hold_wns', '-')} and {model_summary['hold_wns']}, mean clock arrival"
                       f" {flat_summary.get('mean_arrival', '-')} and {model_summary['mean_arrival']}")
            report.add(f"  {'group':<14}{'pins':>6}{'untimed':>9}{'setup':>9}{'hold':>9}{'over':>6}   worst pin")
            for name, _ in PORT_GROUPS + [("other", ())]:
                if name not in groups:
                    continue
                group = groups[name]
                candidates = [entry for entry in (group["setup"], group["hold"]) if entry]
                worst = max(candidates, key=lambda entry: abs(entry[0])) if candidates else None
                where = f"{worst[1]} ({worst[2]})" if worst else "-"
                differences = [f"{group[check][0]:+.1f}" if group[check] else "-" for check in ("setup", "hold")]
                over = len(set(group["over"]))
                report.add(f"  {name:<14}{group['pins']:>6}{group['untimed']:>9}{differences[0]:>9}{differences[1]:>9}"
                           f"{over:>6}   {where}")
                if over:
                    report.fail(f"{label} {name}: {over} pin(s) differ by more than {MODEL_AGREEMENT_PS:.0f} ps,"
                                f" the worst {worst[0]:+.1f} ps at {worst[1]}")
                if group["one-sided"]:
                    report.fail(f"{label} {name}: {len(group['one-sided'])} time(s) in only one session,"
                                f" the first {group['one-sided'][0]}")
            report.add("")
    report.add(f"Limit: {MODEL_AGREEMENT_PS:.0f} ps on setup and hold slack at each pin, or on the arrival where neither")
    report.add("session has a slack. A flat pin takes the worst of the cells that it drives inside the tile (inputs)")
    report.add("or outside it (outputs), and one without such cells counts as untimed. The clock pin is left to the")
    report.add("clock check. Both sessions take the pin slacks without clock reconvergence pessimism removal, since")
    report.add("at a pin inside a tile the timer's required time can carry the credit of another path to the same")
    report.add("register, and in shift mode both hold every clock gate's SE at 0 so that the gates pass the clock.")
    return report.finish()


def clock_table(path):
    table = {"mean": None, "flops": [], "sram": [], "pins": {}, "decisions": []}
    for row in read_table(path):
        kind = row["kind"]
        if kind == "mean":
            table["mean"] = number(row["arrival"])
        elif kind in ("tile", "top"):
            table["flops"].append((kind, row["tile"], row["pin"], number(row["arrival"])))
        elif kind == "sram":
            table["sram"].append((row["pin"], number(row["arrival"])))
        elif kind == "pin":
            table["pins"][row["tile"]] = number(row["arrival"])
        elif kind == "decision":
            table["decisions"].append((row["tile"], row["pin"], row["arrival"]))
        else:
            raise ValueError(f"{path}: unknown row kind {kind}")
    return table


def spread(values):
    return min(values), max(values), statistics.fmean(values)


def tile_tree(pin_arrival, flops):
    """Insertion from the tile's clock pin and skew among its flops, or None without a pin arrival."""
    if pin_arrival is None:
        return None
    return max(flops) - pin_arrival, max(flops) - min(flops)


def limit_failures(report, label, entries, limit, what):
    """One failure line for all entries (value, where) beyond a limit."""
    over = [entry for entry in entries if abs(entry[0]) > limit]
    if over:
        value, where = max(over, key=lambda entry: abs(entry[0]))
        report.fail(f"{label}: {what} beyond {limit:.0f} ps in {len(over)} of {len(entries)}, the worst {value:+.1f} ({where})")


def clock_check(args):
    report = Report(args.report, "Clock arrival at the registers (mean of early and late arrival, ps)")
    for corner in args.flat_corners:
        stem = f"{args.flat_dir}/func_{corner}"
        report.add(f"Flat design, func, {corner}")
        if not session(report, stem, ".clock"):
            report.add("  no result")
            continue
        table = clock_table(f"{stem}.clock")
        arrivals = {}
        missing = [pin for _, _, pin, arrival in table["flops"] if arrival is None]
        if missing:
            report.fail(f"{corner}: {len(missing)} flop(s) without a clock arrival, the first {missing[0]}")
        for kind, tile, pin, arrival in table["flops"]:
            if arrival is not None:
                arrivals.setdefault(kind, []).append(arrival)
                if kind == "tile":
                    arrivals.setdefault(tile, []).append(arrival)
        if not arrivals.get("tile") or not arrivals.get("top"):
            report.fail(f"{corner}: tile flops {len(arrivals.get('tile', []))}, top flops {len(arrivals.get('top', []))}")
            continue
        flops = arrivals["tile"] + arrivals["top"]
        low, high, mean = spread(flops)
        report.add(f"  {'registers':<22}{'count':>7}{'min':>9}{'max':>9}{'mean':>9}")
        for name, values in (("tile flops", arrivals["tile"]), ("control and top flops", arrivals["top"]), ("all flops", flops)):
            group_low, group_high, group_mean = spread(values)
            report.add(f"  {name:<22}{len(values):>7}{group_low:>9.1f}{group_high:>9.1f}{group_mean:>9.1f}")
        for pin, arrival in table["sram"]:
            offset = None if arrival is None else arrival - mean
            report.add(f"  SRAM {pin}: {fmt(arrival)}, {fmt(offset)} from the flops' mean")
        if not table["sram"]:
            report.fail(f"{corner}: no SRAM clock pin")
        report.add(f"  insertion {high:.1f} (limit {INSERTION_LIMIT_PS:.0f}), skew {high - low:.1f} (limit {SKEW_LIMIT_PS:.0f}),"
                   f" the timer's mean with the SRAMs {fmt(table['mean'])}")
        if high > INSERTION_LIMIT_PS:
            report.fail(f"{corner}: insertion {high:.1f} ps to a flop, limit {INSERTION_LIMIT_PS:.0f}")
        if high - low > SKEW_LIMIT_PS:
            report.fail(f"{corner}: skew {high - low:.1f} ps over all flops, limit {SKEW_LIMIT_PS:.0f}")

        flop_arrivals = {pin: arrival for _, _, pin, arrival in table["flops"]}
        decisions = {}
        for tile, register, decision_pin in table["decisions"]:
            if flop_arrivals.get(register) is None:
                report.fail(f"{corner}: no timed register behind {decision_pin} through buffers")
                continue
            decisions.setdefault(tile, []).append((flop_arrivals[register] - mean, register))
        insertions, skews, offsets = [], [], []
        report.add(f"  {'tile':<6}{'clk pin':>9}{'insertion':>11}{'skew':>8}{'decision offset':>17}")
        for k in range(TILE_COUNT):
            tile = str(k)
            if tile not in arrivals:
                report.fail(f"{corner}: no flop of tile {k}")
                continue
            tree = tile_tree(table["pins"].get(tile), arrivals[tile])
            if tree is None:
                report.fail(f"{corner}: no clock arrival at tile {k}'s clock pin")
            else:
                insertions.append((tree[0], f"tile {k}"))
                skews.append((tree[1], f"tile {k}"))
            if tile not in decisions:
                report.fail(f"{corner}: no decision register in tile {k}")
            worst = max(decisions.get(tile, []), key=lambda entry: abs(entry[0]), default=None)
            if worst:
                offsets.append(worst)
            columns = [fmt(table["pins"].get(tile))] + (["-", "-"] if tree is None else [f"{tree[0]:.1f}", f"{tree[1]:.1f}"])
            columns.append("-" if worst is None else f"{worst[0]:+.1f}")
            report.add(f"  {k:<6}{columns[0]:>9}{columns[1]:>11}{columns[2]:>8}{columns[3]:>17}")
        limit_failures(report, f"{corner}", insertions, TILE_INSERTION_LIMIT_PS, "insertion inside a tile")
        limit_failures(report, f"{corner}", skews, TILE_SKEW_LIMIT_PS, "skew inside a tile")
        limit_failures(report, f"{corner}", offsets, DECISION_OFFSET_LIMIT_PS, "decision registers from the mean")
        report.add("")

    for corner in args.tile_corners:
        stem = f"{args.tile_dir}/clock_{corner}"
        report.add(f"Tile alone, func, {corner}")
        if not session(report, stem, ".clock"):
            report.add("  no result")
            continue
        table = clock_table(f"{stem}.clock")
        flops = [arrival for _, _, _, arrival in table["flops"] if arrival is not None]
        if len(flops) != len(table["flops"]) or not flops:
            report.fail(f"tile {corner}: {len(table['flops']) - len(flops)} of {len(table['flops'])} flops without an arrival")
            continue
        tree = tile_tree(table["pins"].get("-"), flops)
        if tree is None:
            report.fail(f"tile {corner}: no clock arrival at the clock pin")
            continue
        report.add(f"  {len(flops)} flops, clk pin {fmt(table['pins'].get('-'))}, insertion {tree[0]:.1f}"
                   f" (limit {TILE_INSERTION_LIMIT_PS:.0f}), skew {tree[1]:.1f} (limit {TILE_SKEW_LIMIT_PS:.0f})")
        limit_failures(report, f"tile alone {corner}", [(tree[0], "from the clock pin")], TILE_INSERTION_LIMIT_PS, "insertion")
        limit_failures(report, f"tile alone {corner}", [(tree[1], "over its flops")], TILE_SKEW_LIMIT_PS, "skew")
        mean = statistics.fmean(flops)
        flop_arrivals = {pin: arrival for _, _, pin, arrival in table["flops"]}
        offsets = []
        for _, register, decision_pin in table["decisions"]:
            if register in flop_arrivals:
                offsets.append(flop_arrivals[register] - mean)
            else:
                report.fail(f"tile alone {corner}: no register behind {decision_pin}")
        if offsets:
            report.add(f"  decision registers {min(offsets):+.1f} to {max(offsets):+.1f} from the tile's own mean (not judged)")
        report.add("")

    report.add("Arrivals count from the clock port with its SDC driving cell. A tile's clock pin is taken at the")
    report.add(f"cells right behind it. Decision registers are held within {DECISION_OFFSET_LIMIT_PS:.0f} ps of the mean over all flops")
    report.add("of the flat design. SRAM clock pins are listed but held to no flop limit.")
    return report.finish()


def cell_check(args):
    report = Report(args.report, "Cells: SLVT share and utilization of each level")
    for name, path in (("tile", args.tile), ("top", args.top)):
        stem = str(Path(path).with_suffix(""))
        if not session(report, stem, ".cells"):
            report.add(f"{name}: no result")
            continue
        counts = read_pairs(path)
        label = f"{name} ({counts['database']})"
        cells = int(counts["cells"])
        slvt = int(counts["slvt"])
        core = float(counts["core_area"])
        if cells == 0 or core <= 0:
            report.fail(f"{label}: {cells} cells on a core of {core:.1f} um2")
            continue
        share = 100.0 * slvt / cells
        used = float(counts["cell_area"]) + float(counts["tap_area"]) + float(counts["macro_area"])
        report.add(f"{label}: {cells} {'own ' if name == 'top' else ''}cells, {slvt} SLVT ({share:.1f}%, limit {SLVT_LIMIT_PCT:.0f}%)")
        report.add(f"  utilization {100.0 * used / core:.1f}% of {core:.1f} um2 (cells {float(counts['cell_area']):.1f},"
                   f" taps {float(counts['tap_area']):.1f}, macros {int(counts['macros'])} of {float(counts['macro_area']):.1f} um2)")
        if int(counts["macros"]):
            free = core - float(counts["macro_area"])
            report.add(f"  own cells and taps over the area beside the macros: {100.0 * (used - float(counts['macro_area'])) / free:.1f}%")
        if share > SLVT_LIMIT_PCT:
            report.fail(f"{label}: SLVT {share:.1f}% of cells")

    stem = str(Path(args.floorplan).with_suffix(""))
    if session(report, stem, ".cells"):
        counts = read_pairs(args.floorplan)
        core = float(counts["core_area"])
        if int(counts["cells"]) == 0 or core <= 0:
            report.fail(f"tile floorplan: {counts['cells']} cells on a core of {core:.1f} um2")
        else:
            start = 100.0 * float(counts["cell_area"]) / core
            recorded = counts["start_utilization"]
            recorded = "none recorded" if recorded == "-" else f"{100.0 * float(recorded):.1f}% recorded by the floorplan"
            report.add(f"tile floorplan ({counts['database']}): starting utilization {start:.1f}% ({recorded}), planned {START_UTILIZATION_PCT:.0f}%")
            if abs(start - START_UTILIZATION_PCT) > START_UTILIZATION_TOLERANCE_PCT:
                report.fail(f"tile floorplan: starting utilization {start:.1f}%, planned {START_UTILIZATION_PCT:.0f}%"
                            f" within {START_UTILIZATION_TOLERANCE_PCT:.0f} point")
    report.add("")
    report.add("Cells are standard cells without taps, fill and decaps. Utilization is cells, taps and macros over the")
    report.add("core; the starting figure is cells alone, as the floorplan sizes the core.")
    return report.finish()


def main():
    parser = argparse.ArgumentParser(description="limits of the flat timing, model, clock and cell checks")
    checks = parser.add_subparsers(dest="check", required=True)

    flat = checks.add_parser("flat-timing")
    flat.add_argument("--dir", required=True)
    flat.add_argument("--modes", nargs="+", required=True)
    flat.add_argument("--corners", nargs="+", required=True)
    flat.add_argument("--report", required=True)

    model = checks.add_parser("model-timing")
    model.add_argument("--dir", required=True)
    model.add_argument("--flat-dir", required=True)
    model.add_argument("--modes", nargs="+", required=True)
    model.add_argument("--corners", nargs="+", required=True)
    model.add_argument("--report", required=True)

    clock = checks.add_parser("clock-check")
    clock.add_argument("--flat-dir", required=True)
    clock.add_argument("--tile-dir", required=True)
    clock.add_argument("--flat-corners", nargs="+", required=True)
    clock.add_argument("--tile-corners", nargs="+", required=True)
    clock.add_argument("--report", required=True)

    cells = checks.add_parser("cell-check")
    cells.add_argument("--tile", required=True)
    cells.add_argument("--top", required=True)
    cells.add_argument("--floorplan", required=True)
    cells.add_argument("--report", required=True)

    args = parser.parse_args()
    handlers = {"flat-timing": flat_timing, "model-timing": model_timing, "clock-check": clock_check, "cell-check": cell_check}
    try:
        return handlers[args.check](args)
    except (OSError, ValueError, KeyError) as error:
        report = Report(args.report, f"{args.check}: the check could not run")
        report.fail(f"{type(error).__name__}: {error}")
        return report.finish()


if __name__ == "__main__":
    sys.exit(main())
