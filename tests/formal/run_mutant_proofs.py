#!/usr/bin/env python3
# Equivalence proofs of surviving mutants

import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
MUTANTS = Path(__file__).resolve().parent / "mutants"
CELL_MODEL = ROOT / "tests" / "reset" / "ICGx1_ASAP7_75t_R.sv"
PACKAGES = ["rtl/smp_pkg.sv", "rtl/smp_tables_pkg.sv"]
BUILD_SECONDS = 300
PROOF_SECONDS = 900
TOOLS = ["yosys", "yosys-abc", "yosys-smtbmc", "sby", "z3", "yices-smt2", "patch"]

# A pair set-up compares the original with a patched copy, a single set-up checks one design
SETUPS = {
    "fp32_mul": {
        "top": "fp32_mul_miter",
        "pair": True,
        "files": ["rtl/smp_clock_gate.sv", "rtl/smp_fp32_mul.sv"],
    },
    "serial_mul": {
        "top": "serial_mul_miter",
        "pair": True,
        "files": ["rtl/smp_serial_mul.sv"],
    },
    "sampler_reads": {
        "top": "sampler_reads",
        "pair": False,
        "files": ["rtl/smp_pkg.sv", "rtl/smp_tables_pkg.sv", "rtl/smp_clock_gate.sv",
                  "rtl/smp_shift_bank.sv", "rtl/smp_serial_mul.sv", "rtl/smp_ln.sv",
                  "rtl/smp_rng.sv", "rtl/smp_merge.sv", "rtl/smp_sampler.sv"],
    },
}

# Each survivor must be proved equivalent, and each control must fail its set-up
PROOFS = [
    ("gate_reset", "fp32_mul", "gate_reset.patch", "PASS"),
    ("gate_enable", "fp32_mul", "gate_enable.patch", "FAIL"),
    ("result_load", "serial_mul", "result_load.patch", "PASS"),
    ("result_late", "serial_mul", "result_late.patch", "FAIL"),
    ("reads", "sampler_reads", None, "PASS"),
    ("reads_control", "sampler_reads", "missing_pad.patch", "FAIL"),
]

FLIP_FLOPS = re.compile(r"^\$_(FF|DFF|DFFE|DFFSR|DFFSRE|SDFF|SDFFE|SDFFCE|ALDFF|ALDFFE|DLATCH)_")


def log(message):
    print(message, flush=True)


def patched_copy(patch_name, folder, rename):
    # Copy the sources and apply the patch. A pair renames every module, so that both copies
    # elaborate together.
    copy = folder / "patched"
    if copy.exists():
        shutil.rmtree(copy)
    shutil.copytree(ROOT / "rtl", copy / "rtl")
    patch = MUTANTS / patch_name
    result = subprocess.run(["patch", "-p1", "--no-backup-if-mismatch", "-d", str(copy), "-i", str(patch)],
                            capture_output=True, text=True)
    if result.returncode != 0:
        return None, f"{patch.name} does not apply: {result.stdout.strip()} {result.stderr.strip()}"
    log(f"  applied {patch.name}")
    if not rename:
        return copy, None

    modules = set()
    for source in (copy / "rtl").glob("*.sv"):
        modules.update(re.findall(r"^\s*module\s+(\w+)", source.read_text(), re.M))
    pattern = re.compile(r"\b(" + "|".join(sorted(modules)) + r")\b")
    for source in (copy / "rtl").glob("*.sv"):
        source.write_text(pattern.sub(r"mutant_\1", source.read_text()))
    return copy, None


