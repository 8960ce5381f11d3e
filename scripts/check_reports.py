#!/usr/bin/env python3
# ============================================================================
# check_reports.py
# Flow report checks for continuous integration
# ============================================================================
import re
import sys
from pathlib import Path

build = Path(sys.argv[1] if len(sys.argv) > 1 else "build/flow")
failures = []


def report(name):
    path = build / name
    if not path.is_file():
        failures.append(f"{name}: missing")
        return None
    return path.read_text(errors="replace")


# Constraints: every SDC read without a warning, and nothing left
# unconstrained in the flow's constraints or either sign-off mode
for name in ("place_sdc.rpt", "mode_func.sdc.rpt", "mode_shift.sdc.rpt"):
    text = report(name)
    if text is None:
        continue
    for line in text.splitlines():
        if re.search(r"\[(WARNING|ERROR) STA-\d+\]|^Warning:|^Error:", line):
            failures.append(f"{name}: {line.strip()}")

for name in ("place_check_setup.rpt", "mode_func.rpt", "mode_shift.rpt"):
    text = report(name)
    if text is None:
        continue
    findings = [line.strip() for line in text.splitlines() if line.strip() and not line.startswith("#")]
    failures += [f"{name}: {line}" for line in findings[:20]]
    if len(findings) > 20:
        failures.append(f"{name}: {len(findings) - 20} more")

# Placement legality, macros included
legal = build / "place_legal.rpt"
if legal.is_file() and legal.read_text(errors="replace").strip():
    failures.append(f"place_legal.rpt: {legal.read_text(errors='replace').strip().splitlines()[0]}")
log = report("place.log")
if log is not None and not re.search(r"\[INFO FLW-0020\] Placement is legal", log):
    failures.append("place.log: no legal placement recorded")

# Supply connections, after the grid and after placement
for name in ("pdn_check.rpt", "place_power.rpt"):
    text = report(name)
    if text is None:
        continue
    for net in ("VDD", "VSS"):
        if f"All shapes on net {net} are connected" not in text:
            failures.append(f"{name}: {net} not connected")
    for line in text.splitlines():
        if "PSM-" in line and "PSM-0040" not in line:
            failures.append(f"{name}: {line.strip()}")
            break

for failure in failures:
    print(f"FAIL {failure}")
print("FLOW REPORTS " + ("FAIL" if failures else "PASS"))
sys.exit(1 if failures else 0)
