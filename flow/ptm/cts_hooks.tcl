# Elbaite-PTM top clock tree steps

proc clock_cell {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

# Every clock buffer or inverter below a net, with the net that feeds it, nearest first
proc buffer_tree {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![clock_cell $inst]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} {
        continue
      }
      lappend found $inst $current
      lappend pending $output
    }
  }
  return $found
}

# The buffers of a clock net's tree that drive registers or macros, with their input nets; the
# trunk's buffers, which drive only clock gates and buffers, are not among them
proc leaf_drivers {net} {
  set found {}
  foreach {inst input} [buffer_tree $net] {
    set sinks 0
    foreach load [[[$inst findITerm Y] getNet] getITerms] {
      if {[$load isInputSignal] && ![clock_cell [$load getInst]]
          && ![string match ICG* [[[$load getInst] getMaster] getName]]} {
        incr sinks
      }
    }
    if {$sinks} {
      lappend found $inst $input
    }
  }
  return $found
}

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A new clock buffer and its output net, both named NAME (the net with _net after it), fed from
# FEED and placed with its corner at X Y (database units)
proc new_clock_buffer {master name feed x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Move the clock pins of GATES onto NET
proc hang_gates {gates net} {
  foreach gate $gates {
    set clock [$gate findITerm CLK]
    if {[$clock getNet] ne "NULL"} {
      $clock disconnect
    }
    $clock connect $net
  }
}

# The buffer beside a clock port that starts its trunk, fed from the port's net
proc clock_root_buffer {net count} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
  set core [$block getCoreArea]
  return [new_clock_buffer $::env(CTS_GATE_DRIVER) clock_gates_$count $net \
    [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 10 * $dbu)}] \
    [expr {min(max([$box yMin], [$core yMin]), [$core yMax]) - 3 * round(0.27 * $dbu)}]]
}

# Whether a point (in database units) lies in the core and off every macro and its halo
proc free_point {x y} {
  global macro_boxes
  set core [[ord::get_db_block] getCoreArea]
  if {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} {
    return 0
  }
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 0
    }
  }
  return 1
}

# Buffers along a straight run from a driving buffer, walked a micron at a time: one where the run
# has gone CTS_TRUNK_STEP_UM from the last, and one at the run's end if that is more than half a
# step on. A point over a macro or its halo moves back along the run to the last free point if that
# is more than a third of a step on, else on to the next free point. Returns the buffers, nearest
# the driver first, and the net at the run's end (the driver's own where the run has none).
proc trunk_run {driver x0 y0 x1 y1} {
  global trunk_count
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set step [expr {round($::env(CTS_TRUNK_STEP_UM) * $dbu)}]
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set unit $dbu
  set points {}
  set last 0
  set free_at -1
  for {set at $unit} {$at <= $length} {incr at $unit} {
    set x [expr {$x0 + ($x1 - $x0) * $at / max($length, 1)}]
    set y [expr {$y0 + ($y1 - $y0) * $at / max($length, 1)}]
    if {[free_point $x $y]} {
      set free_at $at
    }
    set end [expr {$at + $unit > $length && $at - $last > $step / 2}]
    if {$at - $last >= $step || $end} {
      set chosen [expr {[free_point $x $y] ? $at : ($free_at > $last + $step / 3 ? $free_at : -1)}]
      if {$chosen >= 0} {
        lappend points [expr {$x0 + ($x1 - $x0) * $chosen / max($length, 1)}] [expr {$y0 + ($y1 - $y0) * $chosen / max($length, 1)}]
        set last $chosen
      }
    }
  }
  set buffers {}
  set feed [[$driver findITerm Y] getNet]
  foreach {x y} $points {
    set width [[[ord::get_db] findMaster $::env(CTS_TRUNK_BUFFER)] getWidth]
    set buffer [new_clock_buffer $::env(CTS_TRUNK_BUFFER) clock_trunk_$trunk_count $feed [expr {$x - $width / 2}] $y]
    incr trunk_count
    lappend buffers $buffer
    set feed [[$buffer findITerm Y] getNet]
  }
  return [list $buffers $feed]
}

