#!/usr/bin/env python3
# ============================================================================
# compare_builds.py
# Stage by stage comparison of two flow build folders
# ============================================================================
"""Compare the outputs of two builds of the flow, stage by stage.

Usage: compare_builds.py FLOW_BUILD_A FLOW_BUILD_B

For each stage of flow/flow.mk it prints the stamp of both builds (the
hash of the stage's inputs), the minutes each build took for the stage,
and whether each main output of the stage is byte for byte the same. The
minutes are the time between the stage's stamp and the one before it
(synthesis from its log), so they hold for a build from an empty folder.
SPEF files are compared without their *DATE line and GDS files with the
library and structure dates cleared. Databases are judged by what the
flow and sign-off read from them: two databases whose bytes differ are
written out as DEF by openroad, and the pair is equal when the DEFs are.
Their bytes are then reported as information, not as a difference: the
router's pin access gives the pins of cells added after placement their
access points and pattern index in the order of its threads, which the
database keeps and DEF does not. Exit status 0 only when both builds
hold every stage with the same stamp and every output is equal; a
missing or empty output, the same folder given twice, or a DEF that
openroad does not write fails.
"""

import glob
import hashlib
import os
import re
import struct
import subprocess
import sys
import tempfile

# Files written by each stage, in flow order. The extraction of a database
# is written by the stage after it (flow/flow.mk, EXTRACT_NAME).
STAGES = [
    ("synth", ["1_synth.v"]),
    ("floorplan", ["2_floorplan.odb", "2_floorplan.v"]),
    ("pdn", ["3_pdn.odb"]),
    ("place", ["4_place.odb", "4_place.v", "scan_chains.rpt"]),
    ("cts", ["4_cts.odb"]),
    ("route", ["5_1_grt.odb", "5_2_fill.odb", "5_route.odb"]),
    ("eco_1", ["5_route.spef", "5_eco_1.odb"]),
    ("patch", ["5_eco_1.spef", "5_patch.odb"]),
    ("fix", ["5_patch.spef", "5_fix_1.odb", "5_fix_1.spef", "5_fix.odb"]),
    ("trim", ["5_fix.spef", "5_trim.odb"]),
    ("skew", ["5_trim.spef", "5_skew.odb"]),
    ("diodes", ["5_diodes.odb"]),
    ("closure", ["5_diodes.spef", "5_closure.odb"]),
    ("final", ["6_final.odb", "6_final.v", "6_final.def", "6_final.spef",
               "6_final_slow.spef", "6_final_fast.spef", "6_final.sdc"]),
    ("gds", ["6_final.gds"]),
]


def digest(path):
    sha = hashlib.sha256()
    if path.endswith(".spef"):
        with open(path, "rb") as handle:
            for line in handle:
                if not line.startswith(b"*DATE"):
                    sha.update(line)
        return sha.hexdigest()
    if path.endswith(".gds"):
        return gds_digest(path)
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


# GDS records BGNLIB and BGNSTR carry the dates of writing
GDS_DATED = (0x01, 0x05)


def gds_digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        data = handle.read()
    at = 0
    while at + 4 <= len(data):
        length, kind = struct.unpack(">HB", data[at:at + 3])
        if length < 4:
            sha.update(data[at:])
            break
        record = data[at:at + length]
        if kind in GDS_DATED:
            record = record[:4] + bytes(min(24, length - 4)) + record[28:]
        sha.update(record)
        at += length
    return sha.hexdigest()


def def_digest(odb):
    """Digest of the DEF that openroad writes from ODB, or None."""
    with tempfile.TemporaryDirectory() as work:
        script = os.path.join(work, "def.tcl")
        out = os.path.join(work, "out.def")
        with open(script, "w") as handle:
            handle.write("read_db {%s}\nwrite_def {%s}\n" % (odb, out))
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script],
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        if result.returncode != 0 or not os.path.isfile(out):
            print("openroad did not write the DEF of %s:\n%s" % (odb, result.stdout[-2000:]))
            return None
        return digest(out)


def stamp(build, stage):
    found = glob.glob(os.path.join(build, stage + ".*.stamp"))
    if len(found) != 1:
        return None, None
    name = os.path.basename(found[0])[len(stage) + 1:-len(".stamp")]
    return name, os.path.getmtime(found[0])


def synth_seconds(build):
    log = os.path.join(build, "synth.yosys.log")
    if not os.path.isfile(log):
        return None
    with open(log, errors="replace") as handle:
        times = re.findall(r"^End of script\..*time: ([0-9.]+)s", handle.read(), re.M)
    return float(times[-1]) if times else None


def minutes(seconds):
    return "-" if seconds is None else "%.1f" % (seconds / 60.0)


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    builds = sys.argv[1:]
    for build in builds:
        if not os.path.isdir(build):
            print("FAIL build folder %s missing" % build)
            sys.exit(1)
    if os.path.samefile(builds[0], builds[1]):
        print("FAIL %s and %s are the same folder" % tuple(builds))
        sys.exit(1)
    failures = 0
    byte_only = 0
    previous = [None, None]
    print("%-10s %-14s %-14s %8s %8s" % ("stage", "stamp A", "stamp B", "min A", "min B"))
    rows = []
    for stage, files in STAGES:
        names, ends, spans = [], [], []
        for index, build in enumerate(builds):
            name, end = stamp(build, stage)
            names.append(name)
            ends.append(end)
            if stage == "synth":
                spans.append(synth_seconds(build))
            elif end is not None and previous[index] is not None:
                spans.append(end - previous[index])
            else:
                spans.append(None)
            previous[index] = end
        print("%-10s %-14s %-14s %8s %8s" % (stage, names[0] or "missing", names[1] or "missing",
                                            minutes(spans[0]), minutes(spans[1])))
        if None in names or names[0] != names[1]:
            failures += 1
            rows.append("FAIL stage %s: stamps %s and %s" % (stage, names[0], names[1]))
            continue
        for name in files:
            paths = [os.path.join(build, name) for build in builds]
            missing = [path for path in paths if not os.path.isfile(path) or not os.path.getsize(path)]
            if missing:
                failures += 1
                rows.append("FAIL %s/%s missing or empty: %s" % (stage, name, " ".join(missing)))
                continue
            if digest(paths[0]) == digest(paths[1]):
                rows.append("same %s/%s" % (stage, name))
                continue
            if name.endswith(".odb"):
                defs = [def_digest(path) for path in paths]
                if None not in defs and defs[0] == defs[1]:
                    byte_only += 1
                    rows.append("same %s/%s as DEF (bytes differ: pin access order)" % (stage, name))
                    continue
            failures += 1
            rows.append("FAIL differs %s/%s" % (stage, name))
    print("\n".join(rows))
    print("%d database(s) equal as DEF and not in their bytes" % byte_only)
    print("BUILD COMPARE %s: %d difference(s)" % ("PASS" if not failures else "FAIL", failures))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
