#!/usr/bin/env python3
import argparse
import collections
import glob
import gzip
import hashlib
import json
import math
import os
import re
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
TRACK_M4 = 0.048
UTILIZATION = 0.54
ASPECT = 1.5
KEEPOUT_FRACTION = 0.25
CHANNEL_MIN = 20.0
SHORT_ROW = 14.0

# eight rows, so that macros flush with the core edge keep their M4 pins on track
MARGIN = 2.16

# The outline was frozen with the RTL. It was derived once, by the steps below, from the SPAN 16
# netlist at 54% utilization and aspect 1.5 (see the plan, Floorplan), and is held from then on:
# a changed netlist changes the starting utilization, which is reported, and never the outline.
FROZEN_DIE = (142.722, 95.040)

# a gap between the two macros of a column, 20 M4 tracks and too thin for a row
TABLE_GAP = 0.96
QUEUE_GAP = 1.08


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def snap_near(value, grid):
    return round(value / grid) * grid


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [(match.start(), match.group(1)) for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)', text)]
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            area = re.search(r"\barea\s*:\s*([\d.eE+-]+)", body)
            outputs = set()
            for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)', body):
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", body[pin.end():])
                if direction and direction.group(1) == "output":
                    outputs.add(pin.group(1))
            cells[name] = {
                "area": float(area.group(1)) if area else 0.0,
                "flop": re.search(r"\bff\s*\(", body) is not None,
                "outputs": outputs,
            }
    return cells


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"MACRO\s+(\S+)(.*?)END\s+\1", text, re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_netlist(path, top):
    with open(path) as handle:
        text = handle.read()
    module = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule", text, re.S)
    if not module:
        sys.exit(f"floorplan: module {top} not found in {path}")
    body = module.group(1)

    alias = {}
    for match in re.finditer(r"\bassign\s+(\\\S+|[\w$\[\]]+)\s*=\s*(\\\S+|[\w$\[\]']+)\s*;", body):
        alias[match.group(1).strip()] = match.group(2).strip()

    def resolve(net):
        net = net.strip()
        seen = 0
        while net in alias and seen < 100:
            net = alias[net]
            seen += 1
        return net

    instances = []
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
    for match in pattern.finditer(body):
        master, name, ports = match.groups()
        if master in ("module", "input", "output", "inout", "wire", "reg", "assign"):
            continue
        pins = {pin: resolve(net) for pin, net in re.findall(r"\.(\w+)\s*\(([^(){}]*)\)", ports)}
        instances.append((master, name.lstrip("\\"), pins))
    return instances


def scan_twin(master, cells):
    if master.startswith("SDF"):
        return master
    match = re.match(r"DFF([HL])QN?x(\d+)_(ASAP7_\w+)$", master)
    if not match or f"SDF{match.group(1)}x{match.group(2)}_{match.group(3)}" not in cells:
        sys.exit(f"floorplan: flop {master} has no scan twin in the Liberty files")
    return f"SDF{match.group(1)}x{match.group(2)}_{match.group(3)}"


def unit_of(name):
    return re.split(r"[./]", name, 1)[0] if re.search(r"[./]", name) else "top"


def unit_areas(instances, cells, macro_masters):
    # Combinational cells lose their hierarchy in flat synthesis, so each one joins the unit of the
    # nearest flop that it feeds, found by a breadth-first walk back from every flop at once.
    driver = {}
    for index, (master, _, pins) in enumerate(instances):
        for pin, net in pins.items():
            if master in cells and pin in cells[master]["outputs"]:
                driver[net] = index

    owner = {}
    queue = collections.deque()
    for index, (master, name, pins) in enumerate(instances):
        if master in cells and cells[master]["flop"]:
            owner[index] = unit_of(name)
            queue.append(index)

    while queue:
        index = queue.popleft()
        master, _, pins = instances[index]
        for pin, net in pins.items():
            if pin in cells[master]["outputs"] or pin == "CLK":
                continue
            source = driver.get(net)
            if source is None or source in owner or cells[instances[source][0]]["flop"]:
                continue
            owner[source] = owner[index]
            queue.append(source)

    # what is left mostly turns a flop's QN around: it goes with that flop
    for index, (master, _, pins) in enumerate(instances):
        if index in owner or master in macro_masters:
            continue
        sources = [driver.get(net) for pin, net in pins.items() if pin not in cells[master]["outputs"]]
        owners = [owner[source] for source in sources if source in owner]
        if owners:
            owner[index] = owners[0]

    areas = collections.Counter()
    for index, (master, _, _) in enumerate(instances):
        if master not in macro_masters:
            area = cells[scan_twin(master, cells)]["area"] if cells[master]["flop"] else cells[master]["area"]
            areas[owner.get(index, "unassigned")] += area
    return areas


