#!/usr/bin/env python3
"""Faulty copies of the request port, to see the top bench's request checks fail.

Each edit changes one RTL file of the top in a copy under OUT, and writes the
simulator's file list of the top bench with the copy in place of the
original. The make target bench-request-probe runs every run of the design's
bench on each copy, and on an unchanged copy, which must pass. The script
reads design.json and the RTL, and writes only under OUT.

    request_probe.py list EDIT OUT    write OUT/EDIT/<file> and OUT/EDIT/files.f
    request_probe.py runs             the plusargs of the design's bench runs, a run a line
    request_probe.py name ARGS        a file name for the run with those plusargs
    request_probe.py judge EXPECT LABEL LOG...
                                      caught: PASS if some LOG fails;
                                      passed: PASS if every LOG passes

A log passes with one BENCH PASS line and no BENCH FAIL line, and fails with
BENCH FAIL lines and no BENCH PASS line. Any other log is an error, never a
pass.

Edits:
    none        no file changed
    swap        a beat formed while the output register is taken goes out ahead
                of the beat waiting in the skid register
    fetch_swap  the same, only when both beats are node fetches
    changed     a beat formed while the output waits replaces the waiting beat
    lost        the skid register drops its beat after a second cycle of
                req_ready low
    bubble      no beat is formed while the output register is full, so with
                req_ready high the port sends a beat every other cycle
    repeat      the miss table takes a new entry for a node whose entry is
                closed but not freed, so the node is fetched twice
"""
import json
import pathlib
import re
import sys

REQUEST = "rtl/top/top_req.sv"
MISS = "rtl/top/top_miss.sv"
FORM = "wire form = !(req_valid & skid_valid);"
SKID_FIRST = "      if (skid_valid) begin\n        req_valid <= 1'b1;"
SKID_VALID = "skid_valid <= !load & (skid_valid | formed_valid);"
OVERTAKE = [
    ("      if (skid_valid) begin\n        req_valid <= 1'b1;",
     "      if (skid_valid & !formed_valid) begin\n        req_valid <= 1'b1;"),
    (SKID_VALID, "skid_valid <= load ? (skid_valid & formed_valid) : (skid_valid | formed_valid);"),
]
EDITS = {
    "none": (None, []),
    "swap": (REQUEST, [(FORM, "wire form = !(req_valid & skid_valid) | req_ready;")] + OVERTAKE),
    "fetch_swap": (REQUEST, [(FORM, "wire form = !(req_valid & skid_valid) | (req_ready & fetch_valid & "
                                    "!marker_pending & (skid_data[31:30] == KIND_FETCH));")] + OVERTAKE),
    "changed": (REQUEST, [("    end else if (load) begin\n      if (skid_valid) begin",
                           "    end else if (load | (formed_valid & !skid_valid)) begin\n      if (skid_valid) begin")]),
    "lost": (REQUEST, [(SKID_VALID, "skid_valid <= !load & formed_valid;")]),
    "bubble": (REQUEST, [(FORM, "wire form = !req_valid | (!skid_valid & !req_ready);")]),
    "repeat": (MISS, [("wire allocate = lookup_valid & !any_match & !table_full;",
                       "wire allocate = lookup_valid & !merge & !table_full;")]),
}


def write_list(edit, out):
    if edit not in EDITS:
        sys.exit(f"request_probe: unknown edit {edit!r} (one of {', '.join(EDITS)})")
    design = json.loads(pathlib.Path("design.json").read_text())
    folder = pathlib.Path(out) / edit
    folder.mkdir(parents=True, exist_ok=True)
    source, changes = EDITS[edit]
    files = list(design["files"])
    if source is not None:
        text = pathlib.Path(source).read_text()
        for old, new in changes:
            count = text.count(old)
            if count != 1:
                sys.exit(f"request_probe: {source} holds {count} copies of {old!r}, not one")
            text = text.replace(old, new)
        copy = folder / pathlib.Path(source).name
        copy.write_text(text)
        if source not in files:
            sys.exit(f"request_probe: design.json does not list {source}")
        files = [str(copy.resolve()) if f == source else f for f in files]
    bench = design["bench"]["files"]
    models = [f for f in bench if f.startswith("tb/models/")]
    others = [f for f in bench if not f.startswith("tb/models/")]
    (folder / "files.f").write_text("\n".join(models + files + others) + "\n")
    print(f"wrote {folder}/files.f with edit {edit}")


def runs():
    design = json.loads(pathlib.Path("design.json").read_text())
    entries = design["bench"]["plusargs"]
    if not entries:
        sys.exit("request_probe: design.json lists no bench runs")
    for entry in entries:
        print(entry)


def name(args):
    return re.sub(r"[^A-Za-z0-9_.-]+", "_", args.replace("+", "").replace("=", "-")).strip("_")


def verdict(log):
    lines = pathlib.Path(log).read_text(errors="replace").splitlines()
    passes = [l for l in lines if re.match(r"\s*BENCH PASS\s*$", l)]
    fails = [l for l in lines if re.match(r"\s*BENCH FAIL", l)]
    if fails and not passes:
        return "caught", fails[0].strip()
    if len(passes) == 1 and not fails:
        return "passed", passes[0].strip()
    return None, f"{len(passes)} BENCH PASS and {len(fails)} BENCH FAIL lines"


def judge(expect, label, logs):
    caught = []
    for log in logs:
        got, line = verdict(log)
        if got is None:
            print(f"FAIL request_probe {label}: {log}: {line}")
            return 1
        if got == "caught":
            caught.append((pathlib.Path(log).stem, line))
    ok = bool(caught) if expect == "caught" else not caught
    print(f"{'PASS' if ok else 'FAIL'} request_probe {label}: expected {expect}; "
          f"{len(caught)} of {len(logs)} run(s) fail")
    for run, line in caught:
        print(f"    {run}: {line}")
    return 0 if ok else 1


def main(argv):
    if len(argv) == 4 and argv[1] == "list":
        write_list(argv[2], argv[3])
        return 0
    if len(argv) == 2 and argv[1] == "runs":
        runs()
        return 0
    if len(argv) == 3 and argv[1] == "name":
        print(name(argv[2]))
        return 0
    if len(argv) >= 5 and argv[1] == "judge" and argv[2] in ("caught", "passed"):
        return judge(argv[2], argv[3], argv[4:])
    sys.exit(__doc__)


if __name__ == "__main__":
    sys.exit(main(sys.argv))
