#!/usr/bin/env python3
"""Power breakdown of the signed-off levels

Reads what checks/power_breakdown.tcl wrote for each level, sign-off's
report.json and the workload run's log, and writes the tables of each level
and the summary. The drift commands compare a full-rate window whose phase
drifts with sign-off's workload. Glitch power is left out.
"""

import argparse
import collections
import csv
import json
import re
import sys
from pathlib import Path

# Units by instance name, first match wins. Cells that the layout named
# (_123_, rebuffer12, hold3 and the like) match no rule and take the unit of
# the nearest named cell that they drive, or failing that, that drives them.
UNIT_RULES = [
    (r"^(DECAP|FILLER|ANTENNA|partition_antenna)_", "physical cells"),
    (r"^spare_", "spare cells"),
    (r"^(clkbuf_|clock_(tap|pad|trunk|branch|leaf)_?)", "clock tree"),
    (r"^u_part\d$", "partitions"),
    (r"^u_part\d_\d+$", "partition pin ties"),
    (r"^(g_lane\[\d+\]|u_gate_lanes)\.", "lanes and phase accumulators"),
    (r"^(g_ram\[\d+\]|u_residual)\.", "residual read and summation"),
    (r"^u_output\.", "output scale and saturation"),
    (r"^u_overlap\.", "overlap crossbar"),
    (r"^u_dac_out\.", "DAC output bank"),
    (r"^(u_start|u_phase_init)\.", "start and phase set-up"),
    (r"^(go|stop|swap|running|stopping|stop_count(\[\d+\])?)\$", "start and phase set-up"),
    (r"^(u_ring_node|u_cfg_xfer|u_ring_reset_sync)\.", "ring node"),
    (r"^(u_cfg\.|(cfg_\w+_in|cfg_write_in|part)(\[\d+\])?\$)", "partition configuration"),
    (r"^(u_mbist\.|bist_\w+_in(\[\d+\])?\$)", "MBIST"),
    (r"^(u_tap|u_tap_reset_sync)\.", "TAP"),
    (r"^u_core_reset_sync\.", "core reset synchronizer"),
    (r"^(scan_out_buffer|scan_lockup)", "scan"),
]
UNNAMED = re.compile(r"^(_\d+_|(rebuffer|hold|fanout|load_slew|max_cap|input|output|remap)\d+)$")
UNMAPPED = "unmapped"

# Groups of sign-off's power figures, from the classes of the Tcl script
GROUPS = {
    "clock_buffer": "clock network",
    "clock_logic": "clock network",
    "clock_gate": "clock gates",
    "register": "registers",
    "logic": "combinational",
    "physical": "combinational",
    "macro": "SRAM macros",
}
SIGNOFF_GROUPS = {
    "clock_power_mw": ("clock network", "clock gates"),
    "sequential_power_mw": ("registers",),
    "combinational_power_mw": ("combinational",),
    "macro_power_mw": ("SRAM macros", "partitions"),
}
SLACK_BINS = [(1.0, "above 1 ns"), (0.5, "0.5 to 1 ns"), (0.2, "0.2 to 0.5 ns"), (float("-inf"), "0.2 ns or less")]
DRIVES = ["1", "2", "4", "8", "16"]

failures = []


def fail(message):
    print(f"power-breakdown: FAIL {message}")
    failures.append(message)


def read_tsv(path):
    if not path.is_file():
        fail(f"{path} is missing")
        return []
    with path.open() as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        fail(f"{path} has no rows")
    return rows


def write_csv(path, header, rows):
    with path.open("w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(header)
        writer.writerows(rows)


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip()
             for line in [header] + rows]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return "\n".join(lines)


def mw(watts):
    return float(watts) * 1e3


def named_unit(name):
    for pattern, unit in UNIT_RULES:
        if re.search(pattern, name):
            return unit
    return None


def assign_units(instances, edges):
    """Give every instance a unit by its name, or by its nearest named neighbour"""
    loads = collections.defaultdict(list)
    drivers = collections.defaultdict(list)
    for edge in edges:
        loads[edge["driver"]].append(edge["load"])
        drivers[edge["load"]].append(edge["driver"])
    units = {}
    for row in instances:
        name = row["instance"]
        if row["class"] in ("clock_buffer", "clock_logic"):
            units[name] = "clock tree"
        else:
            units[name] = named_unit(name)
    for row in instances:
        name = row["instance"]
        if units[name] is not None:
            continue
        if not UNNAMED.match(name):
            units[name] = UNMAPPED
            continue
        for neighbours in (loads, drivers):
            found = nearest(name, neighbours, units)
            if found:
                units[name] = found
                break
        else:
            units[name] = UNMAPPED
    return units


