#!/usr/bin/env python3
"""Power of a sign-off run split by unit and by class, with the workload's
SRAM port and clock gate activity, as reStructuredText tables.

usage: power_split.py [LABEL=]SIGNOFF_FOLDER ...

Each folder is a sign-off output (report.json, power/instances.tsv,
power/macro*.lib, activity/activity.tcl). With several folders the tables
get one column for each, headed by its label and the clock's frequency."""

import json
import re
import sys
from collections import defaultdict
from pathlib import Path

GROUPS = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
          "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
FLOP = re.compile(r"sky130_fd_sc_hd__(s?dfx|s?dfr|s?dfs|s?dfb|s?edf|dfxbp|dfrbp|dfrtp|dfstp|dfrtn)")
GATE = re.compile(r"sky130_fd_sc_hd__s?dlclkp")
PHYSICAL = re.compile(r"sky130_fd_sc_hd__(tap|fill|decap|diode)")
ACTIVITY = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
PORT_GATE = re.compile(r"\.u_sram\.u_(write|read)_gate\.")


def fail(message):
    sys.exit(f"power_split: {message}")


def unit_of(instance):
    return instance.split(".")[0] if "." in instance else "top level"


def class_of(instance, cell):
    if cell.startswith("sky130_sram_"):
        return "SRAM macros"
    if GATE.match(cell):
        return "SRAM port gates" if PORT_GATE.search(instance) else "register clock gates"
    if PHYSICAL.match(cell):
        return "taps, fill, diodes"
    if "." not in instance and re.match(r"(clock_|clkbuf_)", instance):
        return "clock-tree buffers"
    if FLOP.match(cell):
        return "flops"
    if instance.startswith("u_trace.") or instance.startswith("trace_repeater"):
        return "pass-through"
    if "." not in instance:
        return "repair and port buffers"
    return "logic"


def read_activity(path):
    activity = {}
    for line in open(path):
        # the loop that applies the table closes the file
        if line.startswith("foreach {objects setter}"):
            break
        match = ACTIVITY.match(line.strip())
        if match:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
        elif line.strip():
            fail(f"{path}: unparsed line: {line.strip()[:80]}")
    if "clk" not in activity:
        fail(f"{path}: no activity for clk")
    return activity


def clock_pin_energy(lib):
    """pJ an edge on each clock pin of a macro's Liberty view, the largest of its conditions"""
    energy = {}
    pin = None
    for line in open(lib):
        match = re.match(r"\s*pin\((\w+)\)", line)
        if match:
            pin = match.group(1)
        match = re.match(r'\s*values\("([0-9.eE+-]+)"\)', line)
        if match and pin and pin.startswith("clk"):
            energy[pin] = max(energy.get(pin, 0.0), float(match.group(1)))
    cell = re.search(r"^\s*cell\s*\(\s*\"?(\w+)", open(lib).read(), re.M)
    if not cell or not energy:
        fail(f"{lib}: no cell or no clock pin power")
    return cell.group(1), energy


def load(folder):
    folder = Path(folder)
    report = json.loads((folder / "report.json").read_text())
    figures = {}
    for check in report["checks"].values() if isinstance(report["checks"], dict) else report["checks"]:
        for name, figure in check.get("figures", {}).items():
            figures[name] = figure["value"]
    missing = [name for name in GROUPS + ["workload_ns"] if name not in figures]
    if missing:
        fail(f"{folder}: report has no {', '.join(missing)}")
    activity = read_activity(folder / "activity" / "activity.tcl")
    energy = dict(clock_pin_energy(lib) for lib in sorted((folder / "power").glob("macro*.lib")))

    by_unit = defaultdict(lambda: [0.0, 0.0, 0.0, 0.0, 0])
    by_class = defaultdict(lambda: [0.0, 0.0, 0.0, 0.0, 0])
    flops_by_unit = defaultdict(float)
    logic_by_unit = defaultdict(float)
    macros = {}
    rows = 0
    with open(folder / "power" / "instances.tsv") as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{folder}: unexpected header {header}")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{folder}: unparsed row {line[:80]}")
            instance, cell = fields[:2]
            values = [float(value) * 1e3 for value in fields[2:]]
            kind = class_of(instance, cell)
            for key, table_ in ((unit_of(instance), by_unit), (kind, by_class)):
                entry = table_[key]
                for i in range(4):
                    entry[i] += values[i]
                entry[4] += 1
            if kind == "flops":
                flops_by_unit[unit_of(instance)] += values[3]
            if kind == "logic":
                logic_by_unit[unit_of(instance)] += values[3]
            if kind == "SRAM macros":
                macros[instance] = (cell, values[3])
            rows += 1
    if not rows or not macros:
        fail(f"{folder}: no instances or no macros in the table")

    clock_rate = activity["clk"][0] / 2
    ports = {}
    for instance, (cell, total) in macros.items():
        for number in (0, 1):
            pin = f"clk{number}"
            edges = activity.get(f"{instance}.{pin}")
            select = activity.get(f"{instance}.csb{number}")
            if edges is None or select is None:
                fail(f"{folder}: no activity for {instance}/{pin} or its csb")
            cycles = edges[0] / 2 / clock_rate
            power = edges[0] * energy[cell][pin] * 1e-12 * 1e3
            # each run of selected cycles is followed by one more clocked cycle
            gated = min(1.0, 1 - select[1] + select[0] / 2 / clock_rate)
            gated_power = gated * 2 * clock_rate * energy[cell][pin] * 1e-12 * 1e3
            ports[f"{instance} port {number}"] = (1 - select[1], cycles, power, gated, gated_power)

    gates = {}
    for name, (rate, _) in activity.items():
        if name.endswith(".GCLK"):
            clock = activity.get(name[:-5] + ".CLK")
            if not clock or not clock[0]:
                fail(f"{folder}: no clock activity for {name[:-5]}")
            gates[name[:-5]] = rate / clock[0]

    # flops behind a gate: fewer edges on their clock pin than the core clock has
    gated_flops = [0, 0, 0.0, 0.0]
    with open(folder / "power" / "instances.tsv") as table:
        table.readline()
        for line in table:
            instance, cell, *_, total = line.rstrip("\n").split("\t")
            if class_of(instance, cell) != "flops":
                continue
            pin = activity.get(f"{instance}.CLK")
            if pin is None:
                fail(f"{folder}: no clock activity for flop {instance}")
            behind = pin[0] < 0.99 * activity["clk"][0]
            gated_flops[0 if behind else 1] += 1
            gated_flops[2 if behind else 3] += float(total) * 1e3
    return {"figures": figures, "unit": by_unit, "class": by_class, "flops": flops_by_unit,
            "logic": logic_by_unit, "macros": macros, "ports": ports, "gates": gates, "gated_flops": gated_flops,
            "clock_mhz": clock_rate / 1e6}


