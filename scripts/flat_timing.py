#!/usr/bin/env python3
# Flat timing of the whole hierarchy

import argparse
import math
import os
import re
import shlex
import shutil
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SESSION_SCRIPT = ROOT / "scripts" / "flat_timing.tcl"
ESTIMATE_SCRIPT = ROOT / "scripts" / "flat_timing_estimate.tcl"
CASES = ROOT / "tests" / "cases" / "flat_timing"
TOP_RESULTS = ROOT / "build" / "smp_top" / "results" / "asap7" / "smp_top" / "base"
TILE_RESULTS = ROOT / "build" / "smp_tile" / "results" / "asap7" / "smp_tile" / "base"

TOP = "smp_top"
TILE_CELL = "smp_tile"
TILE_COUNT = 16
MODES = {
    "func": ROOT / "constraints" / "smp_top" / "func.sdc",
    "shift": ROOT / "constraints" / "smp_top" / "shift.sdc",
}
CORNERS = {"slow": "SLOW_LIB_FILES", "fast": "FAST_LIB_FILES"}
VT_TAGS = ("LVT", "RVT", "SLVT")
SRAM_LIB = "fakeram_256x128.lib"
PATHS = 5
THREADS = 4
TIMEOUT_SECONDS = 3600
SESSION_GIGABYTES = 12
SHOWN = 8

# Warnings that the kit's own files give in every session. A black box is accepted only for cells
# without signal pins, which write_verilog keeps in the netlist.
KNOWN_WARNINGS = [
    re.compile(r"Warning 1212: .*timing group from output port"),
    re.compile(r"Warning 198: .*module (TAPCELL|FILLER|DECAP)\w* not found"),
]


LOG_LOCK = threading.Lock()


def log(message):
    with LOG_LOCK:
        sys.stdout.write(message + "\n")
        sys.stdout.flush()


def env_path(name, default):
    value = os.environ.get(name)
    return Path(value).resolve() if value else default


def default_inputs():
    return {
        "top_netlist": env_path("FLAT_TOP_NETLIST", TOP_RESULTS / "6_final.v"),
        "top_spef": env_path("FLAT_TOP_SPEF", TOP_RESULTS / "6_final.spef"),
        "tile_netlist": env_path("FLAT_TILE_NETLIST", TILE_RESULTS / "6_final.v"),
        "tile_spef": env_path("FLAT_TILE_SPEF", TILE_RESULTS / "6_final.spef"),
    }


def corner_libraries(flow_home):
    # Ask make for the corner lists, as the flow builds them from the platform and the common settings
    makefile = (f"include {ROOT / 'flow' / 'common' / 'asap7.mk'}\n"
                f"include $(PLATFORM_DIR)/config.mk\n"
                "print:\n" + "".join(f"\t@echo {name} $({name})\n" for name in CORNERS.values()))
    platform = Path(flow_home) / "platforms" / "asap7"
    result = subprocess.run(["make", "--no-print-directory", "-f", "-", "print", f"PLATFORM_DIR={platform}"],
                            input=makefile, capture_output=True, text=True, cwd=ROOT)
    if result.returncode != 0:
        raise RuntimeError(f"make could not read the platform settings: {result.stderr.strip()}")
    lists = dict(line.split(" ", 1) for line in result.stdout.splitlines() if " " in line)

    sram = env_path("FLAT_SRAM_LIB", platform / "lib" / "NLDM" / SRAM_LIB)
    libraries = {}
    for corner, name in CORNERS.items():
        files = [Path(item) for item in lists.get(name, "").split()]
        missing_vt = [tag for tag in VT_TAGS if not any(f"_{tag[:-2]}VT_" in path.name for path in files)]
        if missing_vt:
            raise RuntimeError(f"{name} holds no {', '.join(missing_vt)} cells: {' '.join(lists.get(name, ''))}")
        libraries[corner] = files + [sram]
    missing = sorted({str(path) for files in libraries.values() for path in files if not path.exists()})
    if missing:
        raise RuntimeError(f"Liberty files not found: {', '.join(missing)}")
    return libraries


