#!/usr/bin/env python3
"""Compare a level's timing views with timing of its own netlists, port group by port group."""

import argparse
import json
import os
import re
import sys

# A view may be kinder than flat timing by at most this much, in ns. Clock-to-output is read
# between points of the load axis 0.03 to 0.14 pF apart, where the chord stood up to 5 ps off the
# driver's delay in a view written from the flat netlists themselves. Every other figure sits on a
# point of its table, and the path reports round margins to 0.1 ps.
TOLERANCE = 0.005

GROUPS = {
    "fal_top": [
        ("site vectors", "input", re.compile(r"site\d_vec_")),
        ("site status", "output", re.compile(r"site\d_status")),
        ("AHB inputs", "input", re.compile(r"ahb_")),
        ("AHB outputs", "output", re.compile(r"ahb_")),
        ("resets", "input", re.compile(r"(site\d|fab)_rst_n$")),
    ],
    "fal_site": [
        ("site vectors", "input", re.compile(r"vec_")),
        ("site status", "output", re.compile(r"(status|site_rst_sync_n)")),
        ("fabric inputs", "input", re.compile(r"(rec_ready|cfg_valid|cfg_data|stat_sel|clk_stop_req)")),
        ("fabric outputs", "output", re.compile(r"(rec_valid|rec_data|cfg_busy|site_in_reset|stat_data)")),
        ("resets", "input", re.compile(r"(site|fab)_rst_n$")),
    ],
}
# Held by case analysis in func, so neither the view nor flat timing has arcs for them
NOT_COMPARED = re.compile(r"scan_")

# Arcs of each direction: the name in the table, and whether a larger figure is the safer one
ARCS = {
    "input": [("setup", True), ("hold", True)],
    "output": [("clock-to-output late", True), ("clock-to-output early", False)],
}


class ReadError(Exception):
    pass


# Liberty

def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    for match in re.finditer(r'"[^"]*"|[A-Za-z0-9_.\-+\[\]!\']+|[(){};:,]', text):
        yield match.group(0)


def liberty_group(tokens, name, args):
    """A group as (name, args, attributes, subgroups); attributes map to lists of values."""
    attributes = {}
    groups = []
    for token in tokens:
        if token == "}":
            return (name, args, attributes, groups)
        if token == ";":
            continue
        following = next(tokens)
        if following == ":":
            value = next(tokens)
            if next(tokens) != ";":
                raise ReadError(f"attribute {token} not closed by ';'")
            attributes.setdefault(token, []).append(value.strip('"'))
        elif following == "(":
            values = []
            for item in tokens:
                if item == ")":
                    break
                if item != ",":
                    values.append(item.strip('"'))
            after = next(tokens)
            if after == "{":
                groups.append(liberty_group(tokens, token, values))
            elif after == ";":
                attributes.setdefault(token, []).append(values)
            else:
                raise ReadError(f"unexpected '{after}' after {token}(...)")
        else:
            raise ReadError(f"unexpected '{following}' after {token}")
    raise ReadError(f"file ends inside group {name}")


def read_liberty(path):
    tokens = liberty_tokens(open(path).read())
    name = next(tokens)
    if name != "library" or next(tokens) != "(":
        raise ReadError(f"{path}: no library group")
    args = []
    for item in tokens:
        if item == ")":
            break
        args.append(item)
    if next(tokens) != "{":
        raise ReadError(f"{path}: library group not opened")
    return liberty_group(tokens, "library", args)


def numbers(text):
    return [float(value) for value in text.split(",")]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    for index in range(len(axis) - 1):
        if point <= axis[index + 1] or index == len(axis) - 2:
            low, high = axis[index], axis[index + 1]
            share = (point - low) / (high - low)
            return values[index] + share * (values[index + 1] - values[index])


def table_value(table, templates, point):
    """A table read at the point, a dict from the template's variable names to values."""
    _, args, attributes, _ = table
    if args[0] == "scalar":
        return float(attributes["values"][0][0])
    variables, indices = templates[args[0]]
    indices = dict(indices)
    for number in ("1", "2"):
        if f"index_{number}" in attributes:
            indices[number] = numbers(attributes[f"index_{number}"][0][0])
    rows = [numbers(row) for row in attributes["values"][0]]
    if len(variables) == 1:
        return interpolate(indices["1"], rows[0], point[variables[0]])
    if variables[0] not in point or variables[1] not in point:
        raise ReadError(f"no value given for table variables {variables}")
    column = [interpolate(indices["2"], row, point[variables[1]]) for row in rows]
    return interpolate(indices["1"], column, point[variables[0]])


