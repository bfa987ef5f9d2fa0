#!/usr/bin/env python3
"""Write a speed grade's design file: a copy of the release's, with one clock's period and target changed and the
grade's functional constraints as the flow's."""
import json
import sys


def main():
    if len(sys.argv) != 6:
        print("usage: period.py DESIGN.json CLOCK_PORT PERIOD_NS SDC OUT.json")
        return 2
    source, port, period, sdc, out = sys.argv[1:]
    design = json.loads(open(source).read())
    clocks = [clock for clock in design.get("clocks", []) if clock.get("port") == port]
    if len(clocks) != 1:
        print(f"FAIL {source}: {len(clocks)} clocks on port {port}, expected one")
        return 1
    clocks[0]["period_ns"] = float(period)
    clocks[0]["target_ns"] = float(period)
    if not isinstance(design.get("flow"), dict) or "sdc" not in design["flow"]:
        print(f"FAIL {source}: no flow.sdc to replace")
        return 1
    design["flow"]["sdc"] = [sdc]
    with open(out, "w") as file:
        file.write(json.dumps(design, indent=2) + "\n")
    print(f"wrote {out}: clock {port} at {float(period):g} ns, constraints {sdc}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
