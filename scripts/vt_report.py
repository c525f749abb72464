#!/usr/bin/env python3
"""Vt-mix report of one level"""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
SCRIPTS = os.path.dirname(os.path.abspath(__file__))
TILES = 16
TILE_VIEWS = "build/smp_tile/views"
STAGES = (("routed, before Vt recovery", "6_1_fill.odb"), ("final", "6_final.odb"))
MODES = ("func", "shift")
# Setup is judged at the slow corner and hold at the fast one, as in sign-off
CORNERS = (("slow", "setup", "SS"), ("fast", "hold", "FF"))


class ReportError(Exception):
    pass


def results(level):
    return f"build/{level}/results/asap7/{level}/base"


def run(command, log, environment=None, allowed=(0,)):
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, env=environment, timeout=7200)
    with open(log) as stream:
        text = stream.read()
    if result.returncode not in allowed:
        raise ReportError(f"{' '.join(command[:3])} exit {result.returncode}, see {log}")
    return result.returncode, text


VT_MIX_LINES = (
    ("database", re.compile(r"^vt_mix: (\S+)$")),
    ("count", re.compile(r"^  (SLVT|LVT|RVT)\s+(\d+) cells\s+(\d+\.\d+)%$")),
    ("other", re.compile(r"^  other (\d+) cells$")),
    ("leakage", re.compile(r"^  leakage at TT: (\d+\.\d+) mW$")),
    ("share", re.compile(r"^(PASS|FAIL) (SLVT|RVT) (\d+\.\d+)% .*$")),
    ("summary", re.compile(r"^(\d+) passed, (\d+) failed$")),
    ("liberty", re.compile(r"^\[WARNING STA-1212\] .* timing group from output port\.$")),
    ("sram", re.compile(r"^\[WARNING ORD-2056\] The following 1 liberty cell\(s\) do not have LEF masters .*$")),
    ("sram", re.compile(r"^  fakeram_256x128$")),
)


def vt_mix(database, extra_libs, log):
    """Cell counts and TT leakage from scripts/vt_mix.tcl; its exit is 1 where a share is missed."""
    environment = dict(os.environ, VT_DATABASE=database, VT_EXTRA_LIBS=" ".join(extra_libs), FLOW_HOME=FLOW_HOME)
    status, text = run(["openroad", "-exit", "-no_splash", "-threads", "1", os.path.join(SCRIPTS, "vt_mix.tcl")],
                       log, environment, allowed=(0, 1))
    figures = {"counts": {}, "shares": {}, "other": 0}
    for line in text.splitlines():
        for name, pattern in VT_MIX_LINES:
            match = pattern.match(line)
            if match:
                break
        else:
            raise ReportError(f"{log}: unexpected line {line!r}")
        if name == "database" and match.group(1) != database:
            raise ReportError(f"{log}: read {match.group(1)}, not {database}")
        if name == "count":
            figures["counts"][match.group(1)] = int(match.group(2))
        elif name == "other":
            figures["other"] = int(match.group(1))
        elif name == "leakage":
            figures["leakage_mw"] = float(match.group(1))
        elif name == "share":
            figures["shares"][match.group(2)] = match.group(1)
        elif name == "summary":
            figures["failed"] = int(match.group(2))
    if set(figures["counts"]) != {"SLVT", "LVT", "RVT"} or "leakage_mw" not in figures \
            or set(figures["shares"]) != {"SLVT", "RVT"} or "failed" not in figures:
        raise ReportError(f"{log}: vt_mix ended early")
    if figures["failed"] != list(figures["shares"].values()).count("FAIL") or status != (figures["failed"] > 0):
        raise ReportError(f"{log}: vt_mix exit {status} disagrees with its own verdict")
    figures["total"] = sum(figures["counts"].values()) + figures["other"]
    return figures


def corner_libs(level, corner, work):
    """A corner's Liberty as the level's flow reads it, with the routed tile's views at the top."""
    variable = corner.upper() + "_LIB_FILES"
    command = ["make", "--no-print-directory", "-f", os.path.join(FLOW_HOME, "Makefile"),
               f"DESIGN_CONFIG=flow/{level}/config.mk", "WORK_HOME=" + os.path.join(work, "orfs"),
               f"TILE_SLOW_LIB={TILE_VIEWS}/smp_tile_slow.lib", f"TILE_FAST_LIB={TILE_VIEWS}/smp_tile_fast.lib",
               "print-" + variable]
    environment = {name: value for name, value in os.environ.items() if name not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}
    result = subprocess.run(command, capture_output=True, text=True, env=environment)
    lines = result.stdout.splitlines()
    if result.returncode or len(lines) != 1 or not lines[0].startswith(variable + ": "):
        raise ReportError(f"cannot read {variable} of {level} from the flow: {result.stdout}{result.stderr}")
    libs = lines[0].split()[1:]
    missing = [lib for lib in libs if not os.path.isfile(lib)]
    if not libs or missing:
        raise ReportError(f"{variable} of {level} names missing files: {missing}")
    return libs


