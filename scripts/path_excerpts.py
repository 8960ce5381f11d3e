#!/usr/bin/env python3
# ============================================================================
# path_excerpts.py
# Worst path stages of a sign-off run
# ============================================================================
import json
import pathlib
import re
import sys
import tomllib

USAGE = "usage: path_excerpts.py SIGNOFF_OUT [TITLE] > runs/NNN-worst-paths.rst"
CONFIG = pathlib.Path(__file__).resolve().parent.parent / "signoff" / "dcd_slice.toml"
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
CHECKS = (("setup", "max"), ("hold", "min"))

# Each printed figure carries four decimals, so a sum of three may be off
# by 1.5e-4.
ROUNDING = 0.0002

# Report lines
NUMBER = r"-?\d+\.\d+"
STAGE = re.compile(rf"^\s+(?:(\d+)\s+({NUMBER})\s+)?({NUMBER})\s+({NUMBER})\s+({NUMBER}) ([v^]) (\S+) \((\S+)\)$")
STEP = re.compile(rf"^\s+({NUMBER})\s+({NUMBER}) [v^ ] (\S.*)$")
TOTAL = re.compile(rf"^\s+({NUMBER})   (data arrival time|data required time)$")
SLACK = re.compile(rf"^\s+({NUMBER})   slack \((MET|VIOLATED)\)$")
POINT = re.compile(r"^(Startpoint|Endpoint): (\S+)(?: \((.*)\))?$")
MORE = re.compile(r"^\s+\((.*)\)$")
COLUMNS = re.compile(r"^Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description$")
EDGE = re.compile(r"^clock (\S+) \((rise|fall) edge\)$")
CLOCK_STEPS = ("clock source latency", "clock network delay (ideal)", "clock network delay (propagated)")


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

def read_report(path, name):
    """Every path of one report, each checked line by line and for its sums."""
    paths = []
    path_now = None
    for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
        where = f"{name}:{number}"
        point = POINT.match(line)
        if point:
            if point.group(1) == "Startpoint":
                if path_now is not None:
                    raise Unreadable(f"{where}: path from {path_now['start']} has no slack line")
                path_now = {"start": point.group(2), "events": [], "columns": False, "line": number}
            elif path_now is None:
                raise Unreadable(f"{where}: endpoint without a startpoint")
            side = "start" if point.group(1) == "Startpoint" else "end"
            path_now[side] = point.group(2)
            path_now[side + "_kind"] = point.group(3) or ""
            path_now["last_point"] = side
            continue
        if path_now is None:
            if line.strip() and not line.startswith("[WARNING STA-") and line != "No paths found.":
                raise Unreadable(f"{where}: cannot parse: {line.strip()}")
            continue
        if not line.strip() or re.fullmatch(r"-+", line):
            continue
        if MORE.match(line) and "last_point" in path_now and not path_now["events"]:
            path_now[path_now["last_point"] + "_kind"] = MORE.match(line).group(1)
            continue
        if line.startswith("Path Group: "):
            path_now["group"] = line[len("Path Group: "):].strip()
            continue
        if line.startswith("Path Type: "):
            path_now["type"] = line[len("Path Type: "):].strip()
            continue
        if COLUMNS.match(line):
            path_now["columns"] = True
            continue
        stage = STAGE.match(line)
        step = STEP.match(line)
        total = TOTAL.match(line)
        slack = SLACK.match(line)
        if stage:
            fanout, load, slew, delay, time, edge, pin, cell = stage.groups()
            path_now["events"].append({"kind": "stage", "fanout": fanout, "load": load, "slew": slew, "delay": delay,
                                       "time": time, "edge": "rise" if edge == "^" else "fall", "pin": pin,
                                       "cell": cell, "line": number})
        elif step:
            path_now["events"].append({"kind": "step", "delay": step.group(1), "time": step.group(2),
                                       "text": step.group(3).strip(), "line": number})
        elif total:
            path_now["events"].append({"kind": "total", "time": total.group(1), "text": total.group(2),
                                       "line": number})
        elif slack:
            path_now["slack"] = float(slack.group(1))
            paths.append(settle(path_now, name))
            path_now = None
        else:
            raise Unreadable(f"{where}: cannot parse: {line.strip()}")
    if path_now is not None:
        raise Unreadable(f"{name}: truncated, path from {path_now['start']} (line {path_now['line']}) has no slack line")
    if not paths:
        raise Unreadable(f"{name}: no path")
    return paths


