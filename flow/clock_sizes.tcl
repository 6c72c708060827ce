# ============================================================================
# clock_sizes.tcl : clock buffer sizes trimmed on routed wires
# ============================================================================

# The balance steps of the tree and global-route stages judge estimated or
# globally routed wires, and the
# extracted clock of run r27's routed database spread over 0.312 ns at the
# slow corner. On the extracted parasitics a buffer of the leaf trees whose
# registers hold the earliest or the latest clocks steps a size toward the
# median, pass by pass. Sizes keep every wire, so the parasitics stay valid.
# A step that moves its registers away from the median, outside the range of
# the pass before, or to a clock edge slower than sink_slew is taken back.
# On r27's database four passes took the spread to 0.187 ns.
proc subtree_registers {inst} {
  set pins {}
  set pending [list [[$inst findITerm X] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [input_loads $net] {
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[string match sg13g2_buf_* $master]} {
        set output [[$load findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[string match sg13g2_*df* $master]} {
        lappend pins [$load getName]/CLK
      }
    }
  }
  return $pins
}

# Clock pins of the flops of one clock
proc clock_registers {clock_name} {
  set registers {}
  foreach pin [get_pins -hierarchical */CLK] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 1 && [get_property $clocks name] eq $clock_name
        && [string match sg13g2_*df* [get_property [$pin instance] ref_name]]} {
      lappend registers [get_full_name $pin]
    }
  }
  return $registers
}

