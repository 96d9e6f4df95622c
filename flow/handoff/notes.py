#!/usr/bin/env python3

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "check"))
from handoff import PORT_GROUPS, TILE_COUNT, rst_table  # noqa: E402
from judge import fmt  # noqa: E402


def read_manifest(path):
    files, sources, verdicts, commit = {}, {}, {}, None
    current = None
    for line in Path(path).read_text().splitlines():
        match = re.search(r"at commit (\w+)", line)
        if match and commit is None:
            commit = match.group(1)
        if re.match(r"^(sdm_tile|sinopia_sdm)/\S+$", line):
            current = line
            files[current] = {"sources": []}
        elif current and line.startswith("  source "):
            path_, digest = line.split()[1:3]
            files[current]["sources"].append(path_)
            sources[path_] = digest
        elif current and line.startswith("  corner "):
            files[current]["corner"] = line.split(None, 1)[1]
        elif re.match(r"^  (sdm_tile|sinopia_sdm) +\S+ in ", line):
            level, verdict = line.split()[:2]
            verdicts[level] = verdict
        elif not line.strip():
            current = None
    if commit is None or not files:
        raise ValueError(f"{path}: no commit or no files")
    return files, sources, verdicts, commit


def short(digest):
    return digest[:12]


def ir_drops(report):
    drops = {}
    for item in report["checks"]["ir"]["items"]:
        match = re.match(r"drop/(\w+)$", item["name"])
        value = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+)", item["text"])
        if match and value:
            drops[match.group(1)] = (float(value.group(1)), float(value.group(2)), float(value.group(3)), value.group(4))
    if set(drops) != {"VDD", "VSS"}:
        raise ValueError("no IR drop of VDD and VSS in the signoff report")
    return drops


def clock_figures(path):
    """Per corner of the flat design: groups of flops, insertion, skew, tile pins, offsets; and the tile alone."""
    figures = {}
    corner = None
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^(Flat design|Tile alone), func, (\w+)$", line)
        if match:
            corner = (match.group(1), match.group(2))
            figures[corner] = {"tiles": {}}
            continue
        if corner is None:
            continue
        entry = figures[corner]
        match = re.match(r"^  (tile flops|control and top flops|all flops)\s+(\d+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)$", line)
        if match:
            entry[match.group(1)] = tuple(float(value) for value in match.groups()[1:])
        match = re.match(r"^  insertion ([\d.]+) \(limit \d+\), skew ([\d.]+) \(limit \d+\)", line)
        if match:
            entry["insertion"], entry["skew"] = float(match.group(1)), float(match.group(2))
        match = re.match(r"^  (\d+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([-+\d.]+)$", line)
        if match:
            entry["tiles"][int(match.group(1))] = tuple(float(value) for value in match.groups()[1:])
        match = re.match(r"^  SRAM \S+: ([\d.]+), ", line)
        if match:
            entry.setdefault("sram", []).append(float(match.group(1)))
        match = re.match(r"^  \d+ flops, clk pin ([\d.]+), insertion ([\d.]+) \(limit 350\), skew ([\d.]+)", line)
        if match:
            entry["alone"] = tuple(float(value) for value in match.groups())
    for key in (("Flat design", "SS"), ("Flat design", "FF")):
        entry = figures.get(key, {})
        if not all(name in entry for name in ("tile flops", "control and top flops", "all flops", "insertion", "skew")) \
                or len(entry["tiles"]) != TILE_COUNT:
            raise ValueError(f"{path}: no complete {key[0].lower()} section at {key[1]}")
    return figures


