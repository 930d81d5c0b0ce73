#!/usr/bin/env python3
"""Flow-to-sign-off timing offset: the eco_vt stage's own setup and hold against sign-off's.

    scripts/timing_offset.py build/backend/eco_vt.log build/signoff/report.json
"""
import json
import re
import sys


def fail(message):
    print(f"timing_offset: FAIL {message}")
    sys.exit(1)


if len(sys.argv) != 3:
    fail("usage: timing_offset.py ECO_VT_LOG SIGNOFF_REPORT")
log_name, report_name = sys.argv[1:]

# The stage's last line, after its swaps
flow = None
try:
    with open(log_name) as log:
        for line in log:
            match = re.match(r"STAGE eco_vt setup_wns_ps (\S+) setup_tns_ps \S+ hold_wns_ps (\S+)\s*$", line)
            if match:
                flow = (float(match.group(1)), float(match.group(2)))
except OSError as error:
    fail(f"cannot read {log_name}: {error}")
if flow is None:
    fail(f"no 'STAGE eco_vt' line in {log_name}")

try:
    with open(report_name) as report:
        figures = json.load(report)["figures"]
except (OSError, ValueError, KeyError) as error:
    fail(f"cannot read the figures of {report_name}: {error}")

# The flow times setup at SS and hold at FF, in the functional mode
names = ("setup_slack_func_SS_ns", "hold_slack_func_FF_ns")
for name in names:
    if not isinstance(figures.get(name), (int, float)):
        fail(f"no figure {name} in {report_name}")
signoff = tuple(1000.0 * figures[name] for name in names)

for kind, own, theirs in zip(("setup SS", "hold FF"), flow, signoff):
    print(f"timing_offset: {kind}: flow {own:+.1f} ps, sign-off {theirs:+.3f} ps, offset {theirs - own:+.3f} ps")