# The clk_core trunk, which clocks every gate on the port
# It runs from the port's buffer straight down, west of the lane's halo, to the band south of the
# lane, at the median height of the gates there, and east and west along that band. The band's
# gates are taken in order along x, in groups no wider than CTS_TRUNK_GROUP_UM; each group gets
# its own buffer at its centre, fed from the trunk where the trunk passes it, so that no trunk
# buffer drives the wires of many gates. A gate north of the band hangs on the nearest trunk
# buffer of the run down. Returns the trunk's buffers.
proc clock_trunk {root members lane} {
  global macro_boxes trunk_count
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {round(($::env(FLOOR_HALO_UM) + 1) * $dbu)}]
  set macro_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  set trunk_count 0
  lassign [$root getLocation] rx ry
  while {![free_point $rx $ry] && $rx > [[$block getCoreArea] xMin]} {
    set rx [expr {$rx - $dbu}]
  }
  set lane_bottom [[$lane getBBox] yMin]
  set band_gates {}
  set north_gates {}
  foreach gate $members {
    lassign [$gate getLocation] x y
    if {$y < $lane_bottom} {
      lappend band_gates [list $x $gate]
    } else {
      lappend north_gates $gate
    }
  }
  if {![llength $band_gates]} {
    error "no clock gate south of the lane for the clk_core trunk"
  }
  set band_gates [lmap pair [lsort -integer -index 0 $band_gates] {lindex $pair 1}]
  set heights [lsort -integer [lmap gate $band_gates {lindex [$gate getLocation] 1}]]
  set band [lindex $heights [expr {[llength $heights] / 2}]]
  lassign [trunk_run $root $rx $ry $rx $band] down hub_net

  # Groups along the band
  set span [expr {round($::env(CTS_TRUNK_GROUP_UM) * $dbu)}]
  set groups {}
  set group {}
  foreach gate $band_gates {
    set x [lindex [$gate getLocation] 0]
    if {[llength $group] && $x - [lindex [[lindex $group 0] getLocation] 0] > $span} {
      lappend groups $group
      set group {}
    }
    lappend group $gate
  }
  lappend groups $group
  set xs [lmap group $groups {
    expr {[tcl::mathop::+ {*}[lmap gate $group {lindex [$gate getLocation] 0}]] / [llength $group]}
  }]
  set hub [net_driver $hub_net]
  set east [lindex [trunk_run $hub $rx $band [tcl::mathfunc::max $rx {*}$xs] $band] 0]
  set west [lindex [trunk_run $hub $rx $band [tcl::mathfunc::min $rx {*}$xs] $band] 0]
  set count 0
  foreach group $groups x $xs {
    # The trunk net that passes the group: the output of the last trunk buffer between the hub
    # and the group, or the hub's
    set feed $hub_net
    foreach buffer [expr {$x >= $rx ? $east : $west}] {
      set bx [lindex [$buffer getLocation] 0]
      if {abs($bx - $rx) <= abs($x - $rx)} {
        set feed [[$buffer findITerm Y] getNet]
      }
    }
    set y [expr {[tcl::mathop::+ {*}[lmap gate $group {lindex [$gate getLocation] 1}]] / [llength $group]}]
    set buffer [new_clock_buffer $::env(CTS_TRUNK_BUFFER) clock_group_$count $feed $x $y]
    set output [[$buffer findITerm Y] getNet]
    incr count
    hang_gates $group $output
    puts [format "clock_group_%d at %.1f %.1f: %s" [expr {$count - 1}] [expr {double($x) / $dbu}] \
      [expr {double($y) / $dbu}] [lmap gate $group {$gate getName}]]
  }

  # Gates north of the band, on the nearest buffer of the run down
  set column [concat [list $root] $down]
  foreach gate $north_gates {
    lassign [$gate getLocation] gx gy
    set best ""
    foreach buffer $column {
      lassign [$buffer getLocation] bx by
      set distance [expr {abs($bx - $gx) + abs($by - $gy)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $buffer
        set best_distance $distance
      }
    }
    hang_gates [list $gate] [[$best findITerm Y] getNet]
  }
  set trunk [concat $column $east $west]
  foreach buffer $trunk {
    lassign [$buffer getLocation] x y
    puts [format "trunk %s at %.1f %.1f" [$buffer getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  return $trunk
}

# Hang the gates that synthesis inferred inside a unit next to the unit's gate
# The builder puts them on a tree of their own below the unit's gate, padded to the unit's
# register tree, so that two trees and two gates lie in series. Instead each group of up to
# CTS_FAN_SIZE of them, taken in order along x, gets one buffer at the group's centre, fed
# straight from the unit gate's output, and the builder's cells above them are removed. Their
# own trees, below them, stay as the builder made them.
proc clock_gate_fans {} {
  set block [ord::get_db_block]
  set count 0
  foreach unit [$block getInsts] {
    if {![string match *_gate.u_icg [$unit getName]] || [string match u_lane* [$unit getName]]} {
      continue
    }
    set output [[$unit findITerm GCLK] getNet]
    set nets [list $output]
    foreach {inst input} [buffer_tree $output] {
      lappend nets [[$inst findITerm Y] getNet]
    }
    set inferred {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match ICG* [[$inst getMaster] getName]]} {
          lappend inferred [list [lindex [$inst getLocation] 0] $inst]
        }
      }
    }
    set inferred [lmap pair [lsort -integer -index 0 $inferred] {lindex $pair 1}]
    set groups [expr {([llength $inferred] + $::env(CTS_FAN_SIZE) - 1) / $::env(CTS_FAN_SIZE)}]
    for {set group 0} {$group < $groups} {incr group} {
      set members [lrange $inferred [expr {$group * [llength $inferred] / $groups}] [expr {($group + 1) * [llength $inferred] / $groups - 1}]]
      set sx 0
      set sy 0
      foreach gate $members {
        lassign [$gate getLocation] x y
        incr sx $x
        incr sy $y
      }
      set buffer [new_clock_buffer $::env(CTS_TRUNK_BUFFER) clock_fan_$count $output \
        [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}]]
      set fan [[$buffer findITerm Y] getNet]
      incr count
      hang_gates $members $fan
    }
    if {[llength $inferred]} {
      puts "[llength $inferred] gates inside [$unit getName] hang on $groups buffers next to it"
    }
  }
}