def find_tool():
    # OpenROAD is no substitute: its SPEF reader leaves the nets that cross into a tile without parasitics
    for folder in [None, "/opt/orfs/tools/install/OpenROAD/bin"]:
        found = shutil.which("sta", path=folder)
        if found:
            return [found, "-no_init", "-no_splash"]
    return None


def memory_available():
    try:
        text = Path("/proc/meminfo").read_text()
    except OSError:
        return None
    found = re.search(r"MemAvailable:\s+(\d+) kB", text)
    return int(found.group(1)) / 1048576 if found else None


# One session

def run_session(name, tool, threads, environment, run_dir, timeout):
    run_dir.mkdir(parents=True, exist_ok=True)
    for old in run_dir.iterdir():
        if old.is_file():
            old.unlink()
    command = tool + ["-threads", str(threads), "-exit", str(SESSION_SCRIPT)]
    (run_dir / "session.cmd").write_text(
        "".join(f"export {key}={shlex.quote(value)}\n" for key, value in sorted(environment.items()))
        + shlex.join(command) + "\n")
    # Drop the layout flow's switches, so that each SDC gives its sign-off form of the mode
    session_environment = {key: value for key, value in os.environ.items()
                           if key not in ("SDC_SCAN_ENABLE_FREE", "SDC_TIMING_VIEW")}
    session_environment.update(environment)

    started = time.monotonic()
    timed_out = threading.Event()
    with open(run_dir / "session.log", "w") as session_log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   cwd=ROOT, env=session_environment)

        def stop():
            timed_out.set()
            process.kill()

        timer = threading.Timer(timeout, stop)
        timer.start()
        for line in process.stdout:
            session_log.write(line)
            if line.startswith("flat: ") and " s  " in line:
                log(f"  [{name}] {line[len('flat: '):].rstrip()}")
        process.wait()
        timer.cancel()
    seconds = time.monotonic() - started
    return process.returncode, timed_out.is_set(), seconds


# Judging a session

def number(text):
    value = float(text)
    if not math.isfinite(value):
        raise ValueError(text)
    return value


def read_annotation(run_dir, problems):
    path = run_dir / "annotation.rpt"
    if not path.exists():
        problems.append("annotation.rpt missing")
        return 0
    counts = {}
    listed = {}
    current = None
    for line in path.read_text().splitlines():
        found = re.fullmatch(r"Found (\d+) (unannotated|partially unannotated) drivers\.", line.strip())
        if found:
            current = found.group(2)
            counts[current] = int(found.group(1))
            listed[current] = []
        elif current and re.fullmatch(r" \S+", line):
            listed[current].append(line.strip())
        elif current == "partially unannotated" and re.fullmatch(r"  \S+", line):
            continue
        elif line.strip():
            problems.append(f"annotation.rpt: unparsed line '{line.strip()}'")
    for kind in ("unannotated", "partially unannotated"):
        if kind not in counts:
            problems.append(f"annotation.rpt: no count of {kind} drivers")
        elif counts[kind] != len(listed[kind]):
            problems.append(f"annotation.rpt: {counts[kind]} {kind} drivers counted, {len(listed[kind])} listed")
    if counts.get("partially unannotated"):
        shown = ", ".join(listed["partially unannotated"][:SHOWN])
        problems.append(f"{counts['partially unannotated']} partially unannotated drivers: {shown}")

    # A driver without a load needs no wires, and every other one fails
    loads_path = run_dir / "unannotated_loads.txt"
    if not loads_path.exists():
        problems.append("unannotated_loads.txt missing")
        return 0
    loads = {}
    for line in loads_path.read_text().splitlines():
        parts = line.split()
        if len(parts) != 2 or not (parts[1].isdigit() or parts[1] == "unresolved"):
            problems.append(f"unannotated_loads.txt: unparsed line '{line}'")
            continue
        loads[parts[0]] = parts[1]
    unlisted = [name for name in listed.get("unannotated", []) if name not in loads]
    if unlisted:
        problems.append(f"unannotated_loads.txt: no load count for {', '.join(unlisted[:SHOWN])}")
    loaded = [name for name, count in loads.items() if count != "0"]
    if loaded:
        shown = ", ".join(loaded[:SHOWN])
        problems.append(f"{len(loaded)} unannotated drivers: {shown}")
    return sum(1 for count in loads.values() if count == "0")


