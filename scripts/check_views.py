#!/usr/bin/env python3
"""Check a level's hand-off views against each other: LEF, netlist and timing views per corner."""

import argparse
import re
import sys

CORNERS = ("fast", "typ", "slow")
DELAY_TYPES = ("rising_edge", "falling_edge", "combinational", "max_clock_tree_path",
               "min_clock_tree_path")


class ViewError(Exception):
    pass


def lef_pins(path, macro):
    pins = set()
    inside = False
    pin = None
    use = {}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = len(words) > 1 and words[1] == macro
        elif inside and words[0] == "PIN":
            pin = words[1]
            use[pin] = "SIGNAL"
        elif inside and pin and words[0] == "USE":
            use[pin] = words[1]
        elif inside and words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
    if not use:
        raise ViewError(f"{path}: no pin of macro {macro}")
    for name, kind in use.items():
        if kind not in ("POWER", "GROUND"):
            pins.add(name)
    return pins


def netlist_ports(path, module):
    text = open(path).read()
    start = re.search(r"^\s*module\s+" + re.escape(module) + r"\b", text, re.M)
    if not start:
        raise ViewError(f"{path}: no module {module}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    ports = set()
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[(\d+):(\d+)\]\s*)?([^;]+);",
                             body, re.M):
        names = [name.strip() for name in match.group(5).split(",")]
        for name in names:
            if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
                raise ViewError(f"{path}: unparsed port declaration '{match.group(0).strip()}'")
            if match.group(2):
                high = int(match.group(3))
                low = int(match.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports.add(f"{name}[{bit}]")
            else:
                ports.add(name)
    if not ports:
        raise ViewError(f"{path}: module {module} declares no port")
    return ports


def liberty_view(path):
    """Pins and the largest value of every delay table, keyed by pin, related pin, type and table.

    The views give early times in the timing groups that carry an sdf_cond, late times in the others.
    """
    pins = set()
    arcs = {}
    pin = None
    timing = None
    depth = 0
    table = None
    values = []
    for number, line in enumerate(open(path), 1):
        pin_match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', line)
        if pin_match and timing is None:
            pin = pin_match.group(1)
            pins.add(pin)
            continue
        if timing is None:
            if re.match(r"\s*timing\s*\(\s*\)\s*\{", line):
                if pin is None:
                    raise ViewError(f"{path}:{number}: timing group outside a pin")
                timing = {"related_pin": None, "timing_type": "combinational", "times": "late"}
                depth = 1
            continue

        attribute = re.match(r'\s*(related_pin|timing_type)\s*:\s*"?([^";]+)"?\s*;', line)
        if attribute and depth == 1:
            timing[attribute.group(1)] = attribute.group(2).strip()
        if re.match(r"\s*sdf_cond\s*:", line) and depth == 1:
            timing["times"] = "early"
        table_match = re.match(r"\s*(cell_rise|cell_fall)\s*\(", line)
        if table_match and depth == 1:
            table = table_match.group(1)
            values = []
        elif table and "index_" not in line:
            for quoted in re.findall(r'"([^"]*)"', line):
                values += [float(value) for value in quoted.split(",")]
        depth += line.count("{") - line.count("}")

        if table and depth == 1:
            if timing["timing_type"] in DELAY_TYPES:
                if timing["timing_type"].endswith("clock_tree_path"):
                    timing["related_pin"] = pin
                if not values or timing["related_pin"] is None:
                    raise ViewError(f"{path}:{number}: delay table without values or related pin")
                key = (pin, timing["related_pin"], timing["timing_type"], timing["times"], table)
                if key in arcs:
                    raise ViewError(f"{path}:{number}: a second {table} table for {key[:4]}")
                arcs[key] = (max(values), values[0])
            table = None
        if depth == 0:
            timing = None
    if not pins:
        raise ViewError(f"{path}: no pin")
    if timing is not None:
        raise ViewError(f"{path}: ends inside a timing group")
    return pins, arcs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    for corner in CORNERS:
        parser.add_argument(f"--{corner}", required=True, help=f"timing view of the {corner} corner")
    args = parser.parse_args()
    failures = 0

    try:
        expected = lef_pins(args.lef, args.top)
        ports = netlist_ports(args.netlist, args.top)
        views = {corner: liberty_view(getattr(args, corner)) for corner in CORNERS}
    except (OSError, ValueError, ViewError) as error:
        print(f"views  cannot be read: {error}")
        print("VIEWS FAIL")
        return 1

    # the same signal pins everywhere
    for name, pins in [("netlist", ports)] + [(f"{corner} view", views[corner][0]) for corner in CORNERS]:
        missing = sorted(expected - pins)
        extra = sorted(pins - expected)
        status = "PASS" if not missing and not extra else "FAIL"
        failures += status == "FAIL"
        print(f"pins   {name:<10} {len(pins)} against {len(expected)} in the LEF, "
              f"missing {missing[:5]}, extra {extra[:5]}  {status}")

    # every delay arc in every corner, and faster at fast than at typical, and at typical than at slow
    keys = set(views["slow"][1])
    for corner in CORNERS:
        if set(views[corner][1]) != keys:
            print(f"arcs   {corner} view has other delay arcs than the slow view  FAIL")
            failures += 1
    keys &= set(views["fast"][1]) & set(views["typ"][1])
    if not keys:
        print("arcs   no delay arc in the views  FAIL")
        failures += 1
    delay = {corner: {key: value[0] for key, value in views[corner][1].items()} for corner in CORNERS}
    wrong = [key for key in sorted(keys) if not delay["fast"][key] < delay["typ"][key] < delay["slow"][key]]
    status = "PASS" if not wrong else "FAIL"
    failures += bool(wrong)
    print(f"arcs   {len(keys)} delay arcs, fast < typ < slow in {len(keys) - len(wrong)}  {status}")
    for key in wrong[:10]:
        print(f"       {key[0]} from {key[1]} ({key[2]}, {key[3]}, {key[4]}): fast {delay['fast'][key]:.3f}, "
              f"typ {delay['typ'][key]:.3f}, slow {delay['slow'][key]:.3f} ns")

    # clock insertion as the views give it, at the smallest transition at the clock pin
    for key in sorted(keys):
        if key[2] == "max_clock_tree_path" and key[4] == "cell_rise":
            figures = ", ".join(f"{corner} {views[corner][1][key][1]:.3f}" for corner in CORNERS)
            print(f"clock  {key[0]:<10} insertion {figures} ns")

    print("VIEWS PASS" if not failures else "VIEWS FAIL")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
