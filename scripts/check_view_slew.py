#!/usr/bin/env python3
"""Setup checks of the timing views over the input slew"""

import argparse
import itertools
import math
import os
import re
import sys
import tempfile

SETUP_TYPES = ("setup_rising", "setup_falling")
SLEW_AXIS = "constrained_pin_transition"
# Spreads this small are the views' rounding, not a slew effect
FLAT_PS = 0.01
TIME_UNITS_PS = {"1ps": 1.0, "10ps": 10.0, "100ps": 100.0, "1ns": 1000.0}

TOKEN = re.compile(r"""
    (?P<comment>/\*.*?\*/)
  | (?P<continuation>\\[ \t]*\n)
  | (?P<newline>\n)
  | (?P<space>[ \t\r\f]+)
  | (?P<string>"[^"]*")
  | (?P<punct>[(){}:;,])
  | (?P<word>[^\s(){}:;,"\\]+)
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)


class ViewError(Exception):
    pass


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokenize(text, path):
    tokens = []
    line = 1
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group()
        if kind == "other":
            raise ViewError(f"{path}:{line}: unexpected character {value!r}")
        if kind in ("newline", "string", "punct", "word"):
            tokens.append((kind, value, line))
        line += value.count("\n")
    return tokens


def parse(text, path):
    """Group tree of a Liberty file; simple attributes may end at the line's end."""
    tokens = tokenize(text, path)
    root = Group("file", [], 0)
    stack = [root]
    position = 0

    def fail(message):
        line = tokens[min(position, len(tokens) - 1)][2] if tokens else 0
        raise ViewError(f"{path}:{line}: {message}")

    def skip_newlines():
        nonlocal position
        while position < len(tokens) and tokens[position][0] == "newline":
            position += 1

    while True:
        skip_newlines()
        if position == len(tokens):
            break
        kind, value, line = tokens[position]
        if value == ";":
            position += 1
            continue
        if value == "}":
            if len(stack) == 1:
                fail("a '}' with no open group")
            stack.pop()
            position += 1
            continue
        if kind != "word":
            fail(f"expected a name, found {value!r}")
        name = value
        position += 1
        skip_newlines()
        if position == len(tokens):
            fail(f"'{name}' ends the file")
        value = tokens[position][1]

        # Read a simple attribute up to ';', the line's end or the group's end
        if value == ":":
            position += 1
            words = []
            while position < len(tokens) and tokens[position][1] not in (";", "}") \
                    and tokens[position][0] != "newline":
                words.append(tokens[position][1].strip('"'))
                position += 1
            if not words:
                fail(f"attribute '{name}' has no value")
            stack[-1].attributes[name] = " ".join(words)
            continue

        if value != "(":
            fail(f"expected ':' or '(' after '{name}', found {value!r}")

        # Read the arguments of a group or a complex attribute
        position += 1
        args = []
        current = ""
        while True:
            if position == len(tokens):
                fail(f"unclosed '(' after '{name}'")
            kind, value, _ = tokens[position]
            position += 1
            if value == ")":
                break
            if value == ",":
                args.append(current)
                current = ""
            elif kind == "string":
                current += value[1:-1]
            elif kind == "word":
                current += value
            elif kind != "newline":
                fail(f"unexpected {value!r} in the arguments of '{name}'")
        if current or args:
            args.append(current)
        args = [arg.strip() for arg in args]

        mark = position
        skip_newlines()
        if position < len(tokens) and tokens[position][1] == "{":
            group = Group(name, args, line)
            stack[-1].groups.append(group)
            stack.append(group)
            position += 1
        else:
            position = mark
            stack[-1].attributes.setdefault(name, []).append(args)
    if len(stack) > 1:
        raise ViewError(f"{path}: group '{stack[-1].kind}' of line {stack[-1].line} is not closed")
    return root


def numbers(text, where):
    try:
        return [float(item) for item in text.replace(",", " ").split()]
    except ValueError:
        raise ViewError(f"{where}: not a list of numbers: {text!r}")


def complex_list(group, name, where):
    """The one list of numbers of a complex attribute such as index_1 or values."""
    entries = group.attributes.get(name)
    if entries is None:
        return None
    if not isinstance(entries, list):
        raise ViewError(f"{where}: '{name}' is a simple attribute")
    if len(entries) != 1:
        raise ViewError(f"{where}: '{name}' is given {len(entries)} times")
    return [numbers(row, where) for row in entries[0]]


def table_axes(table, templates, where):
    """Variable and index of each axis, the table's own index taking precedence."""
    if not table.args or table.args[0] == "scalar":
        raise ViewError(f"{where}: a scalar table has no slew axis")
    template = templates.get(table.args[0])
    if template is None:
        raise ViewError(f"{where}: no lu_table_template named {table.args[0]!r}")
    axes = []
    for number in (1, 2, 3):
        variable = template.attributes.get(f"variable_{number}")
        if variable is None:
            break
        index = complex_list(table, f"index_{number}", where) or complex_list(template, f"index_{number}", where)
        if not index or len(index) != 1 or not index[0]:
            raise ViewError(f"{where}: no index_{number} for {variable}")
        axes.append((variable, index[0]))
    if not axes:
        raise ViewError(f"{where}: template {table.args[0]!r} has no variables")
    return axes


def slew_spread(table, templates, where):
    """Slew index and the widest spread of values along it, over every point of the other axes."""
    axes = table_axes(table, templates, where)
    variables = [variable for variable, _ in axes]
    if variables.count(SLEW_AXIS) != 1:
        raise ViewError(f"{where}: no {SLEW_AXIS} axis in {variables}")
    rows = complex_list(table, "values", where)
    if rows is None:
        raise ViewError(f"{where}: no values")
    sizes = [len(index) for _, index in axes]
    flat = [value for row in rows for value in row]
    row_length = sizes[-1]
    if len(flat) != math.prod(sizes) or any(len(row) != row_length for row in rows):
        raise ViewError(f"{where}: {len(flat)} values in rows of {[len(row) for row in rows]} "
                        f"for a table of {'x'.join(map(str, sizes))}")

    # Walk the slew axis at every point of the others
    axis = variables.index(SLEW_AXIS)
    slews = axes[axis][1]
    if len(slews) < 2:
        raise ViewError(f"{where}: the slew index has one point only")
    strides = [math.prod(sizes[number + 1:]) for number in range(len(sizes))]
    others = [range(size) if number != axis else [0] for number, size in enumerate(sizes)]
    spread = 0.0
    first = flat[0]
    for point in itertools.product(*others):
        base = sum(coordinate * stride for coordinate, stride in zip(point, strides))
        line = [flat[base + step * strides[axis]] for step in range(sizes[axis])]
        spread = max(spread, max(line) - min(line))
    return slews, spread, first


def input_pins(cell):
    """Pins of a cell with their direction, a bus's pins taking the bus's direction unless they set their own."""
    for pin in cell.children("pin"):
        yield pin, pin.attributes.get("direction")
    for bus in cell.children("bus") + cell.children("bundle"):
        direction = bus.attributes.get("direction")
        # A bus's own timing groups hold for every bit of it
        if bus.children("timing"):
            yield bus, direction
        for pin in bus.children("pin"):
            yield pin, pin.attributes.get("direction", direction)


def check_view(path):
    """Count the setup tables of a view and name every input pin with a table flat along the slew."""
    if not os.path.isfile(path):
        raise ViewError(f"{path}: no such file")
    with open(path) as stream:
        root = parse(stream.read(), path)
    libraries = root.children("library")
    if len(libraries) != 1 or root.groups != libraries or root.attributes:
        raise ViewError(f"{path}: not exactly one library group")
    library = libraries[0]
    unit = library.attributes.get("time_unit", "1ns").replace(" ", "")
    if unit not in TIME_UNITS_PS:
        raise ViewError(f"{path}: time_unit {unit} is not known")
    scale = TIME_UNITS_PS[unit]
    templates = {group.args[0]: group for group in library.children("lu_table_template") if group.args}

    tables = 0
    varying = 0
    pins = 0
    failures = []
    for cell in library.children("cell"):
        for pin, direction in input_pins(cell):
            if direction not in ("input", "inout"):
                continue
            name = ",".join(pin.args)
            flat = []
            counted = False
            for timing in pin.children("timing"):
                check = timing.attributes.get("timing_type")
                if check not in SETUP_TYPES:
                    continue
                for table in timing.children("rise_constraint") + timing.children("fall_constraint"):
                    where = f"{path}:{table.line} pin {name} {check} {table.kind}"
                    slews, spread, first = slew_spread(table, templates, where)
                    tables += 1
                    counted = True
                    if spread * scale > FLAT_PS:
                        varying += 1
                    else:
                        edge = table.kind.split("_")[0]
                        flat.append((check, edge, first * scale, slews))
            pins += counted
            if flat:
                slews = flat[0][3]
                described = ", ".join(f"{check} {edge} {value:.3f} ps" for check, edge, value, _ in flat)
                failures.append(f"{os.path.basename(path)} pin {name}: {described} at every slew "
                                f"from {slews[0] * scale:g} to {slews[-1] * scale:g} ps")
    if not tables:
        raise ViewError(f"{path}: no setup table on any input pin")
    return tables, varying, pins, failures


def run(paths):
    """Check every view, print its counts and each flat pin, and count the views that fail."""
    failed = 0
    for path in paths:
        print(f"check_view_slew: reading {path}", flush=True)
        try:
            tables, varying, pins, failures = check_view(path)
        except (ViewError, OSError, UnicodeDecodeError) as error:
            print(f"check_view_slew: FAIL {error}")
            failed += 1
            continue
        print(f"check_view_slew: {os.path.basename(path)}: {tables} setup tables on {pins} input pins, "
              f"{varying} vary with the slew")
        for failure in failures:
            print(f"check_view_slew: FAIL {failure}")
        failed += bool(failures)
    print(f"check_view_slew: {len(paths) - failed} views passed, {failed} failed")
    return failed


VIEW = """/* selftest view */
library (selftest_slow) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  nom_voltage : 0.63;
  lu_table_template(input_slew_check) {
    variable_1 : constrained_pin_transition;
    index_1("10.00000, 40.00000, 80.00000, 160.00000, 320.00000");
  }
  lu_table_template(constraint_2d) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1 ("10, 80");
    index_2 ("10, 320");
  }
  cell ("selftest") {
    area : 0.364 
    pin("clk") {
      direction : input;
      clock : true;
    }
    pin("req_valid") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(input_slew_check) {
          values("%(rise)s");
        }
        fall_constraint(input_slew_check) {
          values("%(fall)s");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(input_slew_check) {
          values("-29.87041, -29.87041, -29.87041, -29.87041, -29.87041");
        }
      }
    }
    bus("w_data") {
      bus_type : w_data;
      direction : input;
    pin("w_data[0]") {
      timing() {
        related_pin : "clk";
        timing_type : setup_falling;
        rise_constraint(constraint_2d) {
          values ( \\
            "%(near)s", \\
            "%(far)s" \\
          )
        }
      }
    }
    }
    pin("tok_valid") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("1.00000");
        }
      }
    }
  }
}
"""
GOOD = {"rise": "50.47223, 61.10760, 71.73446, 86.57320, 105.67229",
        "fall": "34.83505, 45.61752, 57.17134, 72.40044, 91.15366",
        "near": "50.47223, 105.67229", "far": "60.10000, 112.20000"}
FLAT = {"rise": "40.30000, 40.30000, 40.30000, 40.30000, 40.30000",
        "fall": "34.83505, 45.61752, 57.17134, 72.40044, 91.15366",
        "near": "50.47223, 50.47223", "far": "60.10000, 60.10000"}


def selftest():
    """A good view must pass; a flat one, one without setup tables, a cut one and a missing one must fail."""
    with tempfile.TemporaryDirectory(prefix="check_view_slew_") as folder:
        cases = {
            "good": VIEW % GOOD,
            "flat": VIEW % FLAT,
            "hold_only": (VIEW % GOOD).replace("setup_", "hold_"),
            "cut": (VIEW % GOOD)[:(VIEW % GOOD).index("bus(")],
        }
        paths = {}
        for name, text in cases.items():
            paths[name] = os.path.join(folder, f"selftest_{name}.lib")
            with open(paths[name], "w") as stream:
                stream.write(text)
        paths["missing"] = os.path.join(folder, "selftest_missing.lib")

        # Pass the good view first, so that a failure below is not a broken reader
        print("selftest: good view, every setup table over the slew")
        if run([paths["good"]]):
            print("selftest: FAIL the good view was refused")
            return 1
        tables, varying, pins, _ = check_view(paths["good"])
        if (tables, varying, pins) != (3, 3, 2):
            print(f"selftest: FAIL good view read as {tables} tables on {pins} pins, expected 3 on 2")
            return 1

        # Refuse the bad views
        caught = 0
        print("selftest: view with req_valid rise and w_data[0] at one value at every slew")
        if run([paths["flat"]]) == 1:
            failures = check_view(paths["flat"])[3]
            named = sorted(failure.split(" pin ")[1].split(":")[0] for failure in failures)
            caught += named == ["req_valid", "w_data[0]"]
            print(f"selftest: flat pins named: {', '.join(named)}")
        for name, title in (("hold_only", "view with hold tables only"), ("cut", "view cut short"),
                            ("missing", "missing view")):
            print(f"selftest: {title}")
            caught += run([paths[name]]) == 1
    print(f"selftest: {caught} of 4 bad views caught")
    return 0 if caught == 4 else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", nargs="*")
    parser.add_argument("--selftest", action="store_true")
    arguments = parser.parse_args()
    if arguments.selftest:
        return selftest()
    if not arguments.views:
        print("check_view_slew: FAIL no view named")
        return 1
    return 1 if run(arguments.views) else 0


if __name__ == "__main__":
    sys.exit(main())