def read_figures(path, problems):
    keys = ["endpoints"] + [f"{check}_{figure}" for check in ("setup", "hold")
                            for figure in ("wns", "tns", "violators")]
    keys += [f"scan_enable_{check}_wns" for check in ("setup", "hold")]
    if not path.exists():
        problems.append("figures.txt missing")
        return None
    figures = {}
    for line in path.read_text().splitlines():
        parts = line.split()
        if len(parts) != 2 or parts[0] not in keys or parts[0] in figures:
            problems.append(f"figures.txt: unparsed line '{line}'")
            continue
        try:
            figures[parts[0]] = number(parts[1])
        except ValueError:
            problems.append(f"figures.txt: {parts[0]} is '{parts[1]}', not a number")
    missing = [key for key in keys if key not in figures]
    if missing:
        problems.append(f"figures.txt: no {', '.join(missing)}")
        return None
    return figures


def read_paths(path, check, figures, problems):
    if not path.exists():
        problems.append(f"{path.name} missing")
        return
    slacks = []
    for line in path.read_text().splitlines():
        found = re.fullmatch(r"\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", line)
        if found:
            slacks.append(float(found.group(1)))
    if not slacks:
        problems.append(f"{path.name}: no path reported")
        return
    # The worst reported path must be the one that the figures name
    if figures and abs(min(slacks) - figures[f"{check}_wns"]) > 0.1:
        problems.append(f"{path.name}: worst path {min(slacks):.1f} ps, but {check} WNS is "
                        f"{figures[f'{check}_wns']:.1f} ps")


def judge(run_dir, returncode, timed_out, tile_count):
    problems = []
    log_path = run_dir / "session.log"
    text = log_path.read_text() if log_path.exists() else ""
    if timed_out:
        problems.append("session timed out")
    elif returncode != 0:
        problems.append(f"session exited with {returncode}")
    lines = text.splitlines()
    if "flat: done" not in lines:
        problems.append("session did not finish")
    errors = [line for line in lines if re.match(r"\s*(\[)?ERROR|Error", line)]
    warnings = [line for line in lines if "Warning" in line
                and not any(pattern.search(line) for pattern in KNOWN_WARNINGS)]
    problems += [f"log: {line.strip()}" for line in (errors + warnings)[:SHOWN]]
    if len(errors) + len(warnings) > SHOWN:
        problems.append(f"log: {len(errors) + len(warnings) - SHOWN} more errors and warnings")

    tiles = [line.split() for line in lines if line.startswith("flat: tiles ")]
    if not tiles:
        problems.append("no tile count in the log")
    elif int(tiles[0][2]) != tile_count:
        problems.append(f"{tiles[0][2]} instances of {TILE_CELL}, expected {tile_count}")
    cells = [line.split() for line in lines if line.startswith("flat: cells_per_tile ")]
    if not cells or int(cells[0][2]) == 0:
        problems.append(f"{TILE_CELL} has no cells: its netlist was not linked")

    loadless = read_annotation(run_dir, problems)
    figures = read_figures(run_dir / "figures.txt", problems)
    if figures is not None:
        figures["loadless"] = loadless
    if figures:
        if figures["endpoints"] == 0:
            problems.append("no timing endpoints")
        for check in ("setup", "hold"):
            if abs(figures[f"{check}_wns"]) >= 1e20:
                problems.append(f"no constrained {check} path")
            elif figures[f"{check}_wns"] < 0:
                problems.append(f"{check} WNS {figures[f'{check}_wns']:.1f} ps, "
                                f"TNS {figures[f'{check}_tns']:.1f} ps, "
                                f"{figures[f'{check}_violators']:.0f} violating endpoints")
        # Shift mode leaves scan_en free, and func mode holds it low
        for check in ("setup", "hold"):
            slack = figures[f"scan_enable_{check}_wns"]
            if run_dir.name.startswith("shift") and abs(slack) >= 1e20:
                problems.append(f"no {check} path from scan_en in shift mode")
            elif abs(slack) < 1e20 and slack < 0:
                problems.append(f"scan_en {check} slack {slack:.1f} ps")
    read_paths(run_dir / "setup.rpt", "setup", figures, problems)
    read_paths(run_dir / "hold.rpt", "hold", figures, problems)
    return figures, problems