def scan_figures(path):
    levels = {}
    level = None
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^(sdm_tile|sinopia_sdm): (\d+) chains, (\d+) scan flops$", line)
        if match:
            level = match.group(1)
            levels[level] = {"chains": int(match.group(2)), "flops": int(match.group(3)), "rows": []}
            continue
        match = re.match(r"^\s+(\d+)\s+(\d+)\s+(\d+)\s+(true|inverted)\s+(\d+)\s+(true|inverted)\s+(pass|fail)$", line)
        if match and level:
            levels[level]["rows"].append(match.groups())
        match = re.match(r"^SCAN (PASS|FAIL) (\w+)$", line)
        if match:
            levels[match.group(2)]["verdict"] = match.group(1)
    for level in ("sdm_tile", "sinopia_sdm"):
        if level not in levels or len(levels[level]["rows"]) != levels[level]["chains"] or "verdict" not in levels[level]:
            raise ValueError(f"{path}: no complete result for {level}")
    return levels


POWER_KINDS = ("internal", "switching", "leakage")
POWER_ROUNDING_MW = 0.005


def power_figures(report, level):
    figures = report["checks"].get("power", {}).get("figures", {})
    values = {}
    for name in POWER_KINDS + ("clock", "sequential", "combinational", "macro", "total"):
        key = "power_mw" if name == "total" else f"{name}_power_mw"
        value = figures.get(key, {}).get("value")
        if not isinstance(value, (int, float)):
            raise ValueError(f"the signoff report of {level} has no figure {key} in its power check")
        values[name] = value
    return values


# a cell that began with a dash would read as a list, so a missing figure is a word
def slack_cell(cell):
    if not cell or cell["flat_setup"] is None and cell["flat_hold"] is None:
        return "untimed"
    return " / ".join("none" if cell[check] is None else f"{cell[check]:.1f}" for check in ("flat_setup", "flat_hold"))


def difference_cell(cell):
    if not cell or cell["setup"] is None and cell["hold"] is None:
        return "untimed"
    setup, hold = (("none" if cell[check] is None else f"{cell[check]:+.1f}") for check in ("setup", "hold"))
    return f"{setup} / {hold} ({cell['over']} over, {cell['one-sided']} alone)"


