#!/usr/bin/env python3
"""eq_changes.py REPORT FOUND LIST

Reads eqcheck's report of two cut netlists compared register by register.
FOUND gets every register whose next state was shown to differ, whatever
the run's end. LIST gets the same registers, one line REGISTER PIN each,
only when the report is complete: a verdict of EQUIVALENT or NOT-EQUIVALENT,
no truncated list of differences, no undecided or open point, and as many
differences listed as found. Otherwise LIST is not written and the exit is 1.
"""

import json
import sys

report_path, found_path, list_path = sys.argv[1:4]
report = json.load(open(report_path))
verdict = report.get("verdict")
comparison = report.get("comparison", {})
diagnosis = report.get("diagnosis", {})

# A clock gate's enable is compared at its latch (data) and at its gating
# input (input), and both stand for the gate's ENA pin.
points = sorted({item["golden"] for item in comparison.get("differences", [])})
lines = []
for point in points:
    register, kind = point.rsplit(":", 1)
    if register.endswith(".u_icg") and kind in ("data", "input"):
        line = f"{register} ENA\n"
    elif kind == "data":
        line = f"{register} D\n"
    else:
        sys.exit(f"{report_path}: difference at {point}, which is not a register's data pin")
    if line not in lines:
        lines.append(line)

faults = []
if verdict not in ("EQUIVALENT", "NOT-EQUIVALENT"):
    faults.append(f"verdict {verdict}: {report.get('why', '')[:200]}")
if comparison.get("differences_truncated") is not False and verdict != "EQUIVALENT":
    faults.append("the list of differences is truncated")
undecided = diagnosis.get("undecided", 0)
if undecided:
    faults.append(f"{undecided} points undecided")
open_points = diagnosis.get("open", [])
if open_points:
    faults.append(f"{len(open_points)} points open")
found = comparison.get("differences_found", 0 if verdict == "EQUIVALENT" else None)
if found != len(points):
    faults.append(f"{found} differences found, {len(points)} listed")

with open(found_path, "w") as out:
    state = "complete" if not faults else "incomplete: " + "; ".join(faults)
    out.write(f"# {len(lines)} registers differ; {state}\n")
    out.writelines(lines)

if faults:
    sys.exit(f"{report_path}: no change list written: " + "; ".join(faults))
with open(list_path, "w") as out:
    out.writelines(lines)
print(f"change list: {len(lines)} registers, nothing truncated or undecided")
