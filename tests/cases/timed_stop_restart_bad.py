#!/usr/bin/env python3
"""Copies an SDF with two faults in site 2. Its clock gate rises 0.8 ns late, which narrows every
high phase of that partition's gated clock by as much. One bit of its input register
(u_input.input_mask[0]) asks for 1 ns of hold time on D, which its input moves about 0.1 ns after
the clock edge."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("sdf_in")
parser.add_argument("sdf_out")
arguments = parser.parse_args()

GATE = r"u_site2/u_clock_ctrl\.u_gate\.u_cell"
REGISTER = r"u_site2/u_input\.input_mask\[0\]\$_DFF_P_"


def cell_span(text, instance):
    start = text.find("(INSTANCE " + instance + ")")
    if start < 0 or text.find("(INSTANCE " + instance + ")", start + 1) >= 0:
        sys.exit(f"instance {instance} not found exactly once")
    end = text.find("(CELL", start)
    return start, len(text) if end < 0 else end


# Each value is min::max or min:typ:max. The pattern's first group is kept, the second replaced.
def change(text, instance, pattern, value, label):
    start, end = cell_span(text, instance)
    cell, count = re.subn(pattern, lambda match: match.group(1) + value(match.group(2)), text[start:end])
    if not count:
        sys.exit(f"no {label} in {instance}")
    print(f"{instance}: {count} {label} changed")
    return text[:start] + cell + text[end:]


def later(values):
    return ":".join(f"{float(value) + 0.8:.4f}" if value else value for value in values.split(":"))


def one_ns(values):
    return ":".join("1.0000" if value else value for value in values.split(":"))


with open(arguments.sdf_in) as source:
    text = source.read()
text = change(text, GATE, r"(\(IOPATH CLK GCLK \()([-0-9.:]*)", later, "rising delay CLK to GCLK")
text = change(text, REGISTER, r"(\(HOLD \((?:posedge|negedge) D\) \(posedge CLK\) \()([-0-9.:]*)", one_ns,
              "hold time on D")
with open(arguments.sdf_out, "w") as result:
    result.write(text)
