# ============================================================================
# clock_nets.py
# Routed length against pin box of every clock net
# ============================================================================

import os
import sys

import odb
from openroad import Design, Tech

LIMIT = float(os.environ.get("CLOCK_NETS_LIMIT", "1.5"))
SHORT_UM = 20.0

build = os.environ["FLOW_BUILD"]
stage = os.environ.get("CLOCK_NETS_STAGE", "6_final")
report = os.environ.get("CLOCK_NETS_REPORT", f"{build}/clock_nets_{stage}.rpt")

tech = Tech()
design = Design(tech)
design.readDb(f"{build}/{stage}.odb")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

# Macro boxes with their keep-out
macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]


def overlaps_macro(box):
    x0, y0, x1, y1 = box
    return any(x0 < m.xMax() and x1 > m.xMin() and y0 < m.yMax() and y1 > m.yMin() for m in macros)


def centre(rect):
    return ((rect.xMin() + rect.xMax()) // 2, (rect.yMin() + rect.yMax()) // 2)


# ----------------------------------------------------------------------------
# Pin box and routed length
# ----------------------------------------------------------------------------

rows = []
unrouted = []
for net in block.getNets():
    if net.getSigType() != "CLOCK":
        continue
    points = [centre(iterm.getBBox()) for iterm in net.getITerms()]
    points += [centre(bterm.getBBox()) for bterm in net.getBTerms()]
    if len(points) < 2:
        continue
    leaf = any(
        iterm.isInputSignal()
        and iterm.getMTerm().getSigType() == "CLOCK"
        and not iterm.getInst().getMaster().getName().startswith(("sg13g2_buf", "sg13g2_dlygate"))
        and "lgcp" not in iterm.getInst().getMaster().getName()
        for iterm in net.getITerms()
    )
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    box = (min(xs), min(ys), max(xs), max(ys))
    wire = net.getWire()
    span = ((box[2] - box[0]) + (box[3] - box[1])) / dbu
    if wire is None:
        unrouted.append(net.getName())
        length = 0.0
    else:
        length = wire.getLength() / dbu
    ratio = length / max(span, SHORT_UM)
    rows.append((net.getName(), leaf, len(points), span, length, ratio, overlaps_macro(box),
                 box[0] / dbu, box[1] / dbu))

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

# A pin box under 20 um counts as 20 um, so that a short net's via stack
# does not read as a detour.
rows.sort(key=lambda row: -row[5])
leaves = [row for row in rows if row[1]]
over = [row for row in leaves if row[5] > LIMIT]
spanning = [row for row in leaves if row[6]]
lines = [f"{'net':48s} {'leaf':>4s} {'pins':>5s} {'box_um':>8s} {'routed_um':>9s} {'ratio':>6s} {'macro':>5s} {'x_um':>7s} {'y_um':>7s}"]
for row in rows[:40]:
    lines.append(f"{row[0]:48s} {int(row[1]):4d} {row[2]:5d} {row[3]:8.1f} {row[4]:9.1f} {row[5]:6.2f} {int(row[6]):5d} {row[7]:7.1f} {row[8]:7.1f}")
trunk = [row for row in rows if not row[1]]
lines.append(f"Clock nets {len(rows)}: {len(leaves)} leaf, {len(trunk)} trunk; {len(unrouted)} unrouted")
lines.append(f"Leaf nets over {LIMIT}: {len(over)}; leaf nets whose pin box overlaps a macro: {len(spanning)}")
if leaves:
    lines.append(f"Worst leaf ratio {leaves[0][5]:.2f} ({leaves[0][0]}); worst trunk ratio "
                 f"{trunk[0][5] if trunk else 0:.2f}")
    lines.append(f"Routed clock wire {sum(row[4] for row in rows):.0f} um, leaf {sum(row[4] for row in leaves):.0f} um")
ok = bool(leaves) and not over and not unrouted
lines.append(f"{'PASS' if ok else 'FAIL'} leaf_ratio {len(over)} of {len(leaves)} leaf nets over {LIMIT}")
lines.append(f"CLOCK NETS {'PASS' if ok else 'FAIL'}")
lengths = os.environ.get("CLOCK_NETS_LENGTHS")
if lengths:
    with open(lengths, "w") as handle:
        for row in rows:
            handle.write(f"{row[0]} {row[4]:.1f}\n")
text = "\n".join(lines)
print(text)
with open(report, "w") as handle:
    handle.write(text + "\n")
sys.exit(0 if ok else 1)
