#!/usr/bin/env python3
import argparse
import collections
import glob
import json
import os
import re
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_shift  # noqa: E402

REPOSITORY = scan_shift.REPOSITORY
PLATFORM = scan_shift.PLATFORM
RESULTS = scan_shift.RESULTS
CLOCKS = scan_shift.CLOCKS
BENCH = os.path.join(REPOSITORY, "tests/scan_capture")
TIME_LIMIT = 900


def fail(message):
    print(f"scan_capture: {message}", file=sys.stderr)
    sys.exit(1)


def run(command, what):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=TIME_LIMIT)
    except subprocess.TimeoutExpired:
        fail(f"{what} ran past {TIME_LIMIT} s")
    if result.returncode != 0:
        fail(f"{what} failed: {(result.stderr or result.stdout).strip()[-800:]}")
    return result


def bit_key(name, index, width):
    return name if width == 1 else f"{name}[{index}]"


def escaped(name):
    return f"\\{name} "


# instances of the netlist with their pin connections
def instances(text):
    found = []
    for cell, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        pins = dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body))
        found.append((cell, name.lstrip("\\"), pins))
    return found


def scan_flops(text):
    flops = {}
    spares = set()
    for cell, name, pins in instances(text):
        if not cell.startswith("SDF"):
            continue
        scan_input = pins.get("SI", "").lstrip("\\")
        # an unused spare flop has its scan input on the tie of its cluster and stays off the chains
        if name.startswith("spare_") and re.match(r"^spare_\w+_tie$", scan_input):
            spares.add(name)
        else:
            flops[name] = pins
    return flops, spares


# damaged copies for the negative runs
def damage_scan_path_gate(text):
    gates = sorted((int(number), name) for cell, name, pins in instances(text)
                   for number in re.findall(r"^scan_gate_(\d+)$", name) if cell.startswith("AND2"))
    if not gates:
        fail("the netlist has no scan path gate (scan_gate_N)")
    name = gates[0][1]
    pattern = re.compile(r"(\n\s*AND2\w+\s+" + re.escape(name) + r"\s*\(.*?\.B\()([^()]*?)(\))", re.S)
    damaged, count = pattern.subn(r"\g<1>1'b0\g<3>", text, count=1)
    if count != 1:
        fail(f"could not rewire pin B of {name}")
    return damaged, f"pin B of {name} (AND2 with scan_en) tied to 0"


def damage_functional_gate(text, flops):
    drivers = {}
    for cell, name, pins in instances(text):
        if re.fullmatch(r"INVx\d+_ASAP7_75t_(L|R|SL)", cell) and "Y" in pins:
            drivers[pins["Y"]] = (cell, name)
    for flop, pins in sorted(flops.items()):
        if pins.get("D") in drivers:
            cell, name = drivers[pins["D"]]
            replacement = re.sub(r"^INVx\d+", "BUFx2", cell)
            pattern = re.compile(r"(\n\s*)" + re.escape(cell) + r"(\s+\\?" + re.escape(name) + r"\s*\()")
            damaged, count = pattern.subn(r"\g<1>" + replacement + r"\g<2>", text, count=1)
            if count == 1:
                return damaged, f"inverter {name} ({cell}) at the D pin of {flop} replaced by {replacement}"
    fail("no inverter drives the D pin of a scan flop")


# the RTL through slang as synthesis reads it, with every register an instance that the bench can deposit into
def rtl_model(work):
    with open(os.path.join(REPOSITORY, "design.json")) as handle:
        design = json.load(handle)
    sources = [os.path.join(REPOSITORY, path) for path in design["files"]]
    models = sorted(glob.glob(os.path.join(REPOSITORY, "models/*.sv")))
    blackboxes = []
    for path in models:
        with open(path) as handle:
            blackboxes += re.findall(r"^module\s+(\w+)", handle.read(), re.M)
    for path in sources + models:
        if not os.path.isfile(path):
            fail(f"{path} does not exist")
    options = " ".join(f"--blackboxed-module {name}" for name in blackboxes)
    script = os.path.join(work, "rtl_model.ys")
    with open(script, "w") as handle:
        handle.write(f"read_slang --top {design['top']} {options} {' '.join(sources + models)}\n"
                     f"hierarchy -top {design['top']}\n"
                     "flatten\n"
                     "opt_clean\n"
                     "design -save elaborated\n"
                     "\n"
                     # the registers that synthesis keeps, merges or ties off, for the bits that no scan flop holds
                     "opt\n"
                     "techmap\n"
                     "opt -fast -full\n"
                     f"write_json {work}/reduced.json\n"
                     "\n"
                     "design -load elaborated\n"
                     f"techmap -map {BENCH}/register_map.v t:$dff\n"
                     "rename -enumerate -pattern register_% t:rtl_register\n"
                     f"rename {design['top']} dpd_rtl\n"
                     "select -assert-none t:$*ff* t:$*dff* t:$*latch* t:$mem*\n"
                     f"write_json {work}/model.json\n"
                     f"write_verilog -noattr {work}/rtl_model.v\n")
    run(["yosys", "-q", "-l", os.path.join(work, "rtl_model.log"), "-s", script],
        f"yosys on the RTL (see {work}/rtl_model.log)")
    with open(os.path.join(work, "model.json")) as handle:
        model = json.load(handle)["modules"]["dpd_rtl"]
    with open(os.path.join(work, "reduced.json")) as handle:
        reduced = json.load(handle)["modules"][design["top"]]
    return model, reduced