def settle(path, name):
    """Split a path into its launch, data and capture parts and check its sums."""
    where = f"{name}:{path['line']}"
    for key in ("end", "group", "type"):
        if key not in path:
            raise Unreadable(f"{where}: path from {path['start']} has no {key}")
    if not path["columns"]:
        raise Unreadable(f"{where}: path from {path['start']} has no fanout and cap columns")
    if path["type"] not in ("max", "min"):
        raise Unreadable(f"{where}: path type {path['type']}")

    # Sections: arrival, required, then the closing sum
    sections = [[]]
    totals = []
    for event in path["events"]:
        if event["kind"] == "total":
            totals.append(event)
            sections.append([])
        else:
            sections[-1].append(event)
    if [total["text"] for total in totals] != ["data arrival time", "data required time",
                                               "data required time", "data arrival time"]:
        raise Unreadable(f"{where}: path from {path['start']} lacks its arrival and required sums")
    arrival_events, required_events = sections[0], sections[1]
    for events, total in ((arrival_events, totals[0]), (required_events, totals[1])):
        running = 0.0
        for event in events:
            running += float(event["delay"])
            if abs(running - float(event["time"])) > ROUNDING:
                raise Unreadable(f"{name}:{event['line']}: time {event['time']} is not the sum of the delays above")
            running = float(event["time"])
        if abs(running - float(total["time"])) > ROUNDING:
            raise Unreadable(f"{name}:{total['line']}: {total['text']} {total['time']} differs from the path")
    arrival = float(totals[0]["time"])
    required = float(totals[1]["time"])
    slack = required - arrival if path["type"] == "max" else arrival - required
    if abs(slack - path["slack"]) > ROUNDING:
        raise Unreadable(f"{where}: slack {path['slack']} differs from {slack:.4f}")

    launch, data = clock_part(arrival_events)
    capture, checks = clock_part(required_events)
    return {**path, "arrival": arrival, "required": required, "launch": launch, "data": data,
            "capture": capture, "checks": checks}


def clock_part(events):
    """The clock, edge, latency and clock pin ahead of the rest of a section."""
    if not events or events[0]["kind"] != "step" or not EDGE.match(events[0]["text"]):
        return None, events
    clock, edge = EDGE.match(events[0]["text"]).groups()
    edge_time = float(events[0]["time"])
    last = events[0]
    pin = None
    for at, event in enumerate(events[1:], 1):
        if event["kind"] == "step" and event["text"] in CLOCK_STEPS:
            last = event
        elif event["kind"] == "stage" and event["fanout"] is not None:
            last = event
        elif event["kind"] == "stage":
            last = pin = event
            at += 1
            break
        else:
            break
    else:
        at = len(events)
    latency = float(last["time"]) - edge_time
    return {"clock": clock, "edge": edge, "time": edge_time, "latency": latency, "pin": pin}, events[at:]


# ----------------------------------------------------------------------------
# Writing
# ----------------------------------------------------------------------------

def literal(name):
    return f"``{name}``"


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).rjust(width) if re.fullmatch(r"[-+]?\d+(\.\d+)?", str(cell))
                               else str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def clock_line(part):
    if part is None:
        return "no clock"
    text = f"{part['clock']} {part['edge']} at {part['time']:.4f} ns, latency {part['latency']:.4f} ns"
    if part["pin"] is not None:
        text += f" at {literal(part['pin']['pin'])}"
    return text


def excerpt(number, mode, corner, check, path, figure):
    title = f"{number} {mode}, {corner}, {check}"
    lines = [title, "-" * len(title), ""]
    start_kind = f" ({path['start_kind']})" if path["start_kind"] else ""
    end_kind = f" ({path['end_kind']})" if path["end_kind"] else ""
    lines += [f":Start: {literal(path['start'])}{start_kind}",
              f":End: {literal(path['end'])}{end_kind}",
              f":Group: {path['group']}",
              f":Launch: {clock_line(path['launch'])}",
              f":Capture: {clock_line(path['capture'])}"]
    for event in path["checks"]:
        if event["kind"] == "step":
            text = {"max_delay": "maximum delay", "min_delay": "minimum delay"}.get(event["text"], event["text"])
            lines.append(f":{text[0].upper()}{text[1:]}: {float(event['delay']):.4f} ns")
    lines += [f":Arrival: {path['arrival']:.4f} ns",
              f":Required: {path['required']:.4f} ns",
              f":Slack: {path['slack']:.4f} ns (sign-off figure {figure:.6f} ns)", ""]

    rows = []
    for event in path["data"]:
        if event["kind"] == "step":
            rows.append([event["text"], "", "", "", "", event["delay"], event["time"]])
        else:
            cell = {"in": "input port", "out": "output port"}.get(event["cell"], event["cell"])
            rows.append([f"{literal(event['pin'])} {event['edge']}", cell, event["fanout"] or "",
                         event["load"] or "", event["slew"], event["delay"], event["time"]])
    lines += table(["Pin", "Cell", "Fanout", "Load (fF)", "Slew (ns)", "Delay (ns)", "Time (ns)"], rows)
    return lines


# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

def config_modes(path):
    """Mode names of a sign-off configuration, following its include list
    (paths from the project's root) in order."""
    root = CONFIG.parent.parent
    config = tomllib.loads(path.read_text())
    modes = []
    for name in config.get("include", []):
        modes += config_modes(root / name)
    return modes + [mode["name"] for mode in config.get("mode", [])]


def main():
    if len(sys.argv) < 2:
        sys.exit(USAGE)
    run = pathlib.Path(sys.argv[1])
    title = sys.argv[2] if len(sys.argv) > 2 else "Worst paths"
    modes = config_modes(CONFIG)
    if not modes:
        sys.exit(f"FAIL {CONFIG}: no [[mode]] in it or in its includes")
    failures = []

    # Sign-off figures
    figures = {}
    try:
        figures = json.loads((run / "report.json").read_text())["figures"]
    except (OSError, ValueError, KeyError) as error:
        failures.append(f"report.json: cannot read figures ({error})")

    # Reports by mode and corner, in the units that the session sets
    found = {}
    for mode in modes:
        if not (run / "timing" / mode).is_dir():
            failures.append(f"timing/{mode}: missing mode")
            continue
        for corner in CORNERS:
            folder = run / "timing" / mode / corner
            if not folder.is_dir():
                failures.append(f"timing/{mode}/{corner}: missing corner")
                continue
            session = folder / "sta.tcl"
            if not session.is_file() or "set_cmd_units -time ns -capacitance fF" not in session.read_text():
                failures.append(f"timing/{mode}/{corner}/sta.tcl: missing or not in ns and fF")
            for check, side in CHECKS:
                name = f"timing/{mode}/{corner}/{check}.rpt"
                if not (run / name).is_file():
                    failures.append(f"{name}: missing")
                    continue
                try:
                    paths = read_report(run / name, name)
                except Unreadable as error:
                    failures.append(str(error))
                    continue
                if any(path["type"] != side for path in paths):
                    failures.append(f"{name}: holds a path that is not of type {side}")
                    continue
                worst = min(paths, key=lambda path: path["slack"])
                key = f"{check}_slack_{mode}_{corner}_ns"
                if key not in figures:
                    failures.append(f"report.json: no figure {key}")
                    continue
                # The report must hold the path that sets the sign-off figure.
                if abs(worst["slack"] - figures[key]) > ROUNDING:
                    failures.append(f"{name}: worst slack {worst['slack']:.4f} against sign-off {figures[key]:.6f}")
                    continue
                found[mode, corner, check] = worst, figures[key]

    if failures:
        for failure in failures:
            print(f"FAIL {failure}", file=sys.stderr)
        print(f"PATH EXCERPTS FAIL: {len(failures)} problems in {run}", file=sys.stderr)
        sys.exit(1)

    lines = [title, "=" * len(title), "",
             "Generated by ``scripts/path_excerpts.py`` (``make path-excerpts``) from",
             f"the timing reports of the sign-off run in ``{run}``.",
             "Each excerpt is the path of least slack of one mode, corner and check,",
             "given by its clock latencies and checks and then by a table of its data",
             "path. A stage's delay counts from the previous stage's output, so it",
             "includes the wire ahead of the cell. Load is the capacitance of the net",
             "that the pin drives. A clock latency is the clock's arrival at the pin",
             "named, less the time of its edge.", ""]

    lines += ["1 Summary", "---------", "",
              "The slack of each excerpt is compared with the sign-off figure of the",
              "same mode, corner and check.", ""]
    rows = []
    for (mode, corner, check), (path, figure) in found.items():
        rows.append([mode, corner, check, path["group"], f"{path['slack']:.4f}", f"{figure:.6f}",
                     f"{path['slack'] - figure:+.6f}"])
    lines += table(["Mode", "Corner", "Check", "Group", "Slack (ns)", "Sign-off (ns)", "Difference (ns)"], rows)

    for number, ((mode, corner, check), (path, figure)) in enumerate(found.items(), 2):
        lines += [""] + excerpt(number, mode, corner, check, path, figure)
    print("\n".join(lines))


if __name__ == "__main__":
    main()