def doc(args):
    work, signoff = Path(args.work), Path(args.signoff)
    files, sources, verdicts, commit = read_manifest(Path(args.handoff) / "MANIFEST")
    reports = {level: json.loads((signoff / level / "report.json").read_text()) for level in ("sdm_tile", "sinopia_sdm")}
    tables = json.loads((work / "pins.json").read_text())
    model = json.loads((work / "model-check.json").read_text())
    clock = clock_figures(Path(args.checks) / "clock-check.rpt")
    scan = scan_figures(args.scan)
    tile_odb, top_odb = (sources[f"build/{level}/final.odb"] for level in ("sdm_tile", "sinopia_sdm"))
    top_figures = reports["sinopia_sdm"]["figures"]
    measured = f"tile ``final.odb`` {short(tile_odb)}, top ``final.odb`` {short(top_odb)}"
    regions = {}

    rows = [[f"``{path}``", short(digest)] for path, digest in sorted(sources.items()) if path.startswith(("build/sdm_tile/", "build/sinopia_sdm/"))]
    rows += [[f"signoff run of ``{level}``", verdicts.get(level, "-")] for level in ("sdm_tile", "sinopia_sdm")]
    rows.append(["commit of the hand-off", short(commit)])
    regions["views"] = "\n\n".join(["The hand-off was made from these databases (sha256, first 12 digits):",
                                     rst_table(["Source", "sha256 or verdict"], rows, [70, 30])])

    for name in ("block-pins", "tile-chain-pins"):
        regions[name] = f"From the abstracts in the hand-off ({measured}).\n\n{tables[name]}"
    regions["stacking"] = tables["stacking"]

    rows = []
    for label, key, pick in (("Tile clock pins", None, None), ("Tile flops, earliest / latest / mean", "tile flops", None),
                             ("Control and top flops, earliest / latest / mean", "control and top flops", None),
                             ("All flops, earliest / latest / mean", "all flops", None)):
        row = [label]
        for corner in ("SS", "FF"):
            entry = clock[("Flat design", corner)]
            if key is None:
                pins = [values[0] for values in entry["tiles"].values()]
                row.append(f"{min(pins):.1f} to {max(pins):.1f}")
            else:
                row.append(" / ".join(f"{value:.1f}" for value in entry[key][1:]))
        rows.append(row)
    rows.append(["Insertion delay to any flop (limit 595 at SS)"] +
                [f"{clock[('Flat design', corner)]['insertion']:.1f}" for corner in ("SS", "FF")])
    rows.append(["Skew over all flops (limit 100)"] + [f"{clock[('Flat design', corner)]['skew']:.1f}" for corner in ("SS", "FF")])
    rows.append(["Inside a tile, insertion / skew (limits 350 / 80)"] +
                [f"{max(v[1] for v in clock[('Flat design', c)]['tiles'].values()):.1f} / "
                 f"{max(v[2] for v in clock[('Flat design', c)]['tiles'].values()):.1f}" for c in ("SS", "FF")])
    rows.append(["Decision registers from the mean (within 30)"] +
                [f"{min(v[3] for v in clock[('Flat design', c)]['tiles'].values()):+.1f} to "
                 f"{max(v[3] for v in clock[('Flat design', c)]['tiles'].values()):+.1f}" for c in ("SS", "FF")])
    rows.append(["SRAM clock pins"] + [f"{min(clock[('Flat design', c)]['sram']):.1f} to {max(clock[('Flat design', c)]['sram']):.1f}"
                                       for c in ("SS", "FF")])
    rows.append(["Mean with the tiles as views (signoff)"] +
                [f"{top_figures[f'clock_arrival_clk_func_{c}_ns'] * 1000:.1f}" for c in ("SS", "FF")])
    regions["clock"] = "\n\n".join([
        f"Clock arrival at the flops in ps, the mean of early and late arrival, flat with the tiles by their netlists"
        f" and SPEF, functional mode ({measured}; own clock check):",
        rst_table(["Figure", "SS", "FF"], rows, [52, 24, 24])])

    sessions = [("func", "SS"), ("func", "FF"), ("shift", "SS"), ("shift", "FF")]
    header = ["Ports"] + [f"{'Functional' if mode == 'func' else 'Shift'}, {corner}" for mode, corner in sessions]
    names = [name for name, _ in PORT_GROUPS]
    rows = []
    for name in names:
        cells = [model.get(f"{mode} {corner} {name}") for mode, corner in sessions]
        if not any(cells):
            continue
        rows.append([name] + [slack_cell(cell) for cell in cells])
    means = " and ".join(f"{model[f'func {corner}']['mean']:.1f} ps at {corner}" for corner in ("SS", "FF"))
    decision = model["func SS dec_data"]["flat_setup"]
    regions["port-slack"] = "\n\n".join([
        f"Worst setup / hold slack in ps over each group of ports ({measured}; ``make handoff``). The mean clock"
        f" arrival is {means}. The decision port's margin is {decision:.1f} ps of setup slack at functional SS.",
        rst_table(header, rows, [24, 19, 19, 19, 19])])

    rows = []
    for name in names:
        cells = [model.get(f"{mode} {corner} {name}") for mode, corner in sessions]
        if not any(cells):
            continue
        rows.append([name] + [difference_cell(cell) for cell in cells])
    exact = max(model[f"{mode} {corner}"]["interface"] for mode, corner in sessions)
    arrival = max(abs(model[f"{mode} {corner}"]["arrival"]) for mode, corner in sessions)
    regions["model-agreement"] = "\n\n".join([
        f"The block's views against flat timing, view minus flat in ps, worst setup / hold difference in each group,"
        f" the number of ports more than 10 ps apart and of checks in only one session ({measured}; ``make handoff``)."
        f" The interface netlists agree with the full flat design within {exact:.2f} ps, and the input arrivals of the"
        f" standalone constraints with the working ones within {arrival:.2f} ps.",
        rst_table(header, rows, [24, 19, 19, 19, 19])])

    drops = {level: ir_drops(reports[level]) for level in reports}
    power = {level: power_figures(reports[level], level) for level in reports}
    for level, figures in power.items():
        groups = sum(figures[name] for name in ("clock", "sequential", "combinational", "macro"))
        if abs(groups - figures["total"]) > POWER_ROUNDING_MW:
            raise ValueError(f"the power groups of {level} add to {groups:.3f} mW, not to its total of {figures['total']:.3f} mW")
    tile_power, top_power = power["sdm_tile"], power["sinopia_sdm"]
    tile_kinds, top_kinds = (sum(power[level][name] for name in POWER_KINDS) for level in ("sdm_tile", "sinopia_sdm"))
    if abs(tile_kinds - tile_power["total"]) > POWER_ROUNDING_MW:
        raise ValueError(f"the tile's internal, switching and leakage power add to {tile_kinds:.3f} mW, not to its total")
    tiles = TILE_COUNT * tile_power["total"]
    top_cells = sum(top_power[name] for name in ("clock", "sequential", "combinational"))
    sram_liberty = top_kinds - top_cells
    sram = top_power["macro"] - tiles
    rows = [[label] + [f"{power[level][name]:.2f}" for level in ("sdm_tile", "sinopia_sdm")] for name, label in (
                ("internal", "Internal"), ("switching", "Switching"), ("leakage", "Leakage"))]
    rows.append(["Internal + switching + leakage", f"{tile_kinds:.2f}", f"{top_kinds:.2f}"])
    rows += [[label] + [f"{power[level][name]:.2f}" for level in ("sdm_tile", "sinopia_sdm")] for name, label in (
                 ("clock", "Clock"), ("sequential", "Sequential"), ("combinational", "Combinational"), ("macro", "Macros"),
                 ("total", "Total, clock + sequential + combinational + macros"))]
    breakdown = rst_table(["Power (mW)", "``sdm_tile``, one tile", "``sinopia_sdm``, whole block"], rows, [44, 28, 28])
    rows = [[f"``{level}``", *[f"{drops[level][net][0]:.2f}% ({drops[level][net][2]:.1f} mV)" for net in ("VDD", "VSS")],
             f"{drops[level]['VDD'][1]:.1f}%"] for level in ("sdm_tile", "sinopia_sdm")]
    regions["power"] = "\n\n".join([
        f"Power at TT on the sustained workload, as each level's signoff run reports it ({measured}; signoff runs):",
        breakdown,
        f"The tile's internal, switching and leakage power add to its total, and so do its clock, sequential,"
        f" combinational and macro groups, up to rounding. The top's four groups add to its total in the same"
        f" way. Its macro group holds the {TILE_COUNT} tiles at the {tile_power['total']:.2f} mW"
        f" of the tile's own run ({tiles:.2f} mW) and the two SRAMs at {sram / 2:.2f} mW each. The top's internal,"
        f" switching and leakage power add to only {top_kinds:.2f} mW, the {top_cells:.2f} mW of its own cells and the"
        f" {sram_liberty:.2f} mW that the SRAMs' Liberty views give. The tiles' views carry no power, and the tiles' own"
        f" runs and the {sram - sram_liberty:.2f} mW added for the SRAMs count only in the macro group.",
        f"Each level's static IR drop per rail is measured from its own pins. The top's worst drop is at"
        f" {drops['sinopia_sdm']['VDD'][3]}.",
        rst_table(["Level", "IR drop VDD", "IR drop VSS", "Limit"], rows, [30, 25, 25, 20])])

    rows = []
    for chain, own, length, polarity, *_ in scan["sinopia_sdm"]["rows"]:
        rows.append([chain, own, f"{TILE_COUNT} x {scan['sdm_tile']['rows'][int(chain)][1]}", length,
                     "inverted" if polarity == "inverted" else "as shifted in"])
    regions["scan"] = "\n\n".join([
        f"Chain lengths in flops, from the shift simulation through every chain ({measured}; own scan check,"
        f" {scan['sinopia_sdm']['verdict'].lower()}):",
        rst_table(["Chain", "Control section", "Tiles", "Total", "Data at scan_out"], rows, [12, 22, 22, 16, 28])])

    tile_views = Path(args.checks) / "model-timing.rpt"
    verdicts = re.findall(r"^(PASS|FAIL: \d+ item\(s\))$", tile_views.read_text(), re.M)
    if not verdicts:
        raise ValueError(f"{tile_views} has no verdict")
    verdict = verdicts[-1]
    regions["targets"] = target_table(reports, clock, model, measured, verdict)

    for path in args.docs:
        text = Path(path).read_text()
        for name, content in regions.items():
            pattern = re.compile(rf"(\.\. begin generated {re.escape(name)}\n).*?(\n\.\. end generated {re.escape(name)}\n)", re.S)
            text, count = pattern.subn(lambda match: f"{match.group(1)}\n{content}\n{match.group(2)}", text)
        unknown = set(re.findall(r"^\.\. begin generated (\S+)$", text, re.M)) - set(regions)
        if unknown:
            print(f"doc: {path} has regions that nothing writes: {', '.join(sorted(unknown))}")
            return 1
        Path(path).write_text(text)
        print(f"doc: {path} written")
    return 0


