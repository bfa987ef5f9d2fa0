#!/usr/bin/env python3
"""Probe of the top's control mutant 106 of the 900 MHz grade.

The sign-off's mutant 106 changes the held table's release in the cache
(rtl/top/top_cache.sv: the condition 'end else if (free_valid) begin' in the
logic of u_cache.held_table). This script writes the project's own edits of
that statement into a copy of the file, and the simulator's file list of the
top bench with the copy in place of the original, so that the design's own
bench can run its contention test on it at the grade's clock and at the
release's. With 'weak' it also writes a copy of the bench whose contention
test leaves out the held-table rounds, the part that holds and releases every
slot of the held table by construction, and requires only the req_ready
pattern that the rest of the run makes. It reads design.json, the RTL and the
bench, and writes only under OUT.

    mutant_probe.py list EDIT OUT [weak]
                                  write OUT/EDIT[_weak]/top_cache.sv, the bench's
                                  copy for weak, and files.f
    mutant_probe.py seeds TEST    the seeds of the runs of TEST in design.json
                                  (1, the bench's default, for a run without +seed)
    mutant_probe.py judge EXPECT LOG...
                                  caught: PASS if some LOG ends in BENCH FAIL;
                                  passed: PASS if every LOG ends in BENCH PASS;
                                  missed: PASS if some LOG ends in BENCH PASS
                                  (one log a one-slot edit)

Edits:
    none        the file unchanged
    statement   the condition stuck at 0: 'end else if (1'b0) begin'
    held_table  only the held table keeps its bits at a release; the held
                entries are still released
    slotK       only slot K's bit of the held table (K from 0 to 7) is kept
                at a release, as the sign-off's one-bit mutants change one bit
    comment     a comment changed; the logic is the same (the bad input of
                the probe: a probe that expects it to be caught must fail)
"""
import json
import pathlib
import re
import sys

SOURCE = "rtl/top/top_cache.sv"
BENCH = "tb/wfe_top_tb.sv"
EDITS = {
    "none": None,
    "statement": ("end else if (free_valid) begin", "end else if (1'b0) begin"),
    "held_table": ("held_table[slot] <= 1'b0;", "held_table[slot] <= held_table[slot];"),
    **{f"slot{k}": ("held_table[slot] <= 1'b0;",
                    f"held_table[slot] <= (slot == {k}) ? held_table[slot] : 1'b0;")
       for k in range(8)},
    "comment": ("// stage, sweep and fill queue pointers",
                "// stage, sweep and fill queue pointers (probe)"),
}
WEAKEN = [("    held_table_rounds();\n  endtask", "  endtask"),
          ('required_patterns = "release full toggle held hold";', 'required_patterns = "release";')]


def replace_once(path, text, old, new):
    count = text.count(old)
    if count != 1:
        sys.exit(f"mutant_probe: {path} holds {count} copies of {old!r}, not one")
    return text.replace(old, new)


def write_list(edit, out, weak):
    if edit not in EDITS:
        sys.exit(f"mutant_probe: unknown edit {edit!r} (one of {', '.join(EDITS)})")
    design = json.loads(pathlib.Path("design.json").read_text())
    folder = pathlib.Path(out) / (edit + ("_weak" if weak else ""))
    folder.mkdir(parents=True, exist_ok=True)
    text = pathlib.Path(SOURCE).read_text()
    if EDITS[edit] is not None:
        text = replace_once(SOURCE, text, *EDITS[edit])
    copy = folder / "top_cache.sv"
    copy.write_text(text)
    files = [str(copy.resolve()) if f == SOURCE else f for f in design["files"]]
    if str(copy.resolve()) not in files:
        sys.exit(f"mutant_probe: design.json does not list {SOURCE}")
    bench = list(design["bench"]["files"])
    if weak:
        bench_copy = folder / pathlib.Path(BENCH).name
        text = pathlib.Path(BENCH).read_text()
        for old, new in WEAKEN:
            text = replace_once(BENCH, text, old, new)
        bench_copy.write_text(text)
        if BENCH not in bench:
            sys.exit(f"mutant_probe: design.json's bench does not list {BENCH}")
        bench = [str(bench_copy.resolve()) if f == BENCH else f for f in bench]
    models = [f for f in bench if f.startswith("tb/models/")]
    others = [f for f in bench if not f.startswith("tb/models/")]
    (folder / "files.f").write_text("\n".join(models + files + others) + "\n")
    print(f"wrote {folder}/files.f: {SOURCE} with edit {edit}" + (", the bench without its held-table rounds" if weak else ""))


def verdict(log):
    lines = pathlib.Path(log).read_text(errors="replace").splitlines()
    passes = [l for l in lines if re.match(r"\s*BENCH PASS\s*$", l)]
    fails = [l for l in lines if re.match(r"\s*BENCH FAIL", l)]
    if fails and not passes:
        return "caught", fails[0].strip()
    if len(passes) == 1 and not fails:
        return "passed", passes[0].strip()
    return None, f"{len(passes)} BENCH PASS and {len(fails)} BENCH FAIL lines"


def judge(expect, logs):
    results = []
    for log in logs:
        got, line = verdict(log)
        if got is None:
            print(f"FAIL mutant_probe {log}: {line}")
            return 1
        results.append((pathlib.Path(log).stem, got, line))
    caught = [name for name, got, _ in results if got == "caught"]
    passed = [name for name, got, _ in results if got == "passed"]
    if expect == "caught":
        ok = bool(caught)
    elif expect == "passed":
        ok = not caught
    else:
        ok = bool(passed)
    status = "PASS" if ok else "FAIL"
    if expect == "missed":
        print(f"{status} mutant_probe: expected some edit missed; "
              f"missed: {', '.join(passed) or 'none'}; caught: {', '.join(caught) or 'none'}")
    else:
        print(f"{status} mutant_probe {results[0][0]}: expected {expect}; "
              f"{len(caught)} of {len(results)} run(s) fail")
    for name, got, line in results:
        if got == "caught":
            print(f"    {name}: {line}")
    return 0 if ok else 1


def seeds(test):
    design = json.loads(pathlib.Path("design.json").read_text())
    found = []
    for entry in design["bench"]["plusargs"]:
        words = entry.split()
        if f"+test={test}" not in words:
            continue
        seed = [w.split("=", 1)[1] for w in words if w.startswith("+seed=")]
        found.append(seed[0] if seed else "1")
    if not found:
        sys.exit(f"mutant_probe: no run of test {test}")
    print(" ".join(found))


def main(argv):
    if len(argv) == 3 and argv[1] == "seeds":
        seeds(argv[2])
        return 0
    if len(argv) in (4, 5) and argv[1] == "list" and (len(argv) == 4 or argv[4] == "weak"):
        write_list(argv[2], argv[3], len(argv) == 5)
        return 0
    if len(argv) >= 4 and argv[1] == "judge" and argv[2] in ("caught", "passed", "missed"):
        return judge(argv[2], argv[3:])
    sys.exit(__doc__)


if __name__ == "__main__":
    sys.exit(main(sys.argv))
