#!/usr/bin/env python3
# Scale every capacitance of a SPEF file by one factor, for timing at an RC corner.
# The extraction rules hold a single nominal model, so the slow corner is read with 1.12 times
# its capacitance and the fast corner with 0.88 times, as sign-off derives its corners.
#   scale_spef.py FACTOR IN OUT
import sys

factor = float(sys.argv[1])
scaled = 0
in_caps = False
with open(sys.argv[2]) as source, open(sys.argv[3], "w") as target:
    for line in source:
        fields = line.split()
        if fields and fields[0].startswith("*"):
            keyword = fields[0]
            if keyword == "*D_NET" and len(fields) == 3:
                line = f"{fields[0]} {fields[1]} {float(fields[2]) * factor:.6g}\n"
                scaled += 1
            elif keyword == "*C_UNIT" and fields[1:] != ["1", "PF"]:
                sys.exit(f"scale_spef: unexpected unit {' '.join(fields[1:])}")
            in_caps = keyword == "*CAP"
        elif in_caps and len(fields) in (3, 4):
            fields[-1] = f"{float(fields[-1]) * factor:.6g}"
            line = " ".join(fields) + "\n"
            scaled += 1
        elif in_caps and fields:
            sys.exit(f"scale_spef: unread line in a capacitance section: {line.strip()}")
        target.write(line)

if scaled == 0:
    sys.exit("scale_spef: no capacitance found")
print(f"scaled {scaled} capacitances by {factor}")