def worst_slack(level, database, spef, mode, corner, check, libs, work, label):
    """Worst slack (ps) and endpoint, with the level's SDC read as sign-off reads it."""
    prefix = f"{level}_{label}_{mode}_{corner}"
    environment = {name: value for name, value in os.environ.items() if not name.startswith("SDC_")}
    environment.update({
        corner.upper() + "_LIB_FILES": " ".join(libs),
        "HANDOFF_LEVEL": level, "HANDOFF_MODE": mode, "HANDOFF_CORNER": corner,
        "HANDOFF_DATABASE": database, "HANDOFF_SPEF": spef,
        "HANDOFF_SDC": os.path.join(work, prefix + ".sdc"),
    })
    _, text = run(["openroad", "-exit", "-no_splash", "-threads", "1", os.path.join(SCRIPTS, "write_plain_sdc.tcl")],
                  os.path.join(work, prefix + ".log"), environment)
    found = None
    for line in text.splitlines():
        if not line.startswith("write_plain_sdc: "):
            raise ReportError(f"{prefix}.log: unexpected line {line!r}")
        match = re.fullmatch(rf"write_plain_sdc: {level} {mode} {corner} worst {check} (-?\d+\.\d+) ps at (\S+)", line)
        if match:
            found = (float(match.group(1)), match.group(2))
    if found is None:
        raise ReportError(f"{prefix}.log: no worst {check} slack")
    return found


def power_report(signoff, level):
    """Leakage (mW) of the SRAMs and tiles in sign-off's power report of the final top, with their counts."""
    path = os.path.join(signoff, level, "power", "instances.tsv")
    blocks = {"fakeram_256x128": [0, 0.0], "smp_tile": [0, 0.0]}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise ReportError(f"{path}: unexpected header {header}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise ReportError(f"{path}:{number}: unreadable row {line!r}")
            try:
                leakage = float(fields[4])
            except ValueError:
                raise ReportError(f"{path}:{number}: unreadable leakage {fields[4]!r}")
            if fields[1] in blocks:
                blocks[fields[1]][0] += 1
                blocks[fields[1]][1] += 1000.0 * leakage
    return blocks


def percent(part, whole):
    return f"{100.0 * part / whole:.1f}"


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule])


