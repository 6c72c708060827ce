#!/usr/bin/env python3
# ============================================================================
# clock_breakdown.py : clock power, insertion delay and cells by part
# ============================================================================
# Bad input: the placed database, which has no clock tree yet; the script
# must fail on it.
import argparse
import json
import os
import re
import statistics
import subprocess
import sys

import clock_report
import ir_maps
import report_units

NAME = "clock_breakdown"
ROOT = ir_maps.ROOT
CORNERS = clock_report.CORNERS
POWER_CORNER = "typ"

# Windows of the IR maps' gate-level runs, each with its activity file and SAIF
WINDOWS = {"throughput": "throughput.run.saif", "steady": "virus.steady.saif"}
SAIF_SCOPE = ["virus_saif", "bench", "dut"]

# The parts must add up to report_power's clock group, and each session's
# total must match the IR maps' report of the same window.
PARTS_TOLERANCE = 0.005
TOTAL_TOLERANCE = 0.002

# Cell counts of release 1.0 (run r24) for comparison
SYNTH_CELLS = 96317
ECO_CELLS = 113448

with open(os.path.join(ROOT, "flow/clock_trunk.tcl")) as source:
    LARGE_GATE = int(re.search(r"^set trunk_gate_sinks\s+(\d+)", source.read(), re.MULTILINE).group(1))

# ============================================================================
# Cell kinds
# ============================================================================
# Clock cells by name, each also checked against the traced clock network
CLOCK_KINDS = [
    ("fanout split", r"_split_\d+$"),
    ("trunk", r"^clkbuf_trunk_"),
    ("balance", r"^clkbuf_balance_"),
    ("pad", r"^clkbuf_pad_(grt)?\d+$"),
    ("SRAM tap chain", r"^clock_tap(_\d+)?$"),
    ("useful skew (ECO)", r"^eco_corners\d*_skew_\d+$"),
    ("slow sinks (ECO)", r"^clock_sink_\d+$"),
    ("moved register leaf (ECO)", r"^eco_corners_leaf_\d+$"),
    ("leaf tree", r"^clkbuf_(leaf_)?\d+_"),
    ("dummy load", r"^clkload\d+$"),
]
GATE_KIND = "clock gate"
UNKNOWN_DRIVER = "clock driver of no known kind"

# Data-path cells that the flow adds, by name
DATA_KINDS = [
    ("hold", r"^hold\d+$"),
    ("scan delay (ECO)", r"^eco_corners\d*_skew_scan_\d+$"),
    ("drive buffer (ECO)", r"^eco_corners\d*_drive_\d+$"),
    ("moved register buffer (ECO)", r"^eco_corners_move_(scan_)?\d+$"),
    ("port buffer", r"^(input|output)\d+$"),
    ("repair", r"^(place|fanout|wire|rebuffer|split|load_slew|max_cap|max_length)\d+$"),
]

# ============================================================================
# Sessions
# ============================================================================
STRUCTURE = r"""
read_db $database
set block [ord::get_db_block]

# Clock network from each port, through buffers, inverters, delay cells and
# clock gates. A net named *_region<i> sets the region of the tree below it.
set net_table [open [file join $build clock_nets.tsv] w]
set load_table [open [file join $build clock_loads.tsv] w]
foreach port {clk_core clk_acq} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    puts "NOPORT $port"
    exit 1
  }
  set cells 0
  set largest 0
  set pending [list [list [$bterm getNet] - - 0 port $port port -]]
  while {[llength $pending] > 0} {
    lassign [lindex $pending end] net gate region depth driver master pin parent
    set pending [lrange $pending 0 end-1]
    set name [$net getName]
    if {[regexp {_region\d*$} $name] && [string match clkbuf_trunk_* $driver]} {
      set region $name
    }
    puts $net_table [join [list $port $name $driver $master $pin $gate $region $depth $parent] \t]
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      set cell [$inst getMaster]
      set cell_name [$cell getName]
      set input [[$iterm getMTerm] getName]
      set output NULL
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal]} {
          set output $other
        }
      }
      set next NULL
      if {[$cell isBlock]} {
        set kind sram
      } elseif {[string match sg13g2_*lgcp* $cell_name] && $input eq "CLK"} {
        set kind gate
        set next [$output getNet]
      } elseif {[regexp {^sg13g2_(buf|inv|dly)} $cell_name]} {
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
          set kind dummy
        } else {
          set kind buffer
          set next [$output getNet]
        }
      } elseif {[string match sg13g2_*df* $cell_name] && $input eq "CLK"} {
        set kind flop
      } else {
        set kind other
      }
      puts $load_table [join [list $name [$inst getName] $cell_name $input $kind] \t]
      if {$next ne "NULL"} {
        incr cells
        set below [expr {$kind eq "gate" ? [$inst getName] : $gate}]
        lappend pending [list $next $below $region [expr {$depth + 1}] [$inst getName] $cell_name \
          [[$output getMTerm] getName] $name]
      }
    }
    set largest [expr {max($largest, $loads)}]
  }
  puts "TREE $port cells $cells largest_fanout $largest"
}
close $net_table
close $load_table

# Every cell but fill
set table [open [file join $build instances.tsv] w]
foreach inst [$block getInsts] {
  set cell [$inst getMaster]
  if {![string match sg13g2_fill_* [$cell getName]]} {
    puts $table [join [list [$inst getName] [$cell getName] [$cell isBlock]] \t]
  }
}
close $table
puts "STRUCTURE"
"""

OPEN = r"""
source flow/settings.tcl
foreach lib $libs($corner) {
  read_liberty $lib
}
read_db $database
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $func_sdc
"""

