#!/usr/bin/env python3
import argparse
import hashlib
import json
import shutil
import sys
from collections import Counter
from pathlib import Path

FIGURES = ("setup_slack_ns", "hold_slack_ns", "clock_latency_ns", "clock_skew_ns", "ir_drop_pct", "power_mw",
           "die_width_um", "die_height_um")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def summary(name, report, source):
    statuses = Counter(check.get("status", "unknown") for check in report.get("checks", {}).values())
    lines = [
        f"{name}: SIGNOFF {report['verdict']}",
        f"report {source}, signoff {report.get('version', 'unknown')}, design {report.get('top')}",
        "checks: " + (", ".join(f"{status} {count}" for status, count in sorted(statuses.items())) or "none listed"),
    ]
    failed = sorted(check for check, result in report.get("checks", {}).items() if result.get("status") == "fail")
    if failed:
        lines.append("failed: " + " ".join(failed))
    if report.get("not_run"):
        lines.append("not run: " + " ".join(report["not_run"]))
    figures = report.get("figures", {})
    shown = [f"{figure} {figures[figure]:.6g}" for figure in FIGURES if isinstance(figures.get(figure), (int, float))]
    if shown:
        lines.append("figures: " + ", ".join(shown))
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Copy each level's sign-off report into a hand-off folder.")
    parser.add_argument("--runs", required=True, help="folder of the sign-off runs, one folder a run")
    parser.add_argument("--out", required=True, help="folder for the copies")
    parser.add_argument("runs_wanted", nargs="+", metavar="RUN=DESIGN:GDS",
                        help="run folder name, the design it judged and the GDS that the hand-off carries")
    options = parser.parse_args()

    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    status = 0
    for wanted in options.runs_wanted:
        name, _, rest = wanted.partition("=")
        design, _, gds = rest.partition(":")
        source = Path(options.runs) / name / "report.json"
        for stale in (out / f"{name}.report.json", out / f"{name}.verdict.txt"):
            stale.unlink(missing_ok=True)
        try:
            report = json.loads(source.read_text())
            verdict = report["verdict"]
        except FileNotFoundError:
            print(f"FAIL sign-off {name}: no report {source}; its level has no sign-off run to hand off")
            status = 1
            continue
        except (OSError, ValueError, KeyError, TypeError) as error:
            print(f"FAIL sign-off {name}: {source} not read ({error})")
            status = 1
            continue
        if report.get("top") != design:
            print(f"FAIL sign-off {name}: {source} judged {report.get('top')}, not {design}")
            status = 1
            continue

        # a report of another layout must not travel with this one
        digest = sha256(gds)
        if digest not in dict(report.get("inputs", {})).values():
            print(f"FAIL sign-off {name}: {source} was not run on {gds} (sha256 {digest[:16]} is not among its inputs)")
            status = 1
            continue

        shutil.copyfile(source, out / f"{name}.report.json")
        (out / f"{name}.verdict.txt").write_text(summary(name, report, source))
        print(f"sign-off {name}: SIGNOFF {verdict}, run on {gds}")
    return status


if __name__ == "__main__":
    sys.exit(main())