# Remove clock buffers that drive nothing, which the gates left behind on the builder's tree
proc remove_dangling_clock_cells {} {
  set block [ord::get_db_block]
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![clock_cell $inst]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || ([llength [$output getITerms]] == 1 && ![llength [$output getBTerms]])} {
        if {$output ne "NULL" && [$output getSigType] ne "CLOCK"} {
          continue
        }
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} {
          odb::dbNet_destroy $output
        }
        incr removed
        set again 1
      }
    }
  }
  puts "removed $removed clock buffers left driving nothing"
}

proc cts_before_tree {} {
  global lane_gate lane_gate_net lane_inst sram_nets
  set block [ord::get_db_block]

  # Take the lane's gate off the tree, upsized
  # The lane's clock port carries 27 fF of its own net, on which the unit's ICGx1 gate gave 335 ps
  # of slew and 149 ps of delay at SS.
  set lane_gate ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ptm_lane"} {
      continue
    }
    foreach candidate [[[$inst findITerm clk_core] getNet] getITerms] {
      set gate [$candidate getInst]
      if {[$candidate isOutputSignal] && [string match ICG* [[$gate getMaster] getName]]} {
        $gate swapMaster [[ord::get_db] findMaster $::env(CTS_BLOCK_GATE)]
        set lane_gate $gate
        set lane_inst $inst
      }
    }
  }
  if {$lane_gate eq ""} {
    error "no clock gate drives the lane's clock pin"
  }
  set lane_gate_net [[$lane_gate findITerm CLK] getNet]
  [$lane_gate findITerm CLK] disconnect
  puts "[$lane_gate getName] sized to $::env(CTS_BLOCK_GATE) and taken off the tree"

  # Take the SRAMs' clock pins off the tree
  set sram_nets {}
  foreach inst [$block getInsts] {
    if {[string match fakeram* [[$inst getMaster] getName]]} {
      set clock [$inst findITerm clk]
      dict set sram_nets [$inst getName] [$clock getNet]
      $clock disconnect
    }
  }
  puts "[dict size $sram_nets] SRAM clock pins taken off the tree"
}