# Parasitics: read, extracted on a routed database as the flow extracts each
# corner, estimated otherwise
PARASITICS = r"""
source $platform_dir/setRC.tcl
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$spef ne ""} {
  read_spef $spef
  puts "PARASITICS read"
} elseif {$routed} {
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $rcx_rules
  if {$cap_factor($corner) != 1.0} {
    adjust_rc -res_factor 1.0 -cc_factor $cap_factor($corner) -gndc_factor $cap_factor($corner)
  }
  write_spef $extracted
  read_spef $extracted
  puts "PARASITICS extracted"
} else {
  estimate_parasitics -placement
  puts "PARASITICS placement"
}
"""

TABLE_READER = r"""
proc read_table {path} {
  set rows {}
  set input [open $path]
  while {[gets $input line] >= 0} {
    lappend rows [split $line \t]
  }
  close $input
  return $rows
}
"""

# Both passes of one window: the window's activity, then the same with every
# net off the clock network held still, which leaves each flop the internal
# power that its clock pin causes
POWER = OPEN + r"""
set_propagated_clock [all_clocks]
""" + PARASITICS + ir_maps.NET_DRIVERS + TABLE_READER + r"""
set scene [sta::cmd_scene]
set clock_nets [read_table [file join $build clock_nets.tsv]]
set clock_loads [read_table [file join $build clock_loads.tsv]]
# Patterns without escapes, as a name given on its own is read
set cells [lmap row [read_table [file join $build clock_cells.txt]] {string map {\\ {}} [lindex $row 0]}]
set clock_cells [get_cells -quiet $cells]
if {[llength $clock_cells] != [llength $cells]} {
  puts "CELLS [llength $clock_cells] of [llength $cells] clock cells found"
  exit 1
}
set registers [all_registers -cells]

# Liberty capacitance of each clock load pin
set table [open [file join $build pin_caps.tsv] w]
set seen [dict create]
foreach row $clock_loads {
  lassign $row net inst master pin kind
  if {![dict exists $seen $master/$pin]} {
    dict set seen $master/$pin 1
    puts $table [join [list $master $pin [get_property [get_lib_pins */$master/$pin] capacitance]] \t]
  }
}
close $table

proc report_pass {pass} {
  global build clock_nets clock_cells registers scene
  report_power -digits 6 > [file join $build power.$pass.txt]
  report_power -instances [concat $clock_cells $registers] -digits 6 > [file join $build instances.$pass.txt]
  set table [open [file join $build nets.$pass.tsv] w]
  foreach row $clock_nets {
    lassign $row port name driver master pin
    if {$driver eq "port"} {
      set net [get_nets $name]
      set density [expr {2e9 / [get_property [get_clocks $port] period]}]
      set duty 0.5
      set origin clock
    } else {
      set driver_pin [get_pins $driver/$pin]
      set net [get_nets -of_objects $driver_pin]
      lassign [get_property $driver_pin activity] density duty origin
    }
    puts $table [join [list $name [$net wire_capacitance $scene max] [$net pin_capacitance $scene max] \
      $density $duty $origin] \t]
  }
  close $table
  set table [open [file join $build clock_pins.$pass.tsv] w]
  foreach pin [all_registers -clock_pins] {
    puts $table [join [list [get_full_name $pin] [lindex [get_property $pin activity] 0]] \t]
  }
  close $table
  puts "PASS $pass"
}

set window $window_name
set activity_file $activity_path
""" + ir_maps.ANNOTATE + r"""
report_pass $window_name
set window $window_name.quiet
set activity_file $quiet_path
""" + ir_maps.ANNOTATE + r"""
report_pass $window_name.quiet
"""

# Arrivals without the OCV derates at every driver and sink of the tree
INSERTION = OPEN + r"""
foreach kind {-cell_delay -net_delay} {
  set_timing_derate -early 1.0 $kind
  set_timing_derate -late 1.0 $kind
}
set_propagated_clock [all_clocks]
""" + PARASITICS + TABLE_READER + r"""
# Arrival queries crash on a timing graph that is not yet built
report_worst_slack -max
set table [open [file join $build arrivals.$corner.tsv] w]
foreach row [read_table [file join $build clock_nets.tsv]] {
  lassign $row port name driver master pin
  if {$driver ne "port"} {
    puts $table [join [list $driver/$pin [get_property [get_pins $driver/$pin] arrival_max_rise]] \t]
  }
}
foreach row [read_table [file join $build clock_loads.tsv]] {
  lassign $row net inst master pin kind
  if {$kind in {flop sram gate}} {
    puts $table [join [list $inst/$pin [get_property [get_pins $inst/$pin] arrival_max_rise]] \t]
  }
}
close $table
puts "MEASURED"
"""


class Failure(Exception):
    pass


def verdict(failures):
    if failures:
        print(f"{NAME}: FAIL {'; '.join(failures)}")
        return 1
    print(f"{NAME}: PASS")
    return 0


def plain(name):
    return name.replace("\\", "")


def tcl_word(value):
    return "{" + value + "}"


def run_sessions(sessions, build, threads):
    """Runs (tag, script text) sessions of openroad, threads at a time on one thread each; returns their logs."""
    logs = {}
    waiting = list(sessions)
    running = []
    while waiting or running:
        while waiting and len(running) < threads:
            tag, text = waiting.pop(0)
            script = os.path.join(build, f"{tag}.tcl")
            with open(script, "w") as handle:
                handle.write(text)
            log = open(os.path.join(build, f"{tag}.log"), "w")
            process = subprocess.Popen(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", script],
                                       stdout=log, stderr=subprocess.STDOUT, cwd=ROOT)
            running.append((tag, process, log))
        tag, process, log = running.pop(0)
        try:
            code = process.wait(timeout=7200)
        except subprocess.TimeoutExpired:
            process.kill()
            code = "time-out"
        log.close()
        with open(os.path.join(build, f"{tag}.log")) as handle:
            logs[tag] = (code, handle.read())
    return logs