def pair_initial_state(design, top):
    # Tie the initial state of every register of the mutant to its twin in the original
    module = design["modules"][top]
    public_names = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                public_names.setdefault(bit, []).append((name, index))
    named_bits = {(name, index): bit for name, net in module["netnames"].items()
                  for index, bit in enumerate(net["bits"])}
    state_bits = {bit for cell in module["cells"].values() if FLIP_FLOPS.match(cell["type"])
                  for bit in cell["connections"]["Q"]}

    gold_bits = []
    gate_bits = []
    gate_count = 0
    unpaired = []
    for bit in sorted(state_bits):
        names = public_names.get(bit, [])
        gold = [(name, index) for name, index in names if name.startswith("gold")]
        if not names:
            unpaired.append(f"unnamed bit {bit}")
        elif gold:
            twins = [named_bits.get(("gate" + name[4:], index)) for name, index in gold]
            twins = [twin for twin in twins if twin in state_bits]
            if twins:
                gold_bits.append(bit)
                gate_bits.append(twins[0])
            else:
                unpaired.append(f"{gold[0][0]}[{gold[0][1]}]")
        elif any(name.startswith("gate") for name, _ in names):
            gate_count += 1
    if gate_count != len(gold_bits) or len(set(gate_bits)) != len(gate_bits):
        unpaired.append(f"{len(gold_bits)} original register bits against {gate_count} in the mutant")

    # Show one shared arbitrary value on each pair of registers in the first step, so that both copies
    # start from the same state
    def parameter(value):
        return format(value, "032b")

    next_bit = 1 + max(bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int))
    first_bit = next_bit
    next_bit += 1
    module["cells"]["initial_step"] = {
        "hide_name": 0, "type": "$initstate", "parameters": {}, "attributes": {},
        "port_directions": {"Y": "output"}, "connections": {"Y": [first_bit]}}
    shared = list(range(next_bit, next_bit + len(gold_bits)))
    next_bit += len(gold_bits)
    module["cells"]["initial_value"] = {
        "hide_name": 0, "type": "$anyseq", "parameters": {"WIDTH": parameter(len(shared))}, "attributes": {},
        "port_directions": {"Y": "output"}, "connections": {"Y": shared}}

    raw_bits = {}
    for copy_bits in (gold_bits, gate_bits):
        for bit in copy_bits:
            raw_bits[bit] = next_bit
            next_bit += 1
    for cell in module["cells"].values():
        if FLIP_FLOPS.match(cell["type"]):
            cell["connections"]["Q"] = [raw_bits.get(bit, bit) for bit in cell["connections"]["Q"]]
    for copy_name, copy_bits in (("gold", gold_bits), ("gate", gate_bits)):
        for index, bit in enumerate(copy_bits):
            module["cells"][f"initial_{copy_name}_select_{index}"] = {
                "hide_name": 1, "type": "$_MUX_", "parameters": {}, "attributes": {},
                "port_directions": {"A": "input", "B": "input", "S": "input", "Y": "output"},
                "connections": {"A": [raw_bits[bit]], "B": [shared[index]], "S": [first_bit], "Y": [bit]}}
        module["netnames"][f"initial_{copy_name}_registers"] = {
            "hide_name": 0, "bits": [raw_bits[bit] for bit in copy_bits],
            "attributes": {"init": "0" * len(copy_bits)}}
    module["netnames"]["initial_step_flag"] = {"hide_name": 0, "bits": [first_bit], "attributes": {}}
    module["netnames"]["initial_shared_value"] = {"hide_name": 0, "bits": shared, "attributes": {}}

    # Drop any init value left on the readers' side, since the registers now sit behind the selects
    for net in module["netnames"].values():
        if "init" in net.get("attributes", {}) and any(bit in raw_bits for bit in net["bits"]):
            del net["attributes"]["init"]
    return len(gold_bits), unpaired


def build_model(setup_name, copy, folder):
    # Elaborate the design under its wrapper and turn the clock gates into enables
    setup = SETUPS[setup_name]
    if setup["pair"]:
        files = [ROOT / name for name in setup["files"]]
        files += [copy / name for name in setup["files"] if name not in PACKAGES]
    else:
        files = [(copy or ROOT) / name for name in setup["files"]]
    files += [CELL_MODEL, MUTANTS / f"{setup_name}.sv"]
    # Replace undefined bits with zero in both copies alike, since the AIGER writer takes no x
    script = folder / "model.ys"
    script.write_text(
        "# Generated by tests/formal/run_mutant_proofs.py\n"
        f"read_slang --top {setup['top']} -I{ROOT / 'rtl'} {' '.join(str(name) for name in files)}\n"
        f"hierarchy -top {setup['top']}\n"
        "proc\n"
        "setundef -zero\n"
        "flatten\n"
        "opt_clean\n"
        "memory_map\n"
        "opt_clean\n"
        "formalff -declockgate\n"
        "opt_clean\n"
        "select -assert-none t:$dlatch\n"
        "techmap\n"
        "setundef -zero\n"
        "opt_clean\n"
        "write_json model_raw.json\n")
    result = subprocess.run(["yosys", "-q", "-l", "model.log", "-s", "model.ys"], cwd=folder,
                            capture_output=True, text=True, timeout=BUILD_SECONDS)
    if result.returncode != 0:
        return f"yosys failed, see {folder / 'model.log'}"

    design = json.loads((folder / "model_raw.json").read_text())
    design["creator"] += ", edited by tests/formal/run_mutant_proofs.py"
    if setup["pair"]:
        paired, unpaired = pair_initial_state(design, setup["top"])
        if unpaired:
            return f"{len(unpaired)} register bits without a twin, first {', '.join(unpaired[:5])}"
        log(f"  built the miter, {paired} register bits start equal in both copies")
    else:
        log("  built the model")
    (folder / "model.json").write_text(json.dumps(design))
    return None