def table(title, head, rows):
    widths = [max(len(str(row[i])) for row in [head] + rows) for i in range(len(head))]
    rule = "  ".join("=" * width for width in widths)
    print(title)
    print("-" * len(title))
    print()
    print(rule)
    print("  ".join(str(cell).ljust(width) for cell, width in zip(head, widths)))
    print(rule)
    for row in rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
    print(rule)
    print()


def main():
    if len(sys.argv) < 2:
        fail("usage: power_split.py [LABEL=]SIGNOFF_FOLDER ...")
    labels = [argument.split("=", 1)[0] if "=" in argument else "" for argument in sys.argv[1:]]
    runs = [load(argument.split("=", 1)[-1]) for argument in sys.argv[1:]]
    names = [f"{label} {run['clock_mhz']:.0f} MHz (mW)".strip() for label, run in zip(labels, runs)]

    table("Groups", ["group"] + names,
          [[group.replace("_mw", "").replace("_", " ")] + [f"{run['figures'][group]:.2f}" for run in runs]
           for group in GROUPS])

    def keyed(key, order_by):
        keys = sorted(set().union(*(run[key].keys() for run in runs)),
                      key=lambda k: -order_by(runs[0][key].get(k)))
        return keys

    keys = keyed("unit", lambda entry: entry[3] if entry else 0)
    table("By unit", ["unit", "cells"] + names,
          [[key, " / ".join(str(run["unit"][key][4]) for run in runs)] + [f"{run['unit'][key][3]:.2f}" for run in runs]
           for key in keys])

    keys = keyed("class", lambda entry: entry[3] if entry else 0)
    table("By class", ["class", "cells"] + [f"{name} internal / switching / total" for name in names],
          [[key, " / ".join(str(run["class"][key][4]) for run in runs)] +
           [f"{run['class'][key][0]:.2f} / {run['class'][key][1]:.2f} / {run['class'][key][3]:.2f}" for run in runs]
           for key in keys])

    keys = keyed("flops", lambda value: value or 0)
    table("Flops and logic by unit", ["unit"] + [f"flops {name}" for name in names] + [f"logic {name}" for name in names],
          [[key] + [f"{run['flops'].get(key, 0):.2f}" for run in runs] + [f"{run['logic'].get(key, 0):.2f}" for run in runs]
           for key in keys])

    table("SRAMs", ["macro", "cell"] + names,
          [[key, runs[0]["macros"][key][0]] + [f"{run['macros'][key][1]:.2f}" for run in runs]
           for key in sorted(runs[0]["macros"])])

    table("Flops behind a clock gate", ["flops"] + [f"count, {name}" for name in names],
          [["behind a gate"] + [f"{run['gated_flops'][0]}, {run['gated_flops'][2]:.2f}" for run in runs],
           ["on the free clock"] + [f"{run['gated_flops'][1]}, {run['gated_flops'][3]:.2f}" for run in runs]])

    keys = sorted(runs[0]["ports"])
    table("SRAM ports at the workload",
          ["port", "selected", "clocked", "selected or after"] + [f"clock pin {name}" for name in names] +
          [f"if gated {name}" for name in names],
          [[key, f"{runs[0]['ports'][key][0]:.1%}", f"{runs[0]['ports'][key][1]:.1%}", f"{runs[0]['ports'][key][3]:.1%}"] +
           [f"{run['ports'][key][2]:.2f}" for run in runs] + [f"{run['ports'][key][4]:.2f}" for run in runs]
           for key in keys] +
          [["total", "", "", ""] + [f"{sum(run['ports'][key][2] for key in keys):.2f}" for run in runs] +
           [f"{sum(run['ports'][key][4] for key in keys):.2f}" for run in runs]])

    table("Clock gates open at the workload", ["gate", "open"],
          [[key, f"{value:.1%}"] for key, value in sorted(runs[0]["gates"].items(), key=lambda kv: -kv[1])
           if not key.startswith("clock_gate_copy")])


if __name__ == "__main__":
    main()