def read_tsv(path):
    with open(path) as handle:
        return [line.rstrip("\n").split("\t") for line in handle if line.strip()]


def session_header(**values):
    return "".join(f"set {key} {tcl_word(str(value))}\n" for key, value in values.items())


# ============================================================================
# Structure
# ============================================================================
def kind_of_cell(name, master, clock_drivers, dummies, synthesised):
    """Kind of a cell and whether the name and the connectivity agree."""
    plain_name = plain(name)
    leaf = plain(re.split(r"(?<!\\)/", name)[-1])
    if re.match(r"sg13g2_s?lgcp", master):
        return GATE_KIND
    for kind, pattern in CLOCK_KINDS:
        if re.search(pattern, leaf):
            on_tree = name in dummies if kind == "dummy load" else name in clock_drivers
            return kind if on_tree else f"{kind}, off the clock network"
    if name in clock_drivers:
        return UNKNOWN_DRIVER
    for kind, pattern in DATA_KINDS:
        if re.search(pattern, leaf):
            return kind
    if plain_name in synthesised:
        return "from synthesis"
    if master.startswith("sg13g2_antenna"):
        return "antenna diode"
    if master.startswith("sg13g2_tie"):
        return "tie cell, added"
    return "other"


def synthesised_cells(netlist):
    """Leaf cells of the synthesised netlist by path, without escapes, and their masters."""
    modules = report_units.read_netlist(netlist)
    if "dmi" not in modules:
        raise Failure(f"no module dmi in {ir_maps.relative(netlist)}")
    cells = {}
    pending = [("", "dmi")]
    while pending:
        prefix, module = pending.pop()
        for master, instance in modules[module]:
            path = prefix + instance.lstrip("\\")
            if master in modules:
                pending.append((path + "/", master))
            elif not master.startswith("RM_IHPSG13"):
                cells[path] = master
    return cells


def read_structure(build, text):
    trees = {port: (int(cells), int(largest)) for port, cells, largest in
             re.findall(r"^TREE (\S+) cells (\d+) largest_fanout (\d+)$", text, re.MULTILINE)}
    for port in ("clk_core", "clk_acq"):
        if port not in trees:
            raise Failure(f"clock network of {port} not traced")
        cells, largest = trees[port]
        if cells == 0 or largest > 64:
            raise Failure(f"no clock tree on {port} ({cells} tree cells, a net of {largest} loads)")
    nets = {}
    for port, name, driver, master, pin, gate, region, depth, parent in read_tsv(os.path.join(build, "clock_nets.tsv")):
        nets[name] = {"clock": port, "driver": driver, "master": master, "pin": pin, "gate": gate,
                      "region": region, "depth": int(depth), "parent": parent, "loads": []}
    for net, inst, master, pin, kind in read_tsv(os.path.join(build, "clock_loads.tsv")):
        nets[net]["loads"].append((inst, master, pin, kind))
    instances = [(name, master, block == "1") for name, master, block in read_tsv(os.path.join(build, "instances.tsv"))]
    return nets, instances


def cell_counts(nets, instances, synthesised):
    clock_drivers = {net["driver"] for net in nets.values() if net["driver"] != "port"}
    dummies = {inst for net in nets.values() for inst, master, pin, kind in net["loads"] if kind == "dummy"}
    kinds = {}
    members = {}
    for name, master, block in instances:
        if block:
            continue
        kind = kind_of_cell(name, master, clock_drivers, dummies, synthesised)
        kinds[name] = kind
        members.setdefault(kind, []).append(name)
    present = {plain(name) for name in kinds}
    removed = {}
    for name, master in synthesised.items():
        if name not in present:
            group = ("buffers" if re.match(r"sg13g2_(buf|dlygate)", master) else
                     "tie cells" if master.startswith("sg13g2_tie") else "other cells")
            removed[group] = removed.get(group, 0) + 1
    return kinds, members, removed


# ============================================================================
# Activity
# ============================================================================
def quiet_activity(path, quiet_path, clock_nets):
    """Copy of a window's activity with every net off the clock network at zero toggles."""
    kept = 0
    with open(path) as source, open(quiet_path, "w") as target:
        for line in source:
            found = re.match(r"^\{(.*)\} (\S+) (\S+)$", line.rstrip("\n"))
            if not found:
                raise Failure(f"unreadable line in {ir_maps.relative(path)}: {line.strip()[:80]}")
            name, activity, duty = found.groups()
            if name in clock_nets:
                kept += 1
                target.write(line)
            else:
                target.write(f"{{{name}}} 0 {duty}\n")
    return kept


def saif_toggles(path):
    nets, end = ir_maps.saif_nets(path, SAIF_SCOPE)
    if not nets:
        raise Failure(f"no net of the netlist in {ir_maps.relative(path)}")
    return {name: toggles for name, (high, toggles) in nets.items()}


# ============================================================================
# Power
# ============================================================================
INSTANCE_LINE = re.compile(r"^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$")


def instance_powers(path, expected):
    powers = {}
    with open(path) as handle:
        for line in handle:
            found = INSTANCE_LINE.match(line)
            if not found:
                continue
            try:
                values = [float(value) for value in found.groups()[:4]]
            except ValueError:
                continue
            powers[plain(found.group(5))] = values
    if len(powers) != expected:
        raise Failure(f"{len(powers)} instance rows in {ir_maps.relative(path)}, {expected} expected")
    return powers


