#!/usr/bin/env python3
"""Print a design file of the patched copy with its paths taken from the project's root."""

import json
import sys

design = json.load(open(sys.argv[1]))
prefix = sys.argv[2].rstrip('/') + '/'
design['files'] = [prefix + path for path in design['files']]
design['inc'] = [prefix + path for path in design['inc']]
bench = design['bench']
bench['files'] = [prefix + path for path in bench['files']]
bench['inc'] = [prefix + path for path in bench['inc']]
bench['data'] = [prefix + path for path in bench['data']]
json.dump(design, sys.stdout, indent=2)
print()
