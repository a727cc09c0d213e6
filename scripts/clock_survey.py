#!/usr/bin/env python3
"""Tables of the clock survey from its reports and the released build's."""

import argparse
import csv
import os
import re
import sys

LEVELS = ("trg_tile", "inari_trg")
PORT_GROUPS = (
    ("smp_data", "from", r"smp_data\[\d+\]"),
    ("rd_ready", "from", r"rd_ready"),
    ("rd_data", "to", r"rd_data\[\d+\]"),
    ("rd_valid", "to", r"rd_valid"),
    ("rd_first", "to", r"rd_first"),
    ("trig_out", "to", r"trig_out"),
)
REQUIRED_ROWS = {
    "trg_tile": ("section 0 loop", "section 1 loop", "hilbert even phase", "hilbert odd phase",
                 "envelope", "boxcar and compare"),
    "inari_trg": ("feeder", "coincidence", "readout", "ring registers", "SRAM read", "into the SRAM pins",
                  "register block to clk_core", "clk_core to register block", "snapshot registers",
                  "snapshot registers onward", "staging registers"),
}


class SurveyError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise SurveyError(f"can't read {path}: {error.strerror}")


def key_values(path):
    values = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if len(words) != 2:
            raise SurveyError(f"{path}:{number}: not a name and a value: {line!r}")
        values[words[0]] = words[1]
    return values


def need(values, name, path):
    if name not in values:
        raise SurveyError(f"{path}: no {name}")
    return values[name]


def units(path):
    """Rows, port bits and failing endpoints of one units report."""
    report = {"rows": {}, "ports": [], "failing": [], "near": []}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split("\t")
        kind = fields[0]
        if kind in ("level", "period", "setup_wns", "setup_tns", "failing_endpoints") and len(fields) == 2:
            report[kind] = fields[1]
        elif kind == "row" and len(fields) >= 3 and fields[2] == "none":
            report["rows"][fields[1]] = None
        elif kind == "row" and len(fields) == 7:
            report["rows"][fields[1]] = {"slack": float(fields[2]), "start": fields[3], "end": fields[4],
                                         "start_clock": fields[5], "end_clock": fields[6]}
        elif kind == "port" and len(fields) == 5:
            report["ports"].append({"port": fields[1], "side": fields[2], "slack": float(fields[3]),
                                    "register": fields[4]})
        elif kind in ("failing", "near") and len(fields) == 4:
            report[kind].append({"slack": float(fields[1]), "start": fields[2], "end": fields[3]})
        else:
            raise SurveyError(f"{path}:{number}: unparsed line {line[:80]!r}")
    for name in ("level", "period", "setup_wns", "setup_tns", "failing_endpoints"):
        if name not in report:
            raise SurveyError(f"{path}: no {name} line")
    if int(report["failing_endpoints"]) != len(report["failing"]):
        raise SurveyError(f"{path}: {report['failing_endpoints']} failing endpoints counted, "
                          f"{len(report['failing'])} listed")
    for name in REQUIRED_ROWS[report["level"]]:
        if report["rows"].get(name) is None:
            raise SurveyError(f"{path}: no path for {name}")
    return report


def floorplan_check(path):
    found = {}
    for line in read_text(path).splitlines():
        match = re.match(r"\S+\s+(utilization_pct|placed_utilization_pct)\s+([\d.]+) \(", line)
        if match:
            found[match.group(1)] = match.group(2)
    for name in ("utilization_pct", "placed_utilization_pct"):
        if name not in found:
            raise SurveyError(f"{path}: no {name}")
    return found


def insertion(path):
    """Late clock arrival of each clk_core register pin, and their mean."""
    late = {}
    with open(path) as handle:
        rows = [line for line in handle if not line.startswith("#")]
    for row in csv.DictReader(rows):
        if row["clock"] == "clk_core" and row["group"] == "register":
            late[row["pin"]] = float(row["late_ns"])
    if not late:
        raise SurveyError(f"{path}: no clk_core registers")
    return late, sum(late.values()) / len(late)


def section_slack(path):
    match = re.search(r"(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", read_text(path))
    if not match:
        raise SurveyError(f"{path}: no slack")
    return float(match.group(1))


