#!/usr/bin/env python3
"""Plain SDC timing against sign-off"""

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys

LEVELS = ("smp_tile", "smp_top")
MODES = ("func", "shift")
# Setup is judged at the slow corner and hold at the fast one, as in sign-off
CHECKS = (("slow", "SS", "setup", "max"), ("fast", "FF", "hold", "min"))
TOLERANCE_PS = 1.0
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
SRAM_LIB = os.path.join(FLOW_HOME, "platforms/asap7/lib/NLDM/fakeram_256x128.lib")
SIGNOFF_KINDS = {
    "call", "cell", "cell_arc", "clock", "derived", "diode", "end", "included", "loaded", "macro_pin",
    "nearest", "no_view", "origin", "pad", "pin_latency", "port", "reference", "register", "sdc",
    "sink", "slack", "unannotated", "warning", "width", "worst",
}


class CheckError(Exception):
    pass


def kit_libs(corner, scratch):
    """The kit's cells of one corner, as the tile's flow reads them."""
    variable = corner.upper() + "_LIB_FILES"
    command = ["make", "--no-print-directory", "-f", os.path.join(FLOW_HOME, "Makefile"),
               "DESIGN_CONFIG=flow/smp_tile/config.mk", "WORK_HOME=" + scratch, "print-" + variable]
    environment = {name: value for name, value in os.environ.items() if name not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}
    result = subprocess.run(command, capture_output=True, text=True, env=environment)
    lines = result.stdout.splitlines()
    if result.returncode or len(lines) != 1 or not lines[0].startswith(variable + ": "):
        raise CheckError(f"cannot read {variable} from the flow: {result.stdout}{result.stderr}")
    libs = lines[0].split()[1:]
    if not libs or not all(os.path.isfile(lib) for lib in libs):
        raise CheckError(f"{variable} names missing files: {libs}")
    return libs


def corner_libs(level, corner, handoff, scratch):
    libs = kit_libs(corner, scratch)
    if level == "smp_top":
        libs += [SRAM_LIB, os.path.join(handoff, "smp_tile", f"smp_tile_{corner}.lib")]
    return libs


LINE_PATTERNS = {
    "reading": re.compile(r"^check_plain_sdc: reading \S+$"),
    "parasitics": re.compile(r"^check_plain_sdc: parasitics on every driver with a load \(\d+ idle drivers\)$"),
    "worst": re.compile(r"^check_plain_sdc: worst (setup|hold) (-?\d+\.\d+) ps at (\S+)$"),
    "scan_en": re.compile(r"^check_plain_sdc: scan_en (setup|hold) (?:(-?\d+\.\d+) ps at (\S+)|untimed)$"),
    "done": re.compile(r"^check_plain_sdc: done$"),
}


def parse_session(text):
    """Worst slacks of a check session; every line of its output must be known."""
    worst = {}
    seen = []
    for line in text.splitlines():
        for name, pattern in LINE_PATTERNS.items():
            match = pattern.match(line)
            if match:
                seen.append(name)
                if name == "worst":
                    worst[match.group(1)] = (float(match.group(2)), match.group(3))
                elif name == "scan_en" and match.group(2) is not None:
                    worst[f"scan_en_{match.group(1)}"] = (float(match.group(2)), match.group(3))
                break
        else:
            raise CheckError(f"unexpected line in the check session: {line!r}")
    if seen != ["reading", "parasitics", "worst", "worst", "scan_en", "scan_en", "done"]:
        raise CheckError(f"the check session ended early or out of order: {seen}")
    return worst


def run_session(level, mode, corner, handoff, sdc, logs, scratch, label=""):
    environment = dict(os.environ)
    environment.update({
        "CHECK_LEVEL": level,
        "CHECK_LIBS": " ".join(corner_libs(level, corner, handoff, scratch)),
        "CHECK_NETLIST": os.path.join(handoff, level, f"{level}.v"),
        "CHECK_SPEF": os.path.join(handoff, level, f"{level}.spef"),
        "CHECK_SDC": sdc,
    })
    for name in ("CHECK_NETLIST", "CHECK_SPEF", "CHECK_SDC"):
        if not os.path.isfile(environment[name]):
            raise CheckError(f"missing hand-off file {environment[name]}")
    log = os.path.join(logs, label or f"{level}_{mode}_{corner}.log")
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_plain_sdc.tcl")
    with open(log, "w") as stream:
        result = subprocess.run(["sta", "-no_splash", "-exit", script], env=environment,
                                stdout=stream, stderr=subprocess.STDOUT, timeout=3600)
    with open(log) as stream:
        text = stream.read()
    if result.returncode:
        raise CheckError(f"sta exit {result.returncode}, see {log}")
    return parse_session(text)