def design_groups(path):
    try:
        total, groups = ir_maps.power_total(path)
    except (OSError, ValueError) as error:
        raise Failure(f"no power report ({error})")
    if "clock" not in groups:
        raise Failure(f"no clock group in {ir_maps.relative(path)}")
    return total, groups


def window_power(build, window, nets, kinds, caps, log):
    """Components of the clock power of one window in W, with the checks of their sum."""
    annotated = re.findall(rf"^ACTIVITY {window}(\.quiet)? annotated (\d+) of (\d+) unknown (\d+)$", log, re.MULTILINE)
    if len(annotated) != 2:
        raise Failure(f"activity of {window} not annotated in both passes")
    for quiet, count, driven, unknown in annotated:
        if int(count) < ir_maps.MIN_ANNOTATED * int(driven):
            raise Failure(f"activity of {window}{quiet} on {count} of {driven} driven nets")
    total, groups = design_groups(os.path.join(build, f"power.{window}.txt"))
    design_groups(os.path.join(build, f"power.{window}.quiet.txt"))

    clock_cells = [name for name, kind in kinds.items() if is_clock_kind(kind)]
    registers = sum(1 for net in nets.values() for load in net["loads"] if load[3] in ("flop", "sram"))
    powers = instance_powers(os.path.join(build, f"instances.{window}.txt"), len(clock_cells) + registers)
    quiet = instance_powers(os.path.join(build, f"instances.{window}.quiet.txt"), len(clock_cells) + registers)

    # Clock pins must keep their activity when the data is held still
    loud_pins = dict(read_tsv(os.path.join(build, f"clock_pins.{window}.tsv")))
    quiet_pins = dict(read_tsv(os.path.join(build, f"clock_pins.{window}.quiet.tsv")))
    changed = [pin for pin, value in loud_pins.items() if quiet_pins.get(pin) != value]
    if changed:
        raise Failure(f"{len(changed)} register clock pins change activity in the quiet pass of {window}, "
                      f"first {changed[0]}")

    parts = {key: 0.0 for key in ("flop internal", "flop pins", "gate internal", "buffer internal",
                                  "dummy internal", "wires", "sram pins", "tree pins", "leakage")}
    by_kind = {}
    for name in clock_cells:
        internal, switching, leakage, cell_total = powers[plain(name)]
        kind = kinds[name]
        key = {"clock gate": "gate internal", "dummy load": "dummy internal"}.get(kind, "buffer internal")
        parts[key] += internal
        parts["leakage"] += leakage
        entry = by_kind.setdefault(kind, [0, 0.0, 0.0])
        entry[0] += 1
        entry[1] += internal + leakage
        entry[2] += switching

    # Each clock net's switching, split by its wire and pin capacitance
    rows = {name: row for name, *row in read_tsv(os.path.join(build, f"nets.{window}.tsv"))}
    volts = ir_maps.SUPPLY_V
    computed = 0.0
    reported = 0.0
    pin_sum = 0.0
    liberty_sum = 0.0
    port_nets = 0.0
    for name, net in nets.items():
        wire, pin, density, duty, origin = rows[name]
        wire, pin, density = float(wire), float(pin), float(density)
        estimate = 0.5 * (wire + pin) * volts * volts * density
        if net["driver"] == "port":
            port_nets += estimate
            continue
        switching = powers[plain(net["driver"])][1]
        computed += estimate
        reported += switching
        classes = {"flop pins": 0.0, "sram pins": 0.0, "tree pins": 0.0}
        for inst, master, load_pin, kind in net["loads"]:
            key = {"flop": "flop pins", "sram": "sram pins"}.get(kind, "tree pins")
            classes[key] += caps[(master, load_pin)]
        liberty = sum(classes.values())
        pin_sum += pin
        liberty_sum += liberty
        if wire + pin <= 0.0:
            continue
        parts["wires"] += switching * wire / (wire + pin)
        for key, cap in classes.items():
            if liberty > 0.0:
                parts[key] += switching * pin / (wire + pin) * cap / liberty

    parts["flop internal"] = sum(quiet[plain(load[0])][0] for net in nets.values() for load in net["loads"]
                                 if load[3] == "flop")
    flop_internal = sum(powers[plain(load[0])][0] for net in nets.values() for load in net["loads"]
                        if load[3] == "flop")
    group = groups["clock"]
    in_group = sum(value for key, value in parts.items() if key != "flop internal")
    checks = [
        ("parts against the clock group", in_group, group),
        ("switching from capacitance against report_power", computed, reported),
        ("Liberty pin capacitance against the nets'", liberty_sum * 1e-12, pin_sum),
    ]
    failures = [f"{label} in {window}: {first:.6e} against {second:.6e}" for label, first, second in checks
                if abs(first - second) > PARTS_TOLERANCE * abs(second)]
    return {"total": total, "groups": groups, "parts": parts, "in_group": in_group, "by_kind": by_kind, "checks": checks, "failures": failures,
            "flop_internal_loud": flop_internal, "port_nets": port_nets}


def is_clock_kind(kind):
    return kind in {GATE_KIND, UNKNOWN_DRIVER} or kind in {name for name, pattern in CLOCK_KINDS}


# ============================================================================
# Gates and units
# ============================================================================
UNITS = ["u_solver", "g_lane[0].u_lane", "u_prescan", "u_decoder", "u_out", "u_fetch", "u_acq_if", "map wrappers",
         "rest"]


