import argparse
import csv
import json
import os
import re
import sys

SCALE = 1.25
LIMIT_PERCENT = 3.0
RAILS = ("VDD", "VSS")
WORKLOAD = "test=workload"
LINK_REPEATER_PREFIX = "spine_repeater_"
LINK_STAGE_NAME = "u_link_stage"
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


class Missing(Exception):
    pass


def read_report(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        raise Missing(f"{path} is missing")
    try:
        with open(path) as handle:
            return json.load(handle)
    except ValueError as error:
        raise Missing(f"{path} does not parse: {error}")


def figure(report, name, folder):
    value = report.get("figures", {}).get(name)
    if not isinstance(value, (int, float)):
        raise Missing(f"{folder}: figure {name} is missing")
    return float(value)


def check(report, name, folder):
    entry = report.get("checks", {}).get(name)
    if entry is None:
        raise Missing(f"{folder}: the {name} check is missing")
    # a check that did not measure (n/a, error, skipped) gives no figure to add
    if entry.get("status") not in ("pass", "fail", "open"):
        raise Missing(f"{folder}: the {name} check did not measure (status {entry.get('status')})")
    return entry


def item(entry, name, folder):
    for candidate in entry.get("items", []):
        if candidate.get("name") == name:
            return candidate
    raise Missing(f"{folder}: item {name} is missing")


# power of the peak workload
def workload_power(report, folder):
    text = item(check(report, "power", folder), "total", folder).get("text", "")
    match = re.match(r"([\d.]+) mW on the run (\S+), mode (\S+), corner (\S+)$", text)
    if not match:
        raise Missing(f"{folder}: power item 'total' does not parse: {text!r}")
    if match.group(2) != WORKLOAD:
        raise Missing(f"{folder}: power comes from {match.group(2)}, not from {WORKLOAD}")
    return figure(report, "power_mw", folder), match.group(3), match.group(4)


# worst drop per rail as sign-off states it
def rail_drops(report, folder):
    entry = check(report, "ir", folder)
    drops = {}
    for candidate in entry.get("items", []):
        name = candidate.get("name", "")
        if not name.startswith("drop/"):
            continue
        rail = name[len("drop/"):]
        if rail not in RAILS:
            raise Missing(f"{folder}: ir item {name} names a rail that the block does not have")
        text = candidate.get("text", "")
        match = re.match(r"([\d.eE+-]+) % \(at most [\d.]+\), ([\d.]+) mV at (\S+) ", text)
        if not match:
            raise Missing(f"{folder}: ir item {name} does not parse: {text!r}")
        drops[rail] = (float(match.group(1)), match.group(3))
    for rail in RAILS:
        if rail not in drops:
            raise Missing(f"{folder}: no ir item for rail {rail}")
    return drops


def supply_volts(folder, rail):
    path = os.path.join(folder, "ir", f"{rail}.log")
    if not os.path.isfile(path):
        raise Missing(f"{path} is missing")
    with open(path) as handle:
        for line in handle:
            match = re.match(r"Supply voltage\s*:\s*([\d.eE+-]+) V", line)
            if match:
                return float(match.group(1))
    raise Missing(f"{path} gives no supply voltage")


def tile_instances(folder, tile_cell):
    path = os.path.join(folder, "power", "instances.tsv")
    if not os.path.isfile(path):
        raise Missing(f"{path} is missing")
    tiles = set()
    link_watts = 0.0
    stage_watts = 0.0
    stages = 0
    total_watts = 0.0
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Missing(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, start=2):
            try:
                watts = float(row[5])
            except (IndexError, ValueError):
                raise Missing(f"{path}:{number} does not parse")
            if row[1] == tile_cell:
                tiles.add(row[0])
            total_watts += watts
            if row[0].startswith(LINK_REPEATER_PREFIX):
                link_watts += watts
            elif LINK_STAGE_NAME in row[0]:
                stage_watts += watts
                stages += 1
    if not tiles:
        raise Missing(f"{path} lists no instance of {tile_cell}")
    return tiles, link_watts * 1e3, stages, stage_watts * 1e3, total_watts * 1e3


# worst node of the tiles and of the top's own cells, per rail
def node_drops(folder, rail, supply, nominal, tiles):
    path = os.path.join(folder, "ir", f"{rail}.voltage.csv")
    if not os.path.isfile(path):
        raise Missing(f"{path} is missing")
    worst = {"tile": (-1.0, None), "own": (-1.0, None)}
    seen = set()
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise Missing(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, start=2):
            try:
                volts = float(row[5])
            except (IndexError, ValueError):
                raise Missing(f"{path}:{number} does not parse")
            percent = abs(supply - volts) / nominal * 100.0
            kind = "tile" if row[0] in tiles else "own"
            if kind == "tile":
                seen.add(row[0])
            if percent > worst[kind][0]:
                worst[kind] = (percent, row[0])
    if worst["own"][1] is None:
        raise Missing(f"{path} has no node of the top's own cells")
    return worst, seen


def describe(folder, report):
    return f"{os.path.basename(os.path.normpath(folder))} ({report.get('name')}, sign-off {report.get('verdict')})"


def parse_arguments():
    parser = argparse.ArgumentParser(description="IR drop of tile and top together at 1.25 times the peak-workload power")
    parser.add_argument("--tile", default="build/signoff/icn_tile", help="sign-off run folder of the tile")
    parser.add_argument("--top", default="build/signoff/icn_top", help="sign-off run folder of the top")
    return parser.parse_args()


def budget(tile_folder, top_folder):
    tile = read_report(tile_folder)
    top = read_report(top_folder)
    tile_cell = tile.get("top")
    if not tile_cell:
        raise Missing(f"{tile_folder}: report names no top cell")

    # the top must have been signed off on this tile run
    levels = check(top, "levels", top_folder)
    used = item(levels, tile_cell, top_folder).get("text", "")
    match = re.match(r"(\S+report\.json) says", used)
    if not match:
        raise Missing(f"{top_folder}: levels item {tile_cell} does not parse: {used!r}")
    used_path = match.group(1) if os.path.isabs(match.group(1)) else os.path.join(ROOT, match.group(1))
    if os.path.realpath(used_path) != os.path.realpath(os.path.join(tile_folder, "report.json")):
        raise Missing(f"{top_folder} was signed off on {match.group(1)}, not on {tile_folder}")

    # power
    tile_power, tile_mode, tile_corner = workload_power(tile, tile_folder)
    top_power, top_mode, top_corner = workload_power(top, top_folder)
    tile_clock = figure(tile, "clock_power_mw", tile_folder)
    top_clock = figure(top, "clock_power_mw", top_folder)
    macro_power = figure(top, "macro_power_mw", top_folder)
    tiles, link_power, stages, stage_power, own_listed = tile_instances(top_folder, tile_cell)
    own_power = top_power - macro_power
    if abs(macro_power - len(tiles) * tile_power) > 0.005 * macro_power:
        raise Missing(f"{top_folder} counts its {len(tiles)} tiles at {macro_power:.2f} mW, "
                      f"not at {len(tiles)} x {tile_power:.2f} mW of {tile_folder}")
    if abs(own_listed - own_power) > 0.01 * own_power:
        raise Missing(f"{top_folder}: the instances of power/instances.tsv add to {own_listed:.2f} mW, "
                      f"the report's own cells to {own_power:.2f} mW")

    # drops
    tile_drops = rail_drops(tile, tile_folder)
    top_drops = rail_drops(top, top_folder)
    supplies = {rail: supply_volts(top_folder, rail) for rail in RAILS}
    nominal = max(supplies.values())
    if nominal <= 0.0:
        raise Missing(f"{top_folder}: no rail has a supply voltage above 0")
    at_tiles = {}
    own_cells = {}
    for rail in RAILS:
        worst, seen = node_drops(top_folder, rail, supplies[rail], nominal, tiles)
        overall = max(worst["tile"], worst["own"])
        if abs(overall[0] - top_drops[rail][0]) > 0.01:
            raise Missing(f"{top_folder}: ir/{rail}.voltage.csv's worst node {overall[0]:.3f} % "
                          f"disagrees with the report's {top_drops[rail][0]:.3f} %")
        own_cells[rail] = worst["own"]
        if seen == tiles:
            at_tiles[rail] = (worst["tile"][0], worst["tile"][1], "worst at the tiles' nodes")
        else:
            at_tiles[rail] = (top_drops[rail][0], top_drops[rail][1], "worst overall, the reports give no node of every tile")

    # table
    print(f"tile run {describe(tile_folder, tile)}, top run {describe(top_folder, top)}")
    print(f"power on {WORKLOAD}: tile mode {tile_mode} at {tile_corner}, top mode {top_mode} at {top_corner}")
    print()
    print(f"{'power':44s} {'workload mW':>12s} {f'x{SCALE:g} mW':>12s}")
    rows = [
        ("one tile", tile_power),
        ("  clock network", tile_clock),
        ("  other cells", tile_power - tile_clock),
        (f"{len(tiles)} tiles", macro_power),
        ("top's own cells", own_power),
        (f"  link repeaters ({LINK_REPEATER_PREFIX}*)", link_power),
        (f"  link stage registers (*{LINK_STAGE_NAME}*, {stages})", stage_power),
        ("  clock network", top_clock),
        ("  other cells", own_power - link_power - stage_power - top_clock),
        ("block", top_power),
    ]
    for label, value in rows:
        print(f"{label:44s} {value:12.2f} {value * SCALE:12.2f}")
    print("the tile's link registers are not separated from its other cells in its reports")
    print()
    print(f"{'drop, % of ' + format(nominal * 1e3, '.0f') + ' mV':44s} " + " ".join(f"{rail:>12s}" for rail in RAILS))
    lines = [
        ("tile, worst", {rail: tile_drops[rail][0] for rail in RAILS}),
        ("top, worst overall", {rail: top_drops[rail][0] for rail in RAILS}),
        ("top, worst at its own cells", {rail: own_cells[rail][0] for rail in RAILS}),
        ("top, at the tiles' supply pins", {rail: at_tiles[rail][0] for rail in RAILS}),
    ]
    total = {rail: tile_drops[rail][0] + at_tiles[rail][0] for rail in RAILS}
    scaled = {rail: total[rail] * SCALE for rail in RAILS}
    lines += [
        ("sum at the workload", total),
        (f"sum at {SCALE:g} times the workload", scaled),
        ("limit", {rail: LIMIT_PERCENT for rail in RAILS}),
    ]
    for label, values in lines:
        print(f"{label:44s} " + " ".join(f"{values[rail]:12.3f}" for rail in RAILS))
    for rail in RAILS:
        print(f"{rail}: top's drop at the tiles' supply pins taken as the {at_tiles[rail][2]} ({at_tiles[rail][1]})")
    print()

    over = [rail for rail in RAILS if scaled[rail] > LIMIT_PERCENT]
    if over:
        print("IR BUDGET FAIL: " + ", ".join(f"{rail} {scaled[rail]:.3f} %" for rail in over)
              + f" over {LIMIT_PERCENT:g} % at {SCALE:g} times the workload")
        return 1
    print(f"IR BUDGET PASS: every rail at or under {LIMIT_PERCENT:g} % at {SCALE:g} times the workload")
    return 0


def main():
    arguments = parse_arguments()
    try:
        return budget(arguments.tile, arguments.top)
    except Missing as error:
        print(f"IR BUDGET FAIL: cannot add the drops: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