def report(level, out, work, signoff, jobs):
    work = os.path.join(work, level)
    os.makedirs(work, exist_ok=True)
    spef = os.path.join(results(level), "6_final.spef")
    databases = [(name, os.path.join(results(level), file)) for name, file in STAGES]
    for _, database in databases + [("SPEF", spef)]:
        if not os.path.isfile(database):
            raise ReportError(f"missing {database}")

    # Count the cells and read the TT leakage of each database
    extra = [f"{TILE_VIEWS}/smp_tile_typical.lib"] if level == "smp_top" else []
    mixes = {}
    for (name, database), (_, file) in zip(databases, STAGES):
        print(f"vt_report: {level} Vt mix of {database}", flush=True)
        mixes[name] = vt_mix(database, extra, os.path.join(work, f"vt_mix_{file}.log"))
    tile_mixes = {}
    if level == "smp_top":
        for name, file in STAGES:
            database = os.path.join(results("smp_tile"), file)
            print(f"vt_report: smp_tile Vt mix of {database}, for the whole design", flush=True)
            tile_mixes[name] = vt_mix(database, [], os.path.join(work, f"vt_mix_smp_tile_{file}.log"))

    # Time each database in each mode, setup at the slow corner and hold at the fast one
    libs = {corner: corner_libs(level, corner, work) for corner, _, _ in CORNERS}
    sessions = []
    for (name, database), (_, file) in zip(databases, STAGES):
        for mode in MODES:
            for corner, check, _ in CORNERS:
                label = file.split(".")[0]
                sessions.append(((name, mode, check), (level, database, spef, mode, corner, check, libs[corner], work, label)))
    slacks = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = {}
        for key, job in sessions:
            print(f"vt_report: {level} {key[2]} of {job[1]} in {key[1]} mode", flush=True)
            futures[key] = pool.submit(worst_slack, *job)
        for key, future in futures.items():
            slacks[key] = future.result()

    # Write the report
    title = f"{level} Vt mix"
    lines = [title, "=" * len(title), "",
             f"Generated by scripts/vt_report.py from {results(level)}; do not edit.", ""]
    if level == "smp_tile":
        lines += ["The counts hold every standard cell of the tile, with fill, decap and tap cells left out.", ""]
    else:
        lines += ["The counts and the leakage hold the top's own standard cells, with fill, decap and tap cells",
                  "left out. The tiles and the SRAMs are blocks and are not counted here, and the tile's cells are",
                  "counted in the tile's own report. The timer's leakage sum at the top also holds the SRAMs, so",
                  "their leakage from sign-off's power report is subtracted.", ""]
    lines += ["The specification asks for at most 25% SLVT and at least 35% RVT at each level after recovery.",
              "The leakage is that of the typical corner (TT), summed by the timer over the standard cells.", ""]

    # Subtract the SRAMs from the top's leakage, since vt_mix.tcl sums every instance with a Liberty view
    srams = tiles = None
    if level == "smp_top":
        blocks = power_report(signoff, level)
        srams, tiles = blocks["fakeram_256x128"], blocks["smp_tile"]
        if srams[0] != 10 or tiles[0] != TILES or srams[1] <= 0.0:
            raise ReportError(f"sign-off's power report holds {srams[0]} SRAMs and {tiles[0]} tiles")
    rows = []
    for name, _ in STAGES:
        mix = mixes[name]
        counts = mix["counts"]
        leakage = mix["leakage_mw"] - (srams[1] if srams else 0.0) - (tiles[1] if tiles else 0.0)
        met = "met" if mix["failed"] == 0 else "missed"
        rows.append([name, mix["total"], f"{counts['SLVT']} ({percent(counts['SLVT'], mix['total'])}%)",
                     f"{counts['LVT']} ({percent(counts['LVT'], mix['total'])}%)",
                     f"{counts['RVT']} ({percent(counts['RVT'], mix['total'])}%)", met, f"{leakage:.4f}"])
        mix["own_mw"] = leakage
    lines += ["Cells and leakage", "-----------------", "",
              table(["Database", "Cells", "SLVT", "LVT", "RVT", "Shares", "TT leakage (mW)"], rows), ""]

    rows = []
    for name, _ in STAGES:
        row = [name]
        for mode in MODES:
            for _, check, _ in CORNERS:
                row.append(f"{slacks[(name, mode, check)][0]:.2f}")
        rows.append(row)
    header = ["Database"] + [f"{check} {corner_name} {mode} (ps)" for mode in MODES for _, check, corner_name in CORNERS]
    lines += ["Worst slack", "-----------", "",
              "Each database is timed in one session per mode and corner with its SDC read as sign-off reads it,",
              "the clocks propagated and the parasitics of the final database, whose wires the Vt moves leave as",
              "they are (scripts/write_plain_sdc.tcl). Setup is taken at the slow corner (SS) and hold at the",
              "fast corner (FF).", "",
              table(header, rows), ""]
    worst_ends = []
    for name, _ in STAGES:
        for mode in MODES:
            for _, check, corner_name in CORNERS:
                slack, endpoint = slacks[(name, mode, check)]
                worst_ends.append([name, mode, f"{check} {corner_name}", f"{slack:.2f}", endpoint])
    lines += ["The worst endpoints:", "", table(["Database", "Mode", "Check", "Slack (ps)", "Endpoint"], worst_ends), ""]

    if level == "smp_top":
        rows = []
        for name, _ in STAGES:
            own = mixes[name]["own_mw"]
            tile = tile_mixes[name]["leakage_mw"]
            whole = own + TILES * tile + srams[1]
            rows.append([name, f"{own:.4f}", f"{tile:.4f}", f"{TILES * tile:.4f}", f"{srams[1]:.4f}", f"{whole:.4f}"])
        lines += ["Whole design", "------------", "",
                  "The whole design's TT leakage is the top's own cells, plus sixteen times the tile's own cells at",
                  "the same stage (vt_mix.tcl on the tile's database), plus the ten SRAMs. The SRAMs' leakage is",
                  "taken from sign-off's power report of the final top, which lists each instance. The SRAM",
                  "view gives one fixed leakage per instance, so the same figure serves both stages. The tile's",
                  f"timing view carries no leakage ({tiles[1]:.4f} mW for the sixteen tiles in that report). The",
                  "SRAM view is typical only, so its share is an estimate.", "",
                  table(["Database", "Top own (mW)", "Tile (mW)", "16 tiles (mW)", "10 SRAMs (mW)", "Whole (mW)"], rows), ""]

    os.makedirs(out, exist_ok=True)
    path = os.path.join(out, f"{level}_vt_mix.rst")
    with open(path, "w") as stream:
        stream.write("\n".join(lines))
    print(f"vt_report: wrote {path}")
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=("smp_tile", "smp_top"))
    parser.add_argument("out")
    parser.add_argument("--work", default="build/vt_report")
    parser.add_argument("--signoff", default="build/signoff")
    parser.add_argument("--jobs", type=int, default=3)
    arguments = parser.parse_args()
    try:
        path = report(arguments.level, arguments.out, arguments.work, arguments.signoff, arguments.jobs)
    except (ReportError, OSError, subprocess.TimeoutExpired) as error:
        print(f"vt_report: FAIL {error}")
        return 1
    with open(path) as stream:
        print(stream.read())
    return 0


if __name__ == "__main__":
    sys.exit(main())