def solve_die_height(area_needed):
    # free core = (1.5 H - 2 m)(H - 2 m) - (H/4 - m)^2, the keep-out being anchored at the die corner
    a = ASPECT - KEEPOUT_FRACTION**2
    b = -(2 * MARGIN * ASPECT + 2 * MARGIN) + 2 * KEEPOUT_FRACTION * MARGIN
    c = 4 * MARGIN * MARGIN - MARGIN * MARGIN - area_needed
    return (-b + math.sqrt(b * b - 4 * a * c)) / (2 * a)


def main():
    parser = argparse.ArgumentParser(description="Derive the dpd outline, keep-out and macro sites from the netlist.")
    parser.add_argument("netlist", help="synthesized netlist (1_synth.v or 1_2_yosys.v)")
    parser.add_argument("--out", default="build/dpd", help="folder for floorplan.mk and floorplan.json")
    parser.add_argument("--top", default="dpd")
    parser.add_argument("--platform", default=PLATFORM)
    parser.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"), default=FROZEN_DIE,
                        help="outline of a variant that has its own (default: the outline frozen with the RTL)")
    parser.add_argument("--utilization", type=float, default=UTILIZATION,
                        help="planned starting utilization, which also sizes the interpolator region and the channel")
    args = parser.parse_args()
    utilization_target = args.utilization

    libraries = sorted(glob.glob(os.path.join(args.platform, "lib/NLDM/asap7sc7p5t_*_SS_*.lib*")))
    libraries += sorted(glob.glob(os.path.join(args.platform, "lib/NLDM/fakeregfile_*.lib")))
    cells = read_liberty(libraries)
    lef_sizes = read_lef_sizes(glob.glob(os.path.join(args.platform, "lef/fakeregfile_*.lef")))
    instances = read_netlist(args.netlist, args.top)

    unknown = sorted({master for master, _, _ in instances if master not in cells})
    if unknown:
        sys.exit(f"floorplan: no Liberty cell for {', '.join(unknown)}")

    # cell area after the scan swap
    flops = 0
    synthesized_area = 0.0
    cell_area = 0.0
    macros = []
    for master, name, _ in instances:
        if master in lef_sizes:
            macros.append((master, name))
            continue
        synthesized_area += cells[master]["area"]
        if cells[master]["flop"]:
            flops += 1
            cell_area += cells[scan_twin(master, cells)]["area"]
        else:
            cell_area += cells[master]["area"]

    # Macro area is taken from the LEF outline, which is what the rows lose.
    # The Liberty area of the fakeregfiles is a little smaller.
    macro_area = sum(lef_sizes[master][0] * lef_sizes[master][1] for master, _ in macros)
    area_needed = (cell_area + macro_area) / utilization_target

    print(f"cells: {len(instances) - len(macros)}, of which {flops} flops")
    print(f"cell area: {synthesized_area:.1f} um2 synthesized, {cell_area:.1f} um2 with every flop as its scan twin")
    print(f"macros: {len(macros)}, {macro_area:.1f} um2 (LEF outlines)")
    print(f"free core needed at {utilization_target:.0%}: ({cell_area:.1f} + {macro_area:.1f}) / {utilization_target} = {area_needed:.1f} um2")

    # outline
    # The derivation is repeated for the record, and the frozen outline is used.
    # A keep-out side that is a whole number of rows puts both of its inner edges on the site grid.
    height = solve_die_height(area_needed)
    core_height = snap_near(height - 2 * MARGIN, ROW_HEIGHT)
    die_height = core_height + 2 * MARGIN
    side = snap_up(KEEPOUT_FRACTION * die_height, ROW_HEIGHT)
    keepout_core = (side - MARGIN) ** 2
    core_width = snap_near((area_needed + keepout_core) / core_height, SITE_WIDTH)
    die_width = core_width + 2 * MARGIN
    print(f"outline derived from this netlist: {die_width:.3f} x {die_height:.3f} um")
    die_width, die_height = args.die
    core_height = die_height - 2 * MARGIN
    core_width = die_width - 2 * MARGIN
    side = snap_up(KEEPOUT_FRACTION * die_height, ROW_HEIGHT)
    keepout_core = (side - MARGIN) ** 2
    if abs(core_height / ROW_HEIGHT - round(core_height / ROW_HEIGHT)) > 1e-6 or \
            abs(core_width / SITE_WIDTH - round(core_width / SITE_WIDTH)) > 1e-6:
        sys.exit("floorplan: the frozen core is off the row and site grid")
    print(f"outline {'frozen with the RTL' if tuple(args.die) == FROZEN_DIE else 'of this variant'}: "
          f"{die_width:.3f} x {die_height:.3f} um")
    keepout_x = die_width - side
    keepout_y = die_height - side

    core = [MARGIN, MARGIN, MARGIN + core_width, MARGIN + core_height]
    free_core = core_width * core_height - keepout_core
    utilization = (cell_area + macro_area) / free_core

    print(f"die height from the quadratic: {height:.3f} um")
    print(f"keep-out side: {die_height:.3f} / 4 = {KEEPOUT_FRACTION * die_height:.3f} um, {side / ROW_HEIGHT:.0f} rows: {side:.3f} um")
    print(f"die: {die_width:.3f} x {die_height:.3f} um, aspect {die_width / die_height:.4f}")
    print(f"core: {core_width:.3f} x {core_height:.3f} um, {free_core:.1f} um2 free of the keep-out")
    print(f"starting utilization: {cell_area + macro_area:.1f} / {free_core:.1f} = {100 * utilization:.2f}%")

    # east region for the interpolator, at the same density as the whole core
    areas = unit_areas(instances, cells, set(lef_sizes))
    for unit, area in sorted(areas.items(), key=lambda item: -item[1]):
        if area > 0:
            print(f"  unit {unit}: {area:.1f} um2")
    east_width = (areas["u_interpolator"] / utilization_target + keepout_core) / core_height
    east_x = snap_near(core[2] - east_width, SITE_WIDTH)
    print(f"interpolator region: ({areas['u_interpolator']:.1f} / {utilization_target} + {keepout_core:.1f}) / {core_height:.2f}"
          f" = {east_width:.2f} um wide, from x = {east_x:.3f}")

    # table macros in two columns, flush with the south core edge
    table_width, table_height = lef_sizes["fakeregfile_128x64"]
    queue_width, queue_height = lef_sizes["fakeregfile_32x46"]
    channel_logic = areas["u_correction_tables"] + areas["u_adaptation_engine"]
    channel = max(CHANNEL_MIN, channel_logic / utilization_target / (2 * table_height + TABLE_GAP))
    datapath_x = snap_down(east_x - table_width, SITE_WIDTH)
    adapt_x = snap_down(datapath_x - channel - table_width, SITE_WIDTH)
    west_strip = adapt_x - core[0]
    if west_strip < SHORT_ROW:
        print(f"west strip of {west_strip:.2f} um would get no taps: adaptation column flush with the core edge")
        adapt_x = core[0]
    channel = datapath_x - adapt_x - table_width
    print(f"channel: max({CHANNEL_MIN}, {channel_logic:.1f} / {utilization_target} / {2 * table_height + TABLE_GAP:.2f}),"
          f" {channel:.2f} um between the columns")

    low_y = core[1]
    high_y = core[1] + table_height + TABLE_GAP

    # queue at the north end of the channel, against the adaptation column
    queue_x = snap_down(adapt_x + table_width + QUEUE_GAP, SITE_WIDTH)
    queue_y = snap_down(core[3] - queue_height, TRACK_M4)
    beside_queue = datapath_x - queue_x - queue_width
    if beside_queue < SHORT_ROW:
        sys.exit(f"floorplan: {beside_queue:.2f} um of channel beside the queue would get no taps")
    print(f"queue: in the channel's north end, {beside_queue:.2f} um of channel beside it")

    # Pins are on the left edge of the LEF. The low macros are mirrored in X so that the read data
    # pins of both macros of a column meet at the join, and the adaptation column is mirrored in Y
    # to face the channel.
    sites = {
        "u_adapt_low": [adapt_x, low_y, "R180"],
        "u_adapt_high": [adapt_x, high_y, "MY"],
        "u_datapath_low": [datapath_x, low_y, "MX"],
        "u_datapath_high": [datapath_x, high_y, "R0"],
        "u_queue": [queue_x, queue_y, "MY"],
    }
    macro_sites = []
    for master, name in macros:
        wrapper = [part for part in re.split(r"[./]", name) if part in sites]
        if len(wrapper) != 1:
            sys.exit(f"floorplan: no site planned for macro {name}")
        x, y, orient = sites[wrapper[0]]
        width, height = lef_sizes[master]
        macro_sites.append({"wrapper": wrapper[0], "instance": name, "master": master, "x": round(x, 4), "y": round(y, 4),
                            "width": width, "height": height, "orient": orient})
    missing = set(sites) - {site["wrapper"] for site in macro_sites}
    if missing:
        sys.exit(f"floorplan: macros not found in the netlist: {', '.join(sorted(missing))}")
    for site in macro_sites:
        print(f"macro {site['instance']}: ({site['x']:.3f}, {site['y']:.3f}) {site['orient']}")

    # I below Q, with equal bands for their slices under the keep-out, which the Q adder trees must clear
    split_y = core[1] + snap_near((keepout_y - core[1]) / 2, ROW_HEIGHT)
    print(f"interpolator slices: I from y = {core[1]:.2f} to {split_y:.2f}, Q from {split_y:.2f} to {keepout_y:.2f}")

    join_y = core[1] + table_height + TABLE_GAP / 2
    plan = {
        "netlist": os.path.abspath(args.netlist),
        "netlist_sha256": hashlib.sha256(open(args.netlist, "rb").read()).hexdigest(),
        "utilization_target": utilization_target,
        "aspect_target": ASPECT,
        "cell_area": round(cell_area, 4),
        "synthesized_area": round(synthesized_area, 4),
        "macro_area": round(macro_area, 4),
        "flops": flops,
        "utilization": round(utilization, 5),
        "die": [0.0, 0.0, round(die_width, 4), round(die_height, 4)],
        "core": [round(value, 4) for value in core],
        "keepout": [round(keepout_x, 4), round(keepout_y, 4), round(die_width, 4), round(die_height, 4)],
        "keepout_side": round(side, 4),
        "keepout_side_min": round(KEEPOUT_FRACTION * die_height, 4),
        "macros": macro_sites,
        "channel": [round(adapt_x + table_width, 4), round(datapath_x, 4)],
        "table_join_y": round(join_y, 4),
        "interpolator": {"x": [round(east_x, 4), round(core[2], 4)], "i": [core[1], round(split_y, 4)],
                         "q": [round(split_y, 4), round(keepout_y, 4)]},
        "unit_areas": {unit: round(area, 2) for unit, area in areas.items()},
    }

    os.makedirs(args.out, exist_ok=True)
    json_path = os.path.abspath(os.path.join(args.out, "floorplan.json"))
    with open(json_path, "w") as handle:
        json.dump(plan, handle, indent=2)
    with open(os.path.join(args.out, "floorplan.mk"), "w") as handle:
        handle.write("# generated by flow/floorplan.py\n")
        handle.write(f"export DIE_AREA = 0 0 {die_width:.3f} {die_height:.3f}\n")
        handle.write(f"export CORE_AREA = {core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}\n")
        handle.write(f"export FLOORPLAN_JSON = {json_path}\n")
    print(f"wrote {os.path.join(args.out, 'floorplan.mk')} and {json_path}")


if __name__ == "__main__":
    main()