def target_table(reports, clock, model, measured, tile_views):
    tile, top = reports["sdm_tile"]["figures"], reports["sinopia_sdm"]["figures"]
    ss, ff = clock[("Flat design", "SS")], clock[("Flat design", "FF")]
    decision = model.get("func SS dec_data", {}).get("flat_setup")
    rows = [
        ["Clock, SS 0.63 V 100 C", "941 ps", f"setup {top['setup_slack_ns'] * 1000:+.1f} ps, hold {top['hold_slack_ns'] * 1000:+.1f} ps"
         f" at FF (top, tiles as views); tile {tile['setup_slack_ns'] * 1000:+.1f} / {tile['hold_slack_ns'] * 1000:+.1f} ps"],
        ["Insertion delay to any flop", "595 ps at SS", f"{ss['insertion']:.1f} ps at SS, {ff['insertion']:.1f} ps at FF (flat)"],
        ["Skew overall", "100 ps", f"{ss['skew']:.1f} ps at SS, {ff['skew']:.1f} ps at FF (flat)"],
        ["Insertion and skew in a tile", "350 ps, 80 ps",
         f"{max(v[1] for v in ss['tiles'].values()):.1f} ps, {max(v[2] for v in ss['tiles'].values()):.1f} ps at SS"],
        ["Decision output", "612 ps after the mean", f"setup slack {fmt(decision)} ps at SS (flat)"],
        ["Static IR drop per rail", "3%, 1.5% a level", f"tile {tile['ir_drop_pct']:.2f}%, top {top['ir_drop_pct']:.2f}%"],
        ["Throughput", "16 symbols per cycle", f"{top['bench_symbols_per_cycle']:.0f}"],
        ["Tile views against flat timing", "10 ps at every tile port",
         "passes" if tile_views == "PASS" else f"misses at {tile_views.split()[1]} items (own check)"],
        ["Signoff", "SIGNOFF PASS at every level", f"tile {reports['sdm_tile']['verdict']}, top {reports['sinopia_sdm']['verdict']}"],
    ]
    return "\n\n".join([f"Targets against the figures of the run ({measured}):",
                         rst_table(["Target", "Limit", "Measured"], rows, [30, 24, 46])])


def main():
    parser = argparse.ArgumentParser(description="the generated tables of the integration and release notes")
    for option in ("--handoff", "--work", "--signoff", "--checks", "--scan"):
        parser.add_argument(option, required=True)
    parser.add_argument("--docs", nargs="+", required=True)
    return doc(parser.parse_args())


if __name__ == "__main__":
    sys.exit(main())
