#!/usr/bin/env python3
# usage: check_timing.py REPORT_JSON [CLOCK ...]
# Fails unless every clock in the nextpnr report meets its constraint. Named
# clocks must be present in the report.
import json
import sys

if len(sys.argv) < 2:
    sys.exit("usage: check_timing.py REPORT_JSON [CLOCK ...]")
try:
    report = json.load(open(sys.argv[1]))
except (OSError, ValueError) as error:
    print(f"FAULT cannot read {sys.argv[1]}: {error}")
    sys.exit(1)

fmax = report.get("fmax")
if not isinstance(fmax, dict) or not fmax:
    print("FAULT the report has no fmax section")
    sys.exit(1)

faults = []
print(f"{'clock':36} {'constraint MHz':>15} {'fmax MHz':>10}  result")
for clock in sorted(fmax):
    entry = fmax[clock]
    try:
        achieved = float(entry["achieved"])
        constraint = float(entry["constraint"])
    except (KeyError, TypeError, ValueError):
        faults.append(f"clock {clock} has no achieved or constraint figure")
        continue
    met = achieved >= constraint
    print(f"{clock:36} {constraint:15.2f} {achieved:10.2f}  {'met' if met else 'MISSED'}")
    if not met:
        faults.append(f"clock {clock} reaches {achieved:.2f} MHz against {constraint:.2f}")

for clock in sys.argv[2:]:
    if clock not in fmax:
        faults.append(f"clock {clock} is missing from the report")

for fault in faults:
    print(f"FAULT {fault}")
print(f"{len(fmax)} clocks, {len(faults)} faults")
sys.exit(1 if faults else 0)
