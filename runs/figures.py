#!/usr/bin/env python3
import argparse
import csv
import json
import sys
from pathlib import Path

FIGURES = ["bench_cycles", "bench_flit_to_il_cycles", "bench_visit_cycles", "cell_area_um2", "core_area_um2",
           "die_area_um2", "excepted_endpoints", "exceptions", "hold_slack_ns", "max_delays_ns", "period_ns",
           "power_mw", "setup_slack_ns", "synth_cells", "timed_endpoints", "wire_length_um"]


def main():
    parser = argparse.ArgumentParser(description="Copy the main figures of sign-off runs into the run table's CSV; "
                                     "the rows of other configurations stay as they are.")
    parser.add_argument("runs", help="folder that holds one sign-off run folder per configuration")
    parser.add_argument("csv")
    parser.add_argument("names", nargs="+")
    parser.add_argument("--keep", action="append", default=[], metavar="FIGURE",
                        help="keep this figure's rows as they are, for runs that did not judge it in full")
    options = parser.parse_args()

    rows = []
    for name in options.names:
        report = Path(options.runs) / name / "report.json"
        if not report.exists():
            print(f"FAIL figures: {report} is missing")
            return 1
        figures = json.loads(report.read_text())["figures"]
        for figure in FIGURES:
            value = figures.get(figure)
            if value is not None and figure not in options.keep:
                rows.append((name, figure, f"{round(value, 6):g}"))

    kept = []
    if Path(options.csv).exists():
        with open(options.csv, newline="") as file:
            kept = [tuple(row) for row in csv.reader(file)][1:]
    kept = [row for row in kept if row[0] not in options.names or row[1] in options.keep]
    rows = sorted(kept + rows, key=lambda row: row[0])

    with open(options.csv, "w", newline="") as file:
        writer = csv.writer(file, lineterminator="\n")
        writer.writerow(("name", "figure", "value"))
        writer.writerows(rows)
    print(f"wrote {options.csv}: {len(rows)} figures of {len(options.names)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