def unit_of(name):
    head = plain(name).split("/")[0] if "/" in plain(name) else ""
    if head.startswith("u_map_"):
        return "map wrappers"
    return head if head in UNITS else "rest"


def gate_shares(nets, toggles):
    """Share of cycles each gate is open, its GCLK toggles against its CLK net's."""
    shares = {}
    for name, net in nets.items():
        if net["master"] and re.match(r"sg13g2_s?lgcp", net["master"]):
            clock_in = toggles.get(plain(net["parent"]))
            clock_out = toggles.get(plain(name))
            if clock_in is None or clock_out is None:
                raise Failure(f"gate {plain(net['driver'])}: CLK or GCLK net not in the SAIF")
            if clock_in == 0:
                raise Failure(f"gate {plain(net['driver'])}: its CLK net never toggles")
            shares[net["driver"]] = clock_out / clock_in
    return shares


def leaf_mismatches(nets, shares, toggles):
    """Leaf nets whose SAIF toggles disagree with their gate's share by more than a percent."""
    wrong = []
    for name, net in nets.items():
        if not any(load[3] == "flop" for load in net["loads"]):
            continue
        reference = toggles.get(net["clock"])
        leaf = toggles.get(plain(name))
        expected = shares[net["gate"]] if net["gate"] != "-" else 1.0
        if not reference or leaf is None or abs(leaf / reference - expected) > 0.01:
            wrong.append(plain(name))
    return wrong


def unit_table(nets, shares_by_window):
    units = {unit: {"flops": 0, "gated": 0, "opened": {}, "clocked": {}} for unit in UNITS}
    gates = {}
    for name, net in nets.items():
        for inst, master, pin, kind in net["loads"]:
            if kind != "flop":
                continue
            entry = units[unit_of(inst)]
            entry["flops"] += 1
            if net["gate"] == "-":
                continue
            entry["gated"] += 1
            gates.setdefault(net["gate"], {"clock": net["clock"], "flops": 0})["flops"] += 1
            for window, shares in shares_by_window.items():
                share = shares[net["gate"]]
                entry["opened"][window] = entry["opened"].get(window, 0) + (1 if share > 0.0 else 0)
                entry["clocked"][window] = entry["clocked"].get(window, 0.0) + share
    return units, gates


# ============================================================================
# Insertion
# ============================================================================
def insertion(build, corner, nets):
    arrivals = {}
    for pin, value in read_tsv(os.path.join(build, f"arrivals.{corner}.tsv")):
        try:
            arrivals[plain(pin)] = float(value)
        except ValueError:
            raise Failure(f"no arrival at {plain(pin)} at {corner}")
    result = {"roots": {}, "regions": [], "leaves": {}, "leaf_clock": {}, "srams": {}, "gates": {}}
    for name, net in nets.items():
        driver = plain(net["driver"])
        if net["driver"] == "port":
            continue
        at = arrivals[f"{driver}/{net['pin']}"]
        if re.match(r"^clkbuf_trunk_\w+_0$", driver) and "_split_" not in driver:
            result["roots"][driver] = at
        if re.match(r"sg13g2_s?lgcp", net["master"]):
            result["gates"][driver] = at
        if net["region"] == name:
            result["regions"].append((plain(name), driver, at))
        for inst, master, pin, kind in net["loads"]:
            if kind == "flop":
                if net["region"] != "-":
                    group = plain(net["region"])
                elif net["gate"] != "-":
                    group = "local gate " + plain(net["gate"]).replace("/u_cell", "")
                else:
                    group = f"{net['clock']} without region"
                result["leaves"].setdefault(group, []).append(arrivals[plain(f"{inst}/{pin}")])
                result["leaf_clock"][group] = net["clock"]
            elif kind == "sram":
                result["srams"][plain(inst)] = arrivals[plain(f"{inst}/{pin}")]
    return result


# ============================================================================
# Tables
# ============================================================================
def rule(width):
    return "-" * width


def format_components(power):
    labels = [
        ("flop internal", "flop clock pins, internal (sequential group)"),
        ("flop pins", "flop clock pins, pin capacitance"),
        ("gate internal", "clock gates, internal"),
        ("buffer internal", "tree buffers and inverters, internal"),
        ("dummy internal", "dummy loads of the tree builder, internal"),
        ("wires", "clock wires, wire capacitance"),
        ("sram pins", "SRAM clock pins, pin capacitance"),
        ("tree pins", "tree cell and gate inputs, pin capacitance"),
        ("leakage", "clock cells, leakage"),
    ]
    lines = [f"{'component':<46}" + "".join(f" {window + ' mW':>15} {'%':>6}" for window in power), rule(46 + 23 * len(power))]
    totals = {window: data["parts"]["flop internal"] + data["in_group"] for window, data in power.items()}
    for key, label in labels:
        lines.append(f"{label:<46}" + "".join(f" {1000 * data['parts'][key]:>15.2f} "
                                               f"{100 * data['parts'][key] / totals[window]:>6.1f}"
                                               for window, data in power.items()))
    lines.append(rule(46 + 23 * len(power)))
    lines.append(f"{'clock power, flop clock-pin internal included':<46}" + "".join(
        f" {1000 * totals[window]:>15.2f} {100.0:>6.1f}" for window in power))
    lines.append(f"{'parts in the clock group':<46}" + "".join(
        f" {1000 * data['in_group']:>15.2f} {'':>6}" for data in power.values()))
    lines.append(f"{'report_power clock group':<46}" + "".join(
        f" {1000 * data['groups']['clock']:>15.2f} {'':>6}" for data in power.values()))
    lines.append(f"{'report_power total':<46}" + "".join(
        f" {1000 * data['total']:>15.2f} {'':>6}" for data in power.values()))
    lines.append(f"{'flops, whole internal power (sequential)':<46}" + "".join(
        f" {1000 * data['flop_internal_loud']:>15.2f} {'':>6}" for data in power.values()))
    lines.append(f"{'port nets, not in report_power':<46}" + "".join(
        f" {1000 * data['port_nets']:>15.3f} {'':>6}" for data in power.values()))
    return lines


