# ============================================================================
# clock_loads.tcl : clock loads moved behind a new buffer
# ============================================================================

# The buffer drives name_net and stands at the centre of its loads
proc buffer_clock_loads {block net master name loads} {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set branch [odb::dbNet_create $block ${name}_net]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    $iterm connect $branch
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  $buffer setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
  $buffer setPlacementStatus PLACED
  return $buffer
}
