#!/usr/bin/env python3
"""List the registers whose next state differs, from eqcheck's report of the release netlist
against the new one. Anything else that differs, or any point left undecided, is an error."""

import json
import sys

report = json.load(open(sys.argv[1]))
diagnosis = report['diagnosis']
failing = diagnosis['failing']
if diagnosis.get('undecided', 0) != 0:
    sys.exit(f"{diagnosis['undecided']} points undecided")
if diagnosis['failing_found'] != len(failing) or report['comparison'].get('differences_truncated'):
    sys.exit(f"{diagnosis['failing_found']} points differ, {len(failing)} listed")
if not failing:
    sys.exit('no point differs')
for point in failing:
    golden = point['golden']
    candidate = point['candidate']
    if golden != candidate or not candidate.endswith(':data'):
        sys.exit(f'not a register data input: {golden} against {candidate}')
    print(candidate[:-len(':data')])