def view_figures(path, load, early_derate, late_derate):
    """Figures of a view: {(arc, port, clock): ns}, with every input and clock at zero transition.

    The view's checks hold the derates already, and its delays are nominal, so a delay is read
    as the chip's timing reads it under the same derates.
    """
    library = read_liberty(path)
    templates = {}
    for name, args, attributes, _ in library[3]:
        if name == "lu_table_template":
            variables = [attributes[key][0] for key in ("variable_1", "variable_2") if key in attributes]
            indices = {key[-1]: numbers(attributes[key][0][0]) for key in ("index_1", "index_2") if key in attributes}
            templates[args[0]] = (variables, indices)
    cells = [group for group in library[3] if group[0] == "cell"]
    if len(cells) != 1:
        raise ReadError(f"{path}: {len(cells)} cells, not one")

    pins = []
    for group in cells[0][3]:
        if group[0] == "pin":
            pins.append(group)
        elif group[0] == "bus":
            pins += [member for member in group[3] if member[0] == "pin"]

    figures = {}
    unknown = set()
    for _, (pin,), attributes, groups in pins:
        capacitance = float(attributes.get("capacitance", ["0"])[0])
        point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0,
                 "input_net_transition": 0.0, "total_output_net_capacitance": capacitance + load}
        for timing in [group for group in groups if group[0] == "timing"]:
            _, _, timing_attributes, tables = timing
            kind = timing_attributes.get("timing_type", ["combinational"])[0]
            related = timing_attributes.get("related_pin", [pin])[0]
            values = {table[0]: table_value(table, templates, point) for table in tables}
            constraints = [values[name] for name in ("rise_constraint", "fall_constraint") if name in values]
            delays = [values[name] for name in ("cell_rise", "cell_fall") if name in values]
            if kind in ("setup_rising", "recovery_rising"):
                arc, value = "setup", max(constraints)
            elif kind in ("hold_rising", "removal_rising"):
                arc, value = "hold", max(constraints)
            elif kind == "rising_edge" and "sdf_cond" in timing_attributes:
                arc, value = "clock-to-output early", min(delays) * early_derate
            elif kind == "rising_edge":
                arc, value = "clock-to-output late", max(delays) * late_derate
            elif kind == "max_clock_tree_path":
                arc, value = "insertion", values["cell_rise"] * late_derate
            elif kind in ("min_clock_tree_path", "min_pulse_width", "minimum_period"):
                continue
            else:
                unknown.add(f"{pin} {kind}")
                continue
            key = (arc, pin, related)
            larger = arc != "clock-to-output early"
            if key in figures:
                value = max(value, figures[key]) if larger else min(value, figures[key])
            figures[key] = value
    return figures, unknown


# Flat timing

def tcl_words(line):
    return [braced if braced else plain for braced, plain in re.findall(r"\{([^}]*)\}|(\S+)", line)]


def flat_figures(folder):
    """Figures of the flat run in the folder, keyed as the view's, and the checks of the method."""
    reports = {}
    ends = []
    periods = {}
    insertion = {}
    for line in open(os.path.join(folder, "ends.txt")):
        words = tcl_words(line)
        if words[0] == "report" and len(words) == 4:
            reports[(words[1], words[2])] = os.path.join(folder, words[3])
        elif words[0] == "end" and len(words) == 12:
            ends.append(words[1:])
        elif words[0] == "period" and len(words) == 3:
            periods[words[1]] = float(words[2])
        elif words[0] == "insertion" and len(words) == 4:
            insertion[words[1]] = (float(words[2]), words[3])
        else:
            raise ReadError(f"{folder}/ends.txt: unparsed line '{line.strip()}'")
    if not reports or not ends or not insertion:
        raise ReadError(f"{folder}/ends.txt: no path ends or clock arrivals")

    margins = {}
    for (port, delay), path in reports.items():
        for check in json.load(open(path))["checks"]:
            margins[(port, delay, check["endpoint"])] = check["margin"] * 1e9

    figures = {}
    faults = []
    unclocked = 0
    for port, delay, end, first, last, required, start_clock, clock, clock_pin, early, late in ends:
        first, last, required = float(first), float(last), float(required)
        output = end == port
        if output:
            arc = "clock-to-output late" if delay == "max" else "clock-to-output early"
            value, clock = last, start_clock
        elif not clock:
            unclocked += 1
            continue
        elif delay == "max":
            if (port, delay, end) not in margins:
                raise ReadError(f"{folder}: no report of the path {port} -> {end}")
            margin = margins[(port, delay, end)]
            arc, value = "setup", last - first - float(early) + margin
            # Where launch and capture clock agree, the required time tells the same margin.
            if start_clock == clock and abs(periods[clock] + float(early) - required - margin) > 0.002:
                faults.append(f"{port} -> {end}: setup {margin:.4f} ns in the report, "
                              f"{periods[clock] + float(early) - required:.4f} from the required time")
        else:
            arc, value = "hold", required - last + first
        key = (arc, port, clock)
        larger = arc != "clock-to-output early"
        if key in figures:
            value = max(value, figures[key][0]) if larger else min(value, figures[key][0])
            if value == figures[key][0]:
                continue
        figures[key] = (value, end)
    for clock, (late, pin) in insertion.items():
        figures[("insertion", clock, clock)] = (late, pin)
    return figures, faults, unclocked