def nearest(start, neighbours, units, depth=30):
    seen = {start}
    frontier = [start]
    for _ in range(depth):
        votes = collections.Counter()
        next_frontier = []
        for name in frontier:
            for other in neighbours.get(name, ()):
                if other in seen:
                    continue
                seen.add(other)
                unit = named_unit(other) if not UNNAMED.match(other) else None
                if unit and unit not in ("clock tree", "physical cells", "spare cells", "partitions"):
                    votes[unit] += 1
                elif UNNAMED.match(other):
                    next_frontier.append(other)
        if votes:
            return sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0]
        frontier = next_frontier
        if not frontier:
            break
    return None


def read_signoff(level_dir):
    report_path = level_dir / "report.json"
    if not report_path.is_file():
        fail(f"{report_path} is missing")
        return {}, {}
    figures = json.loads(report_path.read_text()).get("figures", {})
    run_log = level_dir / "activity" / "run.log"
    workload = {}
    if run_log.is_file():
        for line in run_log.read_text().splitlines():
            match = re.match(r"^FIGURE (\w+) (\S+)$", line)
            if match:
                workload[match.group(1)] = float(match.group(2))
    else:
        fail(f"{run_log} is missing")
    for key in ("edges_per_cycle", "steady_start_ns", "steady_end_ns"):
        if key not in workload:
            fail(f"{run_log} gives no FIGURE {key} line")
    for key in ["power_mw", "period_ns", "setup_slack_func_slow_1p08V_125C_ns"] + list(SIGNOFF_GROUPS):
        if key not in figures:
            fail(f"{report_path} has no figure {key}")
    return figures, workload


