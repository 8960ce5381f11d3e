#!/usr/bin/env python3
# ============================================================================
# check_antennas.py
# Antenna ratios of a layout with drivers counted strictly
# ============================================================================
"""Usage: check_antennas.py GDS TOPCELL WORK [THREADS]

Runs the kit's antenna deck on GDS, changed so that a diode or a driver's
diffusion protects a gate only from the metal layer through which it joins
the gate. The kit's deck lets any diffusion on the finished net protect
every layer, so it passes a gate whose lower metal reaches its driver only
through a higher layer, as the pin wiring inside an SRAM does. Writes WORK/
strict.drc and WORK/antenna.lyrdb, prints each violation, and exits 1 on
any violation and 2 on anything that keeps the check from running.
"""

import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

# Each edit of the kit's deck, with the number of places it must change
EDITS = [
    # No net counts as protected as a whole
    (r"area\(d\) > 0\.16 \? 1 : 0", "0", 1),
    # Each layer's ratio sees the diffusion joined up to that layer
    (r"\{ var =>", '{ "d" => diode, var =>', 1),
    (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : \g<0>", 1),
]

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
SHORT = ["m1", "m2", "m3", "m4", "m5", "tm1", "tm2"]
METAL_RULES = ["Ant.b_" + layer for layer in LAYERS]
RATIO_OF = {rule: ("m1_ratio" if index == 0 else f"sum_m1_{SHORT[index]}")
            for index, rule in enumerate(METAL_RULES)}


def fail(message):
    print(f"ERROR {message}")
    print("ANTENNA CHECK FAIL")
    sys.exit(2)


def strict_deck(decks, work):
    with open(os.path.join(decks, "antenna.drc")) as handle:
        text = handle.read()
    for pattern, replacement, count in EDITS:
        text, made = re.subn(pattern, replacement, text)
        if made != count:
            fail(f"kit deck: '{pattern}' matched {made} times, {count} expected")
    text, made = re.subn(r"(?m)^ *script_dir = .*$", f"  script_dir = '{decks}'", text)
    if made != 1:
        fail(f"kit deck: script_dir set {made} times, 1 expected")
    path = os.path.join(work, "strict.drc")
    with open(path, "w") as handle:
        handle.write(text)
    return path


def kit_limit(decks):
    # The deck takes Ant_b from the kit's modified rule values, else its default
    for path in (os.path.join(decks, "../../../python/sg13g2_pycell_lib/sg13g2_tech_mod.json"),
                 os.path.join(decks, "sg13g2_tech_default.json")):
        if os.path.isfile(path):
            with open(path) as handle:
                text = handle.read()
            match = re.search(r'"Ant_b"\s*:\s*([0-9.]+)', text)
            if match:
                return float(match.group(1))
    fail("kit rule values give no Ant_b")


def centre(value):
    numbers = [float(n) for n in re.findall(r"-?\d+(?:\.\d+)?", value)]
    if len(numbers) < 4:
        return None
    xs, ys = numbers[0::2], numbers[1::2]
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


def main():
    if len(sys.argv) not in (4, 5):
        print(__doc__)
        sys.exit(2)
    gds, topcell, work = sys.argv[1:4]
    gds, work = os.path.abspath(gds), os.path.abspath(work)
    threads = sys.argv[4] if len(sys.argv) == 5 else "4"
    if not os.path.isfile(gds):
        fail(f"no layout {gds}")
    decks = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                         "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")
    os.makedirs(work, exist_ok=True)
    deck = strict_deck(decks, work)
    limit = kit_limit(decks)
    report = os.path.join(work, "antenna.lyrdb")
    log = os.path.join(work, "antenna.log")
    if os.path.exists(report):
        os.remove(report)

    # Kit deck, strict copy
    start = time.time()
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"topcell={topcell}",
               "-rd", f"report={report}", "-rd", f"threads={threads}", "-rd", "run_mode=deep"]
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=4 * 3600)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"klayout did not finish: {error}")
    minutes = (time.time() - start) / 60
    if result.returncode != 0:
        fail(f"klayout exited with {result.returncode} (see {log})")
    if not os.path.isfile(report):
        fail(f"no report {report}")

    # Report
    try:
        root = ElementTree.parse(report).getroot()
    except ElementTree.ParseError as error:
        fail(f"report {report} does not parse: {error}")
    categories = {element.findtext("name") for element in root.iter("category")}
    missing = [rule for rule in METAL_RULES if rule not in categories]
    if missing:
        fail(f"report has no rule {', '.join(missing)}")
    items = root.find("items")
    if items is None:
        fail(f"report {report} has no item list")
    # One line a gate: its lowest failing layer and the cumulative ratio there
    gates = {}
    for item in items.findall("item"):
        rule = (item.findtext("category") or "").strip("'")
        if rule not in METAL_RULES and not rule.startswith("Ant."):
            fail(f"report item of unknown rule '{rule}'")
        values = [value.text or "" for value in item.iter("value")]
        polygon = next((value for value in values if value.startswith("polygon:")), None)
        if polygon is None:
            fail(f"{rule} item without a polygon")
        ratio = None
        if rule in METAL_RULES:
            name = RATIO_OF[rule]
            for value in values:
                match = re.match(r"\[#(\w+)\] float: (\S+)", value)
                if match and match.group(1) == name:
                    ratio = float(match.group(2))
            if ratio is None:
                fail(f"{rule} item without its ratio {name}")
        order = METAL_RULES.index(rule) if rule in METAL_RULES else -1
        if polygon not in gates or order < gates[polygon][0]:
            gates[polygon] = (order, rule, ratio)
    first = {}
    for polygon, (order, rule, ratio) in sorted(gates.items(), key=lambda entry: -(entry[1][2] or 0)):
        x, y = centre(polygon)
        figure = f"ratio {ratio:.1f} against {limit:.0f}" if ratio is not None else "over the limit"
        print(f"FAIL {rule} gate at {x:.3f} {y:.3f} um: {figure}")
        first[rule] = first.get(rule, 0) + 1
    print(f"Strict antenna deck on {gds}: {minutes:.1f} minutes, {threads} threads.")
    for rule in sorted(first):
        print(f"{rule:<24} {first[rule]} gates first fail here")
    if gates:
        worst = max((ratio or 0) for _, _, ratio in gates.values())
        print(f"ANTENNA CHECK FAIL {len(gates)} gates, worst ratio {worst:.1f}")
        sys.exit(1)
    print("ANTENNA CHECK PASS")


if __name__ == "__main__":
    main()