def format_kinds(power):
    kinds = sorted({kind for data in power.values() for kind in data["by_kind"]})
    lines = [f"{'clock cell kind':<24} {'cells':>6}" + "".join(f" {window + ' cell mW':>18} {window + ' net mW':>17}"
                                                          for window in power), rule(31 + 36 * len(power))]
    for kind in kinds:
        count = next(data["by_kind"][kind][0] for data in power.values() if kind in data["by_kind"])
        lines.append(f"{kind:<24} {count:>6}" + "".join(
            f" {1000 * data['by_kind'].get(kind, [0, 0, 0])[1]:>18.2f} {1000 * data['by_kind'].get(kind, [0, 0, 0])[2]:>17.2f}"
            for data in power.values()))
    return lines


def format_units(units, windows):
    columns = [f"{label} ({window})" for window in windows for label in ("opened", "clocked")]
    width = 21
    lines = [f"{'unit':<18} {'flops':>6} {'gated':>6}" + "".join(f" {column:>{width}}" for column in columns),
             rule(32 + (width + 1) * len(columns))]

    def shares(entry, gated):
        if not gated:
            return "".join(f" {'--':>{width}}" for column in columns)
        return "".join(f" {100.0 * entry['opened'][window] / gated:>{width - 1}.1f}%"
                       f" {100.0 * entry['clocked'][window] / gated:>{width - 1}.1f}%" for window in windows)

    for unit in UNITS:
        entry = units[unit]
        lines.append(f"{unit:<18} {entry['flops']:>6} {entry['gated']:>6}" + shares(entry, entry["gated"]))
    total = {"flops": sum(units[unit]["flops"] for unit in UNITS), "gated": sum(units[unit]["gated"] for unit in UNITS),
             "opened": {window: sum(units[unit]["opened"].get(window, 0) for unit in UNITS) for window in windows},
             "clocked": {window: sum(units[unit]["clocked"].get(window, 0.0) for unit in UNITS) for window in windows}}
    lines.append(rule(32 + (width + 1) * len(columns)))
    lines.append(f"{'all':<18} {total['flops']:>6} {total['gated']:>6}" + shares(total, total["gated"]))
    return lines


def format_gates(gates, shares_by_window):
    """Gates with a trunk of their own first, then the local ones."""
    lines = [f"{'clock gate':<40} {'clock':<9} {'flops':>6}" + "".join(f" {'open ' + w:>16}" for w in shares_by_window),
             rule(57 + 17 * len(shares_by_window))]
    ordered = sorted(gates.items(), key=lambda item: (-item[1]["flops"], item[0]))
    for large in (True, False):
        if not large:
            lines.append(rule(57 + 17 * len(shares_by_window)))
        for gate, entry in ordered:
            if (entry["flops"] > LARGE_GATE) == large:
                lines.append(f"{plain(gate).replace('/u_cell', ''):<40} {entry['clock']:<9} {entry['flops']:>6}" +
                             "".join(f" {100.0 * shares[gate]:>15.2f}%" for shares in shares_by_window.values()))
    return lines


def trunk_of(group):
    """Trunk of a leaf group: the tag of its region net, or the local gates of a unit."""
    if group.startswith("local gate "):
        return "local gates of " + group.split()[2].split("/")[0]
    return re.sub(r"_region\d*$", "", group)


def spread(values):
    return f"{min(values):6.3f} {statistics.mean(values):6.3f} {max(values):6.3f}"


