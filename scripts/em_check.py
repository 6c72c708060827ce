#!/usr/bin/env python3
# ============================================================================
# em_check.py : supply electromigration at the taps, trunks and vias
# ============================================================================
# Bad input: the currents of the IR analysis multiplied by 40 (make
# checks-selftest), an overload that the taps and trunks cannot carry; the
# power raised by 1% over currents left as they are, which the taps cannot
# account for; and a folder without the analysis. The check must fail on each.
import argparse
import json
import math
import os
import re
import subprocess
import sys
import tomllib

NAME = "em_check"
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# The IR analysis of the steady virus window, scaled as the drop is
WINDOW = "steady"
LOAD_SCALE = 1.25
SUPPLY_V = 1.2

# DC limits of the SG13G2 Process Specification, section 2.15 (Maximum
# Current Densities), which the technology LEF repeats as DCCURRENTDENSITY
# AVERAGE: mA per um of width for wires, mA per cut for vias, for 11 years
# at 105 C.
LIMIT_WIRE = {"Metal1": 1.0, "Metal2": 2.0, "Metal3": 2.0, "Metal4": 2.0, "Metal5": 2.0,
              "TopMetal1": 15.0, "TopMetal2": 16.0}
LIMIT_CUT = {"Via1": 0.4, "Via2": 0.4, "Via3": 0.4, "Via4": 0.4, "TopVia1": 1.4, "TopVia2": 10.0}
REFERENCE_C = 105.0

# The block runs at 125 C, so every limit is derated by Black's equation at
# the same lifetime, J(T) = J(Tref) exp(Ea / (n k) (1/T - 1/Tref)). The
# current exponent n = 2 (void nucleation) is the value given for aluminium
# in "Electromigration Reliability and Variability" (tutorial, section
# Electromigration). Ea = 0.94 eV is the activation energy measured in
# "Electromigration Behavior and Reliability of Bamboo Al(Cu) Interconnects
# for Integrated Circuits" (abstract and section 2.4.3); the tutorial gives
# 0.7 eV, and the higher energy derates more.
TEMPERATURE_C = 125.0
ACTIVATION_EV = 0.94
CURRENT_EXPONENT = 2.0
BOLTZMANN_EV = 8.617e-5

# Via stacks under a tap: arrays within this reach of the die edge, inside
# the tap's trunk
TAP_REACH_UM = 80.0

# Largest share by which the taps' sum may differ from the power's current.
# PSM draws power / 1.2 V over the instances of the net and the current file
# keeps four digits, so the sum is good to 0.05% (0.004% on run r27, against
# the 4.1% that the bar edges lost on VSS).
BALANCE = 0.002

# Sign-off leaves no source file beside its currents, so its taps are taken
# as the squares that ir_maps gives PSM. A source node of sign-off's outside
# them shows up as a gap between the taps and the power.
SOURCE_UM = 10.0

# PSM names a via by the two metals that it joins
CUT_OF = {("Metal1", "Metal2"): "Via1", ("Metal2", "Metal3"): "Via2", ("Metal3", "Metal4"): "Via3",
          ("Metal4", "Metal5"): "Via4", ("Metal5", "TopMetal1"): "TopVia1", ("TopMetal1", "TopMetal2"): "TopVia2"}

GEOMETRY = r"""
read_db $database
set block [ord::get_db_block]
set die [$block getDieArea]
set output [open $geometry w]
proc um {value} {
  return [ord::dbu_to_microns $value]
}
puts $output "DIE [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"
foreach net {VDD VSS} {
  set found [$block findNet $net]
  if {$found eq "NULL"} {
    puts "NONET $net"
    exit 1
  }
  foreach bterm [$found getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $output "PIN $net [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
      }
    }
  }
  foreach swire [$found getSWires] {
    foreach box [$swire getWires] {
      set corners "[um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
      if {![$box isVia]} {
        puts $output "WIRE $net [[$box getTechLayer] getName] $corners"
        continue
      }

      # Cuts of the via: a generated array by its parameters, else its cut shapes
      set cuts 0
      set layer ""
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
        if {[$via hasParams]} {
          set params [$via getViaParams]
          set cuts [expr {[$params getNumCutRows] * [$params getNumCutCols]}]
          set layer [[$params getCutLayer] getName]
        }
      }
      if {$cuts == 0} {
        foreach shape [$via getBoxes] {
          if {[[$shape getTechLayer] getType] eq "CUT"} {
            incr cuts
            set layer [[$shape getTechLayer] getName]
          }
        }
      }
      puts $output "VIA $net $layer $cuts $corners"
    }
  }
}
close $output
puts "GEOMETRY WRITTEN"
"""


