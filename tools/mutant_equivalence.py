#!/usr/bin/env python3
import argparse
import difflib
import json
import pathlib
import re
import shutil
import subprocess
import sys
import time


def run(command, log, cwd=None):
    with open(log, "w") as stream:
        result = subprocess.run(command, cwd=cwd, stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"mutant equivalence: FAIL {' '.join(map(str, command[:2]))} stopped with {result.returncode}, see {log}")


def apply_edit(mutant, rtl_files, folder):
    target = folder / "rtl"
    if target.exists():
        shutil.rmtree(target)
    target.mkdir(parents=True)
    copies = []
    for source in rtl_files:
        copy = target / pathlib.Path(source).name
        shutil.copyfile(source, copy)
        copies.append(copy)
    if mutant.get("file") is None:
        (folder / "edit.diff").write_text("")
        return copies

    # the edit must find its line exactly as written
    edited = target / pathlib.Path(mutant["file"]).name
    lines = edited.read_text().splitlines(keepends=True)
    index = mutant["line"] - 1
    if index >= len(lines) or lines[index] != mutant["old"]:
        sys.exit(f"mutant equivalence: FAIL line {mutant['line']} of {mutant['file']} is not {mutant['old']!r}")
    changed = lines[:index] + mutant["new"].splitlines(keepends=True) + lines[index + 1 :]
    edited.write_text("".join(changed))
    diff = difflib.unified_diff(lines, changed, mutant["file"], mutant["file"] + " (mutant)")
    (folder / "edit.diff").write_text("".join(diff))
    return copies


def lower(reference, netlist, top, liberty, log):
    # word cells to Yosys's gate cells, with no optimisation; both designs take the same steps
    script = (
        f"read_liberty -lib {' '.join(liberty)}; read_verilog -icells {reference}; hierarchy -top {top}; "
        f"techmap; setundef -zero; opt_clean -purge; write_verilog -noattr -noexpr {netlist}"
    )
    run(["yosys", "-q", "-l", str(log), "-p", script], log.with_suffix(".out"))


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description="one mutant against the design")
    parser.add_argument("mutant", type=pathlib.Path)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--harness", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--synthesis", required=True)
    parser.add_argument("--checker", required=True)
    parser.add_argument("--clock", nargs="+", required=True)
    parser.add_argument("--reset", nargs="+", required=True)
    parser.add_argument("--reset-cycles", type=int, required=True)
    parser.add_argument("--constant", nargs="+", default=[])
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--budget-wall", type=int, default=900)
    parser.add_argument("--budget-memory", type=int, default=4)
    args = parser.parse_args()

    mutant = json.loads(args.mutant.read_text())
    name = args.mutant.stem
    top = mutant["harness"]
    folder = args.out / name
    folder.mkdir(parents=True, exist_ok=True)
    inputs = folder / "inputs"
    inputs.mkdir(exist_ok=True)
    libraries = [str(pathlib.Path(path).resolve()) for path in args.liberty]

    # golden from the sources as written, candidate from the edited copy
    candidate_rtl = apply_edit(mutant, args.rtl, folder)
    for role, sources in (("golden", args.rtl), ("candidate", [str(path) for path in candidate_rtl])):
        reference = folder / f"{role}.ref.v"
        run([args.synthesis, "ref", "--top", top] + sum((["--lib", path] for path in libraries), [])
            + ["--findings", f"{reference}.findings", "-o", str(reference)] + sources + args.harness,
            folder / f"{role}.ref.log")
        lower(reference, inputs / f"{role}.v", top, libraries, folder / f"{role}.lower.log")
    shutil.copyfile(folder / "golden.ref.v.boxes", inputs / "boxes")

    job = [
        "input_paths:",
        f"  - {quoted(['inputs/golden.v', 'inputs/boxes'])}",
        f"  - {quoted(['inputs/candidate.v', 'inputs/boxes'])}",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        f"liberty_files: {quoted(libraries)}",
        "mode: reset",
        "golden_x: free",
        "fine_cells: both",
        f"clock: {quoted(args.clock)}",
        "reset: {" + ", ".join(f"{item.split('=')[0]}: {item.split('=')[1]}" for item in args.reset) + "}",
        f"reset_cycles: {args.reset_cycles}",
        "settle_on: each_clock",
        "control_rule: off",
        "constants: {" + ", ".join(f"{item.split('=')[0]}: {item.split('=')[1]}" for item in args.constant) + "}",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget_wall}",
        f"budget_rss_gb: {args.budget_memory}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
        "trace_vcd: 'difference.vcd'",
    ]
    (folder / "job.yaml").write_text("\n".join(job) + "\n")
    for stale in ("report.json", "eqcheck.log", "difference.vcd"):
        (folder / stale).unlink(missing_ok=True)

    # eqcheck refuses a path through a link, so it runs in the real path of the folder
    start = time.monotonic()
    with open(folder / "eqcheck.out", "w") as stream:
        try:
            result = subprocess.run([args.checker, "--config", "job.yaml"], cwd=folder.resolve(), stdout=stream,
                                    stderr=subprocess.STDOUT, timeout=args.budget_wall + 300)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = None
    seconds = time.monotonic() - start

    verdict_lines = [line.split("[eqcheck] ", 1)[-1].strip() for line in open(folder / "eqcheck.out")
                     if "Verdict:" in line]
    verdict_line = verdict_lines[-1] if verdict_lines else "no verdict line"
    verdict = "TIMEOUT" if code is None else "NO-REPORT"
    if (folder / "report.json").exists():
        verdict = json.loads((folder / "report.json").read_text()).get("verdict", "NO-VERDICT")
    passed = code == 0 and verdict == "EQUIVALENT"
    outcome = "proved" if passed else ("failed" if code == 1 else "undecided")
    summary = {"mutant": name, "harness": top, "outcome": outcome, "verdict": verdict, "exit": code,
               "seconds": round(seconds, 1), "verdict_line": verdict_line}
    (folder / "summary.json").write_text(json.dumps(summary, indent=1) + "\n")
    print(f"mutant {name} ({top}): {outcome.upper()} in {seconds:.0f} s: {verdict_line[:400]}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
