# ============================================================================
# port_budgets.tcl : clock insertion and port budgets at one corner
# ============================================================================
source flow/settings.tcl

proc fail {reason} {
  puts "port_budgets: FAIL $reason"
  exit 1
}

proc setting {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return ""
}

# ============================================================================
# Inputs
# ============================================================================
set corner [setting CORNER]
if {$corner ni {slow typ fast}} {
  fail "CORNER must be slow, typ or fast, not '$corner'"
}
set database [setting DB]
if {$database eq "" || ![file isfile $database]} {
  fail "no database '$database'"
}

# ESTIMATE (placement or global_routing) stands in for a SPEF on a database
# that is not routed yet. Its figures are estimates and are marked so.
set spef [setting SPEF]
set estimate [setting ESTIMATE]
if {$estimate ne ""} {
  if {$estimate ni {placement global_routing}} {
    fail "ESTIMATE must be placement or global_routing, not '$estimate'"
  }
} elseif {$spef eq "" || ![file isfile $spef]} {
  fail "no SPEF '$spef' for the $corner corner"
}
set report_dir build/checks/port_budgets
file mkdir $report_dir

# ============================================================================
# Database, parasitics and constraints
# ============================================================================
# One corner only, since with several loaded OpenSTA mixes their delays
set ::clock_tree_built 1
define_corners $corner
foreach lib $libs($corner) {
  read_liberty -corner $corner $lib
}
if {[catch {read_db $database} message]} {
  fail "database $database not read: $message"
}
source $platform_dir/setRC.tcl

proc annotate {} {
  global estimate spef
  if {$estimate ne ""} {
    estimate_parasitics -$estimate
  } elseif {[catch {read_spef $spef} message]} {
    fail "SPEF $spef not read: $message"
  }
}

# The parasitics go in ahead of the constraints, because func.sdc picks its
# reference registers from the arrivals as it is read. They are read again
# after it, since the port loads that it sets are timed wrongly until then.
annotate
if {[catch {read_sdc $func_sdc} message]} {
  fail "constraints not read: $message"
}
annotate
set parasitics [expr {$estimate ne "" ? "estimate $estimate" : "spef [file tail $spef]"}]
puts "port_budgets $corner database [file tail $database] parasitics $parasitics"

foreach clock {clk_core clk_acq} {
  if {[llength [get_clocks -quiet $clock]] != 1} {
    fail "no clock $clock"
  }
}

# External delays as the timer holds them, one line per port and side
set applied_sdc $report_dir/func_$corner.sdc
write_sdc -no_timestamp $applied_sdc
set handle [open $applied_sdc]
foreach line [split [read $handle] "\n"] {
  set pattern {^set_(?:input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) .*\[get_ports \{([^\}]+)\}\]$}
  if {[regexp $pattern $line -> delay clock side port]} {
    set external($port,$side) $delay
    set port_clock($port) $clock
    if {[regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin]} {
      set reference($clock) $pin
    }
  }
}
close $handle

# ============================================================================
# Insertion delay
# ============================================================================
# A pin's figure is the midpoint of its early and late arrival, as the SDC
# counts its mean. The SRAM clocks are kept apart, because the tree advances
# them on purpose.
foreach clock {clk_core clk_acq} {
  set arrivals(flop) {}
  set arrivals(sram) {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
      fail "$clock has no arrival at [get_full_name $pin]"
    }
    set kind [expr {[get_property $pin lib_pin_name] eq "A_CLK" ? "sram" : "flop"}]
    lappend arrivals($kind) [expr {($early + $late) / 2.0}]
  }
  if {[llength $arrivals(flop)] == 0} {
    fail "$clock reaches no flop"
  }
  foreach kind {flop sram} {
    set values $arrivals($kind)
    if {[llength $values] == 0} {
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "insertion %s %s %s count %d min %.3f mean %.3f max %.3f ns" $corner $clock $kind \
      [llength $values] [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
  }
  if {[info exists reference($clock)]} {
    puts "reference $corner $clock $reference($clock)"
  }
}

# ============================================================================
# Port groups
# ============================================================================
# The measured budget is the external delay plus the worst setup slack, the
# most that the chip can spend outside the block on that group.
set groups {
  s_axis_inputs  input  {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}
  s_axis_tready  output {s_axis_tready}
  m_axis_outputs output {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser[*] status_cfg_error status_solve_limit}
  m_axis_tready  input  {m_axis_tready}
}
foreach {group direction names} $groups {
  set ports [get_ports -quiet $names]
  if {[llength $ports] == 0} {
    fail "$group has no ports"
  }
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set property [expr {$direction eq "input" ? "startpoint" : "endpoint"}]
  foreach check {setup hold} delay {max min} {
    set path [find_timing_paths $side $ports -path_delay $delay]
    if {[llength $path] != 1} {
      fail "$group has no timed $check path"
    }
    set slack($check) [get_property $path slack]
    if {![string is double -strict $slack($check)] || abs($slack($check)) > 1e6} {
      fail "$group has no timed $check path"
    }
    set worst($check) [get_full_name [get_property $path $property]]
    if {![info exists external($worst($check),$delay)]} {
      fail "$group port $worst($check) has no external -$delay delay"
    }
  }
  set port $worst(setup)
  set budget [expr {$external($port,max) + $slack(setup)}]
  puts [format "budget %s %s clock %s ports %d external_max %.3f external_min %.3f setup_slack %.3f hold_slack %.3f measured %.3f ns worst_setup %s worst_hold %s" \
    $corner $group $port_clock($port) [llength $ports] $external($port,max) $external($worst(hold),min) \
    $slack(setup) $slack(hold) $budget $worst(setup) $worst(hold)]
}

puts "port_budgets $corner: done"
