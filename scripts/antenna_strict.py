#!/usr/bin/env python3
# ============================================================================
# antenna_strict.py : antenna ratios, diodes counted from their own metal
# ============================================================================
import argparse
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

NAME = "antenna_strict"
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/nonexistent"), "ihp-sg13g2")
DECKS = os.path.join(KIT, "libs.tech/klayout/tech/drc/rule_decks")
STDCELL_GDS = os.path.join(KIT, "libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
TIMEOUT_S = 4 * 3600

# The kit deck takes a net as protected when any metal joins a diode to it,
# so a gate under a long wire that only a higher metal ties to its driver
# or diode passes (the inputs inside the SRAM macros). These edits make a
# diode count only from the metal that joins it: the diode flag is dropped,
# and each layer's share of the ratio is zero only when the net, as joined
# up to that layer, already holds a diode. Each edit must change the deck,
# or a new kit version would leave the lenient deck in place.
EDITS = [
    ("diode flag",   "area(d) > 0.16 ? 1 : 0", "0"),
    ("diode layer",  "{ var =>",               '{ "d" => diode, var =>'),
    ("layer ratio",  "area(#{var})",           "area(d) > 0.16 ? 0 : area(#{var})"),
]

# Each metal and via with the deck's cumulative ratio up to it, by value name
METAL_RATIOS = {
    "Metal1":    "m1_ratio",
    "Metal2":    "sum_m1_m2",
    "Metal3":    "sum_m1_m3",
    "Metal4":    "sum_m1_m4",
    "Metal5":    "sum_m1_m5",
    "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
}
VIA_RATIOS = {
    "Via1":    "sum_v1",
    "Via2":    "sum_v1_v2",
    "Via3":    "sum_v1_v3",
    "Via4":    "sum_v1_v4",
    "TopVia1": "sum_v1_tv1",
    "TopVia2": "sum_v1_tv2",
}
RATIO_OF = {f"Ant.{rule}_{layer}": value
            for rules, table in (("be", METAL_RATIOS), ("df", VIA_RATIOS))
            for rule in rules for layer, value in table.items()}

# Categories that every run of the deck must report, with or without items
REQUIRED = (["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"] + [f"Ant.b_{metal}" for metal in METAL_RATIOS]
            + [f"Ant.d_{via}" for via in VIA_RATIOS])
SHOWN_ITEMS = 40

# Layers of the kit's layer map, as the deck reads them
METAL1 = (8, 0)
VIA1   = (19, 0)
METAL2 = (10, 0)
VIA2   = (29, 0)
METAL3 = (30, 0)
PIN_LABEL = (8, 25)
PIN_SHAPE = (8, 2)

# Self-test wires: a tenfold excess over the ratio of 200 on an inverter's
# 0.24 um2 of gate
LONG_UM = 1000.0
LONG_WIDTH_UM = 0.5
CUT_UM = 0.19
PAD_UM = 0.31
WIRE_UM = 0.2


def verdict(failures, lines, summary, passed=""):
    if failures:
        lines.append(f"{NAME}: FAIL {'; '.join(failures)}")
    else:
        lines.append(f"{NAME}: PASS {passed}".rstrip())
    print(lines[-1])
    with open(summary, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 1 if failures else 0


# ============================================================================
# Strict deck
# ============================================================================
def make_deck(path):
    source = os.path.join(DECKS, "antenna.drc")
    with open(source) as handle:
        text = handle.read()

    # Line by line, first match only, as sed does
    counts = {label: 0 for label, old, new in EDITS}
    lines = text.split("\n")
    for index, line in enumerate(lines):
        for label, old, new in EDITS:
            if old in line:
                line = line.replace(old, new, 1)
                counts[label] += 1
        lines[index] = line

    # The deck finds its rule values beside itself, so it is pointed back at the kit
    moved = 0
    for index, line in enumerate(lines):
        if re.match(r"^ *script_dir = ", line):
            lines[index] = f"  script_dir = '{DECKS}'"
            moved += 1
    counts["rule values"] = moved

    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return counts


# ============================================================================
# Report
# ============================================================================
def unquote(name):
    return name[1:-1] if len(name) > 1 and name[0] == name[-1] == "'" else name


def centre(value):
    head = value.split(":", 1)
    if len(head) != 2 or head[0].strip() not in ("polygon", "box", "edge", "edge-pair", "path"):
        return None
    first = head[1].split("/")[0]
    points = [(float(x), float(y)) for x, y in re.findall(r"(-?[\d.]+(?:e-?\d+)?),(-?[\d.]+(?:e-?\d+)?)", first)]
    if not points:
        return None
    xs = [x for x, y in points]
    ys = [y for x, y in points]
    return (min(xs) + max(xs)) / 2.0, (min(ys) + max(ys)) / 2.0


def placements(root):
    # Each cell's first placement into its parent, to carry items up to the top
    placed = {}
    for cell in root.iterfind("cells/cell"):
        name = cell.findtext("name")
        reference = cell.find("references/ref")
        if reference is None:
            continue
        trans = reference.findtext("trans", "")
        if "*" in trans and "*1 " not in trans:
            raise ValueError(f"placement '{trans}' of {name} is magnified")
        fields = re.findall(r"-?[\d.]+(?:e-?\d+)?", trans.split()[-1] if trans else "")
        placed[name] = (reference.findtext("parent"), trans, [float(field) for field in fields])
    return placed


def to_top(cell, point, placed):
    # Rotations and mirrors by quarter turns only, as a placer leaves them
    x, y = point
    seen = set()
    while cell in placed and cell not in seen:
        seen.add(cell)
        parent, trans, shift = placed[cell]
        code = trans.split()[0] if trans else "r0"
        rotate = {"r0": (x, y), "r90": (-y, x), "r180": (-x, -y), "r270": (y, -x),
                  "m0": (x, -y), "m45": (y, x), "m90": (-x, y), "m135": (-y, -x)}
        if code not in rotate or len(shift) != 2:
            raise ValueError(f"placement '{trans}' of {cell} not understood")
        x, y = rotate[code]
        x, y = x + shift[0], y + shift[1]
        cell = parent
    return x, y


def read_report(path):
    root = ElementTree.parse(path).getroot()
    categories = {}
    descriptions = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        if name is not None:
            categories.setdefault(unquote(name), 0)
            descriptions[unquote(name)] = category.findtext("description", "")
    placed = placements(root)
    items = []
    for item in root.iterfind("items/item"):
        rule = unquote(item.findtext("category", ""))
        cell = unquote(item.findtext("cell", ""))
        point = None
        values = {}
        for value in item.iterfind("values/value"):
            text = (value.text or "").strip()
            tagged = re.match(r"^\[#(\w+)\] float: (\S+)$", text)
            if tagged:
                values[tagged.group(1)] = float(tagged.group(2))
            elif point is None:
                point = centre(text)
        if point is not None:
            point = to_top(cell, point, placed)
        categories[rule] = categories.get(rule, 0) + 1
        items.append((rule, cell, point, values.get(RATIO_OF.get(rule))))
    return categories, descriptions, items


def limit(description):
    found = re.search(r"= *(\d+(?:\.\d+)?)\.? *$", description)
    return found.group(1) if found else "unknown"


# ============================================================================
# Self-test layouts
# ============================================================================
def make_selftest(folder):
    import klayout.db as db
    os.makedirs(folder, exist_ok=True)

    def box(cell, layout, layer, x1, y1, x2, y2):
        index = layout.layer(*layer)
        cell.shapes(index).insert(db.DBox(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))

    def square(cell, layout, layer, point, size):
        box(cell, layout, layer, point[0] - size / 2, point[1] - size / 2, point[0] + size / 2, point[1] + size / 2)

    def pin_centre(layout, master, pin):
        label = layout.layer(*PIN_LABEL)
        shapes = layout.layer(*PIN_SHAPE)
        for text in master.shapes(label).each():
            if text.is_text() and text.text_string == pin:
                spot = text.text_dpos
                for shape in master.shapes(shapes).each():
                    if shape.dbbox().contains(spot):
                        return shape.dbbox().center().x, shape.dbbox().center().y
        raise RuntimeError(f"no pin {pin} on {master.name}")

    # bad: inverter input on a long Metal3 wire, no diode
    # good: the same with a diode on Metal2, below the long wire
    # late: a long Metal2 wire whose diode only Metal3 joins
    for variant in ("bad", "good", "late"):
        layout = db.Layout()
        layout.read(STDCELL_GDS)
        inverter = layout.cell("sg13g2_inv_1")
        diode = layout.cell("sg13g2_antennanp")
        top = layout.create_cell(f"antenna_{variant}")
        width = inverter.dbbox_per_layer(layout.layer(*METAL1)).width()
        top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(0.0, 0.0)))
        gate = pin_centre(layout, inverter, "A")
        square(top, layout, VIA1, gate, CUT_UM)
        square(top, layout, METAL2, gate, PAD_UM)
        square(top, layout, VIA2, gate, CUT_UM)

        # Diode abutted on the right
        if variant in ("good", "late"):
            top.insert(db.DCellInstArray(diode.cell_index(), db.DTrans(width, 0.0)))
            anode = pin_centre(layout, diode, "A")
            anode = (anode[0] + width, anode[1])
            square(top, layout, VIA1, anode, CUT_UM)
            square(top, layout, METAL2, anode, PAD_UM)
        if variant == "good":
            box(top, layout, METAL2, gate[0], gate[1] - WIRE_UM / 2, anode[0], gate[1] + WIRE_UM / 2)
            box(top, layout, METAL2, anode[0] - WIRE_UM / 2, gate[1], anode[0] + WIRE_UM / 2, anode[1])

        # Long wire, to the left on Metal2 so that it passes clear of the diode's pad
        if variant in ("bad", "good"):
            box(top, layout, METAL3, gate[0] - LONG_WIDTH_UM / 2, gate[1] - LONG_WIDTH_UM / 2,
                gate[0] + LONG_UM, gate[1] + LONG_WIDTH_UM / 2)
        else:
            box(top, layout, METAL2, gate[0] + PAD_UM / 2, gate[1] - LONG_WIDTH_UM / 2,
                gate[0] - LONG_UM, gate[1] + LONG_WIDTH_UM / 2)
            square(top, layout, VIA2, anode, CUT_UM)
            box(top, layout, METAL3, gate[0] - PAD_UM / 2, gate[1] - PAD_UM / 2,
                anode[0] + PAD_UM / 2, anode[1] + PAD_UM / 2)

        for cell in list(layout.top_cells()):
            if cell.cell_index() != top.cell_index():
                cell.prune_cell()
        path = os.path.join(folder, f"antenna_{variant}.gds")
        layout.write(path)
        print(f"{os.path.relpath(path, ROOT):<60} top cell antenna_{variant}")
    return 0


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", nargs="?", default="build/flow/final.gds")
    parser.add_argument("--topcell", default="dmi")
    parser.add_argument("--build", default="build/checks/antenna_strict")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--make-selftest", metavar="DIR", default="", help="write the self-test layouts to DIR")
    options = parser.parse_args()

    if options.make_selftest:
        return make_selftest(os.path.join(ROOT, options.make_selftest))

    build = os.path.join(ROOT, options.build)
    os.makedirs(build, exist_ok=True)
    summary = os.path.join(build, "summary.txt")
    lines = []
    gds = os.path.abspath(options.gds)
    if not os.path.isfile(gds):
        return verdict([f"no layout {options.gds}"], lines, summary)
    if not os.path.isfile(os.path.join(DECKS, "antenna.drc")):
        return verdict([f"no antenna deck in {DECKS}"], lines, summary)

    # Deck
    deck = os.path.join(build, "strict.drc")
    counts = make_deck(deck)
    missed = [label for label, count in counts.items() if count == 0]
    if missed:
        return verdict([f"deck edits did not apply: {', '.join(missed)}"], lines, summary)

    # The deck takes every processor of the machine unless told otherwise.
    # A relative report path would be taken from the layout's folder, and
    # klayout exits 0 when it cannot write the report, so paths are absolute.
    report = os.path.join(build, "antenna.lyrdb")
    log = os.path.join(build, "klayout.log")
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"topcell={options.topcell}",
               "-rd", f"report={report}", "-rd", f"threads={options.threads}", "-rd", "run_mode=deep"]
    start = time.time()
    try:
        with open(log, "w") as handle:
            code = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=build,
                                  timeout=TIMEOUT_S).returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        return verdict([f"klayout did not run ({error})"], lines, summary)
    seconds = time.time() - start
    with open(log, errors="replace") as handle:
        text = handle.read()

    lines.append(f"layout                    {options.gds} ({options.topcell})")
    lines.append(f"deck                      kit antenna deck, diodes from their own metal, {options.threads} threads")
    lines.append(f"klayout                   {seconds:.1f} s, exit {code}")
    for line in lines:
        print(line)

    # Run health
    failures = []
    if code != 0:
        failures.append(f"klayout exit {code}, see {options.build}/klayout.log")

    # Paths are left out of the search, as a folder may well be named error
    errors = [line.strip() for line in text.splitlines()
              if re.search(r"\berror\b", line.replace(gds, "").replace(build, ""), re.IGNORECASE)]
    if errors:
        failures.append(f"deck error: {re.sub(r'^ERROR: *', '', errors[0])[:200]}")
    layers = {name: int(count) for name, count in re.findall(r"(\w+_drw) has (\d+) polygons", text)}
    empty = [name for name in ("activ_drw", "gatpoly_drw", "metal1_drw") if layers.get(name, 0) == 0]
    if empty:
        failures.append(f"no shapes read on {', '.join(empty)}")
    if failures:
        return verdict(failures, lines, summary)
    try:
        categories, descriptions, items = read_report(report)
    except (OSError, ElementTree.ParseError, ValueError) as error:
        return verdict([f"report {options.build}/antenna.lyrdb not read ({error})"], lines, summary)
    missing = [name for name in REQUIRED if name not in categories]
    if missing:
        return verdict([f"report lacks {len(missing)} rules, first {missing[0]}"], lines, summary)

    # Tables
    table = [f"limits                    metal {limit(descriptions['Ant.b_Metal1'])}, "
             f"via {limit(descriptions['Ant.d_Via1'])} times the gate area", ""]
    table.append(f"{'rule':<20} {'items':>6}")
    for name, count in categories.items():
        if count:
            table.append(f"{name:<20} {count:>6}")
    table.append(f"{'other rules':<20} {sum(1 for count in categories.values() if not count):>6} rules, no items")
    rows = []
    for rule, cell, point, ratio in items:
        x, y = point if point else (float("nan"), float("nan"))
        shown = f"{ratio:.1f}" if ratio is not None else "-"
        rows.append(f"{rule:<20} {x:>10.2f} {y:>10.2f} {shown:>10}  {cell}")
    if rows:
        table += ["", f"{'rule':<20} {'x um':>10} {'y um':>10} {'ratio':>10}  cell"]
    notes = []
    if any(cell != options.topcell for rule, cell, point, ratio in items):
        notes.append("items inside a cell stand for all its placements, located at the first")

    # The screen takes the first items, the summary all of them
    lines += table + rows + notes + [""]
    hidden = max(0, len(rows) - SHOWN_ITEMS)
    more = [f"... {hidden} more items in {options.build}/summary.txt"] if hidden else []
    for line in table + rows[:SHOWN_ITEMS] + more + notes + [""]:
        print(line)

    if items:
        rules = [name for name, count in categories.items() if count]
        failures.append(f"{len(items)} items in {len(rules)} rules ({', '.join(rules[:4])}"
                        f"{', ...' if len(rules) > 4 else ''})")
    return verdict(failures, lines, summary, f"no items in {len(categories)} rules")


if __name__ == "__main__":
    sys.exit(main())