def verdict(failures):
    if failures:
        print(f"{NAME}: FAIL {'; '.join(failures)}")
        return 1
    print(f"{NAME}: PASS")
    return 0


def derating():
    kelvin = 273.15
    exponent = ACTIVATION_EV / (CURRENT_EXPONENT * BOLTZMANN_EV) * (
        1.0 / (TEMPERATURE_C + kelvin) - 1.0 / (REFERENCE_C + kelvin))
    return math.exp(exponent)


# ============================================================================
# Inputs
# ============================================================================
def read_geometry(path):
    geometry = {"pins": [], "wires": [], "vias": []}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "DIE":
                geometry["die"] = tuple(float(value) for value in fields[1:5])
            elif fields[0] == "PIN":
                geometry["pins"].append((fields[1], fields[2], tuple(float(value) for value in fields[3:7])))
            elif fields[0] == "WIRE":
                geometry["wires"].append((fields[1], fields[2], tuple(float(value) for value in fields[3:7])))
            elif fields[0] == "VIA":
                geometry["vias"].append((fields[1], fields[2], int(fields[3]),
                                         tuple(float(value) for value in fields[4:8])))
            else:
                raise ValueError(f"unread line in the geometry: {line.strip()}")
    return geometry


def read_currents(path):
    """Segments of the PSM current file as (layer0, x0, y0, layer1, x1, y1, amperes)."""
    segments = []
    with open(path) as handle:
        header = handle.readline()
        if not header.lower().startswith("node0 layer"):
            raise ValueError(f"unexpected header in {os.path.basename(path)}: {header.strip()}")
        for line in handle:
            fields = line.strip().split(",")
            if len(fields) != 7:
                raise ValueError(f"unread line in {os.path.basename(path)}: {line.strip()}")
            segments.append((fields[0], float(fields[1]), float(fields[2]), fields[3], float(fields[4]),
                             float(fields[5]), abs(float(fields[6]))))
    if not segments:
        raise ValueError(f"no segment in {os.path.basename(path)}")
    return segments


def read_sources(path):
    """Points and sides of a PSM source file as (x, y, size)."""
    sources = []
    with open(path) as handle:
        for line in handle:
            if line.strip():
                x, y, size, volts = (float(value) for value in line.split(","))
                sources.append((x, y, size))
    if not sources:
        raise ValueError(f"no source in {os.path.basename(path)}")
    return sources


def read_power(path):
    if path.endswith(".json"):
        with open(path) as handle:
            return json.load(handle)["figures"]["power_mw"] / 1000.0
    with open(path) as handle:
        found = re.search(r"^Total\s+\S+\s+\S+\s+\S+\s+(\S+)", handle.read(), re.MULTILINE)
    if not found:
        raise ValueError(f"no total in {os.path.basename(path)}")
    return float(found.group(1))