proc arrival_range {pins} {
  set sorted [lsort -real [arrivals $pins]]
  return [list [lindex $sorted 0] [lindex $sorted end]]
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach arrival [arrivals $pins] {
    set sum [expr {$sum + $arrival}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc size_clock_drivers {clock_name passes} {
  set sizes     {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  set margin    0.03
  set sink_slew 0.2
  set registers [clock_registers $clock_name]
  set sorted [lsort -real [arrivals $registers]]
  set target [lindex $sorted [expr {[llength $sorted] / 2}]]
  set drivers {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match clkbuf_* $name] || [string match clkbuf_trunk_* $name]
        || [lsearch $sizes [[$inst getMaster] getName]] < 0} {
      continue
    }
    set pins [subtree_registers $inst]
    if {[llength $pins] == 0} {
      continue
    }
    set clocks [get_property [get_pins [lindex $pins 0]] clocks]
    if {[llength $clocks] == 1 && [get_property $clocks name] eq $clock_name} {
      lappend drivers [list $inst $pins]
    }
  }
  puts [format "clock driver sizes %s: %d drivers, registers %.3f to %.3f ns, median %.3f ns" \
    $clock_name [llength $drivers] [lindex $sorted 0] [lindex $sorted end] $target]
  for {set pass 0} {$pass < $passes} {incr pass} {
    lassign [arrival_range $registers] low high
    set steps {}
    foreach driver $drivers {
      lassign $driver inst pins
      lassign [arrival_range $pins] first last
      set mean [mean_arrival $pins]
      if {$last > $high - $margin && $mean > $target + $margin} {
        set step 1
      } elseif {$first < $low + $margin && $mean < $target - $margin} {
        set step -1
      } else {
        continue
      }
      set master [[$inst getMaster] getName]
      set index [expr {[lsearch $sizes $master] + $step}]
      if {$index < 0 || $index >= [llength $sizes]} {
        continue
      }
      $inst swapMaster [[ord::get_db] findMaster [lindex $sizes $index]]
      lappend steps [list $inst $master $pins $mean]
    }
    set undone 0
    set kept {}
    foreach step $steps {
      lassign $step inst master pins mean
      lassign [arrival_range $pins] first last
      set slew [tcl::mathfunc::max {*}[lmap pin $pins {get_property [get_pins $pin] slew_max}]]
      if {abs([mean_arrival $pins] - $target) >= abs($mean - $target) || $last > $high || $first < $low
          || $slew > $sink_slew} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        incr undone
      } else {
        lappend kept $step
      }
    }
    # A step also moves the registers of its neighbours, through the load
    # on the net that it shares with them. On r34's first-round extraction
    # the passes widened the range from 0.236 to 0.272 ns that way, so a
    # pass that leaves the whole range wider than before is taken back
    # whole, and the passes end.
    set spread [expr {$high - $low}]
    lassign [arrival_range $registers] low high
    if {$high - $low > $spread + 0.001} {
      foreach step $kept {
        lassign $step inst master
        $inst swapMaster [[ord::get_db] findMaster $master]
      }
      lassign [arrival_range $registers] low high
      puts [format "  pass %d: %d drivers stepped and taken back, since the range widened; registers %.3f to %.3f ns" \
        $pass [llength $steps] $low $high]
      break
    }
    puts [format "  pass %d: %d drivers stepped, %d taken back, registers %.3f to %.3f ns" \
      $pass [llength $steps] $undone $low $high]
  }
}

# SRAM clock taps trimmed on routed wires
# The tree stage picks each SRAM's tap net and the length of its chain on
# estimated wires, with whole buffers of about 0.15 ns, so an advance can
# land up to half a buffer off (r32: u_map_0_2 0.713 ns and u_map_1_2
# 0.715 ns at the slow corner, against the clock report's bound of 0.7).
# A chain whose SRAM is more than advance_window ahead of or behind
# sram_clock_advance steps one of its buffers a size, pass by pass, the
# first buffer of the chain first. A step that does not move the advance
# toward sram_clock_advance, or that slows the SRAM's clock edge past
# clock_slew, is taken back and ends that chain's trim.
proc trim_sram_taps {passes} {
  global sram_clock_advance
  set sizes          {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  set advance_window 0.12
  set clock_slew     0.2
  set block [ord::get_db_block]
  set chains {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set wrapper [file dirname [$inst getName]]
    set captures [lmap pin [get_pins $wrapper/rdata*/CLK] {get_full_name $pin}]
    set taps {}
    set net [[$inst findITerm A_CLK] getNet]
    while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"
           && [string match $wrapper/clock_tap* [[$driver getInst] getName]]} {
      set taps [linsert $taps 0 [$driver getInst]]
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {[llength $captures] == 0 || [llength $taps] == 0} {
      puts "sram taps: [$inst getName] has no capture registers or no tap chain, left"
      continue
    }
    lappend chains [list [$inst getName]/A_CLK $captures $taps]
  }
  proc sram_advance {clock captures} {
    return [expr {[mean_arrival $captures] - [get_property [get_pins $clock] arrival_max_rise]}]
  }
  set done {}
  for {set pass 0} {$pass < $passes} {incr pass} {
    set stepped 0
    set undone 0
    foreach chain $chains {
      lassign $chain clock captures taps
      if {$clock in $done} {
        continue
      }
      set before [sram_advance $clock $captures]
      set off [expr {$before - $sram_clock_advance}]
      if {abs($off) <= $advance_window} {
        continue
      }
      # Too much advance: a smaller buffer delays the SRAM's clock
      set step [expr {$off > 0 ? -1 : 1}]
      set chosen ""
      foreach tap $taps {
        set index [expr {[lsearch $sizes [[$tap getMaster] getName]] + $step}]
        if {$index >= 0 && $index < [llength $sizes]} {
          set chosen $tap
          break
        }
      }
      if {$chosen eq ""} {
        lappend done $clock
        continue
      }
      set master [[$chosen getMaster] getName]
      $chosen swapMaster [[ord::get_db] findMaster [lindex $sizes $index]]
      set after [sram_advance $clock $captures]
      set slew [get_property [get_pins $clock] slew_max]
      if {abs($after - $sram_clock_advance) >= abs($off) || ($step < 0 && $slew > $clock_slew)} {
        $chosen swapMaster [[ord::get_db] findMaster $master]
        lappend done $clock
        incr undone
        puts [format "  sram taps: %s %s kept at %s (advance %.3f ns, a step gave %.3f ns, edge %.3f ns)" \
          $clock [$chosen getName] $master $before $after $slew]
      } else {
        incr stepped
        puts [format "  sram taps: %s %s %s to %s, advance %.3f to %.3f ns" \
          $clock [$chosen getName] $master [lindex $sizes $index] $before $after]
      }
    }
    puts "  sram taps pass $pass: $stepped buffers stepped, $undone taken back"
    if {$stepped == 0} {
      break
    }
  }
}

# Late pads taken out on routed wires
# The balance steps of the tree and global-route stages give early
# registers a pad buffer of their own. Routing then moved some of them to
# the late end of the clock (r32: u_decoder/g_set[1].thresholds[34] behind a
# one-load buf_8 pad, 0.14 ns, at the latest arrival; r32's and r33's size
# passes left the latest arrival where it was in every pass, since no size
# of a lightly loaded buffer speeds it). A pad whose registers lie within
# tail of the latest arrival of their clock, and would be nearer the
# median without it, is taken out: its loads go back on its input net,
# where that net keeps max_fanout loads at most. Where that net is full
# (r33: pads of four to eight registers on leaf nets of eight loads), the
# pad moves one level up, onto the net ahead of the leaf buffer. The new loads' wires are
# not in the parasitics of this session, so the step reports what it
# expects, and the next extraction shows what it gave.
proc remove_late_pads {clock_name tail max_fanout} {
  set block [ord::get_db_block]
  set registers [clock_registers $clock_name]
  set sorted [lsort -real [arrivals $registers]]
  set median [lindex $sorted [expr {[llength $sorted] / 2}]]
  set low [lindex $sorted 0]
  set high [lindex $sorted end]
  set removed {}
  set lifted {}
  set added [dict create]
  foreach inst [$block getInsts] {
    if {![string match clkbuf_pad_* [$inst getName]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    if {$input eq "NULL" || $output eq "NULL"} {
      continue
    }
    set loads [input_loads $output]
    set pins {}
    foreach iterm $loads {
      if {![string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]]} {
        set pins {}
        break
      }
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    if {[llength $pins] == 0} {
      continue
    }
    set clocks [get_property [get_pins [lindex $pins 0]] clocks]
    if {[llength $clocks] != 1 || [get_property $clocks name] ne $clock_name} {
      continue
    }
    lassign [arrival_range $pins] first last
    set mean [mean_arrival $pins]
    set delay [expr {$mean - [get_property [get_pins [$inst getName]/A] arrival_max_rise]}]
    if {$last < $high - $tail || abs($mean - $delay - $median) >= abs($mean - $median) || $first - $delay < $low} {
      continue
    }
    set more [expr {[dict exists $added [$input getName]] ? [dict get $added [$input getName]] : 0}]
    if {[llength [input_loads $input]] + $more - 1 + [llength $loads] <= $max_fanout} {
      lappend removed [list $inst $input $output $loads $mean $delay]
      dict set added [$input getName] [expr {$more - 1 + [llength $loads]}]
      continue
    }
    # A full input net: the pad moves one level up instead, onto the net
    # ahead of its input net's buffer, where that net has room for a load,
    # and so skips that buffer's delay
    set driver [$input getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set upper [[[$driver getInst] findITerm A] getNet]
    set skip [expr {[get_property [get_pins [$inst getName]/A] arrival_max_rise]
                    - [get_property [get_pins [[$driver getInst] getName]/A] arrival_max_rise]}]
    if {$upper eq "NULL"} {
      continue
    }
    set more [expr {[dict exists $added [$upper getName]] ? [dict get $added [$upper getName]] : 0}]
    if {[llength [input_loads $upper]] + $more + 1 > $max_fanout
        || abs($mean - $skip - $median) >= abs($mean - $median) || $first - $skip < $low} {
      continue
    }
    lappend lifted [list $inst $upper $mean $skip]
    dict set added [$upper getName] [expr {$more + 1}]
  }
  foreach pad $removed {
    lassign $pad inst input output loads mean delay
    puts [format "  late pad: %s (%s, %d registers at %.3f ns) out, about %.3f ns earlier" \
      [$inst getName] [[$inst getMaster] getName] [llength $loads] $mean $delay]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  foreach pad $lifted {
    lassign $pad inst upper mean skip
    puts [format "  late pad: %s (%s, registers at %.3f ns) onto %s, about %.3f ns earlier" \
      [$inst getName] [[$inst getMaster] getName] $mean [$upper getName] $skip]
    [$inst findITerm A] disconnect
    [$inst findITerm A] connect $upper
  }
  puts [format "late pads %s: registers %.3f to %.3f ns, median %.3f ns, %d pads out, %d pads a level up" \
    $clock_name $low $high $median [llength $removed] [llength $lifted]]
  return [expr {[llength $removed] + [llength $lifted]}]
}