def level_report(args):
    out = Path(args.dir)
    signoff_dir = Path(args.signoff)
    figures, workload = read_signoff(signoff_dir)
    instances = read_tsv(out / "instances.tsv")
    edges = read_tsv(out / "edges.tsv")
    totals = {row["source"]: row for row in read_tsv(out / "totals.tsv")}
    pins = read_tsv(out / "pins.tsv") if (out / "pins.tsv").is_file() and args.sram_pins else []
    endpoints = read_tsv(out / "endpoints.tsv")
    slack_rows = (out / "slack.tsv").read_text().split("\n") if (out / "slack.tsv").is_file() else []
    worst_slack = None
    for line in slack_rows:
        parts = line.split("\t")
        if len(parts) == 2 and parts[0] == "worst_setup_ns":
            worst_slack = float(parts[1])
    if worst_slack is None:
        fail(f"{out / 'slack.tsv'} gives no worst setup slack")
    partition = json.loads(Path(args.partition).read_text()) if args.partition else None
    if args.partition_count and partition is None:
        fail("a top needs its partition's breakdown (--partition)")
    if failures:
        return None

    for key in ("design", "report"):
        if key not in totals:
            fail(f"{out / 'totals.tsv'} has no {key} row")
            return None
    if int(float(totals.get("defaulted_pins", {}).get("internal_w", 0))) != 0:
        fail(f"{totals['defaulted_pins']['internal_w']} connected pins kept the default activity")

    units = assign_units(instances, edges)
    period_ns = figures["period_ns"]
    cycles_per_s = 1e9 / period_ns

    # Sum the instances by group and unit
    group_power = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    unit_power = collections.defaultdict(lambda: collections.Counter())
    unit_cells = collections.Counter()
    for row in instances:
        group = GROUPS.get(row["class"], UNMAPPED)
        if row["class"] == "macro" and args.partition_count:
            group = "partitions"
        values = [mw(row[key]) for key in ("internal_w", "switching_w", "leakage_w", "total_w")]
        for index, value in enumerate(values):
            group_power[group][index] += value
        unit = units[row["instance"]]
        unit_power[unit][group] += values[3]
        unit_power[unit]["total"] += values[3]
        unit_cells[unit] += 1
    instance_sum = sum(values[3] for values in group_power.values())
    design_total = mw(totals["design"]["total_w"])
    report_total = mw(totals["report"]["total_w"])
    if abs(instance_sum - design_total) > 1e-5 * design_total:
        fail(f"the instances sum to {instance_sum:.6f} mW, the design to {design_total:.6f} mW")
    if abs(report_total - design_total) > 1e-4 * design_total:
        fail(f"report_power gives {report_total:.6f} mW, the design {design_total:.6f} mW")

    # Add the partitions below a top at the power of their own level
    if args.partition_count:
        count = args.partition_count
        group_power["partitions"] = [0.0, 0.0, 0.0, count * partition["total_mw"]]
        for unit, values in partition["units"].items():
            unit_power[f"partitions: {unit}"]["partitions"] += count * values["total"]
            unit_power[f"partitions: {unit}"]["total"] += count * values["total"]
            unit_cells[f"partitions: {unit}"] += count * values["cells"]
        del unit_power["partitions"]
    total = sum(values[3] for values in group_power.values())

    # Compare with sign-off
    signoff_total = figures["power_mw"]
    deviation_pct = 100.0 * (total - signoff_total) / signoff_total
    verdict = abs(deviation_pct) <= args.tolerance_pct
    if not verdict:
        fail(f"{args.name} total {total:.4f} mW differs from sign-off's {signoff_total:.4f} mW by "
             f"{deviation_pct:+.4f}% (tolerance {args.tolerance_pct}%)")
    signoff_slack = figures["setup_slack_func_slow_1p08V_125C_ns"]
    if worst_slack is not None and abs(worst_slack - signoff_slack) > args.slack_tolerance_ns:
        fail(f"{args.name} worst setup slack {worst_slack:.4f} ns differs from sign-off's {signoff_slack:.4f} ns "
             f"by more than {args.slack_tolerance_ns} ns")

    lines = [f"Power breakdown of {args.name}", ""]
    lines.append(f"Workload: sign-off's full-rate window {workload['steady_start_ns']:.1f} to "
                 f"{workload['steady_end_ns']:.1f} ns, activity from {signoff_dir / 'activity' / 'activity.tcl'}, "
                 f"typical corner, clock {period_ns} ns")
    lines.append(f"Total: {total:.4f} mW, sign-off {signoff_total:.4f} mW, {deviation_pct:+.5f}% "
                 f"({'within' if verdict else 'outside'} {args.tolerance_pct}%)")
    lines.append("")

    # Groups
    group_order = ["clock network", "clock gates", "registers", "combinational", "SRAM macros", "partitions",
                   "I/O drivers", UNMAPPED]
    group_rows = []
    for group in group_order:
        if group not in group_power and group not in ("I/O drivers", UNMAPPED):
            continue
        internal, switching, leakage, power = group_power.get(group, [0.0] * 4)
        group_rows.append([group, f"{internal:.4f}", f"{switching:.4f}", f"{leakage:.4f}", f"{power:.4f}",
                           f"{100 * power / total:.1f}"])
    internal, switching, leakage, _ = [sum(values[index] for values in group_power.values()) for index in range(4)]
    group_rows.append(["total", f"{internal:.4f}", f"{switching:.4f}", f"{leakage:.4f}", f"{total:.4f}", "100.0"])
    write_csv(out / "groups.csv", ["group", "internal_mw", "switching_mw", "leakage_mw", "total_mw", "share_pct"],
              group_rows)
    lines.append(table(["Group", "Internal mW", "Switching mW", "Leakage mW", "Total mW", "%"], group_rows))
    lines.append("Partitions carry no split into internal, switching and leakage at a top.")
    lines.append("")
    compare_rows = []
    for key, groups in SIGNOFF_GROUPS.items():
        ours = sum(group_power.get(group, [0.0] * 4)[3] for group in groups)
        compare_rows.append([key, f"{figures[key]:.4f}", f"{ours:.4f}", f"{ours - figures[key]:+.5f}"])
    write_csv(out / "signoff_groups.csv", ["figure", "signoff_mw", "breakdown_mw", "difference_mw"], compare_rows)
    lines.append(table(["Sign-off figure", "Sign-off mW", "This run mW", "Difference mW"], compare_rows))
    lines.append("")

    # Units
    unit_rows = []
    for unit, values in sorted(unit_power.items(), key=lambda item: -item[1]["total"]):
        unit_rows.append([unit, unit_cells[unit], f"{values['SRAM macros']:.4f}",
                          f"{values['clock network'] + values['clock gates']:.4f}", f"{values['registers']:.4f}",
                          f"{values['combinational']:.4f}", f"{values['partitions']:.4f}", f"{values['total']:.4f}",
                          f"{100 * values['total'] / total:.1f}"])
    write_csv(out / "units.csv", ["unit", "cells", "sram_mw", "clock_mw", "registers_mw", "combinational_mw",
                                  "partitions_mw", "total_mw", "share_pct"], unit_rows)
    lines.append(table(["Unit", "Cells", "SRAM mW", "Clock mW", "Registers mW", "Comb. mW", "Partitions mW",
                        "Total mW", "%"], unit_rows))
    unmapped = [row["instance"] for row in instances if units[row["instance"]] == UNMAPPED]
    lines.append(f"Unmapped instances: {len(unmapped)}" + (f" (first: {', '.join(unmapped[:5])})" if unmapped else ""))
    lines.append("")

    # Clock gating
    registers = [row for row in instances if row["class"] == "register"]
    gated = [row for row in registers if row["gate"] != "-"]
    ungated = [row for row in registers if row["gate"] == "-"]
    unclocked = [row for row in registers if row["clock"] == "-"]
    gating_rows = [["behind a clock gate", len(gated), f"{sum(mw(row['total_w']) for row in gated):.4f}"],
                   ["not gated", len(ungated), f"{sum(mw(row['total_w']) for row in ungated):.4f}"]]
    write_csv(out / "gating.csv", ["registers", "count", "total_mw"], gating_rows)
    lines.append(table(["Registers", "Count", "Total mW"], gating_rows))
    if unclocked:
        lines.append(f"{len(unclocked)} registers are reached from no clock source")
    behind = collections.Counter(row["gate"] for row in gated)
    gate_pins = collections.defaultdict(dict)
    for row in pins:
        if row["cell"].startswith("sg13g2_") and row["pin"] in ("GATE", "SCE"):
            gate_pins[row["instance"]][row["pin"]] = (float(row["density_per_s"]), float(row["duty"]))
    gate_rows = []
    for row in instances:
        if row["class"] != "clock_gate":
            continue
        density, duty = gate_pins.get(row["instance"], {}).get("GATE", (float("nan"), float("nan")))
        gate_rows.append([row["instance"], behind[row["instance"]], f"{duty:.3f}",
                          f"{density / cycles_per_s:.4f}", f"{mw(row['total_w']):.4f}"])
    if gate_rows:
        write_csv(out / "gates.csv", ["gate", "registers", "enable_duty", "enable_toggles_per_cycle", "total_mw"],
                  gate_rows)
        lines.append(table(["Clock gate", "Registers", "Enable high", "Enable toggles/cycle", "mW"], gate_rows))
    tree = [row for row in instances if row["class"] in ("clock_buffer", "clock_logic")]
    clock_power = sum(group_power.get(group, [0.0] * 4)[3] for group in ("clock network", "clock gates"))
    tree_power = sum(mw(row["total_w"]) for row in tree)
    cell_types = collections.Counter(row["cell"] for row in tree)
    tree_rows = [[cell, count, f"{sum(mw(row['total_w']) for row in tree if row['cell'] == cell):.4f}"]
                 for cell, count in sorted(cell_types.items())]
    write_csv(out / "clock_tree.csv", ["cell", "count", "total_mw"], tree_rows)
    lines.append(f"Clock tree: {len(tree)} cells, {tree_power:.4f} mW, "
                 f"{100 * tree_power / clock_power if clock_power else 0:.1f}% of the clock power of {clock_power:.4f} mW")
    lines.append(table(["Clock tree cell", "Count", "Total mW"], tree_rows))
    lines.append("")

    # SRAM accesses
    sram = collections.defaultdict(dict)
    for row in pins:
        if row["cell"].startswith("RM_"):
            sram[row["instance"]][row["pin"]] = (float(row["density_per_s"]), float(row["duty"]))
    sram_rows = []
    reads = 0.0
    for name, values in sorted(sram.items()):
        try:
            men, ren, wen = values["A_MEN"], values["A_REN"], values["A_WEN"]
        except KeyError as missing:
            fail(f"no activity of {name}/{missing.args[0]}")
            continue
        per_cycle = min(men[1], ren[1]) * (1.0 - wen[1])
        reads += per_cycle
        sram_rows.append([name, f"{men[1]:.3f}", f"{men[0] / cycles_per_s:.4f}", f"{ren[1]:.3f}",
                          f"{ren[0] / cycles_per_s:.4f}", f"{wen[1]:.3f}", f"{per_cycle:.3f}"])
    if args.sram_pins:
        edges_needed = workload["edges_per_cycle"] * args.sram_share
        write_csv(out / "sram.csv", ["sram", "men_high", "men_toggles_per_cycle", "ren_high", "ren_toggles_per_cycle",
                                     "wen_high", "reads_per_cycle"], sram_rows)
        lines.append(table(["SRAM", "A_MEN high", "A_MEN toggles/cycle", "A_REN high", "A_REN toggles/cycle",
                            "A_WEN high", "Reads/cycle"], sram_rows))
        lines.append(f"SRAM reads per cycle: {reads:.3f}, against {edges_needed:g} edges per cycle on this level's "
                     f"lanes ({workload['edges_per_cycle']:g} for the block)")
    elif partition:
        reads = args.partition_count * partition["sram_reads_per_cycle"]
        lines.append(f"SRAM reads per cycle: {reads:.3f} in the {args.partition_count} partitions, against "
                     f"{workload['edges_per_cycle']:g} edges per cycle")
    lines.append("")

    # Setup slack
    kinds = collections.defaultdict(collections.Counter)
    by_unit = collections.defaultdict(collections.Counter)
    for row in endpoints:
        slack = float(row["slack_ns"])
        bin_name = next(label for bound, label in SLACK_BINS if slack > bound)
        kinds[endpoint_kind(row)][bin_name] += 1
        unit = "ports" if row["class"] == "port" else units.get(row["instance"], UNMAPPED)
        by_unit[unit][bin_name] += 1
    labels = [label for _, label in SLACK_BINS]
    for name, counts, heading in (("slack_kinds.csv", kinds, "Endpoint kind"), ("slack_units.csv", by_unit, "Unit")):
        rows = [[key] + [counts[key][label] for label in labels] + [sum(counts[key].values())]
                for key in sorted(counts)]
        write_csv(out / name, [heading.lower().replace(" ", "_")] + labels + ["endpoints"], rows)
        lines.append(table([heading] + labels + ["Endpoints"], rows))
        lines.append("")
    lines.append(f"Worst setup slack, func mode, slow corner: {worst_slack:.4f} ns (sign-off {signoff_slack:.4f} ns)")
    lines.append("")

    # Cell sizes
    sizes = collections.defaultdict(lambda: collections.defaultdict(lambda: [0, 0.0]))
    for row in instances:
        match = re.match(r"^sg13g2_(\w+?)_(\d+)$", row["cell"])
        if not match or row["class"] == "physical":
            continue
        function, drive = match.groups()
        sizes[function][drive][0] += 1
        sizes[function][drive][1] += float(row["area_um2"])
    size_rows = []
    for function in sorted(sizes):
        for drive in sorted(sizes[function], key=int):
            count, area = sizes[function][drive]
            size_rows.append([function, drive, count, f"{area:.1f}"])
    write_csv(out / "sizes.csv", ["function", "drive", "count", "area_um2"], size_rows)
    compact = []
    for function in sorted(sizes, key=lambda item: -sum(value[1] for value in sizes[item].values())):
        compact.append([function] + [sizes[function][drive][0] if drive in sizes[function] else ""
                                     for drive in DRIVES]
                       + [f"{sum(value[1] for value in sizes[function].values()):.0f}"])
    lines.append(table(["Function"] + [f"_{drive}" for drive in DRIVES] + ["Area um2"], compact))

    (out / "report.txt").write_text("\n".join(lines) + "\n")
    result = {
        "name": args.name,
        "total_mw": total,
        "signoff_mw": signoff_total,
        "deviation_pct": deviation_pct,
        "groups": {group: values[3] for group, values in group_power.items()},
        "units": {unit: {"total": values["total"], "cells": unit_cells[unit]} for unit, values in unit_power.items()},
        "registers_gated": [len(gated), sum(mw(row["total_w"]) for row in gated)],
        "registers_ungated": [len(ungated), sum(mw(row["total_w"]) for row in ungated)],
        "clock_gates": len(gate_rows),
        "tree_cells": len(tree),
        "tree_mw": tree_power,
        "clock_mw": clock_power,
        "sram_reads_per_cycle": reads,
        "edges_per_cycle": workload["edges_per_cycle"],
        "window_ns": [workload["steady_start_ns"], workload["steady_end_ns"]],
        "slack_bins": {label: sum(counts[label] for counts in kinds.values()) for label in labels},
        "worst_slack_ns": worst_slack,
        "signoff_slack_ns": signoff_slack,
        "unmapped": len(unmapped),
    }
    (out / "breakdown.json").write_text(json.dumps(result, indent=1) + "\n")
    print(f"power-breakdown: {args.name} {total:.4f} mW against sign-off {signoff_total:.4f} mW "
          f"({deviation_pct:+.5f}%), report in {out / 'report.txt'}")
    return result