def format_insertion(results):
    corners = list(results)
    first = results[corners[0]]
    trunks = {}
    for group in first["leaves"]:
        trunks.setdefault(trunk_of(group), []).append(group)

    # Trunks: root, region drivers and leaves at each corner
    width = 30
    lines = [f"{'trunk':<{width}} {'flops':>6}" + "".join(
        f"  {c + ': root':>11} {'regions':>13} {'leaves min/mean/max':>20}" for c in corners),
        rule(width + 7 + 48 * len(corners))]
    for trunk in sorted(trunks, key=lambda name: (not name.startswith("clk_core"), name)):
        groups = trunks[trunk]
        count = sum(len(first["leaves"][group]) for group in groups)
        row = f"{trunk:<{width}} {count:>6}"
        for c in corners:
            result = results[c]
            root = result["roots"].get(f"clkbuf_trunk_{trunk}_0")
            drivers = [at for net, driver, at in result["regions"] if trunk_of(net) == trunk]
            if trunk.startswith("local gates of "):
                unit = trunk.split()[-1]
                gclk = [at for gate, at in result["gates"].items() if gate.startswith(unit + "/")]
                root = min(gclk) if gclk else None
            leaves = [value for group in groups for value in result["leaves"][group]]
            region = f"{min(drivers):.3f}-{max(drivers):.3f}" if drivers else "--"
            row += f"  {root if root is not None else float('nan'):>11.3f} {region:>13} {spread(leaves):>20}"
        lines.append(row)
    for clock in ("clk_core", "clk_acq"):
        groups = [group for group, owner in first["leaf_clock"].items() if owner == clock]
        count = sum(len(first["leaves"][group]) for group in groups)
        row = f"{'all ' + clock:<{width}} {count:>6}"
        for c in corners:
            leaves = [value for group in groups for value in results[c]["leaves"][group]]
            row += f"  {'':>11} {'':>13} {spread(leaves):>20}"
        lines.append(row)

    # Region taps and local gates
    lines += ["", f"{'region net or local gate':<{width + 8}} {'flops':>6}" + "".join(
        f"  {c + ': driver':>13} {'leaves min/mean/max':>20}" for c in corners), rule(width + 15 + 35 * len(corners))]
    for group in sorted(first["leaves"], key=lambda name: (trunk_of(name), name)):
        row = f"{group[:width + 8]:<{width + 8}} {len(first['leaves'][group]):>6}"
        for c in corners:
            result = results[c]
            driver = next((at for net, name, at in result["regions"] if net == group), None)
            if driver is None:
                gate = next((at for name, at in result["gates"].items()
                             if "local gate " + name.replace("/u_cell", "") == group), float("nan"))
                driver = gate
            row += f"  {driver:>13.3f} {spread(result['leaves'][group]):>20}"
        lines.append(row)

    # Gates and SRAM clock pins
    lines += ["", f"{'clock gate GCLK or SRAM clock pin':<{width + 15}}" + "".join(f" {c + ' ns':>10}" for c in corners),
              rule(width + 15 + 11 * len(corners))]
    for gate in sorted(first["gates"]):
        lines.append(f"{gate.replace('/u_cell', '') + ' GCLK':<{width + 15}}" +
                     "".join(f" {results[c]['gates'][gate]:>10.3f}" for c in corners))
    for sram in sorted(first["srams"]):
        lines.append(f"{sram + '/A_CLK':<{width + 15}}" + "".join(f" {results[c]['srams'][sram]:>10.3f}" for c in corners))
    return lines