def sdc_settings(path):
    """The output load and the early and late derates of the constraints."""
    text = open(path).read()
    load = re.search(r"^set_load\s+([0-9.]+)\s+\[all_outputs\]", text, re.M)
    derates = {}
    for match in re.finditer(r"^set_timing_derate\s+-(early|late)\s+([0-9.]+)\s*(-cell_delay|-net_delay)?\s*$",
                             text, re.M):
        derates.setdefault(match.group(1), set()).add(float(match.group(2)))
    if not load or set(derates) != {"early", "late"}:
        raise ReadError(f"{path}: no set_load on all outputs, or no early and late derate")
    # A view's delay is read under one derate, so cells and nets must share it.
    if any(len(values) != 1 for values in derates.values()):
        raise ReadError(f"{path}: cell and net derates differ")
    return float(load.group(1)), derates["early"].pop(), derates["late"].pop()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=sorted(GROUPS), default="fal_top")
    parser.add_argument("--sdc", required=True, help="the constraints that the views were written from")
    parser.add_argument("--view", nargs=2, action="append", metavar=("CORNER", "LIB"), required=True)
    parser.add_argument("--flat", nargs=2, action="append", metavar=("CORNER", "FOLDER"), required=True)
    args = parser.parse_args()
    groups = GROUPS[args.level]
    views = dict(args.view)
    flats = dict(args.flat)
    if set(views) != set(flats):
        print(f"corners of the views {sorted(views)} and of flat timing {sorted(flats)} differ")
        print("VIEWS AGAINST FLAT FAIL")
        return 1

    failures = 0
    rows = []
    try:
        load, early_derate, late_derate = sdc_settings(args.sdc)
        for corner in views:
            view, unknown = view_figures(views[corner], load, early_derate, late_derate)
            flat, faults, unclocked = flat_figures(flats[corner])
            for item in sorted(unknown):
                print(f"{corner}: view arc of a kind not compared: {item}  FAIL")
                failures += 1
            for fault in faults:
                print(f"{corner}: {fault}  FAIL")
                failures += 1
            print(f"{corner}: {len(view)} view figures, {len(flat)} flat figures, "
                  f"{unclocked} flat path ends without a clock left out")

            # scan ports are left out, and every other port must fall in a group
            for name, figures in (("view", view), ("flat", flat)):
                scan = [key for key in figures if NOT_COMPARED.match(key[1])]
                for key in scan:
                    del figures[key]
                print(f"{corner}: {len(scan)} {name} figures of scan ports not compared")
            for key in sorted(set(view) | set(flat)):
                if key[0] != "insertion" and not any(pattern.match(key[1]) for _, _, pattern in groups):
                    print(f"{corner}: {key[0]} of {key[1]} in no port group  FAIL")
                    failures += 1

            # Every figure must have its pair, except a view's setup or hold check that flat
            # timing lacks, as where an exception cuts the path there. That check is only stricter.
            for key in sorted(set(view) - set(flat)):
                if key[0] in ("setup", "hold"):
                    print(f"{corner}: {key[0]} of {key[1]} against {key[2]} only in the view, stricter")
                else:
                    print(f"{corner}: {key[0]} of {key[1]} against {key[2]} missing from flat timing  FAIL")
                    failures += 1
            for key in sorted(set(flat) - set(view)):
                print(f"{corner}: {key[0]} of {key[1]} against {key[2]} missing from the view  FAIL")
                failures += 1

            for group, direction, pattern in groups + [("clock insertion", "clock", None)]:
                arcs = ARCS.get(direction, [("insertion", True)])
                for arc, larger_safe in arcs:
                    keys = [key for key in set(view) & set(flat) if key[0] == arc and
                            (pattern.match(key[1]) if pattern else key[1] == key[2])]
                    if not keys:
                        print(f"{corner}: no {arc} figure of the {group}  FAIL")
                        failures += 1
                        continue
                    def kindness(key):
                        difference = view[key] - flat[key][0]
                        return -difference if larger_safe else difference
                    worst = max(sorted(keys), key=kindness)
                    status = "PASS" if kindness(worst) <= TOLERANCE else "FAIL"
                    failures += status == "FAIL"
                    rows.append((group, arc, corner, len(keys), f"{worst[1]} ({worst[2]})", view[worst],
                                 flat[worst][0], view[worst] - flat[worst][0], status))
    except (OSError, ValueError, KeyError, StopIteration, ReadError) as error:
        print(f"cannot be read: {error!r}")
        print("VIEWS AGAINST FLAT FAIL")
        return 1

    print(f"{'group':<16} {'arc':<22} {'corner':<6} {'arcs':>5}  {'kindest port (clock)':<30} "
          f"{'view':>7} {'flat':>7} {'diff':>7}  result")
    for group, arc, corner, count, port, view_value, flat_value, difference, status in rows:
        print(f"{group:<16} {arc:<22} {corner:<6} {count:>5}  {port:<30} {view_value:7.3f} {flat_value:7.3f} "
              f"{difference:+7.3f}  {status}")
    print(f"tolerance {TOLERANCE:.3f} ns")
    print("VIEWS AGAINST FLAT PASS" if not failures else f"VIEWS AGAINST FLAT FAIL ({failures})")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