def endpoint_kind(row):
    if row["class"] == "port":
        return "output port"
    if row["class"] == "macro":
        return "partition pin" if row["cell"] == "eps_part" else "SRAM pin"
    if row["class"] == "clock_gate":
        return "clock gate enable"
    if row["class"] == "register":
        return "register reset" if row["pin"] in ("RESET_B", "SET_B") else "register D"
    return "other"


def read_results(paths):
    results = []
    for path in map(Path, paths):
        if not path.is_file():
            fail(f"{path} is missing")
            continue
        results.append(json.loads(path.read_text()))
    return results


def summary(args):
    out = Path(args.out)
    results = read_results(args.levels)
    if failures:
        return
    labels = [label for _, label in SLACK_BINS]
    rows = []
    for result in results:
        groups = result["groups"]
        rows.append([result["name"], f"{result['total_mw']:.4f}", f"{result['signoff_mw']:.4f}",
                     f"{result['deviation_pct']:+.5f}"]
                    + [f"{groups.get(group, 0.0):.4f}" for group in
                       ("clock network", "clock gates", "registers", "combinational", "SRAM macros", "partitions")])
    header = ["level", "total_mw", "signoff_mw", "deviation_pct", "clock_network_mw", "clock_gates_mw",
              "registers_mw", "combinational_mw", "sram_mw", "partitions_mw"]
    write_csv(out / "summary_power.csv", header, rows)
    lines = ["Power breakdown of the signed-off levels", "", table(header, rows), ""]
    other = []
    for result in results:
        top = sorted(result["units"].items(), key=lambda item: -item[1]["total"])[:5]
        other.append([result["name"], result["registers_gated"][0], f"{result['registers_gated'][1]:.4f}",
                      result["registers_ungated"][0], f"{result['registers_ungated'][1]:.4f}", result["clock_gates"],
                      result["tree_cells"], f"{result['tree_mw']:.4f}", f"{result['sram_reads_per_cycle']:.2f}",
                      f"{result['edges_per_cycle']:g}", result["unmapped"]]
                     + [result["slack_bins"][label] for label in labels]
                     + [f"{result['worst_slack_ns']:.4f}", f"{result['signoff_slack_ns']:.4f}"])
        lines.append(f"{result['name']} top units: " + ", ".join(f"{unit} {values['total']:.3f} mW"
                                                                 for unit, values in top))
    header = ["level", "gated_registers", "gated_mw", "ungated_registers", "ungated_mw", "clock_gates",
              "tree_cells", "tree_mw", "sram_reads_per_cycle", "edges_per_cycle", "unmapped"] + labels \
        + ["worst_slack_ns", "signoff_slack_ns"]
    write_csv(out / "summary_levels.csv", header, other)
    lines += ["", table(header, other)]
    (out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


DRIFT_GROUPS = {
    "clock_buffer": "clock network",
    "clock_logic": "clock network",
    "clock_gate": "clock network",
    "register": "registers",
    "logic": "combinational",
    "physical": "combinational",
    "macro": "SRAM macros",
}
DRIFT_GROUP_ORDER = ["clock network", "registers", "combinational", "SRAM macros"]
BASELINE_GROUPS = {"clock network": "clock network", "clock gates": "clock network", "registers": "registers",
                   "combinational": "combinational", "SRAM macros": "SRAM macros"}


def read_figures(path):
    figures = {}
    pulse = None
    if not path.is_file():
        fail(f"{path} is missing")
        return figures, pulse
    for line in path.read_text().splitlines():
        match = re.match(r"^FIGURE (\w+) (\S+)$", line)
        if match:
            figures[match.group(1)] = float(match.group(2))
        match = re.match(r"^drift: test power_drift, (.*), window", line)
        if match:
            pulse = match.group(1)
    for key in ("window_cycles", "edges_per_cycle", "changed_cycles_pct", "steady_start_ns", "steady_end_ns"):
        if key not in figures:
            fail(f"{path} gives no FIGURE {key} line")
    if pulse is None:
        fail(f"{path} does not name the pulse")
    return figures, pulse


def drift_session(path, annotated_pct):
    """Sum one power session of the drifting window by group and unit"""
    instances = read_tsv(path / "instances.tsv")
    edges = read_tsv(path / "edges.tsv")
    totals = {row["source"]: row for row in read_tsv(path / "totals.tsv")}
    if failures:
        return None
    for key in ("design", "defaulted_pins", "connected_pins"):
        if key not in totals:
            fail(f"{path / 'totals.tsv'} has no {key} row")
            return None
    connected = int(float(totals["connected_pins"]["internal_w"]))
    defaulted = int(float(totals["defaulted_pins"]["internal_w"]))
    share = 100.0 * (connected - defaulted) / connected if connected else 0.0
    if share < annotated_pct:
        fail(f"{path}: only {share:.2f}% of the connected pins take their activity from the simulation "
             f"(at least {annotated_pct}% needed)")
    units = assign_units(instances, edges)
    groups = collections.Counter()
    unit_power = collections.Counter()
    for row in instances:
        power = mw(row["total_w"])
        groups[DRIFT_GROUPS.get(row["class"], UNMAPPED)] += power
        unit_power[units[row["instance"]]] += power
    design_total = mw(totals["design"]["total_w"])
    if abs(sum(groups.values()) - design_total) > 1e-5 * design_total:
        fail(f"{path}: the instances sum to {sum(groups.values()):.6f} mW, the design to {design_total:.6f} mW")
    del unit_power["partitions"]
    return {"total": design_total, "groups": groups, "units": unit_power, "annotated_pct": share,
            "connected": connected, "defaulted": defaulted}


def baseline_groups(result):
    groups = collections.Counter()
    for group, power in result["groups"].items():
        if group != "partitions":
            groups[BASELINE_GROUPS.get(group, group)] += power
    return groups


def drift_report(args):
    out = Path(args.dir)
    figures, pulse = read_figures(Path(args.figures))
    report_path = Path(args.signoff) / "report.json"
    if not report_path.is_file():
        fail(f"{report_path} is missing")
        return
    signoff = json.loads(report_path.read_text()).get("figures", {})
    baseline = json.loads(Path(args.baseline).read_text())
    partition_baseline = json.loads(Path(args.baseline_partition).read_text()) if args.baseline_partition else None
    sessions = {Path(path).name: drift_session(Path(path), args.annotated_pct) for path in args.partitions}
    top = drift_session(Path(args.top), args.annotated_pct) if args.top else None
    if failures:
        return

    # Add the top's own cells to every partition read from the simulation
    groups = collections.Counter()
    units = collections.Counter()
    if top:
        groups.update(top["groups"])
        units.update(top["units"])
        for session in sessions.values():
            groups.update(session["groups"])
            for unit, power in session["units"].items():
                units[f"partitions: {unit}"] += power
        before_groups = baseline_groups(baseline)
        for group, power in baseline_groups(partition_baseline).items():
            before_groups[group] += len(sessions) * power
    else:
        session = sessions["u_part0"]
        groups.update(session["groups"])
        units.update(session["units"])
        before_groups = baseline_groups(baseline)
    total = sum(groups.values())
    before = baseline["total_mw"]
    if abs(sum(before_groups.values()) - before) > 1e-3:
        fail(f"the groups of {args.baseline} sum to {sum(before_groups.values()):.4f} mW, not {before:.4f} mW")
    change = total - before
    period_ns = signoff["period_ns"]

    lines = [f"Power of {args.name} at full rate with a drifting phase", ""]
    lines.append(f"Pulse: {pulse}, {figures['edges_per_cycle']:g} edges per cycle, "
                 f"{figures['changed_cycles_pct']:g}% of the cycles differ from the cycle before")
    lines.append(f"Window: {figures['steady_start_ns']:.1f} to {figures['steady_end_ns']:.1f} ns "
                 f"({figures['window_cycles']:g} cycles at {period_ns} ns), zero-delay simulation, so without glitches")
    for name, session in list(sessions.items()) + ([("top", top)] if top else []):
        lines.append(f"Session {name}: {session['total']:.4f} mW, {session['connected'] - session['defaulted']} of "
                     f"{session['connected']} connected pins ({session['annotated_pct']:.2f}%) from the simulation")
    lines.append(f"Total: {total:.4f} mW, against {before:.4f} mW in sign-off's workload ({change:+.4f} mW, "
                 f"{100 * change / before:+.2f}%, ratio {total / before:.4f}); sign-off power_mw {signoff['power_mw']:.4f}")
    lines.append("")

    group_rows = []
    for group in DRIFT_GROUP_ORDER + sorted(set(groups) - set(DRIFT_GROUP_ORDER)):
        if group not in groups and group not in before_groups:
            continue
        group_rows.append([group, f"{before_groups[group]:.4f}", f"{groups[group]:.4f}",
                           f"{groups[group] - before_groups[group]:+.4f}"])
    group_rows.append(["total", f"{before:.4f}", f"{total:.4f}", f"{change:+.4f}"])
    write_csv(out / "groups.csv", ["group", "workload_mw", "drift_mw", "change_mw"], group_rows)
    lines.append(table(["Group", "Sign-off workload mW", "Drifting mW", "Change mW"], group_rows))
    lines.append("")

    before_units = {unit: values["total"] for unit, values in baseline["units"].items()}
    unit_rows = []
    for unit in sorted(set(units) | set(before_units), key=lambda name: -(units[name] - before_units.get(name, 0.0))):
        unit_rows.append([unit, f"{before_units.get(unit, 0.0):.4f}", f"{units[unit]:.4f}",
                          f"{units[unit] - before_units.get(unit, 0.0):+.4f}"])
    write_csv(out / "units.csv", ["unit", "workload_mw", "drift_mw", "change_mw"], unit_rows)
    lines.append(table(["Unit", "Sign-off workload mW", "Drifting mW", "Change mW"], unit_rows))

    (out / "report.txt").write_text("\n".join(lines) + "\n")
    result = {
        "name": args.name,
        "total_mw": total,
        "workload_mw": before,
        "signoff_mw": signoff["power_mw"],
        "change_mw": change,
        "ratio": total / before,
        "groups": dict(groups),
        "workload_groups": dict(before_groups),
        "units": {row[0]: float(row[3]) for row in unit_rows},
        "sessions": {name: session["total"] for name, session in sessions.items()},
        "top_mw": top["total"] if top else None,
        "annotated_pct": min(session["annotated_pct"] for session in list(sessions.values()) + ([top] if top else [])),
        "pulse": pulse,
        "figures": figures,
    }
    (out / "drift.json").write_text(json.dumps(result, indent=1) + "\n")
    print(f"power-breakdown-drift: {args.name} {total:.4f} mW against {before:.4f} mW in sign-off's workload "
          f"({change:+.4f} mW, ratio {total / before:.4f}), report in {out / 'report.txt'}")


def drift_summary(args):
    out = Path(args.out)
    results = read_results(args.levels)
    if failures:
        return
    header = ["level", "workload_mw", "drift_mw", "change_mw", "ratio"] + \
        [f"{group.replace(' ', '_')}_change_mw" for group in DRIFT_GROUP_ORDER] + ["annotated_pct"]
    rows = []
    for result in results:
        rows.append([result["name"], f"{result['workload_mw']:.4f}", f"{result['total_mw']:.4f}",
                     f"{result['change_mw']:+.4f}", f"{result['ratio']:.4f}"]
                    + [f"{result['groups'].get(group, 0.0) - result['workload_groups'].get(group, 0.0):+.4f}"
                       for group in DRIFT_GROUP_ORDER] + [f"{result['annotated_pct']:.2f}"])
    write_csv(out / "summary.csv", header, rows)
    lines = ["Full rate with a drifting phase against sign-off's workload", "", table(header, rows), ""]
    for result in results:
        growing = sorted(result["units"].items(), key=lambda item: -item[1])[:4]
        lines.append(f"{result['name']} grows most in: " + ", ".join(f"{unit} {change:+.3f} mW"
                                                                     for unit, change in growing))
    (out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    level = commands.add_parser("level")
    level.add_argument("--name", required=True)
    level.add_argument("--dir", required=True)
    level.add_argument("--signoff", required=True)
    level.add_argument("--tolerance-pct", type=float, required=True)
    level.add_argument("--slack-tolerance-ns", type=float, required=True)
    level.add_argument("--partition")
    level.add_argument("--partition-count", type=int, default=0)
    level.add_argument("--sram-pins", action="store_true")
    level.add_argument("--sram-share", type=float, default=1.0)
    gather = commands.add_parser("summary")
    gather.add_argument("--out", required=True)
    gather.add_argument("levels", nargs="+")
    drift = commands.add_parser("drift")
    drift.add_argument("--name", required=True)
    drift.add_argument("--dir", required=True)
    drift.add_argument("--signoff", required=True)
    drift.add_argument("--figures", required=True)
    drift.add_argument("--baseline", required=True)
    drift.add_argument("--baseline-partition")
    drift.add_argument("--top")
    drift.add_argument("--partitions", nargs="+", required=True)
    drift.add_argument("--annotated-pct", type=float, required=True)
    drift_gather = commands.add_parser("drift-summary")
    drift_gather.add_argument("--out", required=True)
    drift_gather.add_argument("levels", nargs="+")
    args = parser.parse_args()
    if args.command == "level":
        level_report(args)
    elif args.command == "summary":
        summary(args)
    elif args.command == "drift":
        drift_report(args)
    else:
        drift_summary(args)
    if failures:
        print(f"power-breakdown: FAIL {len(failures)} problems")
        sys.exit(1)
    if args.command == "summary":
        print("power-breakdown: PASS every level matches sign-off's power")
    elif args.command == "drift-summary":
        print("power-breakdown-drift: PASS every level computed from its simulation")


if __name__ == "__main__":
    main()
