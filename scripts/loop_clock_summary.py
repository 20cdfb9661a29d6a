#!/usr/bin/env python3
"""Loop clock summary"""

import csv
import json
import statistics
import sys
from pathlib import Path


def load_checks(text):
    data = json.loads(text)
    if isinstance(data, dict):
        return data["checks"]
    checks = []
    for document in data:
        checks.extend(document["checks"])
    return checks


def figures(check, period):
    launch_path = check["source_clock_path"]
    capture_path = check["target_clock_path"]
    edge = period * round(capture_path[0]["arrival"] * 1e9 / period)
    launch = launch_path[-1]["arrival"] * 1e9
    capture = capture_path[-1]["arrival"] * 1e9 - edge
    common = ""
    common_launch = 0.0
    common_capture = 0.0
    for launch_point, capture_point in zip(launch_path, capture_path):
        if launch_point["pin"] != capture_point["pin"]:
            break
        common = launch_point["pin"]
        common_launch = launch_point["arrival"] * 1e9
        common_capture = capture_point["arrival"] * 1e9 - edge
    cells = 0.0
    wires = 0.0
    cell_count = 0
    previous = launch
    for point in check["source_path"]:
        arrival = point["arrival"] * 1e9
        if "capacitance" in point:
            cells += arrival - previous
            cell_count += 1
        else:
            wires += arrival - previous
        previous = arrival
    return {
        "slack": check["slack"] * 1e9,
        "startpoint": check["startpoint"],
        "endpoint": check["endpoint"],
        "launch": launch,
        "capture": capture,
        "common": common,
        "common_arrival": common_launch,
        "launch_uncommon": launch - common_launch,
        "capture_uncommon": capture - common_capture,
        "crpr": check["crpr"] * 1e9,
        "cells": cells,
        "wires": wires,
        "cell_count": cell_count,
    }


def spread(values):
    return "mean %6.3f, min %6.3f, max %6.3f ns" % (statistics.mean(values), min(values), max(values))


def summarize(label, rows, out):
    failing = sum(1 for row in rows if row["slack"] < 0)
    out.append("loop: %s: %d paths, %d failing, worst slack %.3f ns" % (label, len(rows), failing,
                                                                        min(row["slack"] for row in rows)))
    names = [("launch clock", "launch"), ("capture clock", "capture"), ("shared clock", "common_arrival"),
             ("launch below the shared pin", "launch_uncommon"), ("capture below the shared pin", "capture_uncommon"),
             ("pessimism credit", "crpr"), ("data cells", "cells"), ("data wires", "wires")]
    for name, key in names:
        out.append("loop:   %-30s %s" % (name, spread([row[key] for row in rows])))
    out.append("loop:   %-30s %s" % ("launch after capture", spread([row["launch"] - row["capture"] for row in rows])))
    out.append("loop:   %-30s %s" % ("same, without derates",
                                     spread([row["launch_nominal"] - row["capture_nominal"] for row in rows])))
    out.append("loop:   %-30s mean %6.1f, min %d, max %d" % ("cells on the data path",
                                                          statistics.mean(row["cell_count"] for row in rows),
                                                          min(row["cell_count"] for row in rows),
                                                          max(row["cell_count"] for row in rows)))
    shared = {}
    for row in rows:
        shared[row["common"]] = shared.get(row["common"], 0) + 1
    for pin, count in sorted(shared.items(), key=lambda item: -item[1])[:8]:
        out.append("loop:   shared up to %-44s %5d paths" % (pin, count))


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: loop_clock_summary.py FOLDER PERIOD_NS")
    folder = Path(sys.argv[1])
    period = float(sys.argv[2])
    for name in ("tree.txt", "derated.json", "nominal.json"):
        if not (folder / name).is_file():
            sys.exit("loop_clock_summary: %s is missing" % (folder / name))
    derated = load_checks((folder / "derated.json").read_text())
    nominal = {check["endpoint"]: figures(check, period) for check in load_checks((folder / "nominal.json").read_text())}
    rows = []
    for check in derated:
        if check["endpoint"] not in nominal:
            continue
        row = figures(check, period)
        plain = nominal[row["endpoint"]]
        if plain["startpoint"] != row["startpoint"]:
            sys.exit("loop_clock_summary: the nominal path to %s starts at %s" % (row["endpoint"], plain["startpoint"]))
        row["launch_nominal"] = plain["launch"]
        row["capture_nominal"] = plain["capture"]
        rows.append(row)
    if len(rows) != len(nominal):
        sys.exit("loop_clock_summary: %d nominal paths, %d matched" % (len(nominal), len(rows)))
    columns = ["slack", "launch", "capture", "launch_nominal", "capture_nominal", "common_arrival", "launch_uncommon",
               "capture_uncommon", "crpr", "cells", "wires", "cell_count", "startpoint", "endpoint", "common"]
    with open(folder / "loop_paths.csv", "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(columns)
        for row in rows:
            writer.writerow([("%.4f" % row[key]) if isinstance(row[key], float) else row[key] for key in columns])
    out = (folder / "tree.txt").read_text().splitlines()
    summarize("worst loop paths", rows, out)
    failing = [row for row in rows if row["slack"] < 0]
    if failing:
        summarize("failing loop ends", failing, out)
    else:
        out.append("loop: no loop end fails")
    (folder / "summary.txt").write_text("\n".join(out) + "\n")
    print("\n".join(out))


if __name__ == "__main__":
    main()