def section_trial(folder):
    trial = os.path.join(folder, "trial")
    synth = key_values_loose(os.path.join(trial, "synth_results.txt"), ("cells", "registers", "area"))
    slack_text = read_text(os.path.join(trial, "place_slack.txt"))
    match = re.search(r"worst slack max (-?[\d.]+)", slack_text)
    hold = re.search(r"worst slack min (-?[\d.]+)", slack_text)
    area = re.search(r"Design area (\d+) um\^2 (\d+)% utilization", read_text(os.path.join(trial, "place_area.txt")))
    if not (match and hold and area):
        raise SurveyError(f"{trial}: place_slack.txt or place_area.txt unparsed")
    return {"cells": synth["cells"], "registers": synth["registers"], "area": synth["area"],
            "state": section_slack(os.path.join(trial, "place_loop_path.txt")),
            "any": section_slack(os.path.join(trial, "place_loop_any_path.txt")),
            "wns": match.group(1), "hold": hold.group(1), "placed_area": area.group(1),
            "utilization": area.group(2)}


def key_values_loose(path, names):
    values = {}
    for line in read_text(path).splitlines():
        words = line.split()
        if len(words) == 2 and words[0] in names:
            values[words[0]] = words[1]
    for name in names:
        if name not in values:
            raise SurveyError(f"{path}: no {name}")
    return values


def recorded_section(path):
    """The kept structure's row of the section trial record, at 6.667 ns."""
    for line in read_text(path).splitlines():
        if line.startswith("3-bit chunks (kept)"):
            words = line.split()
            return {"cells": words[3], "registers": words[4], "area": words[5], "state": words[6],
                    "any": words[7], "wns": words[8]}
    raise SurveyError(f"{path}: no row of the kept structure")