proc cts_after_tree {} {
  global lane_gate lane_gate_net lane_inst sram_nets
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Remove the builder's padding between each clock port and its register tree
  # The builder delays a port's registers to its estimate of the unit gates' own trees, which the
  # gates no longer hang on below; the balancing step delays each branch to the latest one instead.
  set padding {}
  foreach inst [$block getInsts] {
    if {[regexp {^delaybuf_[0-9]+_(clk_core|clk_axil)$} [$inst getName]]} {
      lappend padding [$inst getName]
    }
  }
  if {[llength $padding]} {
    remove_buffers {*}$padding
  }
  puts "removed [llength $padding] delay buffers between the clock ports and their register trees"

  # Clock the gates from a trunk
  # Every gate that hangs on a clock port (a unit's gate, or a gate that synthesis inferred outside
  # the units) gets its clock from a trunk of its own, not from a leaf of the builder's tree. The
  # trunk starts at a buffer beside the port. For clk_core it runs down the lane's west side to the
  # band south of the lane, where most gated registers are, and east and west along that band, with
  # a buffer every CTS_TRUNK_STEP_UM. The band's gates hang in groups on buffers of their own fed
  # from the trunk, and a gate north of the band on the nearest buffer of the run down. The lane's
  # gate hangs on the first buffer, beside the port. The port's external driver can't take
  # the gates' pins as well as the register tree's root. See the specification, Clock tree.
  set gates {}
  foreach gate [$block getInsts] {
    if {$gate eq $lane_gate || ![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    set upstream [upstream_insts [$gate findITerm CLK]]
    set net [expr {[llength $upstream] ? [clock_input_net [lindex $upstream end]] : [[$gate findITerm CLK] getNet]}]
    if {[lsearch -glob [lmap inst $upstream {[$inst getMaster] getName}] ICG*] < 0 && [llength [$net getBTerms]]} {
      dict lappend gates $net $gate
      # The units' own gates drive a whole unit's tree
      if {[string match *_gate.u_icg [$gate getName]]} {
        $gate swapMaster [[ord::get_db] findMaster $::env(CTS_UNIT_GATE)]
      }
    }
  }
  set count 0
  set trunk_cells 0
  dict for {net members} $gates {
    set port [lindex [$net getBTerms] 0]
    set root [clock_root_buffer $net $count]
    if {[$port getName] eq "clk_core"} {
      set trunk [clock_trunk $root $members $lane_inst]
      [$lane_gate findITerm CLK] connect [[$root findITerm Y] getNet]
    } else {
      set trunk [list $root]
      hang_gates $members [[$root findITerm Y] getNet]
    }
    puts "[llength $members] clock gates on [$port getName] driven from a trunk of [llength $trunk] buffers"
    incr count
    incr trunk_cells [llength $trunk]
  }
  clock_gate_fans
  remove_dangling_clock_cells

  # Place the lane's gate beside the lane's clock pin
  # The gate goes west of the lane, level with the pin on the lane's north edge, so that the
  # port, the gate and the pin lie within a few microns. Repair may have put a repeater between
  # the gate where the placer left it and the pin, so the pin goes back on the gate's own net.
  set pin [$lane_inst findITerm clk_core]
  set gate_output [[$lane_gate findITerm GCLK] getNet]
  if {[$pin getNet] ne $gate_output} {
    set stale [$pin getNet]
    $pin disconnect
    $pin connect $gate_output
    while {$stale ne "NULL" && [llength [$stale getITerms]] == 1} {
      set repeater [[lindex [$stale getITerms] 0] getInst]
      set upstream [[$repeater findITerm A] getNet]
      puts "[$repeater getName] removed between the lane's gate and its clock pin"
      odb::dbInst_destroy $repeater
      odb::dbNet_destroy $stale
      set stale [expr {$upstream eq $gate_output ? "NULL" : $upstream}]
    }
  }
  lassign [$lane_inst getLocation] lane_x lane_y
  set halo [expr {round($::env(FLOOR_HALO_UM) * $dbu)}]
  set gate_width [[$lane_gate getMaster] getWidth]
  set row_height [[$lane_gate getMaster] getHeight]
  lassign [iterm_center $pin] pin_x pin_y
  set core [$block getCoreArea]
  $lane_gate setLocation [expr {$lane_x - $halo - $gate_width - $row_height}] \
    [expr {min($pin_y, [$core yMax]) - 2 * $row_height}]
  $lane_gate setPlacementStatus PLACED
  puts "[$lane_gate getName] placed beside the lane's clock pin"

  # Give each SRAM its own buffer beside the nearest leaf buffer of its clock's tree, fed from the
  # net above that leaf's own input
  # The SRAM then sees the clock about a buffer's delay ahead of the registers next to it, which
  # gives its write inputs hold margin and its read path time. Its own buffer keeps the 25 fF
  # clock pin off the tree's shared nets.
  set count 0
  dict for {name net} $sram_nets {
    set clock [[$block findInst $name] findITerm clk]
    lassign [iterm_center $clock] x y
    set best ""
    set best_distance 0
    foreach {buffer input} [leaf_drivers $net] {
      lassign [$buffer getLocation] bx by
      set distance [expr {abs($bx - $x) + abs($by - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $buffer
        set best_input $input
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      $clock connect $net
      puts "$name clock pin back on [$net getName], which has no tree"
      continue
    }
    set feed $best_input
    set parent [net_driver $best_input]
    if {$parent ne "" && [clock_cell $parent]} {
      set feed [[$parent findITerm A] getNet]
    }
    lassign [$best getLocation] bx by
    set buffer [new_clock_buffer $::env(CTS_SRAM_BUFFER) clock_sram_$count $feed $bx $by]
    $clock connect [[$buffer findITerm Y] getNet]
    incr count
    puts [format "%s clock pin on its own buffer from %s, beside a leaf buffer %.1f um away" $name \
      [$feed getName] [expr {double($best_distance) / $dbu}]]
  }

  # Route the clock nets at the default spacing
  # The builder gives the root nets of each tree twice the default spacing on every layer. With the
  # rule the detailed router's first pass over the top took twice as long, and the markers left at
  # the end of routing sat on those nets; the ECO stage clears the rule anyway before it routes.
  set cleared 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr cleared
    }
  }
  puts "non-default rule cleared on $cleared clock nets"

  # Hold repair after the tree may use the kit's hold buffers
  # The flow's list of cells not to use bars every cell with a fractional drive, the kit's delay
  # cells HB1xp67 to HB4xp67 among them, so hold repair strings BUFx2 cells instead: 5,038 of them
  # after a tree built as here. The delay cells of CTS_HOLD_CELLS give more delay a cell.
  unset_dont_use [get_lib_cells $::env(CTS_HOLD_CELLS)]
  puts "hold repair may use $::env(CTS_HOLD_CELLS)"
}

# The clock port that a clock pin's tree starts from
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return [expr {$net eq "NULL" ? "" : [[lindex [$net getBTerms] 0] getName]}]
}

# Aim the clk_axil branches ahead of the balancing target
# The target is read on estimated wires, which overstate the long, double-spaced port and gate
# wires of the clk_core branches. Routed, the clk_core registers came 30 ps earlier at SS and the
# clk_axil registers, which sit behind 23 to 25 balancing buffers, only 9 ps, and spreading those
# stacked buffers after balancing added 10 ps to them. The balancing step reads every branch
# through branch_arrivals, so a clk_axil branch is reported CTS_AXIL_LEAD_PS late there and
# settles that far ahead of the target.
rename branch_arrivals branch_arrivals_measured
proc branch_arrivals {} {
  global branch_sample
  set arrivals [branch_arrivals_measured]
  dict for {branch time} $arrivals {
    if {[clock_port $branch_sample($branch)] eq "clk_axil"} {
      dict set arrivals $branch [expr {$time + $::env(CTS_AXIL_LEAD_PS)}]
    }
  }
  return $arrivals
}
puts "clk_axil branches aim $::env(CTS_AXIL_LEAD_PS) ps ahead of the balancing target, and read that much late in the balance report"