def bit_names(module):
    keys = collections.defaultdict(list)
    values = {}
    for name, net in module["netnames"].items():
        if name.startswith("$"):
            continue
        width = len(net["bits"])
        for position, bit in enumerate(net["bits"]):
            index = net.get("offset", 0) + (width - 1 - position if net.get("upto") else position)
            key = bit_key(name, index, width)
            values[key] = bit
            if isinstance(bit, int):
                keys[bit].append(key)
    return keys, values

# scan flop to RTL register bit, and what synthesis made of the bits that no scan flop holds
def map_registers(model, reduced, listed):
    model_keys, _ = bit_names(model)
    _, reduced_values = bit_names(reduced)
    reduced_flops = {bit for cell in reduced["cells"].values() if "DFF" in cell["type"].upper()
                     for bit in cell["connections"]["Q"]}
    by_key = {}
    for name in listed:
        match = re.fullmatch(r"(.+)\$_[A-Z0-9_]+_", name)
        if match is None:
            fail(f"cannot read a register bit from the scan flop name {name}")
        by_key[match.group(1)] = name

    registers = sorted((cell for cell in model["cells"].items() if cell[1]["type"] == "rtl_register"),
                       key=lambda cell: int(cell[0].split("_")[-1]))
    held = {}
    rest = []
    for register, cell in registers:
        for position, bit in enumerate(cell["connections"]["state"]):
            keys = model_keys.get(bit, [])
            if not keys:
                fail(f"bit {position} of {register} has no name")
            names = sorted({by_key[key] for key in keys if key in by_key})
            if len(names) > 1:
                fail(f"{names} name the same RTL register bit {keys[0]}")
            if names:
                if names[0] in held:
                    fail(f"{names[0]} names two RTL register bits")
                held[names[0]] = (register, position, keys[0])
            else:
                rest.append((register, position, keys))
    unmapped = sorted(set(listed) - set(held))
    if unmapped:
        fail(f"{len(unmapped)} scan flops hold no RTL register bit, first {unmapped[:5]}")

    reduced_of = {}
    for name, (register, position, key) in held.items():
        value = reduced_values.get(key)
        if isinstance(value, int):
            reduced_of.setdefault(value, name)
    twins = []
    constants = []
    unloaded = []
    for register, position, keys in rest:
        values = {reduced_values[key] for key in keys if key in reduced_values}
        if len(values) != 1:
            fail(f"RTL register bit {keys[0]} is {sorted(map(str, values)) or 'missing'} after reduction")
        value = values.pop()
        if isinstance(value, int) and value in reduced_flops and value in reduced_of:
            twins.append((register, position, keys[0], reduced_of[value]))
        elif value in ("0", "1"):
            constants.append((register, position, keys[0], value))
        elif value == "x":
            unloaded.append((register, position, keys[0]))
        else:
            fail(f"RTL register bit {keys[0]} is held by no scan flop and is neither merged, constant nor unused")
    return dict(registers), held, twins, constants, unloaded


# 1 for the flops whose next state takes macro read data, 0 for the rest
def read_data_rules(model, registers, held, listed, macros):
    model_macros = {name for name, cell in model["cells"].items() if cell["type"].startswith("fakeregfile_")}
    if {name for cell, name in macros} != model_macros:
        fail(f"the netlist's macros {sorted(name for cell, name in macros)} are not those of the RTL "
             f"{sorted(model_macros)}")
    readers = collections.defaultdict(list)
    for name, cell in model["cells"].items():
        if cell["type"] == "rtl_register" or name in model_macros:
            continue
        if "port_directions" not in cell:
            fail(f"cell {name} of type {cell['type']} has no port directions")
        bits = {"input": [], "output": []}
        for port, connected in cell["connections"].items():
            bits[cell["port_directions"][port]] += [bit for bit in connected if isinstance(bit, int)]
        for bit in bits["input"]:
            readers[bit].append(bits["output"])

    reached = set()
    pending = [bit for name in model_macros for bit in model["cells"][name]["connections"]["rdata_out"]
               if isinstance(bit, int)]
    while pending:
        bit = pending.pop()
        if bit not in reached:
            reached.add(bit)
            for outputs in readers.get(bit, []):
                pending += outputs

    rules = []
    for name in listed:
        register, position, key = held[name]
        connections = registers[register]["connections"]
        rules.append(int(connections["next"][position] in reached or bool(set(connections["clock"]) & reached)))
    return rules


