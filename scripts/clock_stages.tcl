# ============================================================================
# clock_stages.tcl : clock stage delays and reachable insertion
# ============================================================================
source flow/settings.tcl

set work_dir build/clock_stages
file mkdir $work_dir

# ============================================================================
# Wire and via RC
# ============================================================================
# Values in kohm/um and pF/um. Metal3 to Metal5 and the vias come from the
# flow's setRC.tcl. TopMetal1 is not in it, so its figures are the tech LEF's
# sheet values at minimum width (R = RPERSQ / W, C = CPERSQDIST x W + 2 x
# EDGECAPACITANCE), without coupling.
set handle [open $platform_dir/setRC.tcl]
foreach line [split [read $handle] \n] {
  if {[regexp {set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer r c]} {
    set setrc_rc($layer) [list $r $c]
  } elseif {[regexp {set_layer_rc -via (\S+) -resistance (\S+)} $line -> via r]} {
    set via_r($via) $r
  } elseif {[regexp {set_wire_rc -clock -resistance (\S+) -capacitance (\S+)} $line -> r c]} {
    set setrc_rc(clock) [list $r $c]
  }
}
close $handle

set handle [open $tech_lef]
set layer ""
foreach line [split [read $handle] \n] {
  if {[regexp {^LAYER (\S+)} $line -> name]} {
    set layer $name
  } elseif {[regexp {^END (\S+)} $line]} {
    set layer ""
  } elseif {$layer ne ""} {
    regexp {^\s*WIDTH\s+([0-9.]+)\s*;} $line -> lef($layer,width)
    regexp {RESISTANCE RPERSQ\s+([0-9.eE+-]+)} $line -> lef($layer,rpersq)
    regexp {CAPACITANCE\s+CPERSQDIST\s+([0-9.eE+-]+)} $line -> lef($layer,cpersq)
    regexp {EDGECAPACITANCE\s+([0-9.eE+-]+)} $line -> lef($layer,edge)
  }
}
close $handle

# DELAY_CALC names another OpenSTA delay calculator for comparison
set delay_calculator dmp_ceff_elmore
if {[info exists ::env(DELAY_CALC)]} {
  set delay_calculator $::env(DELAY_CALC)
}
set report [open $work_dir/clock_stages_$delay_calculator.txt w]
proc out {text} {
  global report
  puts $text
  puts $report $text
}

out "Wire RC per um (R in ohm, C in fF)"
out [format "%-10s %10s %10s %10s %10s %8s" layer setRC_R setRC_C LEF_R LEF_C LEF_W]
foreach layer {Metal3 Metal4 Metal5 TopMetal1} {
  set width $lef($layer,width)
  set r [expr {$lef($layer,rpersq) / $width * 1e-3}]
  set c [expr {$lef($layer,cpersq) * $width + 2 * $lef($layer,edge)}]
  set lef_rc($layer) [list $r $c]
  if {[info exists setrc_rc($layer)]} {
    lassign $setrc_rc($layer) sr sc
    set shown [format "%10.4f %10.4f" [expr {$sr * 1e3}] [expr {$sc * 1e3}]]
  } else {
    set shown [format "%10s %10s" - -]
  }
  out [format "%-10s %s %10.4f %10.4f %8.2f" $layer $shown [expr {$r * 1e3}] [expr {$c * 1e3}] $width]
}
lassign $setrc_rc(clock) r c
out [format "%-10s %10.4f %10.4f" clock [expr {$r * 1e3}] [expr {$c * 1e3}]]

set wire_rc(Metal5)    $setrc_rc(Metal5)
set wire_rc(TopMetal1) $lef_rc(TopMetal1)
set wire_rc(clock)     $setrc_rc(clock)
set stack_r(Metal5)    [expr {$via_r(Via1) + $via_r(Via2) + $via_r(Via3) + $via_r(Via4)}]
set stack_r(TopMetal1) [expr {$stack_r(Metal5) + $via_r(TopVia1)}]
out [format "via stack per end: Metal5 %.1f ohm, TopMetal1 %.1f ohm" \
  [expr {$stack_r(Metal5) * 1e3}] [expr {$stack_r(TopMetal1) * 1e3}]]
out [format "corner capacitance factors (resistance nominal): slow %.2f, typ %.2f, fast %.2f" $cap_factor(slow) $cap_factor(typ) $cap_factor(fast)]

# ============================================================================
# Netlist builder
# ============================================================================
# Nets are RC trees, each edge a list {from to resistance capacitance pieces}.
# A node is either an instance pin (inst:pin) or a name local to the net.
set instances {}
set ports {}
set nets {}
array set net_edges {}
array set net_driver {}
array set cell_of {}

proc add_port {name} {
  global ports
  lappend ports $name
  return $name
}

proc add_cell {name cell connections} {
  global instances cell_of
  lappend instances [list $name $cell $connections]
  set cell_of($name) $cell
  return $name
}

proc add_net {name driver} {
  global nets net_edges net_driver
  lappend nets $name
  set net_edges($name) {}
  set net_driver($name) $driver
}

proc add_wire {net from to layer length} {
  global net_edges wire_rc
  lassign $wire_rc($layer) r c
  set pieces [expr {max(4, int(ceil($length / 25.0)))}]
  lappend net_edges($net) [list $from $to [expr {$r * $length}] [expr {$c * $length}] $pieces]
}

proc add_via {net from to layer} {
  global net_edges stack_r
  lappend net_edges($net) [list $from $to $stack_r($layer) 0.0 1]
}

# Output and input pin names of a cell
proc output_pin {cell} {
  if {[string match sg13g2_inv* $cell]} {
    return Y
  }
  if {[string match sg13g2_*lgcp* $cell]} {
    return GCLK
  }
  return X
}

proc input_pin {cell} {
  if {[string match sg13g2_*df* $cell] || [string match sg13g2_*lgcp* $cell]} {
    return CLK
  }
  return A
}

# Eight sinks in two columns of four, fed from the middle of a bar: the bar
# is width long and each column height long, the rows at +-height/6 and
# +-height/2. Returns the near and the far sink pins.
proc h_tree {net driver sinks width height} {
  set half [expr {$width / 2.0}]
  set near {}
  set far {}
  set index 0
  foreach side {west east} {
    add_wire $net $driver $side clock $half
    foreach direction {north south} {
      set first ${side}_${direction}_1
      set second ${side}_${direction}_2
      add_wire $net $side $first clock [expr {$height / 6.0}]
      add_wire $net $first $second clock [expr {$height / 3.0}]
      add_wire $net $first [lindex $sinks $index] clock 1.0
      add_wire $net $second [lindex $sinks [expr {$index + 1}]] clock 1.0
      lappend near [lindex $sinks $index]
      lappend far [lindex $sinks [expr {$index + 1}]]
      incr index 2
    }
  }
  return [string map {: /} [list [lindex $near 0] [lindex $far 0]]]
}

# Driver with eight loads of one cell type on an H tree. The far load drives
# far_output when one is given. Returns the near and the far sink pins.
proc fanout_level {prefix driver_pin load_cell width height {far_output ""}} {
  add_net ${prefix}_net $driver_pin
  set pins {}
  for {set k 0} {$k < 8} {incr k} {
    set name ${prefix}_load$k
    set connections [list [input_pin $load_cell] ${prefix}_net]
    if {$k == 1 && $far_output ne ""} {
      lappend connections [output_pin $load_cell] $far_output
    }
    add_cell $name $load_cell $connections
    lappend pins $name:[input_pin $load_cell]
  }
  return [h_tree ${prefix}_net $driver_pin $pins $width $height]
}

proc write_verilog_file {path} {
  global instances ports nets
  set handle [open $path w]
  puts $handle "module clock_stages ([join $ports {, }]);"
  foreach port $ports {
    puts $handle "  input $port;"
  }
  foreach net $nets {
    puts $handle "  wire $net;"
  }
  foreach instance $instances {
    lassign $instance name cell connections
    set pins {}
    foreach {pin net} $connections {
      lappend pins ".$pin\($net\)"
    }
    puts $handle "  $cell $name ([join $pins {, }]);"
  }
  puts $handle "endmodule"
  close $handle
}

# SPEF of every net, C scaled by factor, R nominal. Inner nodes are numbered.
proc write_spef_file {path factor} {
  global nets net_edges net_driver cell_of
  set handle [open $path w]
  puts $handle "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"clock_stages\"\n*DATE \"\"\n*VENDOR \"\""
  puts $handle "*PROGRAM \"clock_stages.tcl\"\n*VERSION \"1\"\n*DESIGN_FLOW \"\""
  puts $handle "*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[ \]"
  puts $handle "*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 KOHM\n*L_UNIT 1 HENRY\n"
  foreach net $nets {
    set names [dict create]
    set caps [dict create]
    set resistors {}
    set pins [list $net_driver($net)]
    set inner 0
    foreach edge $net_edges($net) {
      lassign $edge from to r c pieces
      foreach node [list $from $to] {
        if {[dict exists $names $node]} {
          continue
        }
        if {[string match *:* $node]} {
          dict set names $node $node
          if {$node ni $pins} {
            lappend pins $node
          }
        } else {
          dict set names $node $net:[incr inner]
        }
      }
      set previous [dict get $names $from]
      for {set k 1} {$k <= $pieces} {incr k} {
        if {$k == $pieces} {
          set next [dict get $names $to]
        } else {
          set next $net:[incr inner]
        }
        set piece_c [expr {$c * $factor / $pieces / 2.0}]
        foreach node [list $previous $next] {
          if {![dict exists $caps $node]} {
            dict set caps $node 0.0
          }
          dict set caps $node [expr {[dict get $caps $node] + $piece_c}]
        }
        lappend resistors [list $previous $next [expr {$r / $pieces}]]
        set previous $next
      }
    }
    set total 0.0
    dict for {node value} $caps {
      set total [expr {$total + $value}]
    }
    puts $handle [format "*D_NET %s %.6g\n*CONN" $net $total]
    foreach pin $pins {
      set instance [lindex [split $pin :] 0]
      set direction [expr {$pin eq $net_driver($net) ? "O" : "I"}]
      puts $handle "*I $pin $direction *D $cell_of($instance)"
    }
    puts $handle "*CAP"
    set index 0
    dict for {node value} $caps {
      if {$value > 0} {
        puts $handle [format "%d %s %.6g" [incr index] $node $value]
      }
    }
    puts $handle "*RES"
    set index 0
    foreach resistor $resistors {
      lassign $resistor a b value
      puts $handle [format "%d %s %s %.6g" [incr index] $a $b $value]
    }
    puts $handle "*END\n"
  }
  close $handle
}

# ============================================================================
# Repeater chains
# ============================================================================
# Five identical stages each driving a wire into the next. Stages 3 and 4
# are measured, since by then the slew has settled.
set chain_cells   {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_inv_8 sg13g2_inv_16}
set chain_layers  {Metal5 TopMetal1}
set chain_lengths {}
for {set length 100} {$length <= 3000} {incr length 50} {
  lappend chain_lengths $length
}

foreach cell $chain_cells {
  foreach layer $chain_layers {
    foreach length $chain_lengths {
      set tag [string map {sg13g2_ ""} $cell]_${layer}_$length
      set input [add_port in_$tag]
      set output [output_pin $cell]
      for {set k 1} {$k <= 4} {incr k} {
        set net ${tag}_w$k
        add_cell ${tag}_s$k $cell [list A $input $output $net]
        add_net $net ${tag}_s$k:$output
        add_via $net ${tag}_s$k:$output near $layer
        add_wire $net near far $layer $length
        add_via $net far ${tag}_s[expr {$k + 1}]:A $layer
        set input $net
      }
      add_cell ${tag}_s5 $cell [list A $input]
    }
  }
}

# ============================================================================
# Leaf, branch and gate stages
# ============================================================================
# Clusters are squares whose diagonal is the cluster diameter
set flop sg13g2_sdfrbpq_1
set level_cases {}
foreach driver {sg13g2_buf_4 sg13g2_buf_8} {
  foreach diameter {30 60 100} {
    lappend level_cases [list $driver $flop $diameter]
  }
}
foreach driver {sg13g2_buf_8 sg13g2_buf_16} {
  foreach diameter {150 200 300} {
    lappend level_cases [list $driver sg13g2_buf_4 $diameter]
  }
}
lappend level_cases [list sg13g2_slgcp_1 $flop 60]
lappend level_cases [list sg13g2_slgcp_1 sg13g2_buf_4 150]

foreach case $level_cases {
  lassign $case driver load diameter
  set tag [string map {sg13g2_ ""} $driver]_[string map {sg13g2_ ""} $load]_$diameter
  set input [add_port in_$tag]
  if {[string match *lgcp* $driver]} {
    set enable [add_port enable_$tag]
    add_cell ${tag}_driver $driver [list CLK $input GATE $enable SCE $enable GCLK ${tag}_net]
  } else {
    add_cell ${tag}_driver $driver [list A $input [output_pin $driver] ${tag}_net]
  }
  set side [expr {$diameter / sqrt(2.0)}]
  set level_sinks($tag) [fanout_level $tag ${tag}_driver:[output_pin $driver] $load $side $side]
}

# ============================================================================
# Ideal tree to the farthest flop
# ============================================================================
# clk_core rises on TopMetal1 from its pin in the south window to the band
# middle, runs east on Metal5 to the middle of the east region, and fans out
# there in four levels: the tap to three branch buffers, each to eight group
# buffers, each to eight leaf buffers, each to eight flops (1,536 places for
# about 1,400 flops). Every trunk stage also drives one branch cell beside
# the next.
foreach lef_file $macro_lefs {
  set handle [open $lef_file]
  regexp {MACRO (\S+).*?SIZE ([0-9.]+) BY ([0-9.]+)} [read $handle] -> master width height
  close $handle
  set macro_size($master) [list $width $height]
}
lassign $macro_size($map_master) map_width macro_height
lassign $macro_size($word_master) word_width

# The window holds its pins 10 um clear of the macros, as in the floorplan
set window_west   [expr {2 * $map_width + $macro_gap + 10.0}]
set window_east   [expr {$core_width - $word_width - 2 * $map_width - 2 * $macro_gap - 10.0}]
set window_centre [expr {($window_west + $window_east) / 2.0}]
set band_height   [expr {$core_height - 2 * $macro_height - 2 * $pin_keepout}]
set rise          [expr {$core_height / 2.0}]
set region_width  [expr {$core_width / 8.0}]
set region_centre [expr {$core_width - $region_width / 2.0}]

set branch_cell   sg13g2_buf_16
set group_cell     sg13g2_buf_8
set leaf_cell     sg13g2_buf_4
set third_width   [expr {$region_width / 3.0}]
set group_width    [expr {$third_width / 2.0}]
set group_height   [expr {$band_height * 3.0 / 4.0}]
set leaf_width    [expr {$third_width / 4.0}]
set leaf_height   [expr {$band_height / 4.0 * 3.0 / 4.0}]
set flop_width    [expr {$third_width / 8.0}]
set flop_height   [expr {$band_height / 16.0 * 3.0 / 4.0}]

# An inverter trunk needs an even count of trunk cells, tap included
set tree_cases {}
foreach pin_place {centre west} {
  set pin_x [expr {$pin_place eq "centre" ? $window_centre : $window_west}]
  set run [expr {$region_centre - $pin_x}]
  foreach trunk_cell {sg13g2_buf_16 sg13g2_inv_16} {
    for {set stages 1} {$stages <= 10} {incr stages} {
      if {[string match *inv* $trunk_cell] && $stages % 2 != 0} {
        continue
      }
      lappend tree_cases [list $pin_place $run $trunk_cell $stages]
    }
  }
}

foreach case $tree_cases {
  lassign $case pin_place run trunk_cell stages
  set tag tree_${pin_place}_[string map {sg13g2_ ""} $trunk_cell]_$stages
  set input [add_port in_$tag]
  set output [output_pin $trunk_cell]
  set spans [list [list TopMetal1 $rise]]
  for {set k 0} {$k < $stages} {incr k} {
    lappend spans [list Metal5 [expr {$run / $stages}]]
  }
  set k 0
  set path {}
  foreach span $spans {
    lassign $span layer length
    incr k
    set net ${tag}_trunk$k
    add_cell ${tag}_t$k $trunk_cell [list A $input $output $net]
    lappend path ${tag}_t$k/A
    lappend trunk_pins($tag) ${tag}_t$k/A
    add_net $net ${tag}_t$k:$output
    add_via $net ${tag}_t$k:$output near $layer
    add_wire $net near far $layer $length
    add_via $net far ${tag}_t[expr {$k + 1}]:A $layer
    add_cell ${tag}_side$k $trunk_cell [list A $net]
    add_wire $net far ${tag}_side$k:A clock 1.0
    set input $net
  }

  # Region tap to three branch drivers, centre, west and east
  set tap ${tag}_t[incr k]
  set net ${tag}_tap
  add_cell $tap $trunk_cell [list A $input $output $net]
  lappend path $tap/A
  lappend trunk_pins($tag) $tap/A
  set tree_tap($tag) $tap/A
  add_net $net $tap:$output
  foreach {name offset} [list centre 1.0 west $third_width east $third_width] {
    set connections [list A $net]
    if {$name eq "east"} {
      lappend connections X ${tag}_group_net
    }
    add_cell ${tag}_branch_$name $branch_cell $connections
    add_wire $net $tap:$output ${tag}_branch_$name:A clock $offset
  }

  # East branch down to the flops through the far sink of every level
  fanout_level ${tag}_group ${tag}_branch_east:X $group_cell $group_width $group_height ${tag}_leaf_net
  fanout_level ${tag}_leaf ${tag}_group_load1:X $leaf_cell $leaf_width $leaf_height ${tag}_flop_net
  set tree_sinks($tag) [fanout_level ${tag}_flop ${tag}_leaf_load1:X $flop $flop_width $flop_height]
  lappend path ${tag}_branch_east/A ${tag}_group_load1/A ${tag}_leaf_load1/A [lindex $tree_sinks($tag) 1]
  set tree_path($tag) $path
}

# ============================================================================
# Timing at three corners
# ============================================================================
set scenes {slow typ fast}
write_verilog_file $work_dir/clock_stages.v
foreach scene $scenes {
  write_spef_file $work_dir/clock_stages_$scene.spef $cap_factor($scene)
}

define_corners {*}$scenes
foreach scene $scenes {
  read_liberty -corner $scene [lindex $libs($scene) 0]
}
read_verilog $work_dir/clock_stages.v
link_design clock_stages
foreach scene $scenes {
  read_spef -corner $scene $work_dir/clock_stages_$scene.spef
}
set_delay_calculator $delay_calculator
create_clock -name virtual -period 7.142
set_input_delay 0 -clock virtual [all_inputs]

# The stage cases see a fixed input slew, the tree ports the driving cell of
# the functional constraints
set stage_slew 0.10
set_input_transition $stage_slew [all_inputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports in_tree_*]

# Latest rise and fall arrival, and worst rise and fall slew, at one corner.
# The reports are read back as text, because get_property on a pin gives the
# worst value over all corners.
proc arrival {pin scene} {
  sta::redirect_string_begin
  report_arrival -scene $scene -digits 5 [get_pins $pin]
  set text [sta::redirect_string_end]
  set rise 0.0
  set fall 0.0
  foreach {match r f} [regexp -all -inline {r [-0-9.e]+:([-0-9.e]+) f [-0-9.e]+:([-0-9.e]+)} $text] {
    set rise [expr {max($rise, $r)}]
    set fall [expr {max($fall, $f)}]
  }
  return [list $rise $fall]
}

proc slew {pins scene} {
  set worst 0.0
  foreach pin $pins {
    sta::redirect_string_begin
    report_slews -scenes $scene -digits 5 $pin
    set text [sta::redirect_string_end]
    foreach {match r f} [regexp -all -inline {\^ [-0-9.e]+:([-0-9.e]+) v [-0-9.e]+:([-0-9.e]+)} $text] {
      set worst [expr {max($worst, $r, $f)}]
    }
  }
  return $worst
}

proc port_arrival {port scene} {
  sta::redirect_string_begin
  report_arrival -scene $scene -digits 5 [get_ports $port]
  set text [sta::redirect_string_end]
  regexp {r [-0-9.e]+:([-0-9.e]+)} $text -> rise
  return $rise
}

# Largest length of a rising list of {length slew} under limit, linear
# between the sweep points
proc span_under {points limit} {
  set best ""
  set previous ""
  foreach point $points {
    lassign $point length value
    if {$value > $limit} {
      if {$previous ne ""} {
        lassign $previous l0 v0
        set best [expr {$l0 + ($limit - $v0) * ($length - $l0) / ($value - $v0)}]
      }
      return $best
    }
    set best $length
    set previous $point
  }
  return ">$best"
}

# ============================================================================
# Repeater results
# ============================================================================
out "\nRepeater stage: delay input to next input (ps) and slew at the next input (ps)"
foreach cell $chain_cells {
  foreach layer $chain_layers {
    out "\n[string map {sg13g2_ ""} $cell] on $layer"
    out [format "%8s %8s %8s %8s %8s %8s %8s" length d_slow s_slow d_typ s_typ d_fast s_fast]
    foreach length $chain_lengths {
      set tag [string map {sg13g2_ ""} $cell]_${layer}_$length
      set line [format "%8d" $length]
      foreach scene $scenes {
        lassign [arrival ${tag}_s3/A $scene] rise3 fall3
        lassign [arrival ${tag}_s5/A $scene] rise5 fall5
        set delay [expr {max($rise5 - $rise3, $fall5 - $fall3) / 2.0}]
        set worst [slew [list ${tag}_s4/A ${tag}_s5/A] $scene]
        set stage($cell,$layer,$length,$scene) [list $delay $worst]
        append line [format " %8.1f %8.1f" [expr {$delay * 1e3}] [expr {$worst * 1e3}]]
      }
      out $line
    }
  }
}

set handle [open [lindex $libs(slow) 0]]
regexp {default_max_transition\s*:\s*([0-9.]+)} [read $handle] -> max_transition
close $handle
set slew_target 0.15

out "\nRepeater summary: optimum span, delay per mm there, and longest spans under the slew limits"
out "max_transition [expr {$max_transition * 1e3}] ps, slew target [expr {$slew_target * 1e3}] ps"
out [format "%-6s %-10s %-5s %7s %8s %8s %8s %9s %8s %8s" \
  cell layer corner opt_um ps_stage ps_mm slew_ps max_0.15 ps_mm_0.15 max_trans]
foreach cell $chain_cells {
  foreach layer $chain_layers {
    foreach scene $scenes {
      set best ""
      set best_ok ""
      set points {}
      foreach length $chain_lengths {
        lassign $stage($cell,$layer,$length,$scene) delay worst
        set per_um [expr {$delay / $length}]
        if {$best eq "" || $per_um < [lindex $best 1]} {
          set best [list $length $per_um $delay $worst]
        }
        if {$worst <= $slew_target && ($best_ok eq "" || $per_um < [lindex $best_ok 1])} {
          set best_ok [list $length $per_um]
        }
        lappend points [list $length $worst]
      }
      lassign $best length per_um delay worst
      set optimum [expr {$length == [lindex $chain_lengths end] ? ">=$length" : $length}]
      set limited [expr {$best_ok eq "" ? "-" : [format "%.1f" [expr {[lindex $best_ok 1] * 1e6}]]}]
      set under_target [span_under $points $slew_target]
      set under_limit [span_under $points $max_transition]
      foreach name {under_target under_limit} {
        if {[string is double -strict [set $name]]} {
          set $name [format "%.0f" [set $name]]
        } elseif {[set $name] eq ""} {
          set $name "<100"
        }
      }
      out [format "%-6s %-10s %-5s %7s %8.1f %8.1f %8.1f %9s %8s %8s" \
        [string map {sg13g2_ ""} $cell] $layer $scene $optimum [expr {$delay * 1e3}] \
        [expr {$per_um * 1e6}] [expr {$worst * 1e3}] $under_target $limited $under_limit]
    }
  }
}

# ============================================================================
# Leaf, branch and gate results
# ============================================================================
out "\nFanout-8 levels: driver input slew [expr {$stage_slew * 1e3}] ps, arrival at the near and far sink (ps)"
out [format "%-10s %-10s %5s %-5s %8s %8s %8s %8s" driver load diam corner near far skew slew]
foreach case $level_cases {
  lassign $case driver load diameter
  set tag [string map {sg13g2_ ""} $driver]_[string map {sg13g2_ ""} $load]_$diameter
  lassign $level_sinks($tag) near far
  foreach scene $scenes {
    set near_rise [lindex [arrival $near $scene] 0]
    set far_rise [lindex [arrival $far $scene] 0]
    set worst [slew [list $near $far] $scene]
    out [format "%-10s %-10s %5d %-5s %8.1f %8.1f %8.1f %8.1f" \
      [string map {sg13g2_ ""} $driver] [string map {sg13g2_ ""} $load] $diameter $scene \
      [expr {$near_rise * 1e3}] [expr {$far_rise * 1e3}] [expr {($far_rise - $near_rise) * 1e3}] [expr {$worst * 1e3}]]
  }
}

# ============================================================================
# Ideal tree results
# ============================================================================
# Rising edge at the pin; an inverter trunk flips the edge at every cell
proc path_arrival {pin scene edge} {
  lassign [arrival $pin $scene] rise fall
  return [expr {$edge eq "rise" ? $rise : $fall}]
}

proc edge_after {pin} {
  global inverted
  return [expr {[info exists inverted($pin)] && $inverted($pin) ? "fall" : "rise"}]
}

out "\nIdeal tree to the farthest flop"
out [format "window %.1f to %.1f um, centre %.1f um; east region middle %.1f um; rise %.1f um" \
  $window_west $window_east $window_centre $region_centre $rise]
out [format "band height %.1f um, region %.1f um wide" $band_height $region_width]
out [format "below the tap: bar %.1f um, group H %.1f x %.1f um, leaf H %.1f x %.1f um, flop H %.1f x %.1f um" \
  $third_width $group_width $group_height $leaf_width $leaf_height $flop_width $flop_height]
out [format "%-7s %8s %-7s %6s %-5s %9s %8s %8s" pin run_um trunk stages corner insertion near slew]
foreach case $tree_cases {
  lassign $case pin_place run trunk_cell stages
  set tag tree_${pin_place}_[string map {sg13g2_ ""} $trunk_cell]_$stages
  lassign $tree_sinks($tag) near far
  set flips 0
  foreach pin $tree_path($tag) {
    set inverted($pin) [expr {$flips % 2}]
    if {$pin in $trunk_pins($tag) && [string match *inv* $trunk_cell]} {
      incr flips
    }
  }
  set inverted($near) $inverted($far)
  foreach scene $scenes {
    set start [port_arrival in_$tag $scene]
    set far_arrival [expr {[path_arrival $far $scene [edge_after $far]] - $start}]
    set near_arrival [expr {[path_arrival $near $scene [edge_after $near]] - $start}]
    set worst [slew [concat $tree_path($tag) [get_pins ${tag}_*/A]] $scene]
    set tree($tag,$scene) [list $far_arrival $worst]
    out [format "%-7s %8.1f %-7s %6d %-5s %9.3f %8.3f %8.1f" $pin_place $run \
      [string map {sg13g2_ ""} $trunk_cell] $stages $scene $far_arrival $near_arrival [expr {$worst * 1e3}]]
  }
}

out "\nReachable insertion: fastest Metal5 stage count whose slews stay under [expr {$slew_target * 1e3}] ps at slow"
foreach pin_place {centre west} {
  foreach trunk_cell {sg13g2_buf_16 sg13g2_inv_16} {
    set chosen ""
    foreach case $tree_cases {
      lassign $case place run cell stages
      set tag tree_${place}_[string map {sg13g2_ ""} $cell]_$stages
      if {$place ne $pin_place || $cell ne $trunk_cell} {
        continue
      }
      lassign $tree($tag,slow) insertion worst
      if {$worst <= $slew_target && ($chosen eq "" || $insertion < [lindex $tree($chosen,slow) 0])} {
        set chosen $tag
      }
    }
    if {$chosen eq ""} {
      out "$pin_place [string map {sg13g2_ ""} $trunk_cell]: no stage count keeps the slew under the target"
      continue
    }
    out "\n$chosen: arrival (ns) and slew (ps) along the path"
    out [format "%-34s %8s %6s %8s %6s %8s %6s" pin slow slew typ slew fast slew]
    foreach scene $scenes {
      set origin($scene) [port_arrival in_$chosen $scene]
    }
    foreach pin $tree_path($chosen) {
      set label [string map [list ${chosen}_ ""] $pin]
      if {$pin eq $tree_tap($chosen)} {
        set label "$label (tap)"
      }
      set line [format "%-34s" $label]
      foreach scene $scenes {
        set value [expr {[path_arrival $pin $scene [edge_after $pin]] - $origin($scene)}]
        append line [format " %8.3f %6.1f" $value [expr {[slew [list $pin] $scene] * 1e3}]]
      }
      out $line
    }
  }
}
close $report
