#!/usr/bin/env python3
"""Copy of the kit's cell models in which a flop that misses a timing check settles at random."""

import re
import sys

# A notifier that toggles leaves the flop's state unknown until its next clean edge. The copy
# shows that state as 0 or 1 at random instead. A miss within 2 ns of a reset release shows as the
# reset value or the data, since those are the only values such a flop can take.
RESOLUTION = """\
{indent}// timing check misses settle at random
{indent}wire resolved_IQ;
{indent}reg miss_value;
{indent}reg missed = 1'b0;
{indent}realtime release_time = -1.0e9;
{indent}always @(posedge delayed_RESET_B)
{indent}	release_time = $realtime;
{indent}always @(notifier) begin
{indent}	missed = 1'b1;
{indent}	if ($realtime - release_time < 2.0)
{indent}		miss_value = ($urandom % 2) ? {data} : 1'b0;
{indent}	else
{indent}		miss_value = $urandom % 2;
{indent}end
{indent}always @(int_fwire_IQ)
{indent}	if (int_fwire_IQ !== 1'bx)
{indent}		missed = 1'b0;
{indent}assign resolved_IQ = (int_fwire_IQ === 1'bx && missed) ? miss_value : int_fwire_IQ;
"""

FLOP = re.compile(r"^(\s*)ihp_dff_r \(int_fwire_IQ, notifier, delayed_CLK, (\w+), int_fwire_r, xcr_0\);\n", re.M)


def resolve(module):
    match = FLOP.search(module)
    if not match:
        return module, False
    indent, data = match.groups()
    module = module[:match.end()] + RESOLUTION.format(indent=indent, data=data) + module[match.end():]
    outputs = len(re.findall(r"buf \(Q, int_fwire_IQ\);|not \(int_fwire_IQN, int_fwire_IQ\);", module))
    module = module.replace("buf (Q, int_fwire_IQ);", "buf (Q, resolved_IQ);")
    module = module.replace("not (int_fwire_IQN, int_fwire_IQ);", "not (int_fwire_IQN, resolved_IQ);")
    if outputs == 0:
        sys.exit("no output of int_fwire_IQ found in a flop")
    return module, True


def main():
    source, target, *required = sys.argv[1:]
    text = open(source).read()
    parts = re.split(r"(?m)^(?=module )", text)
    changed = []
    for i, part in enumerate(parts):
        parts[i], done = resolve(part)
        if done:
            changed.append(re.match(r"module (\w+)", part).group(1))
    missing = [name for name in required if name not in changed]
    if missing:
        sys.exit("flops left as they were: " + " ".join(missing))
    open(target, "w").write("".join(parts))
    print(f"{len(changed)} flop models settle their misses at random: {' '.join(changed)}")


if __name__ == "__main__":
    main()
