#!/usr/bin/env python3
"""Lists the registers whose next state differs, from the equivalence tool's
report of two netlists: one line REGISTER PIN each."""

import json
import sys

report = json.load(open(sys.argv[1]))
verdict = report.get("verdict")
if verdict == "EQUIVALENT":
    sys.exit(0)
if verdict != "NOT-EQUIVALENT":
    sys.exit(f"{sys.argv[1]}: verdict {verdict}, not a list of differences")
diagnosis = report["diagnosis"]
if diagnosis.get("undecided"):
    print(f"# {diagnosis['undecided']} points undecided; the patch is proved against the RTL afterwards",
          file=sys.stderr)
points = sorted({item["golden"] for item in diagnosis["failing"]})
if len(points) != diagnosis["failing_found"]:
    sys.exit(f"{sys.argv[1]}: {diagnosis['failing_found']} differences found, {len(points)} listed")
for point in points:
    register, kind = point.rsplit(":", 1)
    if kind != "data":
        sys.exit(f"{sys.argv[1]}: difference at {point}, which is not a register's data pin")
    print(f"{register} D")