# tasks of the bench, one line for every flop and register bit
def write_include(path, chains, listed, held, twins, constants, unloaded, rules, macros):
    order = {name: number for number, name in enumerate(listed)}
    lines = [f"  localparam int FLOPS = {len(listed)};", ""]
    lines.append("  task automatic describe;")
    for index, chain in enumerate(chains):
        lines.append(f"    length[{index}] = {len(chain['flops'])};")
        lines.append(f"    clock_of[{index}] = {CLOCKS.index(chain['clock'])};")
    places = {flop.replace("\\", ""): (index, position) for index, chain in enumerate(chains)
              for position, flop in enumerate(chain["flops"], 1)}
    for number, name in enumerate(listed):
        chain, position = places[name]
        lines.append(f"    place({number}, {chain}, {position}, {rules[number]}, \"{name}\");")
    lines += ["  endtask", ""]

    lines.append("  task automatic sample_flops;")
    lines += [f"    flop_state[{number}] = ~dut.{escaped(name)}.QN;" for number, name in enumerate(listed)]
    lines += ["  endtask", ""]

    # macro words and read data
    for number, (cell, name) in enumerate(macros):
        words, width = map(int, re.fullmatch(r"fakeregfile_(\d+)x(\d+)", cell).groups())
        lines.append(f"  logic [{width - 1}:0] read_data_{number};")
    lines.append("")
    lines.append("  task automatic fill_macros;")
    for number, (cell, name) in enumerate(macros):
        words, width = map(int, re.fullmatch(r"fakeregfile_(\d+)x(\d+)", cell).groups())
        lines.append(f"    for (int w = 0; w < {words}; w++) dut.{escaped(name)}.words[w] = random_word();")
        lines.append(f"    dut.{escaped(name)}.rdata_out = random_word();")
    lines += ["  endtask", ""]

    lines.append("  task automatic hold_read_data;")
    for number, (cell, name) in enumerate(macros):
        lines.append(f"    read_data_{number} = dut.{escaped(name)}.rdata_out;")
        lines.append(f"    force rtl.{escaped(name)}.rdata_out = read_data_{number};")
        lines.append(f"    show_read_data(\"{name}\", read_data_{number});")
    lines += ["  endtask", ""]

    lines.append("  task automatic deposit;")
    for name in listed:
        register, position, key = held[name]
        lines.append(f"    rtl.{register}.state[{position}] = loaded[{order[name]}];")
    for register, position, key, partner in twins:
        lines.append(f"    rtl.{register}.state[{position}] = loaded[{order[partner]}];")
    for register, position, key, value in constants:
        lines.append(f"    rtl.{register}.state[{position}] = 1'b{value};")
    # a bit without load goes in unknown, so that any use of it shows
    for register, position, key in unloaded:
        lines.append(f"    rtl.{register}.state[{position}] = 1'bx;")
    lines += ["  endtask", ""]

    lines.append("  task automatic sample_rtl;")
    for name in listed:
        register, position, key = held[name]
        lines.append(f"    expected[{order[name]}] = rtl.{register}.state[{position}];")
    for register, position, key, partner in twins:
        lines.append(f"    check_twin(\"{key}\", rtl.{register}.state[{position}], {order[partner]});")
    for register, position, key, value in constants:
        lines.append(f"    check_constant(\"{key}\", rtl.{register}.state[{position}], 1'b{value});")
    lines += ["  endtask", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Load, capture and unload every scan chain of the dpd netlist.")
    parser.add_argument("--netlist", default=os.path.join(RESULTS, "6_final.v"))
    parser.add_argument("--chains", default=os.path.join(RESULTS, "scan_chains.json"))
    parser.add_argument("--work", default=os.path.join(REPOSITORY, "build/scan_capture"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--damage", choices=["scan_path_gate", "functional_gate"])
    args = parser.parse_args()
    args.work = os.path.abspath(args.work)
    started = time.time()

    for path in (args.netlist, args.chains):
        if not os.path.isfile(path):
            fail(f"{path} does not exist")
    for tool in ("yosys", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    chains = scan_shift.read_chains(args.chains)
    for index, chain in enumerate(chains):
        # every cell passes its scan data on from QN, which is what the STIL's ScanInversion assumes
        if chain["inverting"] != bool(len(chain["flops"]) % 2):
            fail(f"chain {index} has {len(chain['flops'])} flops but is listed as "
                 f"{'' if chain['inverting'] else 'not '}inverting")
    os.makedirs(args.work, exist_ok=True)

    with open(args.netlist) as handle:
        text = handle.read()
    flops, spares = scan_flops(text)
    listed = [name.replace("\\", "") for chain in chains for name in chain["flops"]]
    if len(set(listed)) != len(listed) or set(listed) != set(flops):
        fail(f"the chains list {len(listed)} flops ({len(set(listed))} distinct), the netlist has {len(flops)}; "
             f"unlisted {sorted(set(flops) - set(listed))[:3]}, not in the netlist {sorted(set(listed) - set(flops))[:3]}")
    netlist = args.netlist
    if args.damage:
        if args.damage == "scan_path_gate":
            text, damage = damage_scan_path_gate(text)
        else:
            text, damage = damage_functional_gate(text, flops)
        netlist = os.path.join(args.work, "damaged.v")
        with open(netlist, "w") as handle:
            handle.write(text)
        print(f"damaged copy {netlist}: {damage}")
    macros = [(cell, name) for cell, name, pins in instances(text) if cell.startswith("fakeregfile_")]

    model, reduced = rtl_model(args.work)
    registers, held, twins, constants, unloaded = map_registers(model, reduced, listed)
    rules = read_data_rules(model, registers, held, listed, macros)

    write_include(os.path.join(args.work, "capture.svh"), chains, listed, held, twins, constants, unloaded, rules,
                  macros)
    with open(os.path.join(args.work, "flops.txt"), "w") as handle:
        for number, name in enumerate(listed):
            handle.write(f"{name} {held[name][2]} {'macro read data' if rules[number] else 'RTL next state'}\n")

    print(f"{len(listed)} scan flops on {len(chains)} chains, {len(spares)} spare flops off the chains; "
          f"RTL register bits: {len(held)} held by a scan flop, {len(twins)} merged with another, "
          f"{len(constants)} constant, {len(unloaded)} without load")
    for register, position, key, partner in twins:
        print(f"  merged: {key} is held by {partner}")

    # cell models and simulation
    libraries = sorted(path for path in glob.glob(os.path.join(PLATFORM, "lib/NLDM/asap7sc7p5t_*_SS_*.lib*"))
                       if re.search(r"_(R|L|SL)VT_", path))
    if not libraries:
        fail(f"no Liberty under {PLATFORM}/lib/NLDM")
    cells = os.path.join(args.work, "cells.v")
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {' '.join(libraries)}; write_verilog -noattr {cells}"],
        "yosys on the Liberty")
    models = sorted(glob.glob(os.path.join(REPOSITORY, "models/*.sv")))
    defined = set()
    for path in [cells] + models:
        with open(path) as handle:
            defined |= set(re.findall(r"^module\s+(\w+)", handle.read(), re.M))
    physical = set(re.findall(r"^\s*(\w+)\s+\S+\s*\(\s*\);", text, re.M)) - defined
    empty = os.path.join(args.work, "physical.v")
    with open(empty, "w") as handle:
        handle.writelines(f"module {name}();\nendmodule\n" for name in sorted(physical))

    simulation = os.path.join(args.work, "scan_capture.vvp")
    run(["iverilog", "-g2012", "-o", simulation, "-I", args.work, "-s", "scan_capture_tb",
         os.path.join(BENCH, "scan_capture_tb.sv"), os.path.join(BENCH, "rtl_register.sv"),
         os.path.join(args.work, "rtl_model.v"), netlist, cells, empty] + models, "iverilog")
    try:
        result = subprocess.run(["vvp", "-n", simulation, f"+seed={args.seed}"], capture_output=True, text=True,
                                timeout=TIME_LIMIT)
    except subprocess.TimeoutExpired:
        fail(f"the simulation ran past {TIME_LIMIT} s")
    with open(os.path.join(args.work, "scan_capture.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    print(result.stdout, end="")
    lines = result.stdout.splitlines()
    verdicts = [line for line in lines if line.startswith("SCAN CAPTURE ")]
    passed = (result.returncode == 0 and len(verdicts) == 1 and verdicts[0].startswith("SCAN CAPTURE PASS")
              and not any(line.startswith("ERROR") for line in lines))
    failed = result.returncode == 0 and len(verdicts) == 1 and verdicts[0].startswith("SCAN CAPTURE FAIL")
    print(f"scan_capture: {time.time() - started:.0f} s")

    if args.damage:
        if passed or not failed:
            fail(f"the capture on the damaged copy ({damage}) did not fail as it must")
        first = next((line for line in lines if line.startswith("ERROR")), verdicts[0])
        print(f"DAMAGE DETECTED: {damage}; first error: {first}")
    elif not passed:
        fail(f"the capture failed on {args.netlist} with {args.chains}, see {args.work}/scan_capture.log")


if __name__ == "__main__":
    main()
