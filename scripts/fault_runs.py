#!/usr/bin/env python3
# Known one-line faults against the top-level bench runs that must catch them

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
BUILD = ROOT / "build" / "fault_runs"
BENCH = ROOT / "tb" / "smp_top_tb.sv"
SRAM_MODEL = ROOT / "tb" / "models" / "fakeram_256x128.sv"
CELL_MODELS = [ROOT / "tests" / "reset" / "ICGx1_ASAP7_75t_R.sv"]
BUILD_THREADS = 4
TIMEOUT_SECONDS = 300

# Each fault replaces one line of the RTL in a copy. The runs named must end in BENCH FAIL on that copy and in BENCH PASS
# on the RTL as it stands.
FAULTS = [
    {
        "name": "clear_stops_short",
        "file": "rtl/smp_bitmap.sv",
        "line": 112,
        "old": "if (clear_count[row] == 8'hff) begin",
        "new": "if (clear_count[row] == 8'hfe) begin",
        "runs": ["bitmap_clear"],
    },
]

# The self-test's fault changes nothing that a run can see, so the check must report it as not caught
SELFTEST = {
    "name": "selftest_comment",
    "file": "rtl/smp_bitmap.sv",
    "line": 112,
    "old": "if (clear_count[row] == 8'hff) begin",
    "new": "if (clear_count[row] == 8'hff) begin  // unchanged",
    "runs": ["bitmap_clear"],
}


def log(message):
    print(message, flush=True)


def rtl_files():
    design = json.loads((ROOT / "design.json").read_text())
    return [Path(name) for name in design["files"]]


def make_copy(fault, folder):
    """Copy the RTL into folder with the fault's line replaced. Returns the file list, or None and the reason."""
    folder.mkdir(parents=True, exist_ok=True)
    files = []
    for name in rtl_files():
        target = folder / name.name
        shutil.copyfile(ROOT / name, target)
        files.append(target)
    target = folder / Path(fault["file"]).name
    lines = target.read_text().splitlines(keepends=True)
    index = fault["line"] - 1
    if index >= len(lines) or lines[index].strip() != fault["old"]:
        return None, f"line {fault['line']} of {fault['file']} is not '{fault['old']}'"
    lines[index] = lines[index].replace(fault["old"], fault["new"])
    target.write_text("".join(lines))
    return files, None


def build(files, folder):
    """Build the bench with Verilator. Returns the executable, or None."""
    obj = folder / "obj"
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "smp_top_tb",
               "-j", str(BUILD_THREADS), "-Mdir", str(obj), "-o", "bench"]
    command += [str(path) for path in files] + [str(SRAM_MODEL)] + [str(path) for path in CELL_MODELS] + [str(BENCH)]
    (folder / "build.cmd").write_text(" ".join(command) + "\n")
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    (folder / "build.log").write_text(result.stdout + result.stderr)
    executable = obj / "bench"
    if result.returncode != 0 or not executable.exists():
        return None
    return executable


def run(executable, test, folder):
    """Run one bench run. Returns 'pass', 'fail' or the reason why it gave neither."""
    log_file = folder / f"run.{test}.log"
    try:
        result = subprocess.run([str(executable), f"+test={test}"], capture_output=True, text=True, cwd=ROOT,
                                timeout=TIMEOUT_SECONDS)
    except subprocess.TimeoutExpired:
        log_file.write_text("time-out\n")
        return f"no verdict within {TIMEOUT_SECONDS} s"
    output = result.stdout + result.stderr
    log_file.write_text(output)
    lines = output.splitlines()
    failed = [line for line in lines if "BENCH FAIL" in line]
    if failed:
        log(f"    {failed[0].strip()}")
        return "fail"
    verdicts = [line.strip() for line in lines if line.startswith("BENCH ")]
    if result.returncode == 0 and verdicts == ["BENCH PASS"]:
        return "pass"
    return f"exit {result.returncode} with verdicts {verdicts}"


def check(fault, expect, folder):
    """Build a copy with the fault (or as it stands, for expect 'pass') and run its runs."""
    shutil.rmtree(folder, ignore_errors=True)
    if expect == "pass":
        files = [ROOT / name for name in rtl_files()]
        folder.mkdir(parents=True)
    else:
        files, problem = make_copy(fault, folder / "rtl")
        if files is None:
            log(f"  {problem}")
            return False
    executable = build(files, folder)
    if executable is None:
        log(f"  the bench did not build (see {folder / 'build.log'})")
        return False
    good = True
    for test in fault["runs"]:
        verdict = run(executable, test, folder)
        log(f"  run {test}: {verdict}, expected {expect}")
        good &= verdict == expect
    return good


def main():
    parser = argparse.ArgumentParser(description="Check that the bench runs catch the known one-line faults")
    parser.add_argument("--selftest", action="store_true",
                        help="check that a fault that changes nothing is reported as not caught")
    args = parser.parse_args()

    if args.selftest:
        log(f"selftest: {SELFTEST['file']} line {SELFTEST['line']} with only a comment added")
        caught = check(SELFTEST, "fail", BUILD / SELFTEST["name"])
        if caught:
            log("FAIL selftest: a fault that changes nothing was reported as caught")
            return 1
        log("PASS selftest: the fault that changes nothing is reported as not caught")
        return 0

    runs = sorted({test for fault in FAULTS for test in fault["runs"]})
    log(f"RTL as it stands: runs {', '.join(runs)}")
    status = 0
    if not check({"runs": runs}, "pass", BUILD / "clean"):
        log("FAIL the RTL as it stands does not pass the runs")
        status = 1
    for fault in FAULTS:
        log(f"{fault['name']}: {fault['file']} line {fault['line']}: '{fault['old']}' -> '{fault['new']}'")
        if check(fault, "fail", BUILD / fault["name"]):
            log(f"PASS {fault['name']}: caught")
        else:
            log(f"FAIL {fault['name']}: not caught")
            status = 1
    log(f"fault runs: {'PASS' if status == 0 else 'FAIL'}, {len(FAULTS)} faults")
    return status


if __name__ == "__main__":
    sys.exit(main())
