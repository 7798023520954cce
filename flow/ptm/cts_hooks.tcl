# Elbaite-PTM top clock tree steps
# The builder would put the lane's gate and the SRAMs on one early macro tree and balance the
# whole top against the lane's insertion from the tree's root. Instead, the lane's gate stays off
# the tree and is driven straight from the clock port, beside the lane's clock pin, and each
# SRAM's clock pin hangs on the register tree next to it, one buffer level ahead of the leaves.

proc clock_cell {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

# The buffers of a clock net's tree that drive anything but other buffers, with their input nets
proc leaf_drivers {net} {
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
      set sinks 0
      foreach load [$output getITerms] {
        if {[$load isInputSignal] && ![clock_cell [$load getInst]]} {
          incr sinks
        }
      }
      if {$sinks} {
        lappend found $inst $current
      }
      lappend pending $output
    }
  }
  return $found
}

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc cts_before_tree {} {
  global lane_gate lane_gate_net sram_nets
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
  global lane_gate lane_gate_net sram_nets
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Drive the lane's gate from its clock net, beside the lane's clock pin
  # The gate goes west of the lane, level with the pin on the lane's north edge, so that the
  # port, the gate and the pin lie within a few microns.
  [$lane_gate findITerm CLK] connect $lane_gate_net
  set lane [[[$lane_gate findITerm GCLK] getNet] getITerms]
  foreach iterm $lane {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set lane_inst [$iterm getInst]
      set pin $iterm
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
  set ::cts_port_bypass [list [$lane_gate getName]]
  puts "[$lane_gate getName] placed beside the lane's clock pin and driven from [$lane_gate_net getName]"

  # Hang each SRAM on the input of the nearest leaf buffer of its clock's tree
  # The SRAM then sees the clock a leaf buffer's delay ahead of the registers beside it, which
  # gives its write inputs hold margin and its read path time.
  dict for {name net} $sram_nets {
    set clock [[$block findInst $name] findITerm clk]
    lassign [iterm_center $clock] x y
    set best ""
    set best_distance 0
    foreach {buffer input} [leaf_drivers $net] {
      lassign [$buffer getLocation] bx by
      set distance [expr {abs($bx - $x) + abs($by - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $input
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      set best $net
    }
    $clock connect $best
    puts [format "%s clock pin on %s, %.1f um from its leaf buffer" $name [$best getName] [expr {double($best_distance) / $dbu}]]
  }
}
