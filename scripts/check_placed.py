#!/usr/bin/env python3
# Placement check against a level's targets

import argparse
import fnmatch
import os
import subprocess
import sys
import tempfile
import tomllib

import odb


class Report:
    def __init__(self, quiet=False):
        self.passed = 0
        self.failed = []
        self.quiet = quiet

    def check(self, name, ok, detail):
        if ok:
            self.passed += 1
        else:
            self.failed.append(name)
        if not self.quiet:
            print(f"  {'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def make_settings(config, names):
    # Evaluate the level's config.mk with make itself, as ORFS would
    with tempfile.NamedTemporaryFile("w", suffix=".mk", delete=False) as printer:
        printer.write("print-%:\n\t@echo '$*=$($*)'\n")
    try:
        result = subprocess.run(
            ["make", "--no-print-directory", "-s", "-f", config, "-f", printer.name]
            + [f"print-{name}" for name in names],
            capture_output=True, text=True, check=True)
    finally:
        os.unlink(printer.name)
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("=")
        values[name] = value.strip()
    return values


def rect(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def contains(outer, inner):
    return (outer[0] <= inner[0] and outer[1] <= inner[1]
            and inner[2] <= outer[2] and inner[3] <= outer[3])


def overlaps(first, second):
    return (first[0] < second[2] and second[0] < first[2]
            and first[1] < second[3] and second[1] < first[3])


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def check_settings(report, targets, config):
    wanted = targets.get("settings", {})
    if not wanted:
        return
    try:
        found = make_settings(config, list(wanted))
    except (OSError, subprocess.CalledProcessError) as error:
        report.check("settings", False, f"cannot evaluate {config}: {error}")
        return
    for name, value in wanted.items():
        report.check(f"settings/{name}", found.get(name) == str(value),
                     f"{config} gives '{found.get(name)}', target '{value}'")


def check_outline(report, block, outline):
    die = block.getDieArea()
    core = block.getCoreArea()
    core_area = microns(block, core.dx()) * microns(block, core.dy())

    if "die_width_um" in outline:
        width = microns(block, die.dx())
        report.check("outline/width", abs(width - outline["die_width_um"]) < 0.01,
                     f"die {width:.3f} um wide, target {outline['die_width_um']}")
    if "aspect_ratio" in outline:
        low, high = outline["aspect_ratio"]
        aspect = die.dx() / die.dy()
        report.check("outline/aspect", low <= aspect <= high,
                     f"die {microns(block, die.dx()):.3f} x {microns(block, die.dy()):.3f} um is "
                     f"{aspect:.2f}:1, target {low} to {high}")
    if "core_margin_um" in outline:
        margin = min(microns(block, core.xMin() - die.xMin()),
                     microns(block, core.yMin() - die.yMin()),
                     microns(block, die.xMax() - core.xMax()),
                     microns(block, die.yMax() - core.yMax()))
        report.check("keepout/core_margin", margin >= outline["core_margin_um"] - 0.001,
                     f"core inset {margin:.3f} um, target {outline['core_margin_um']}")
        outside = [inst.getName() for inst in block.getInsts()
                   if inst.getMaster().isCore() and inst.isPlaced()
                   and not contains(rect(core), rect(inst.getBBox()))]
        report.check("keepout/cells_in_core", not outside,
                     f"{len(outside)} cells outside the core {outside[:3]}")

    if "utilization_pct" in outline:
        prop = odb.dbDoubleProperty.find(block, "floorplan_cell_area_um2")
        if prop is None:
            report.check("outline/utilization", False,
                         "no floorplan_cell_area_um2 in the database")
        else:
            planned = 100 * prop.getValue() / core_area
            tolerance = outline.get("utilization_tolerance_pct", 1.0)
            report.check("outline/utilization",
                         abs(planned - outline["utilization_pct"]) <= tolerance,
                         f"{prop.getValue():.1f} um2 of synthesized cells in "
                         f"{core_area:.1f} um2 of core is {planned:.2f}%, "
                         f"target {outline['utilization_pct']} +/- {tolerance}")
    if "placed_utilization_max_pct" in outline:
        cells = sum(microns(block, inst.getMaster().getWidth())
                    * microns(block, inst.getMaster().getHeight())
                    for inst in block.getInsts()
                    if inst.getMaster().isCore() and not inst.getMaster().isFiller())
        macros = sum(microns(block, inst.getBBox().getDX())
                     * microns(block, inst.getBBox().getDY())
                     for inst in block.getInsts() if inst.getMaster().isBlock())
        placed = 100 * (cells + macros) / core_area
        report.check("outline/placed_utilization",
                     placed <= outline["placed_utilization_max_pct"],
                     f"{placed:.2f}% with taps and buffers, "
                     f"at most {outline['placed_utilization_max_pct']}")


def check_channels(report, block, channels):
    # Gaps between neighbouring blocks of one row
    for entry in channels:
        boxes = sorted(rect(inst.getBBox()) for inst in block.getInsts()
                       if fnmatch.fnmatchcase(inst.getMaster().getName(), entry["master"]))
        rows = {}
        for box in boxes:
            rows.setdefault((box[1], box[3]), []).append(box)
        gaps = [microns(block, right[0] - left[2]) for row in rows.values()
                for left, right in zip(row, row[1:])]
        widest = max(gaps, default=None)
        report.check(f"channels/{entry['master']}",
                     bool(gaps) and 0 <= min(gaps) and widest <= entry["max_um"],
                     f"{len(gaps)} channels in {len(rows)} rows, "
                     f"{min(gaps, default=0):.3f} to {widest or 0:.3f} um, at most {entry['max_um']}")


def pin_side(die, box):
    sides = []
    if box.yMin() == die.yMin():
        sides.append("south")
    if box.yMax() == die.yMax():
        sides.append("north")
    if box.xMin() == die.xMin():
        sides.append("west")
    if box.xMax() == die.xMax():
        sides.append("east")
    return sides


def check_pins(report, block, pins):
    die = block.getDieArea()
    wrong_side, wrong_layer, unplaced, supply_wrong = [], [], [], []
    supply_count = 0
    for port in block.getBTerms():
        boxes = [box for pin in port.getBPins() for box in pin.getBoxes()]
        if port.getSigType() in ("POWER", "GROUND"):
            for box in boxes:
                supply_count += 1
                if box.getTechLayer().getName() != pins["supply_layer"]:
                    supply_wrong.append(port.getName())
            continue
        if not boxes:
            unplaced.append(port.getName())
            continue
        for box in boxes:
            if not set(pin_side(die, box)) & set(pins["sides"]):
                wrong_side.append(port.getName())
            if box.getTechLayer().getName() not in pins["layers"]:
                wrong_layer.append(port.getName())
    report.check("pins/placed", not unplaced, f"{len(unplaced)} ports without a pin {unplaced[:3]}")
    report.check("pins/side", not wrong_side,
                 f"{len(wrong_side)} pins off the {'/'.join(pins['sides'])} edge {wrong_side[:3]}")
    report.check("pins/layer", not wrong_layer,
                 f"{len(wrong_layer)} pins off {pins['layers']} {wrong_layer[:3]}")
    report.check("pins/supply", supply_count > 0 and not supply_wrong,
                 f"{supply_count} supply pins, {len(supply_wrong)} off {pins['supply_layer']}")


def check_macros(report, block, macros):
    listed = {entry["master"]: entry for entry in macros}
    unknown, wrong_orient, counts = [], [], {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        entry = next((entry for pattern, entry in listed.items()
                      if fnmatch.fnmatchcase(master.getName(), pattern)), None)
        if entry is None:
            unknown.append(inst.getName())
            continue
        counts[entry["master"]] = counts.get(entry["master"], 0) + 1
        if inst.getOrient() not in entry["orientations"]:
            wrong_orient.append(f"{inst.getName()} {inst.getOrient()}")
        halo = entry.get("halo_um", 0)
        if halo:
            box = inst.getBBox()
            grow = int(halo * block.getDbUnitsPerMicron())
            keepout = (box.xMin() - grow, box.yMin() - grow,
                       box.xMax() + grow, box.yMax() + grow)
            inside = [other.getName() for other in block.getInsts()
                      if other.getMaster().isCore()
                      and overlaps(keepout, rect(other.getBBox()))
                      and not other.getMaster().getName().startswith("TAPCELL")]
            report.check(f"keepout/{inst.getName()}", not inside,
                         f"{len(inside)} cells within {halo} um {inside[:3]}")
    report.check("macros/listed", not unknown, f"{len(unknown)} macros not in the targets {unknown[:3]}")
    report.check("macros/orientation", not wrong_orient, f"{wrong_orient[:3] or 'all as listed'}")
    for entry in macros:
        if "count" in entry:
            found = counts.get(entry["master"], 0)
            report.check(f"macros/count/{entry['master']}", found == entry["count"],
                         f"{found} placed, target {entry['count']}")


def pass_cell_output(inst):
    outputs = [iterm for iterm in inst.getITerms()
               if iterm.isOutputSignal() and iterm.getNet() is not None]
    return outputs[0].getNet() if len(outputs) == 1 else None


def through_output(iterm, scan):
    # A chain passes a lockup latch from D to Q and a block from scan_in[i] to scan_out[i]
    inst = iterm.getInst()
    pin = iterm.getMTerm().getName()
    if matches(inst.getMaster().getName(), scan.get("latches", [])) and pin == "D":
        output = inst.findITerm("Q")
        return output.getNet() if output is not None else None
    if inst.getMaster().isBlock() and pin.startswith(scan["in_port"] + "["):
        output = inst.findITerm(pin.replace(scan["in_port"], scan["out_port"], 1))
        return output.getNet() if output is not None else None
    return None


def reach(net, scan, pass_cells, seen):
    # Scan inputs and output ports that a net reaches through buffers and inverters
    scan_inputs, ports = [], []
    for iterm in net.getITerms():
        inst = iterm.getInst()
        name = inst.getMaster().getName()
        if not iterm.isInputSignal() or inst.getName() in seen:
            continue
        if name == scan["cell"] and iterm.getMTerm().getName() == "SI":
            scan_inputs.append(inst)
        elif through_output(iterm, scan) is not None:
            seen.add(inst.getName())
            if inst.getMaster().isBlock():
                scan["_blocks"].append(inst.getName())
            more_inputs, more_ports = reach(through_output(iterm, scan), scan, pass_cells, seen)
            scan_inputs += more_inputs
            ports += more_ports
        elif matches(name, pass_cells):
            seen.add(inst.getName())
            output = pass_cell_output(inst)
            if output is not None:
                more_inputs, more_ports = reach(output, scan, pass_cells, seen)
                scan_inputs += more_inputs
                ports += more_ports
    ports += [port.getName() for port in net.getBTerms()
              if port.getName().startswith(scan["out_port"] + "[")]
    return scan_inputs, ports


def driven_by_port(net, port_name, pass_cells, depth=0):
    if any(port.getName() == port_name for port in net.getBTerms()):
        return True
    if depth > 64:
        return False
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.isOutputSignal() and matches(inst.getMaster().getName(), pass_cells):
            inputs = [term for term in inst.getITerms()
                      if term.isInputSignal() and term.getNet() is not None]
            return len(inputs) == 1 and driven_by_port(inputs[0].getNet(), port_name,
                                                        pass_cells, depth + 1)
    return False


def check_scan(report, block, scan):
    pass_cells = scan.get("pass_cells", [])
    flops = {inst.getName(): inst for inst in block.getInsts()
             if inst.getMaster().getName() == scan["cell"]}
    others = [inst.getName() for inst in block.getInsts()
              if inst.getMaster().isSequential()
              and inst.getMaster().getName() != scan["cell"]
              and not matches(inst.getMaster().getName(), scan.get("keep", []))]
    report.check("scan/all_registers", not others and flops,
                 f"{len(flops)} scan flops, {len(others)} other registers {others[:3]}")

    unenabled = [name for name, inst in flops.items()
                 if inst.findITerm("SE").getNet() is None
                 or not driven_by_port(inst.findITerm("SE").getNet(), scan["enable_port"], pass_cells)]
    report.check("scan/enable", not unenabled,
                 f"{len(unenabled)} SE pins not on {scan['enable_port']} {unenabled[:3]}")

    visited, lengths, faults, hops = set(), [], [], []
    chain = 0
    blocks_per_chain = []
    while block.findBTerm(f"{scan['in_port']}[{chain}]") is not None:
        port = block.findBTerm(f"{scan['in_port']}[{chain}]")
        net, length, end, previous = port.getNet(), 0, None, None
        scan["_blocks"] = []
        while net is not None and end is None:
            scan_inputs, ports = reach(net, scan, pass_cells, set())
            if len(scan_inputs) + len(ports) != 1:
                end = f"branches to {len(scan_inputs)} flops and ports {ports}"
            elif ports:
                end = ports[0]
            else:
                flop = scan_inputs[0]
                if flop.getName() in visited:
                    end = f"meets {flop.getName()} twice"
                    break
                visited.add(flop.getName())
                length += 1
                x, y = flop.getLocation()
                if previous is not None:
                    hops.append(microns(block, abs(x - previous[0]) + abs(y - previous[1])))
                previous = (x, y)
                net = flop.findITerm("QN").getNet()
        expected = f"{scan['out_port']}[{chain}]"
        if end != expected:
            faults.append(f"chain {chain} ends at {end}")
        lengths.append(length)
        blocks_per_chain.append(len(scan["_blocks"]))
        if not report.quiet:
            print(f"  chain {chain}: {length} flops and {len(scan['_blocks'])} blocks to {end}", flush=True)
        chain += 1
    if "blocks_per_chain" in scan:
        wrong = [count for count in blocks_per_chain if count != scan["blocks_per_chain"]]
        report.check("scan/blocks", not wrong and blocks_per_chain,
                     f"blocks per chain {sorted(set(blocks_per_chain))}, target {scan['blocks_per_chain']}")
    report.check("scan/chains", chain == scan["chains"] and not faults,
                 f"{chain} chains, target {scan['chains']} {faults[:3]}")
    missed = len(flops) - len(visited)
    report.check("scan/coverage", missed == 0, f"{missed} scan flops on no chain")
    if lengths and "max_length_spread" in scan:
        spread = max(lengths) - min(lengths)
        report.check("scan/balance", spread <= scan["max_length_spread"],
                     f"lengths {min(lengths)} to {max(lengths)}")
    if hops and "max_mean_hop_um" in scan:
        mean = sum(hops) / len(hops)
        report.check("scan/order", mean <= scan["max_mean_hop_um"],
                     f"{mean:.2f} um between neighbours on average, "
                     f"at most {scan['max_mean_hop_um']}")


def check_routing(report, block, routing):
    tech = block.getDataBase().getTech()
    top = tech.findLayer(routing["max_layer"]).getRoutingLevel()
    high_pins = [port.getName() for port in block.getBTerms()
                 if port.getSigType() not in ("POWER", "GROUND")
                 for pin in port.getBPins() for box in pin.getBoxes()
                 if box.getTechLayer().getRoutingLevel() > top]
    report.check("routing/pins", not high_pins,
                 f"{len(high_pins)} pins above {routing['max_layer']} {high_pins[:3]}")
    # Count rails and straps, not the landing pads of via stacks
    supply_layers = set()
    long_wire = 2 * block.getDbUnitsPerMicron()
    for net in block.getNets():
        for swire in net.getSWires():
            for wire in swire.getWires():
                if not wire.isVia() and max(wire.getDX(), wire.getDY()) >= long_wire:
                    supply_layers.add(wire.getTechLayer().getName())
    wanted = set(routing.get("supply_layers", []))
    report.check("routing/supply_layers", supply_layers == wanted,
                 f"grid on {sorted(supply_layers)}, target {sorted(wanted)}")

    # Hold rails and straps to the kit's widest metal, which the deck checks
    # only above twice that width on M9
    for layer_name, limit in sorted(routing.get("max_supply_width_um", {}).items()):
        widest = 0
        shapes = 0
        for net in block.getNets():
            for swire in net.getSWires():
                for wire in swire.getWires():
                    if wire.isVia() or wire.getTechLayer().getName() != layer_name:
                        continue
                    shapes += 1
                    widest = max(widest, min(wire.getDX(), wire.getDY()))
        widest_um = microns(block, widest)
        report.check(f"routing/supply_width_{layer_name}", shapes > 0 and widest_um <= limit + 1e-6,
                     f"{shapes} supply shapes on {layer_name}, widest {widest_um:.3f} um, at most {limit}")
    high_wires = 0
    for net in block.getNets():
        wire = net.getWire()
        if wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer.getRoutingLevel() > top:
                high_wires += 1
                break
    report.check("routing/signal_wires", high_wires == 0,
                 f"{high_wires} nets with wires above {routing['max_layer']}")


def run(level, database, targets_path, config_path, quiet=False):
    report = Report(quiet)
    with open(targets_path, "rb") as handle:
        targets = tomllib.load(handle)
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    if not quiet:
        print(f"check_placed: {level}, {database} against {targets_path}", flush=True)
    check_settings(report, targets, config_path)
    check_outline(report, block, targets.get("outline", {}))
    check_pins(report, block, targets["pins"])
    check_macros(report, block, targets.get("macro", []))
    check_channels(report, block, targets.get("channel", []))
    check_scan(report, block, targets["scan"])
    check_routing(report, block, targets["routing"])
    return report


def selftest(level, database):
    # Feed the check wrong targets and settings, each of which must fail
    cases = "tests/cases/check_placed"
    expected = {
        "smp_tile": {
            f"{cases}/wrong_targets.toml": {"outline/utilization", "pins/side", "scan/chains",
                                            "outline/width", "routing/supply_layers"},
            f"{cases}/wrong_settings.mk": {"settings/MAX_ROUTING_LAYER", "settings/SCAN_CHAINS"},
        },
        "smp_top": {
            f"{cases}/smp_top_wrong_targets.toml": {"outline/aspect", "channels/smp_tile",
                                                    "macros/orientation", "pins/side",
                                                    "routing/supply_width_M7"},
            f"{cases}/smp_top_wrong_settings.mk": {"settings/MAX_ROUTING_LAYER"},
        },
    }[level]
    failures = 0
    for case, wanted in expected.items():
        targets = case if case.endswith(".toml") else f"flow/{level}/targets.toml"
        config = case if case.endswith(".mk") else f"flow/{level}/config.mk"
        print(f"selftest: {case}", flush=True)
        report = run(level, database, targets, config, quiet=True)
        missed = wanted - set(report.failed)
        print(f"  failed as expected: {sorted(wanted & set(report.failed))}")
        if missed:
            print(f"  FAIL: the check passed {sorted(missed)}")
            failures += 1
    return failures


def main():
    parser = argparse.ArgumentParser(
        description="Run under 'openroad -python -exit' from the project root.")
    parser.add_argument("level")
    parser.add_argument("database")
    parser.add_argument("--targets")
    parser.add_argument("--config")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    if not os.path.exists(args.database):
        print(f"check_placed: {args.database} does not exist")
        print("0 passed, 1 failed")
        return 1
    if args.selftest:
        failures = selftest(args.level, args.database)
        print(f"{2 - failures} passed, {failures} failed")
        return 1 if failures else 0
    report = run(args.level, args.database,
                 args.targets or f"flow/{args.level}/targets.toml",
                 args.config or f"flow/{args.level}/config.mk")
    print(f"{report.passed} passed, {len(report.failed)} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