# ============================================================================
# Currents
# ============================================================================
class ViaIndex:
    """Via arrays of one net and cut layer, found by a point in a 20 um bucket grid."""

    def __init__(self, vias):
        self.vias = vias
        self.buckets = {}
        for index, (layer, cuts, (x0, y0, x1, y1)) in enumerate(vias):
            for bx in range(int(x0 // 20), int(x1 // 20) + 1):
                for by in range(int(y0 // 20), int(y1 // 20) + 1):
                    self.buckets.setdefault((layer, bx, by), []).append(index)

    def find(self, layer, x, y):
        for index in self.buckets.get((layer, int(x // 20), int(y // 20)), []):
            x0, y0, x1, y1 = self.vias[index][2]
            if x0 - 0.01 <= x <= x1 + 0.01 and y0 - 0.01 <= y <= y1 + 0.01:
                return index
        return None


def source_nodes(nodes, source):
    """TopMetal2 nodes that PSM ties to one source: those in its square, else the nearest."""
    x, y, size = source
    half = size / 2.0 + 0.001
    inside = {node for node in nodes if abs(node[1] - x) <= half and abs(node[2] - y) <= half}
    if inside or not nodes:
        return inside
    return {min(nodes, key=lambda node: math.hypot(node[1] - x, node[2] - y))}


def trunks_of(net, geometry):
    """TopMetal2 straps of the net that run the die's length, paired south to north by their tap."""
    die_x0, die_y0, die_x1, die_y1 = geometry["die"]
    straps = sorted(box for owner, layer, box in geometry["wires"]
                    if owner == net and layer == "TopMetal2" and box[0] <= die_x0 + 0.01 and box[2] >= die_x1 - 0.01)
    bars = [box for owner, layer, box in geometry["wires"]
            if owner == net and layer == "TopMetal2" and box[2] - box[0] < 100.0]
    pins = [box for owner, layer, box in geometry["pins"] if owner == net and layer == "TopMetal2"]
    trunks = []
    for pin in sorted(pins, key=lambda box: (box[0], box[1])):
        inside = [strap for strap in straps if strap[1] >= pin[1] - 0.01 and strap[3] <= pin[3] + 0.01]
        bar = [box for box in bars if box[1] <= pin[1] + 0.01 and box[3] >= pin[3] - 0.01
               and box[0] <= pin[2] and box[2] >= pin[0]]
        trunks.append({"pin": pin, "straps": inside, "bar": bar[0] if bar else None,
                       "west": pin[0] <= die_x0 + 0.01})
    return trunks


def analyse(net, geometry, segments, sources, scale, limits):
    """Rows of the tap, strap and via table of one rail, and the whole grid's worst via of each cut layer."""
    die_x0, die_y0, die_x1, die_y1 = geometry["die"]
    trunks = trunks_of(net, geometry)
    problems = []
    if len(trunks) != 6 or any(len(trunk["straps"]) != 2 or trunk["bar"] is None for trunk in trunks):
        problems.append(f"{net}: {len(trunks)} taps, not six each with a bar and two straps")
        return [], [], problems, 0.0

    # Sources of each tap, by the bar under their point
    nodes = {node for segment in segments for node in (segment[0:3], segment[3:6]) if node[0] == "TopMetal2"}
    for trunk in trunks:
        bar = trunk["bar"]
        trunk["sources"] = set()
        for source in sources:
            if bar[0] - 0.01 <= source[0] <= bar[2] + 0.01 and bar[1] - 0.01 <= source[1] <= bar[3] + 0.01:
                trunk["sources"] |= source_nodes(nodes, source)
    if len(sources) != 6 or any(not trunk["sources"] for trunk in trunks):
        problems.append(f"{net}: {len(sources)} sources, not one on each of the six taps")
        return [], [], problems, 0.0

    # Via arrays and the current of each
    vias = [(layer, cuts, box) for owner, layer, cuts, box in geometry["vias"] if owner == net]
    index = ViaIndex(vias)
    through = [0.0] * len(vias)
    unmatched = 0
    for layer0, x0, y0, layer1, x1, y1, amperes in segments:
        if layer0 == layer1:
            continue
        cut = CUT_OF.get((layer0, layer1)) or CUT_OF.get((layer1, layer0))
        found = None
        if cut:
            for x, y in ((x0, y0), (x1, y1), ((x0 + x1) / 2.0, (y0 + y1) / 2.0)):
                found = index.find(cut, x, y)
                if found is not None:
                    break
        if found is None:
            unmatched += 1
            continue
        through[found] += amperes
    # A few PSM via resistors lie off every array by rounding; more means
    # that the analysis and the database differ
    total_vias = sum(1 for segment in segments if segment[0] != segment[3])
    if unmatched > 0.001 * total_vias:
        problems.append(f"{net}: {unmatched} via segments of the analysis on no via array of the database")
    elif unmatched:
        print(f"note: {net}: {unmatched} of {total_vias} via segments on no via array, left out")

    rows = []
    total = 0.0
    for trunk in trunks:
        pin = trunk["pin"]
        bar = trunk["bar"]
        side = "west" if trunk["west"] else "east"
        name = f"{net} {side} y {(pin[1] + pin[3]) / 2.0:.2f}"

        def inside(x, y):
            return bar[0] - 0.01 <= x <= bar[2] + 0.01 and pin[1] - 0.01 <= y <= pin[3] + 0.01

        # The tap's current is all that flows into its source nodes. The
        # edge of the bar does not see it all: the east VSS bars lie over the
        # grid's last TopMetal1 strap, whose TopVia2 arrays feed them from
        # below.
        held = trunk["sources"]
        tap_current = sum(segment[6] for segment in segments
                          if (segment[0:3] in held) != (segment[3:6] in held))
        strap_rows = []
        for strap in trunk["straps"]:
            along = [amperes for layer0, x0, y0, layer1, x1, y1, amperes in segments
                     if layer0 == layer1 == "TopMetal2" and strap[1] <= y0 <= strap[3] and strap[1] <= y1 <= strap[3]
                     and not inside(x0, y0) and not inside(x1, y1)]
            if not along:
                problems.append(f"{name}: no current found on the strap at y {strap[1]:.2f}")
                continue
            width = strap[3] - strap[1]
            peak = max(along) * scale * 1000.0
            strap_rows.append((f"{name} strap y {strap[1]:.2f} to {strap[3]:.2f}", "TopMetal2", peak,
                               peak / width, limits["wire"]["TopMetal2"], "mA/um", f"{width:.2f} um"))
        total += tap_current
        tap = tap_current * scale * 1000.0
        height = pin[3] - pin[1]
        rows.append((f"{name} tap", "TopMetal2", tap, tap / height, limits["wire"]["TopMetal2"], "mA/um",
                     f"{height:.2f} um"))
        rows.extend(strap_rows)

        # Via stacks in the tap's trunk next to the edge, the worst array of each cut layer
        near = {}
        for position, (layer, cuts, box) in enumerate(vias):
            centre_x = (box[0] + box[2]) / 2.0
            reach = centre_x - die_x0 if trunk["west"] else die_x1 - centre_x
            if reach <= TAP_REACH_UM and pin[1] <= (box[1] + box[3]) / 2.0 <= pin[3] and cuts > 0:
                per_cut = through[position] / cuts * scale * 1000.0
                if layer not in near or per_cut > near[layer][0]:
                    near[layer] = (per_cut, cuts, box)
        if "TopVia2" not in near:
            problems.append(f"{name}: no TopVia2 array within {TAP_REACH_UM:.0f} um of the tap")
        for layer in sorted(near, key=lambda name: list(LIMIT_CUT).index(name)):
            per_cut, cuts, box = near[layer]
            rows.append((f"{name} stack at x {(box[0] + box[2]) / 2.0:.1f}", layer, per_cut * cuts, per_cut,
                         limits["cut"][layer], "mA/cut", f"{cuts} cuts"))

    # Whole grid
    grid = []
    for layer in LIMIT_CUT:
        candidates = [(through[position] / cuts, position) for position, (cut, cuts, box) in enumerate(vias)
                      if cut == layer and cuts > 0]
        if not candidates:
            continue
        per_cut, position = max(candidates)
        cut, cuts, box = vias[position]
        per_cut *= scale * 1000.0
        grid.append((f"{net} worst {layer} at ({(box[0] + box[2]) / 2.0:.1f}, {(box[1] + box[3]) / 2.0:.1f})",
                     layer, per_cut * cuts, per_cut, limits["cut"][layer], "mA/cut", f"{cuts} cuts"))
    return rows, grid, problems, total


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", nargs="?", default="build/flow/final.odb")
    parser.add_argument("--ir", default="build/checks/ir_maps", help="folder of the IR analysis")
    parser.add_argument("--build", default="build/checks/em_check")
    parser.add_argument("--signoff", default="", help="a sign-off run's folder, whose ir currents replace the own")
    options = parser.parse_args()

    build = os.path.join(ROOT, options.build)
    os.makedirs(build, exist_ok=True)
    database = os.path.abspath(options.database)
    ir = os.path.join(ROOT, options.ir)
    power_file = os.path.join(ir, f"power.{WINDOW}.txt")
    current_files = {net: os.path.join(ir, f"{net}.{WINDOW}.current.csv") for net in ("VDD", "VSS")}
    source_files = {net: os.path.join(ir, f"{net}.loc") for net in ("VDD", "VSS")}

    # Sign-off's ir group leaves its segment currents for checks of the
    # project's own, at the power of its power group
    if options.signoff:
        signoff = os.path.abspath(options.signoff)
        power_file = os.path.join(signoff, "report.json")
        current_files = {net: os.path.join(signoff, "ir", f"{net}.current.csv") for net in ("VDD", "VSS")}
        source_files = {}
    inputs = [database, power_file] + list(current_files.values()) + list(source_files.values())
    missing = [os.path.relpath(path, ROOT) for path in inputs if not os.path.isfile(path)]
    if missing:
        return verdict([f"missing input {', '.join(missing)} (make ir_maps first)"])

    # Supply geometry of the database
    geometry_path = os.path.join(build, "geometry.txt")
    script = os.path.join(build, "geometry.tcl")
    with open(script, "w") as handle:
        handle.write(f"set database {{{database}}}\nset geometry {{{geometry_path}}}\n" + GEOMETRY)
    if os.path.exists(geometry_path):
        os.remove(geometry_path)
    log = os.path.join(build, "geometry.log")
    try:
        with open(log, "w") as handle:
            code = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", script],
                                  stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT, timeout=900).returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        return verdict([f"openroad did not finish ({error})"])
    with open(log) as handle:
        if code != 0 or "GEOMETRY WRITTEN" not in handle.read():
            return verdict([f"no supply geometry, see {os.path.relpath(log, ROOT)}"])
    try:
        geometry = read_geometry(geometry_path)
        power = read_power(power_file)
        with open(os.path.join(ROOT, "signoff/dmi.toml"), "rb") as handle:
            configured = {net: [(x, y, SOURCE_UM) for layer, x, y in points]
                          for net, points in tomllib.load(handle)["power"]["sources"].items()}
    except (OSError, ValueError, IndexError, KeyError, TypeError) as error:
        return verdict([f"inputs not read ({error})"])

    factor = derating()
    limits = {"wire": {layer: value * factor for layer, value in LIMIT_WIRE.items()},
              "cut": {layer: value * factor for layer, value in LIMIT_CUT.items()}}
    source = f"sign-off's ir currents ({os.path.relpath(power_file, ROOT)})" if options.signoff else f"{WINDOW} virus window"
    print(f"{source}: {1000.0 * power:.2f} mW at 1.0 x, currents at {LOAD_SCALE} x; limits of "
          f"{REFERENCE_C:.0f} C derated by {factor:.3f} to {TEMPERATURE_C:.0f} C (Ea {ACTIVATION_EV} eV, "
          f"n {CURRENT_EXPONENT:g})")

    failures = []
    rows = []
    grid = []
    for net in ("VDD", "VSS"):
        try:
            segments = read_currents(current_files[net])
            sources = read_sources(source_files[net]) if source_files else configured[net]
        except (OSError, ValueError) as error:
            return verdict([f"currents of {net} not read ({error})"])
        net_rows, net_grid, problems, total = analyse(net, geometry, segments, sources, LOAD_SCALE, limits)
        failures.extend(problems)
        expected = power / SUPPLY_V
        gap = (total - expected) / expected
        if total and abs(gap) > BALANCE:
            failures.append(f"{net}: taps carry {1000.0 * total:.1f} mA, {100.0 * gap:+.2f}% off the "
                            f"{1000.0 * expected:.1f} mA of the power")
        print(f"{net}: taps carry {1000.0 * total * LOAD_SCALE:.1f} mA at {LOAD_SCALE} x "
              f"({1000.0 * total:.2f} mA at 1.0 x, {1000.0 * expected:.2f} mA from the power, {100.0 * gap:+.3f}%)")
        rows.extend(net_rows)
        grid.extend(net_grid)

    print()
    print(f"{'item':<46} {'layer':<10} {'mA':>8} {'density':>9} {'limit':>8} {'unit':<7} {'margin':>7}  size")
    for title, table in (("taps, trunks and stacks under the taps", rows), ("whole grid, worst via array", grid)):
        print(f"-- {title}")
        for item, layer, current, density, limit, unit, size in table:
            margin = 1.0 - density / limit
            print(f"{item:<46} {layer:<10} {current:>8.3f} {density:>9.4f} {limit:>8.3f} {unit:<7} "
                  f"{100.0 * margin:>6.1f}%  {size}")
            if density > limit:
                failures.append(f"{item} {density:.3f} {unit} over {limit:.3f}")
    if not rows:
        failures.append("no tap analysed")
    return verdict(failures)


if __name__ == "__main__":
    sys.exit(main())