def table(header, rows):
    for row in rows:
        if len(row) != len(header):
            raise SurveyError(f"table {header[0]}: row {row[0]} has {len(row)} cells, not {len(header)}")
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def unit_name(endpoint):
    cell, _, pin = endpoint.partition("/")
    name = re.sub(r"\$_\w+$", "", re.sub(r"\[\d+\]", "[]", cell))
    return f"{name}, reset release" if pin == "RESET_B" else name


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("survey", help="survey folder (build/clock_survey)")
    parser.add_argument("--released", required=True, help="released build folder")
    parser.add_argument("--insertion", required=True, help="released top's clock insertion by register (CSV)")
    parser.add_argument("--record", default="runs/section_trial.rst", help="section trial record")
    args = parser.parse_args()

    period = float(need(key_values_loose(os.path.join(args.survey, "survey.txt"), ("period",)), "period",
                        "survey.txt"))
    trial = {level: units(os.path.join(args.survey, "build", level, "3_place.units.txt")) for level in LEVELS}
    before = {level: units(os.path.join(args.survey, "released", "build", level, "3_place.units.txt"))
              for level in LEVELS}
    for level in LEVELS:
        if abs(float(trial[level]["period"]) - period) > 1e-6:
            raise SurveyError(f"{level}: timed at {trial[level]['period']} ns, not {period}")

    # Cells and utilization
    print("Cells and utilization\n")
    rows = []
    figures = {}
    for level in LEVELS:
        for name, folder, report in (("6.0", os.path.join(args.survey, "build", level), trial[level]),
                                     ("released", os.path.join(args.released, level), before[level])):
            counts = key_values(os.path.join(folder, "1_synth.counts.txt"))
            placed = key_values(os.path.join(folder, "3_place.summary.txt"))
            check = os.path.join(args.survey, "build" if name == "6.0" else "released/build", level,
                                 "3_place.floorplan_check.txt")
            use = floorplan_check(check)
            figures[level, name] = [need(counts, key, "1_synth.counts.txt") for key in
                                    ("total", "logic", "flops", "buffers", "area_um2")] + \
                [use["utilization_pct"], need(placed, "instances", "3_place.summary.txt"),
                 use["placed_utilization_pct"], need(placed, "setup_wns_ns", "3_place.summary.txt"),
                 need(placed, "setup_tns_ns", "3_place.summary.txt"), report["failing_endpoints"],
                 need(placed, "hold_wns_ns", "3_place.summary.txt")]
    # The 1.3 top was synthesized at 6.667 ns for its metal-only fix and never placed
    counts = key_values(os.path.join(args.released, "inari_trg_metal", "1_synth.counts.txt"))
    figures["inari_trg", "1.3"] = [need(counts, key, "1_synth.counts.txt") for key in
                                   ("total", "logic", "flops", "buffers", "area_um2")] + ["-"] * 7
    labels = ("synthesized cells", "logic cells", "flops", "buffers", "synthesized area (um2)",
              "floorplan utilization (%)", "placed instances", "placed utilization (%)", "setup WNS (ns)",
              "setup TNS (ns)", "failing endpoints", "hold WNS (ns)")
    for index, label in enumerate(labels):
        rows.append([label] + [figures[level, name][index] for level, name in
                               (("trg_tile", "6.0"), ("trg_tile", "released"), ("inari_trg", "6.0"),
                                ("inari_trg", "released"), ("inari_trg", "1.3"))])
    print(table(("Figure", "tile 6.0", "tile 6.667", "top 6.0", "top 6.667", "1.3 top 6.667"), rows))

    # Unit paths
    for level in LEVELS:
        print(f"\nUnit paths, {level}\n")
        rows = []
        for label, row in trial[level]["rows"].items():
            old = before[level]["rows"].get(label)
            if row is None:
                rows.append((label, "-", "-", "none", "-", "-", "-"))
                continue
            released_period = float(before[level]["period"])
            rows.append((label, row["start"], row["end"], f"{row['slack']:.3f}", f"{period - row['slack']:.3f}",
                         "-" if old is None else f"{old['slack']:.3f}",
                         "-" if old is None else f"{released_period - old['slack']:.3f}"))
        print(table(("Row", "Start", "End", "Slack", "Period", "Released slack", "Released period"), rows))

    # Failing endpoints, and those within 0.5 ns, by register group
    for kind, title in (("failing", "Failing endpoints"), ("near", "Endpoints from 0 to 0.5 ns")):
        print(f"\n{title}\n")
        rows = []
        for level in LEVELS:
            groups = {}
            for path in trial[level][kind]:
                groups.setdefault(unit_name(path["end"]), []).append(path["slack"])
            for name, slacks in sorted(groups.items(), key=lambda item: min(item[1])):
                rows.append((level, name, len(slacks), f"{min(slacks):.3f}", f"{sum(slacks):.3f}"))
        print(table(("Level", "Endpoints", "Count", "Worst", "Sum"), rows) if rows else "none")

    # Port paths with the released clock insertion
    late, mean = insertion(args.insertion)
    print(f"\nPort paths (released clk_core register mean {mean:.3f} ns late arrival)\n")
    rows = []
    for group, side, pattern in PORT_GROUPS:
        bits = [port for port in trial["inari_trg"]["ports"] if re.fullmatch(pattern, port["port"])]
        if not bits:
            raise SurveyError(f"no port paths for {group}")
        for bit in bits:
            if bit["register"] not in late:
                raise SurveyError(f"{bit['register']} has no insertion in {args.insertion}")
            offset = late[bit["register"]] - mean
            bit["offset"] = offset
            bit["with"] = bit["slack"] + offset if side == "from" else bit["slack"] - offset
        worst = min(bits, key=lambda bit: bit["slack"])
        worst_with = min(bits, key=lambda bit: bit["with"])
        old = [port for port in before["inari_trg"]["ports"] if re.fullmatch(pattern, port["port"])]
        rows.append((group, len(bits), f"{worst['slack']:.3f}", worst["port"],
                     f"{late[worst_with['register']]:.3f}", f"{worst_with['offset']:+.3f}",
                     f"{worst_with['with']:.3f}", worst_with["port"], worst_with["register"].split("/")[0],
                     f"{min(port['slack'] for port in old):.3f}"))
    print(table(("Port", "Bits", "Placed", "Bit", "Insertion", "Offset", "With insertion", "Bit", "Register",
                 "Placed at 6.667"), rows))

    # Section trial
    print("\nSection loop trial\n")
    now = section_trial(os.path.join(args.survey, "section"))
    control = section_trial(os.path.join(args.survey, "section_6p667"))
    recorded = recorded_section(args.record)
    rows = []
    for name in ("cells", "registers", "area", "state", "any", "wns"):
        rows.append((name, now[name], control[name], recorded[name]))
    rows.append(("hold", now["hold"], control["hold"], "-"))
    rows.append(("placed area", now["placed_area"], control["placed_area"], "-"))
    print(table(("Figure", "6.0", "6.667 again", "6.667 recorded"), rows))

    # Stage times
    print("\nStage times\n")
    rows = []
    for line in read_text(os.path.join(args.survey, "stage_times.txt")).splitlines():
        match = re.match(r"(.+?)\s+(\d+) s\s+exit (\d+)$", line)
        if not match:
            raise SurveyError(f"stage_times.txt: unparsed line {line!r}")
        rows.append(match.groups())
    print(table(("Stage", "Seconds", "Exit"), rows))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except SurveyError as error:
        print(f"clock survey: {error}", file=sys.stderr)
        sys.exit(1)