def parse_figures(directory, side):
    """Worst slack (ps) and endpoint of one sign-off timing run, from sta.tsv and the path report."""
    worst = None
    ends = []
    kinds_closed = False
    with open(os.path.join(directory, "sta.tsv")) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kinds_closed:
                raise CheckError(f"{directory}/sta.tsv:{number}: a record after 'end'")
            if kind not in SIGNOFF_KINDS:
                raise CheckError(f"{directory}/sta.tsv:{number}: unknown record {kind!r}")
            if kind == "end":
                kinds_closed = True
            elif kind == "worst":
                if len(fields) != 3 or fields[1] not in ("max", "min") or not re.fullmatch(r"-?\d+\.\d{6}", fields[2]):
                    raise CheckError(f"{directory}/sta.tsv:{number}: unreadable worst slack {line!r}")
                if fields[1] == side:
                    if worst is not None:
                        raise CheckError(f"{directory}/sta.tsv:{number}: a second worst {side} slack")
                    worst = 1000.0 * float(fields[2])
            elif kind == "slack":
                if len(fields) != 7 or fields[1] not in ("max", "min") or fields[3] not in ("0", "1") \
                        or not re.fullmatch(r"-?\d+\.\d{6}", fields[4]):
                    raise CheckError(f"{directory}/sta.tsv:{number}: unreadable slack {line!r}")
                if fields[1] == side:
                    ends.append((1000.0 * float(fields[4]), fields[5]))
    if not kinds_closed:
        raise CheckError(f"{directory}/sta.tsv: no 'end' record")
    if worst is None or not ends:
        raise CheckError(f"{directory}/sta.tsv: no worst {side} slack or no endpoints")
    least = min(slack for slack, _ in ends)
    if abs(least - worst) > 0.0015:
        raise CheckError(f"{directory}/sta.tsv: worst {side} {worst} ps, but its least endpoint slack is {least} ps")
    endpoint = sorted(end for slack, end in ends if abs(slack - least) <= 0.0015)[0]

    # The path report prints the same worst path to 0.1 ps
    report = os.path.join(directory, "setup.rpt" if side == "max" else "hold.rpt")
    paths = []
    current = {}
    with open(report) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("Startpoint: "):
                if current:
                    raise CheckError(f"{report}:{number}: a path without its slack")
                current = {"start": line.split()[1]}
            elif line.startswith("Endpoint: "):
                current["end"] = line.split()[1]
            elif line.startswith("Path Type: "):
                if line.split()[2] != side:
                    raise CheckError(f"{report}:{number}: a {line.split()[2]} path in the {side} report")
                current["type"] = side
            elif "slack" in line:
                match = re.fullmatch(r"\s+(-?\d+\.\d{4})\s+slack \((MET|VIOLATED)\)\s*", line)
                if not match or set(current) != {"start", "end", "type"}:
                    raise CheckError(f"{report}:{number}: unreadable slack line {line!r}")
                slack = 1000.0 * float(match.group(1))
                if (slack < 0) != (match.group(2) == "VIOLATED"):
                    raise CheckError(f"{report}:{number}: slack {slack} ps marked {match.group(2)}")
                paths.append((slack, current["end"]))
                current = {}
    if current or not paths:
        raise CheckError(f"{report}: no complete path")
    reported, reported_end = min(paths)
    if abs(reported - worst) > 0.05 + 1e-6:
        raise CheckError(f"{report}: worst path {reported} ps, sta.tsv {worst} ps")
    if not (endpoint == reported_end or endpoint.startswith(reported_end + "/")):
        raise CheckError(f"{report}: worst path ends at {reported_end}, sta.tsv at {endpoint}")
    return worst, endpoint