def summary_line(name, figures, problems, seconds):
    verdict = "FAIL" if problems else "PASS"
    if figures:
        text = (f"{verdict} {name:<11} setup {figures['setup_wns']:+8.1f} ps TNS {figures['setup_tns']:9.1f} "
                f"({figures['setup_violators']:.0f} failing), hold {figures['hold_wns']:+8.1f} ps "
                f"TNS {figures['hold_tns']:9.1f} ({figures['hold_violators']:.0f} failing), {seconds:.0f} s, "
                f"{figures['endpoints']:.0f} endpoints, {figures['loadless']} drivers without a load or wires")
        if abs(figures["scan_enable_setup_wns"]) < 1e20:
            text += (f", scan_en setup {figures['scan_enable_setup_wns']:+.1f} ps, "
                     f"hold {figures['scan_enable_hold_wns']:+.1f} ps")
    else:
        text = f"{verdict} {name:<11} no figures, {seconds:.0f} s"
    return [text] + [f"    {problem}" for problem in problems]


# Running every mode and corner

def run_all(jobs, inputs, modes, corners, libraries, out, tool, ideal_clocks, tile_count,
            skipped_spef=(), timeout=TIMEOUT_SECONDS, label="", threads=None):
    runs = [(mode, corner) for mode in modes for corner in corners]
    jobs = max(1, min(jobs, len(runs)))
    threads = threads or max(1, THREADS // jobs)
    log(f"flat timing: {label}{len(runs)} session{'s' if len(runs) > 1 else ''}, {jobs} at a time "
        f"with {threads} thread{'s' if threads > 1 else ''} each, into {out}")

    def one(run):
        mode, corner = run
        name = f"{label}{mode} {corner}"
        environment = {
            "FLAT_RUN_DIR": str(out / f"{mode}_{corner}"),
            "FLAT_TOP": TOP,
            "FLAT_TILE_CELL": TILE_CELL,
            "FLAT_LIBS": " ".join(str(path) for path in libraries[corner]),
            "FLAT_TOP_NETLIST": str(inputs["top_netlist"]),
            "FLAT_TOP_SPEF": str(inputs["top_spef"]),
            "FLAT_TILE_NETLIST": str(inputs["tile_netlist"]),
            "FLAT_TILE_SPEF": str(inputs["tile_spef"]),
            "FLAT_SDC": str(modes[mode]),
            "FLAT_PATHS": str(PATHS),
            "FLAT_IDEAL_CLOCKS": "1" if ideal_clocks else "0",
            "FLAT_SKIP_TILE_SPEF": " ".join(skipped_spef),
        }
        log(f"  [{name}] started")
        returncode, timed_out, seconds = run_session(name, tool, threads, environment,
                                                     out / f"{mode}_{corner}", timeout)
        figures, problems = judge(out / f"{mode}_{corner}", returncode, timed_out, tile_count)
        log(f"  [{name}] {'failed' if problems else 'passed'} after {seconds:.0f} s")
        return name, figures, problems, seconds

    with ThreadPoolExecutor(max_workers=jobs) as pool:
        return list(pool.map(one, runs))


def check_inputs(inputs, modes):
    paths = list(inputs.values()) + list(modes.values()) + [SESSION_SCRIPT]
    return [f"{path} not found" for path in paths if not Path(path).exists()]


def estimate_top(database, libraries, folder):
    # Write the placed top's netlist and its estimated wires, for development only
    folder.mkdir(parents=True, exist_ok=True)
    netlist = folder / f"{TOP}.v"
    spef = folder / f"{TOP}_estimated.spef"
    environment = {**os.environ, "FLAT_LIBS": " ".join(str(path) for path in libraries["slow"]),
                   "FLAT_DATABASE": str(database), "FLAT_NETLIST": str(netlist), "FLAT_SPEF": str(spef)}
    log(f"estimate: writing {netlist.name} and {spef.name} from {database}")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", str(THREADS), "-exit",
                             str(ESTIMATE_SCRIPT)], capture_output=True, text=True, cwd=ROOT, env=environment)
    (folder / "estimate.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not netlist.exists() or not spef.exists():
        raise RuntimeError(f"openroad could not write the estimate (see {folder / 'estimate.log'})")
    return netlist, spef


# Selftest on a small top with two tiles

def selftest(jobs, libraries, out, tool):
    mini = {
        "top_netlist": CASES / "smp_top.v",
        "top_spef": CASES / "smp_top.spef",
        "tile_netlist": CASES / "smp_tile.v",
        "tile_spef": CASES / "smp_tile.spef",
    }
    sdc = CASES / "func.sdc"
    problems = check_inputs(mini, {"func": sdc})
    if problems:
        for problem in problems:
            log(f"FAIL selftest: {problem}")
        return [False]

    # Shorten the clock period in a copy of the constraints
    out.mkdir(parents=True, exist_ok=True)
    short_sdc = out / "short_period.sdc"
    text = sdc.read_text()
    short_text = re.sub(r"-period 300\b", "-period 120", text)
    if short_text == text:
        log(f"FAIL selftest: no '-period 300' in {sdc}")
        return [False]
    short_sdc.write_text(short_text)

    cases = [
        ("clean", dict(), None),
        ("tile_spef_left_out", dict(skipped_spef=("u_tile_1",)), r"unannotated drivers: u_tile_1/"),
        ("short_period", dict(modes={"func": short_sdc}), r"^setup WNS -"),
        ("no_tile_netlist", dict(inputs={**mini, "tile_netlist": out / "missing.v"}), r"^session exited with"),
    ]
    results = []
    parallel = max(1, min(jobs, len(cases)))

    def one(case):
        name, changes, expected = case
        options = dict(inputs=mini, modes={"func": sdc}, skipped_spef=())
        options.update(changes)
        log(f"selftest {name}: expecting {'a pass' if expected is None else 'a failure matching ' + repr(expected)}")
        runs = run_all(1, options["inputs"], options["modes"], ["slow"], libraries, out / name, tool,
                       False, 2, options["skipped_spef"], timeout=600, label=f"{name}: ",
                       threads=max(1, THREADS // parallel))
        return name, expected, runs[0]

    with ThreadPoolExecutor(max_workers=parallel) as pool:
        outcomes = list(pool.map(one, cases))

    for name, expected, (run_name, figures, problems, seconds) in outcomes:
        for line in summary_line(run_name, figures, problems, seconds):
            log(f"  {line}")
        if expected is None:
            passed = not problems
            log(f"{'PASS' if passed else 'FAIL'} selftest {name}: "
                f"{'the clean design passes' if passed else 'the clean design fails'}")
        else:
            caught = [problem for problem in problems if re.search(expected, problem)]
            passed = bool(caught)
            log(f"{'PASS' if passed else 'FAIL'} selftest {name}: "
                f"{'caught: ' + caught[0] if caught else 'not caught'}")
        results.append(passed)

    # Drop one figure from the clean run and require the reader to refuse it
    clean = out / "clean" / "func_slow"
    broken = out / "missing_figure"
    broken.mkdir(parents=True, exist_ok=True)
    for item in clean.iterdir():
        if item.is_file():
            shutil.copyfile(item, broken / item.name)
    figures_path = broken / "figures.txt"
    if figures_path.exists():
        kept = [line for line in figures_path.read_text().splitlines() if not line.startswith("hold_wns ")]
        figures_path.write_text("\n".join(kept) + "\n")
    _, problems = judge(broken, 0, False, 2)
    caught = [problem for problem in problems if "no hold_wns" in problem]
    log(f"{'PASS' if caught else 'FAIL'} selftest missing_figure: "
        f"{'caught: ' + caught[0] if caught else 'not caught'}")
    results.append(bool(caught))

    # Read the clean run as a shift run, in which scan_en must be timed
    shift = out / "shift_without_scan_enable"
    shift.mkdir(parents=True, exist_ok=True)
    for item in clean.iterdir():
        if item.is_file():
            shutil.copyfile(item, shift / item.name)
    _, problems = judge(shift, 0, False, 2)
    caught = [problem for problem in problems if "from scan_en in shift mode" in problem]
    log(f"{'PASS' if caught else 'FAIL'} selftest shift_without_scan_enable: "
        f"{'caught: ' + caught[0] if caught else 'not caught'}")
    results.append(bool(caught))
    return results


def main():
    parser = argparse.ArgumentParser(description="Flat timing of smp_top with every tile's netlist and parasitics")
    parser.add_argument("--out", default=os.environ.get("FLAT_TIMING_DIR", "build/flat_timing"),
                        help="folder of the runs (default build/flat_timing)")
    parser.add_argument("--jobs", type=int, default=4, help="sessions side by side (default 4)")
    parser.add_argument("--selftest", action="store_true",
                        help="time a small top with faults put in, and require each to fail")
    parser.add_argument("--estimate-top", metavar="ODB",
                        help="development only: time the top of this database with estimated wires")
    parser.add_argument("--ideal-clocks", action="store_true",
                        help="development only: keep the clocks ideal, for a database without a clock tree")
    arguments = parser.parse_args()
    out = (ROOT / arguments.out) if not Path(arguments.out).is_absolute() else Path(arguments.out)

    # Refuse to report a pass without the tool, the kit or the inputs
    tool = find_tool()
    flow_home = os.environ.get("FLOW_HOME")
    problems = [] if tool else ["sta not found"]
    problems += [] if flow_home else ["FLOW_HOME is not set"]
    libraries = None
    if not problems:
        try:
            libraries = corner_libraries(flow_home)
        except RuntimeError as error:
            problems.append(str(error))
    if problems:
        for problem in problems:
            log(f"FAIL: {problem}")
        log("0 passed, 1 failed")
        return 1
    log(f"flat timing: {' '.join(tool)}, {len(libraries['slow'])} Liberty files a corner")

    if arguments.selftest:
        results = selftest(arguments.jobs, libraries, out / "selftest", tool)
        passed = sum(results)
        log(f"{passed} passed, {len(results) - passed} failed")
        return 0 if passed == len(results) else 1

    out.mkdir(parents=True, exist_ok=True)
    summary = out / "summary.txt"
    summary.unlink(missing_ok=True)
    inputs = default_inputs()
    if arguments.estimate_top:
        database = Path(arguments.estimate_top).resolve()
        try:
            inputs["top_netlist"], inputs["top_spef"] = estimate_top(
                database, libraries, env_path("FLAT_DEV_DIR", ROOT / "build" / "flat_dev"))
        except RuntimeError as error:
            log(f"FAIL: {error}")
            log("0 passed, 1 failed")
            return 1
    problems = check_inputs(inputs, MODES)
    if problems:
        for problem in problems:
            log(f"FAIL: {problem}")
        log(f"0 passed, {len(MODES) * len(CORNERS)} failed")
        return 1
    header = [f"{key.replace('_', ' ')}: {path}" for key, path in inputs.items()]
    if arguments.estimate_top or arguments.ideal_clocks:
        header.append("development run, not a sign-off result:"
                      + (f" top and estimated wires from {arguments.estimate_top}" if arguments.estimate_top else "")
                      + (" with ideal clocks" if arguments.ideal_clocks else ""))
    for line in header:
        log(f"flat timing: {line}")

    # Run fewer sessions side by side where memory is short
    jobs = max(1, arguments.jobs)
    available = memory_available()
    if available is not None and available < jobs * SESSION_GIGABYTES:
        jobs = max(1, int(available // SESSION_GIGABYTES))
        log(f"flat timing: {available:.0f} GB available, room for {jobs} sessions of {SESSION_GIGABYTES} GB")

    results = run_all(jobs, inputs, MODES, list(CORNERS), libraries, out, tool,
                      arguments.ideal_clocks, TILE_COUNT)
    lines = list(header)
    for name, figures, problems, seconds in results:
        lines += summary_line(name, figures, problems, seconds)
    failed = sum(1 for _, _, problems, _ in results if problems)
    lines.append(f"{len(results) - failed} passed, {failed} failed")
    summary.write_text("\n".join(lines) + "\n")
    for line in lines[len(header):]:
        log(line)
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
