#!/usr/bin/env python3
"""Probe of the top's control mutant 106 of the 900 MHz grade.

The sign-off's mutant 106 changes the held table's release in the cache
(rtl/top/top_cache.sv: the condition 'end else if (free_valid) begin' in the
logic of u_cache.held_table). This script writes the project's own edits of
that statement into a copy of the file, and the simulator's file list of the
top bench with the copy in place of the original, so that the locked bench's
contention runs can be run on it at the grade's clock and at the release's.
It reads design.json and the top's sign-off configuration, and writes only
under OUT.

    mutant_probe.py list EDIT OUT     write OUT/EDIT/top_cache.sv and OUT/EDIT/files.f
    mutant_probe.py seeds TEST        the seeds of the runs of TEST in design.json and in
                                      the top's extra bench (1, the bench's default, for
                                      a run without +seed)
    mutant_probe.py judge EXPECT LOG...
                                      caught: PASS if some LOG ends in BENCH FAIL;
                                      passed: PASS if every LOG ends in BENCH PASS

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
import tomllib

SOURCE = "rtl/top/top_cache.sv"
TOP_CONFIG = "signoff/wfe_top.common.toml"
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


def write_list(edit, out):
    if edit not in EDITS:
        sys.exit(f"mutant_probe: unknown edit {edit!r} (one of {', '.join(EDITS)})")
    design = json.loads(pathlib.Path("design.json").read_text())
    folder = pathlib.Path(out) / edit
    folder.mkdir(parents=True, exist_ok=True)
    text = pathlib.Path(SOURCE).read_text()
    change = EDITS[edit]
    if change is not None:
        old, new = change
        count = text.count(old)
        if count != 1:
            sys.exit(f"mutant_probe: {SOURCE} holds {count} copies of {old!r}, not one")
        text = text.replace(old, new)
    copy = folder / "top_cache.sv"
    copy.write_text(text)
    files = [str(copy.resolve()) if f == SOURCE else f for f in design["files"]]
    if str(copy.resolve()) not in files:
        sys.exit(f"mutant_probe: design.json does not list {SOURCE}")
    bench = design["bench"]["files"]
    models = [f for f in bench if f.startswith("tb/models/")]
    others = [f for f in bench if not f.startswith("tb/models/")]
    (folder / "files.f").write_text("\n".join(models + files + others) + "\n")
    print(f"wrote {folder}/files.f: {SOURCE} with edit {edit}")


def verdict(log):
    lines = pathlib.Path(log).read_text(errors="replace").splitlines()
    verdicts = [l for l in lines if re.match(r"\s*BENCH (PASS|FAIL)", l)]
    if len(verdicts) != 1:
        return None, f"{len(verdicts)} verdict lines, not one"
    return ("caught" if "BENCH FAIL" in verdicts[0] else "passed"), verdicts[0].strip()


def judge(expect, logs):
    results = []
    for log in logs:
        got, line = verdict(log)
        if got is None:
            print(f"FAIL mutant_probe {log}: {line}")
            return 1
        results.append((pathlib.Path(log).stem, got, line))
    caught = [name for name, got, _ in results if got == "caught"]
    if expect == "caught":
        ok = bool(caught)
    else:
        ok = not caught
    status = "PASS" if ok else "FAIL"
    label = results[0][0].rsplit("_seed", 1)[0]
    shown = ", ".join("seed " + name.rsplit("_seed", 1)[-1] for name in caught) if caught else "no run"
    print(f"{status} mutant_probe {label}: expected {expect}; caught by {shown} "
          f"of {len(results)} run(s)")
    return 0 if ok else 1


def seeds(test):
    """The seeds of TEST's runs in design.json's bench and in the extra benches
    of the top's sign-off configuration."""
    design = json.loads(pathlib.Path("design.json").read_text())
    entries = list(design["bench"]["plusargs"])
    config = tomllib.loads(pathlib.Path(TOP_CONFIG).read_text())
    for bench in config.get("extra_bench", []):
        if bench.get("top") == design["bench"]["top"]:
            entries += bench.get("plusargs", [])
    found = []
    for entry in entries:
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
    if len(argv) == 4 and argv[1] == "list":
        write_list(argv[2], argv[3])
        return 0
    if len(argv) >= 4 and argv[1] == "judge" and argv[2] in ("caught", "passed"):
        return judge(argv[2], argv[3:])
    sys.exit(__doc__)


if __name__ == "__main__":
    sys.exit(main(sys.argv))