def format_cells(members, removed, synthesised, total):
    order = ([GATE_KIND] + [kind for kind, pattern in CLOCK_KINDS] + [kind for kind, pattern in DATA_KINDS] +
             ["from synthesis", "antenna diode", "tie cell, added"])
    lines = [f"{'kind':<44} {'cells':>8}", rule(53)]
    for kind in order:
        lines.append(f"{kind:<44} {len(members.get(kind, [])):>8}")
    leftovers = sorted(kind for kind in members if kind not in order)
    for kind in leftovers:
        names = ", ".join(plain(name) for name in members[kind][:6])
        lines.append(f"{kind:<44} {len(members[kind]):>8}  ({names}{', ...' if len(members[kind]) > 6 else ''})")
    lines += [rule(53), f"{'cells in the database, fill and macros left out':<44} {total:>8}",
              f"{'cells of the synthesised netlist':<44} {len(synthesised):>8}",
              f"{'  of which still in the database':<44} {len(synthesised) - sum(removed.values()):>8}"]
    lines += [f"{'  removed by the flow, ' + group:<44} {count:>8}" for group, count in sorted(removed.items())]
    lines += [
              f"{'after synthesis, release 1.0':<44} {SYNTH_CELLS:>8}",
              f"{'after the ECO rounds, release 1.0':<44} {ECO_CELLS:>8}"]
    return lines, leftovers


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", nargs="?", default="build/flow/final.odb")
    parser.add_argument("--build", default="build/checks/clock_breakdown")
    parser.add_argument("--ir", default="build/checks/ir_maps", help="folder of the IR maps' activity and SAIF files")
    parser.add_argument("--synth", default="build/flow/synth.v", help="synthesised netlist")
    parser.add_argument("--spef-dir", default="", help="folder of dmi_<corner>.spef; extracted when not given")
    parser.add_argument("--threads", type=int, default=3)
    options = parser.parse_args()

    # Inputs
    build = os.path.join(ROOT, options.build)
    os.makedirs(build, exist_ok=True)
    for stale in os.listdir(build):
        os.remove(os.path.join(build, stale))
    database = os.path.abspath(options.database)
    ir_folder = os.path.abspath(options.ir)
    needed = [database, os.path.abspath(options.synth)]
    for window, saif in WINDOWS.items():
        needed += [os.path.join(ir_folder, f"activity.{window}.txt"), os.path.join(ir_folder, saif),
                   os.path.join(ir_folder, f"power.{window}.txt")]
    spefs = {corner: "" for corner in CORNERS}
    if options.spef_dir:
        spefs = {corner: os.path.join(os.path.abspath(options.spef_dir), f"dmi_{corner}.spef") for corner in CORNERS}
        needed += list(spefs.values())
    missing = [ir_maps.relative(path) for path in needed if not os.path.isfile(path)]
    if missing:
        return verdict([f"missing input {', '.join(missing)}"])
    print(f"database {options.database}, activity of {options.ir}, "
          f"parasitics {'of ' + options.spef_dir if options.spef_dir else 'extracted by corner'}")

    try:
        # Clock network and cells
        logs = run_sessions([("structure", session_header(database=database, build=build) + STRUCTURE)], build, 1)
        code, text = logs["structure"]
        port = re.search(r"^NOPORT (\S+)", text, re.MULTILINE)
        if port:
            raise Failure(f"no clock port {port.group(1)}")
        if code != 0 or "STRUCTURE" not in text.splitlines():
            raise Failure(f"openroad stopped on the structure (exit {code}), see {options.build}/structure.log")
        nets, instances = read_structure(build, text)
        synthesised = synthesised_cells(os.path.abspath(options.synth))
        kinds, members, removed = cell_counts(nets, instances, synthesised)
        with open(os.path.join(build, "clock_cells.txt"), "w") as handle:
            for name, kind in kinds.items():
                if is_clock_kind(kind):
                    handle.write(name + "\n")
        clock_net_names = {plain(name) for name in nets}

        # Power of each window and insertion at each corner
        sessions = []
        for window in WINDOWS:
            activity = os.path.join(ir_folder, f"activity.{window}.txt")
            quiet = os.path.join(build, f"activity.{window}.quiet.txt")
            kept_nets = quiet_activity(activity, quiet, clock_net_names)
            print(f"activity {window}: {kept_nets} clock nets keep their toggles in the quiet pass")
            sessions.append((f"power_{window}", session_header(
                database=database, build=build, corner=POWER_CORNER, spef="",
                extracted=os.path.join(build, f"power_{window}.spef"), window_name=window,
                activity_path=activity, quiet_path=quiet) + POWER))
        for corner in CORNERS:
            sessions.append((f"insertion_{corner}", session_header(
                database=database, build=build, corner=corner, spef=spefs[corner],
                extracted=os.path.join(build, f"insertion_{corner}.spef")) + INSERTION))
        logs = run_sessions(sessions, build, max(1, options.threads))
        for tag, (code, text) in logs.items():
            done = "PASS" if tag.startswith("power") else "MEASURED"
            if code != 0 or not re.search(rf"^{done}\b", text, re.MULTILINE):
                cells = re.search(r"^CELLS .*$", text, re.MULTILINE)
                raise Failure(f"openroad stopped in {tag} (exit {code}){': ' + cells.group(0) if cells else ''}, "
                              f"see {options.build}/{tag}.log")

        caps = {(master, pin): float(cap) for master, pin, cap in read_tsv(os.path.join(build, "pin_caps.tsv"))}
        power = {}
        failures = []
        for window in WINDOWS:
            data = window_power(build, window, nets, kinds, caps, logs[f"power_{window}"][1])
            reference, groups = design_groups(os.path.join(ir_folder, f"power.{window}.txt"))
            if abs(data["total"] - reference) > TOTAL_TOLERANCE * reference:
                data["failures"].append(f"total of {window} {1000 * data['total']:.2f} mW against the IR maps' "
                                        f"{1000 * reference:.2f} mW")
            failures += data["failures"]
            power[window] = data
        parasitics = {tag: re.search(r"^PARASITICS (\w+)$", text, re.MULTILINE) for tag, (code, text) in logs.items()}
        if not all(parasitics.values()):
            raise Failure("a session gave no parasitics line")

        shares = {}
        for window, saif in WINDOWS.items():
            toggles = saif_toggles(os.path.join(ir_folder, saif))
            shares[window] = gate_shares(nets, toggles)
            wrong = leaf_mismatches(nets, shares[window], toggles)
            if wrong:
                failures.append(f"{len(wrong)} leaf nets of {window} toggle unlike their gate, first {wrong[0]}")
        units, gates = unit_table(nets, shares)
        results = {corner: insertion(build, corner, nets) for corner in CORNERS}
    except (Failure, OSError, KeyError, ValueError, StopIteration, subprocess.SubprocessError) as error:
        return verdict([f"{type(error).__name__ if not isinstance(error, Failure) else ''} {error}".strip()])

    # Report
    cell_lines, leftovers = format_cells(members, removed, synthesised, len(kinds))
    sections = [
        ("components", f"Clock power by component, typical corner, parasitics "
                       f"{parasitics['power_throughput'].group(1)}, mW and share of the clock power", format_components(power)),
        ("kinds", "Clock cells by kind: internal and leakage of the cells, switching of the nets they drive",
         format_kinds(power)),
        ("units", "Flops by unit: behind a clock gate, gated flops whose gate opened in the window, "
                  "and the mean share of cycles that gated flops are clocked", format_units(units, list(WINDOWS))),
        ("gates", "Share of cycles each clock gate is open (GCLK toggles against CLK toggles in the SAIF)",
         format_gates(gates, shares)),
        ("insertion", "Insertion delay without derates from the clock port, "
                      + ", ".join(f"{c} parasitics {parasitics['insertion_' + c].group(1)}" for c in CORNERS),
         format_insertion(results)),
        ("cells", "Cells by kind", cell_lines),
    ]
    for tag, title, lines in sections:
        text = "\n".join([title, ""] + lines) + "\n"
        with open(os.path.join(build, f"{tag}.txt"), "w") as handle:
            handle.write(text)
        print()
        print(text, end="")
    summary = {"database": database, "ir": ir_folder,
               "power": {w: {"parts_w": d["parts"], "clock_group_w": d["groups"]["clock"], "total_w": d["total"],
                             "by_kind_w": d["by_kind"], "checks": d["checks"]} for w, d in power.items()},
               "gate_shares": {plain(g): {w: shares[w][g] for w in shares} for g in gates},
               "insertion": results, "cells": {kind: len(names) for kind, names in members.items()}}
    with open(os.path.join(build, "summary.json"), "w") as handle:
        json.dump(summary, handle, indent=1)
    print()
    for window, data in power.items():
        for label, first, second in data["checks"]:
            print(f"check {window}: {label}: {first:.6e} against {second:.6e} "
                  f"({100.0 * (first - second) / second:+.3f}%, tolerance {100 * PARTS_TOLERANCE:.1f}%)")
    if leftovers:
        print(f"note: cells of no known kind: {', '.join(f'{kind} ({len(members[kind])})' for kind in leftovers)}")
    return verdict(failures)


if __name__ == "__main__":
    sys.exit(main())
