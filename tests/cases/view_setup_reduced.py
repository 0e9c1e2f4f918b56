# Bad input for the comparison of views with flat timing: a copy of a timing view in which every
# setup value of one input pin is reduced, as a view that promised the chip more time would be.
import re
import sys

view, pin, reduction, out = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4]

lines = open(view).read().split("\n")
inside_pin = False
inside_setup = False
changed = 0
for number, line in enumerate(lines):
    if re.match(r'\s*pin\("([^"]+)"\)', line):
        inside_pin = re.match(r'\s*pin\("([^"]+)"\)', line).group(1) == pin
    elif inside_pin and re.match(r"\s*timing\(\)", line):
        inside_setup = False
    elif inside_pin and re.match(r"\s*timing_type : setup_rising;", line):
        inside_setup = True
    elif inside_pin and inside_setup and '"' in line and "index_" not in line:
        def reduce(match):
            values = [float(value) - reduction for value in match.group(1).split(",")]
            return '"' + ",".join(f"{value:.5f}" for value in values) + '"'
        lines[number] = re.sub(r'"([-0-9.,e]+)"', reduce, line)
        changed += 1

if not changed:
    sys.exit(f"no setup table of pin {pin} in {view}")
open(out, "w").write("\n".join(lines))
print(f"reduced {changed} rows of the setup tables of {pin} by {reduction} ns")