def signoff_figure(signoff, level, mode, corner, check, side):
    worst, endpoint = parse_figures(os.path.join(signoff, level, "timing", mode, corner), side)
    with open(os.path.join(signoff, level, "report.json")) as stream:
        figures = json.load(stream)["figures"]
    key = f"{check}_slack_{mode}_{corner}_ns"
    if key not in figures or abs(1000.0 * figures[key] - worst) > 0.0015:
        raise CheckError(f"{signoff}/{level}/report.json: {key} is {figures.get(key)}, sta.tsv {worst / 1000.0}")
    return worst, endpoint


def compare(rows):
    """Print the table and count the rows over the tolerance or unread."""
    print(f"{'level':9} {'mode':6} {'corner':6} {'check':6} {'plain ps':>9} {'sign-off ps':>11} "
          f"{'diff ps':>8}  endpoint")
    failed = 0
    for row in rows:
        level, mode, corner, check, plain, figure, error, scan_enable = row
        if error:
            failed += 1
            print(f"{level:9} {mode:6} {corner:6} {check:6} FAIL {error}")
            continue
        difference = round(plain[0] - figure[0], 3) + 0.0
        verdict = "" if abs(difference) <= TOLERANCE_PS else "  FAIL over 1 ps"
        failed += bool(verdict)
        same = "same as sign-off" if plain[1] == figure[1] else f"sign-off: {figure[1]}"
        print(f"{level:9} {mode:6} {corner:6} {check:6} {plain[0]:9.3f} {figure[0]:11.3f} {difference:8.3f}  "
              f"{plain[1]} ({same}){verdict}")
        if scan_enable:
            print(f"{'':9} {'':6} {'':6} {'':6} {scan_enable[0]:9.3f} {'':11} {'':8}  scan_en to {scan_enable[1]}")
    return failed


def provenance(sdc, signoff, level):
    """Refuse a plain SDC whose source SDC or database is not the one that sign-off timed."""
    found = {}
    with open(sdc) as stream:
        for line in stream:
            match = re.fullmatch(r"# (Source|Database) sha256 ([0-9a-f]{64}) (\S+)\n", line)
            if match:
                found[match.group(1)] = (match.group(2), match.group(3))
            elif not line.startswith("#"):
                break
    if set(found) != {"Source", "Database"}:
        raise CheckError(f"{sdc} names no source SDC or database with its sha256")
    with open(os.path.join(signoff, level, "report.json")) as stream:
        inputs = json.load(stream)["inputs"]
    for kind, (digest, path) in sorted(found.items()):
        if inputs.get(path) != digest:
            raise CheckError(f"{sdc} was written from {path} {digest[:12]}, sign-off timed "
                             f"{(inputs.get(path) or 'no such file')[:12]}; run sign-off again")


def check_one(level, mode, corner, signoff_corner, check, side, handoff, sdc, signoff, logs, scratch):
    try:
        provenance(sdc, signoff, level)
        session = run_session(level, mode, corner, handoff, sdc, logs, scratch)
        plain = session[check]
        scan_enable = session.get(f"scan_en_{check}")
        if mode == "shift" and scan_enable is None:
            raise CheckError("scan_en is not timed in shift mode")
        figure = signoff_figure(signoff, level, mode, signoff_corner, check, side)
        return (level, mode, corner, check, plain, figure, "", scan_enable)
    except (CheckError, OSError, ValueError, KeyError, subprocess.TimeoutExpired) as error:
        return (level, mode, corner, check, None, None, str(error), None)


def run_all(handoff, signoff, logs, jobs):
    scratch = os.path.join(logs, "orfs")
    jobs_list = []
    for level in LEVELS:
        for mode in MODES:
            for corner, signoff_corner, check, side in CHECKS:
                sdc = os.path.join(handoff, level, f"{level}_{mode}_{corner}.sdc")
                jobs_list.append((level, mode, corner, signoff_corner, check, side, handoff, sdc, signoff, logs, scratch))
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = []
        for job in jobs_list:
            print(f"check_plain_sdc: timing {job[0]} {job[1]} at {job[2]}", flush=True)
            futures.append(pool.submit(check_one, *job))
        rows = [future.result() for future in futures]
    failed = compare(rows)
    print(f"check_plain_sdc: {len(rows) - failed} passed, {failed} failed")
    return failed