def run_proof(name, setup_name, patch_name, expected, build):
    folder = build / name
    folder.mkdir(parents=True, exist_ok=True)
    log(f"{name}: {setup_name}, {patch_name or 'original RTL'}, expected {expected}")
    start = time.monotonic()

    copy = None
    error = None
    if patch_name:
        copy, error = patched_copy(patch_name, folder, SETUPS[setup_name]["pair"])
    if error is None:
        error = build_model(setup_name, copy, folder)
    if error is not None:
        log(f"FAIL {name}: {error}")
        return False

    # Run the proof and read its verdict. In prove mode SymbiYosys gives FAIL only from the base case, so a control
    # that must fail runs the base case alone (mode bmc, same depth) where the engine is smtbmc: its induction half,
    # run at the same time, stops with a solver error while it writes the witness of a failed induction step on the
    # serial multiplier's miter, and whichever half ended first decided between FAIL and ERROR.
    config = (MUTANTS / f"{setup_name}.sby").read_text()
    if expected == "FAIL" and re.search(r"^smtbmc\b", config, re.M):
        config, count = re.subn(r"^mode prove$", "mode bmc", config, flags=re.M)
        if count != 1:
            log(f"FAIL {name}: {setup_name}.sby has no single 'mode prove' line")
            return False
        log("  base case only (mode bmc)")
    (folder / f"{setup_name}.sby").write_text(config)
    log(f"  sby {setup_name}.sby")
    try:
        result = subprocess.run(["sby", "-f", f"{setup_name}.sby"], cwd=folder, capture_output=True, text=True,
                                timeout=PROOF_SECONDS)
        output = result.stdout
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout.decode() if expired.stdout else ""
    (folder / "sby.log").write_text(output)
    for line in output.splitlines():
        if "summary:" in line:
            log(f"  {line.split('summary: ', 1)[1]}")
    done = [line for line in output.splitlines() if " DONE (" in line]
    verdict = re.search(r"DONE \((\w+)", done[-1]).group(1) if done else "ERROR"
    seconds = time.monotonic() - start
    if verdict == expected:
        log(f"PASS {name}: proof {verdict} as expected ({seconds:.0f} s)")
        return True
    log(f"FAIL {name}: proof {verdict}, expected {expected} ({seconds:.0f} s), see {folder / 'sby.log'}")
    return False


def main():
    parser = argparse.ArgumentParser(description="Prove surviving mutants equivalent and control mutants not")
    parser.add_argument("build", nargs="?", default=str(ROOT / "build" / "formal"),
                        help="work folder (default build/formal)")
    parser.add_argument("--only", action="append", metavar="NAME", help="run only this proof (repeatable)")
    arguments = parser.parse_args()
    build = Path(arguments.build).resolve()
    selected = [proof for proof in PROOFS if not arguments.only or proof[0] in arguments.only]
    if not selected:
        parser.error("no proof selected")

    # Refuse to report a pass without the tools
    missing = [tool for tool in TOOLS if shutil.which(tool) is None]
    if missing:
        log(f"FAIL: {', '.join(missing)} not found")
        log(f"0 passed, {len(selected)} failed")
        return 1

    results = [run_proof(name, setup, patch, expected, build) for name, setup, patch, expected in selected]
    passed = sum(results)
    log(f"{passed} passed, {len(results) - passed} failed")
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