def selftest(handoff, signoff, logs):
    """Feed a wrong SDC, a damaged sign-off report and a shifted figure; each must be caught."""
    scratch = os.path.join(logs, "orfs")
    level, mode, corner = "smp_tile", "func", "slow"
    good_sdc = os.path.join(handoff, level, f"{level}_{mode}_{corner}.sdc")
    caught = 0

    # Check the good case first, so that a catch below is not a broken session
    provenance(good_sdc, signoff, level)
    good = run_session(level, mode, corner, handoff, good_sdc, logs, scratch, "selftest_good.log")["setup"]
    figure = signoff_figure(signoff, level, mode, "SS", "setup", "max")
    print(f"selftest: good SDC {good[0]:.3f} ps against sign-off {figure[0]:.3f} ps")
    if compare([(level, mode, corner, "setup", good, figure, "", None)]):
        raise CheckError("the good case fails")

    # Raise the setup uncertainty by 2 ps
    wrong_sdc = os.path.join(logs, "selftest_wrong.sdc")
    with open(good_sdc) as stream:
        text = stream.read()
    wrong = re.sub(r"set_clock_uncertainty -setup 35\.0+ ", "set_clock_uncertainty -setup 37.0000 ", text)
    if wrong == text:
        raise CheckError(f"{good_sdc} has no setup uncertainty of 35 ps to change")
    with open(wrong_sdc, "w") as stream:
        stream.write(wrong)
    plain = run_session(level, mode, corner, handoff, wrong_sdc, logs, scratch, "selftest_wrong.log")["setup"]
    print(f"selftest: SDC with 37 ps of setup uncertainty, {plain[0]:.3f} ps")
    caught += compare([(level, mode, corner, "setup", plain, figure, "", None)]) == 1

    # Shift the sign-off figure by 1.5 ps
    shifted = (figure[0] + 1.5, figure[1])
    print("selftest: sign-off figure shifted by 1.5 ps")
    caught += compare([(level, mode, corner, "setup", good, shifted, "", None)]) == 1

    # Damage one slack line of a copy of the sign-off report
    copy = os.path.join(logs, "selftest_signoff")
    shutil.rmtree(copy, ignore_errors=True)
    timing = os.path.join(copy, level, "timing", mode, "SS")
    os.makedirs(timing)
    source = os.path.join(signoff, level, "timing", mode, "SS")
    shutil.copy(os.path.join(signoff, level, "report.json"), os.path.join(copy, level))
    shutil.copy(os.path.join(source, "setup.rpt"), timing)
    with open(os.path.join(source, "sta.tsv")) as stream, open(os.path.join(timing, "sta.tsv"), "w") as out:
        damaged = False
        for line in stream:
            fields = line.split("\t")
            if not damaged and fields[:2] == ["slack", "max"]:
                fields[4] = fields[4].replace(".", ",")
                line = "\t".join(fields)
                damaged = True
            out.write(line)
    if not damaged:
        raise CheckError(f"{source}/sta.tsv has no setup slack to damage")
    try:
        signoff_figure(copy, level, mode, "SS", "setup", "max")
        print("selftest: a damaged sign-off slack line was read")
    except CheckError as error:
        print(f"selftest: damaged sign-off report refused: {error}")
        caught += 1

    # Name another source SDC digest in a copy of the plain SDC's header
    stale_sdc = os.path.join(logs, "selftest_stale.sdc")
    stale = re.sub(r"# Source sha256 [0-9a-f]{64} ", "# Source sha256 " + "0" * 64 + " ", text)
    with open(stale_sdc, "w") as stream:
        stream.write(stale)
    try:
        provenance(stale_sdc, signoff, level)
        print("selftest: a plain SDC from another source SDC was accepted")
    except CheckError as error:
        print(f"selftest: plain SDC from another source SDC refused: {error}")
        caught += stale != text

    print(f"selftest: {caught} of 4 bad inputs caught")
    return 0 if caught == 4 else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("handoff", nargs="?", default="build/handoff")
    parser.add_argument("signoff", nargs="?", default="build/signoff")
    parser.add_argument("--logs", default="build/plain_sdc_check")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--selftest", action="store_true")
    arguments = parser.parse_args()
    os.makedirs(arguments.logs, exist_ok=True)
    try:
        if arguments.selftest:
            return selftest(arguments.handoff, arguments.signoff, arguments.logs)
        return 1 if run_all(arguments.handoff, arguments.signoff, arguments.logs, arguments.jobs) else 0
    except (CheckError, OSError, subprocess.TimeoutExpired) as error:
        print(f"check_plain_sdc: FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
