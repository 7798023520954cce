# Elbaite-PTM floorplan and scan check
# Run by 'make check-LEVEL' (flow/flow.mk) in an openroad session with the level's settings;
# CHECK_ODB names the placed database.
set level $::env(DESIGN_NAME)
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
puts "checking $level in $::env(CHECK_ODB)"

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc verdict {name ok detail} {
  global failures
  puts [format "%-4s %-24s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

proc is_physical {master} {
  return [expr {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER} || [string match TAPCELL* [$master getName]]}]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

# Follow a net forward through buffers to the pins that it finally reaches
proc reached_loads {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } else {
        lappend found $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      lappend found $bterm
    }
  }
  return $found
}

# Follow a pin backward through buffers and clock gates to the port that drives it
proc source_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    if {![is_buffer $inst] && $input ne "CLK"} {
      return ""
    }
    set net [[$inst findITerm $input] getNet]
  }
  return ""
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

# Utilization and outline
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[string match fakeram* [$master getName]]} {
    set sram_area [expr {$sram_area + $area}]
  } elseif {![$master isBlock] && ![is_physical $master]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {$level eq "ptm"} {
  set lanes [lsearch -all -inline -glob [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getName] : "-"}}] *u_lane*]
  set lane_area [[odb::dbDoubleProperty_find $block floor_lane_cell_area_um2] getValue]
  set top_area [[odb::dbDoubleProperty_find $block floor_top_cell_area_um2] getValue]
  set outline [expr {($top_area + [llength $lanes] * $lane_area + $sram_area) / $core_area}]
  set placed [expr {($cell_area + [llength $lanes] * $lane_area + $sram_area) / $core_area}]
  verdict utilization [expr {abs($outline - $::env(FLOOR_UTILIZATION)) < 0.005}] \
    [format "%.1f%% at the floorplan (target %.0f%%), %.1f%% with the placed top cells" \
      [expr {100 * $outline}] [expr {100 * $::env(FLOOR_UTILIZATION)}] [expr {100 * $placed}]]
  set aspect [expr {max([$core dx], [$core dy]) / double(min([$core dx], [$core dy]))}]
  verdict aspect [expr {$aspect <= 1.3}] [format "core %.1f x %.1f um, %.2f:1" [microns [$core dx]] [microns [$core dy]] $aspect]
} else {
  set utilization [expr {$cell_area / $core_area}]
  verdict utilization [expr {$utilization <= $::env(FLOOR_MAX_UTILIZATION) + 0.10}] \
    [format "%.1f%% of the lane core with the placed cells" [expr {100 * $utilization}]]
}

# Macros: orientation, place and keep-out
if {$level eq "ptm"} {
  set halo [expr {round($::env(FLOOR_HALO_UM) * $dbu)}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set buffers [lsort -dictionary [lmap inst $macros {expr {[[$inst getMaster] getName] eq "fakeram_256x128" ? [$inst getName] : [continue]}}]]
  set lane_names {}
  foreach index {0 1} {
    dict set lane_names $index [lsearch -inline -glob [lmap inst $macros {$inst getName}] *u_lane$index]
  }
  set expected [list [lindex $buffers 0] R0 [lindex $buffers 1] MY [lindex $buffers 2] R0 \
    [dict get $lane_names 0] R0 [dict get $lane_names 1] MX]
  foreach {name orient} $expected {
    set inst [expr {$name eq "" ? "NULL" : [$block findInst $name]}]
    if {$inst eq "NULL"} {
      verdict "orientation $name" [expr {$name eq [dict get $lane_names 1]}] "not present"
      continue
    }
    verdict "orientation $name" [expr {[$inst getOrient] eq $orient}] "[$inst getOrient], expected $orient"
  }
  set s0 [[$block findInst [lindex $buffers 0]] getBBox]
  set s1 [[$block findInst [lindex $buffers 1]] getBBox]
  set s2 [[$block findInst [lindex $buffers 2]] getBBox]
  verdict "buffer column" [expr {[$s0 xMax] == [$s1 xMin] && [$s2 xMin] - [$s1 xMax] >= round($::env(FLOOR_SHARED_CHANNEL_UM) * $dbu) \
    && [$s0 xMin] - [$core xMin] >= round($::env(FLOOR_INGEST_CHANNEL_UM) * $dbu)}] \
    [format "S0 at %.1f, S1 at %.1f, S2 at %.1f um" [microns [$s0 xMin]] [microns [$s1 xMin]] [microns [$s2 xMin]]]
  set lane0 [[$block findInst [dict get $lane_names 0]] getBBox]
  verdict "lane 0 place" [expr {[$lane0 yMax] == [$core yMax] && [$lane0 xMax] <= [$core xMax]}] \
    [format "north edge, x %.1f to %.1f um" [microns [$lane0 xMin]] [microns [$lane0 xMax]]]
  if {[dict get $lane_names 1] ne ""} {
    set lane1 [[$block findInst [dict get $lane_names 1]] getBBox]
    verdict "lane 1 place" [expr {[$lane1 yMin] == [$core yMin] && [$lane1 xMin] == [$lane0 xMin]}] \
      [format "south edge, x %.1f to %.1f um" [microns [$lane1 xMin]] [microns [$lane1 xMax]]]
  }
  set intruders 0
  set overlaps 0
  foreach macro $macros {
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      incr overlaps
    }
    foreach inst [$block getInsts] {
      if {$inst eq $macro} {
        continue
      }
      set other [$inst getBBox]
      if {[$other xMax] <= $x0 || [$other xMin] >= $x1 || [$other yMax] <= $y0 || [$other yMin] >= $y1} {
        continue
      }
      if {[[$inst getMaster] isBlock]} {
        if {[$other xMax] > [$box xMin] && [$other xMin] < [$box xMax] && [$other yMax] > [$box yMin] && [$other yMin] < [$box yMax]} {
          incr overlaps
        }
      } elseif {![is_physical [$inst getMaster]]} {
        incr intruders
      }
    }
  }
  verdict "macro overlap" [expr {$overlaps == 0}] "$overlaps macros overlap or leave the core"
  verdict "keep-out" [expr {$intruders == 0}] "$intruders cells within $::env(FLOOR_HALO_UM) um of a macro"
}

# Pin sides
set west_end [expr {$level eq "ptm" ? $lane0 : ""}]
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match {VDD} $name] || [string match {VSS} $name]} {
    continue
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$level eq "ptm_lane" && $name eq "clk_core"} {
    set ok [expr {[$box yMax] == [$die yMax]}]
  } elseif {$level eq "ptm_lane" && $::env(FLOOR_PIN_EDGE) eq "top"} {
    set ok [expr {[$box yMax] == [$die yMax]}]
  } elseif {$level eq "ptm_lane"} {
    set ok [expr {[$box yMin] == [$die yMin]}]
  } elseif {[regexp {^fde_} $name]} {
    set ok [expr {[$box xMin] == [$die xMin]}]
  } elseif {[regexp {^(axil_|tlm_|alarm|clk_|rst_)} $name]} {
    set ok [expr {[$box yMax] == [$die yMax] && $x < [$west_end xMin]}]
  } else {
    set ok [expr {[$box yMin] == [$die yMin] && $x < [$west_end xMin]}]
  }
  if {!$ok} {
    lappend misplaced $name
  }
}
verdict "pin sides" [expr {[llength $misplaced] == 0}] "[llength $misplaced] pins off their edge [lrange $misplaced 0 4]"

# Scan chains: count, clock domain, ends
set first_stages {}
set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} {
    verdict "scan flops" 0 "plain flop [$inst getName]"
  }
  if {![string match SDFH* $master]} {
    continue
  }
  incr scan_flops
  set port [source_port [$inst findITerm D]]
  if {[string match rst_* $port] && $level eq "ptm"} {
    lappend first_stages [$inst getName]
  }
}
set chained 0
set chain_count 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set net [$bterm getNet]
  set domains {}
  set length 0
  set last ""
  set end ""
  while {$net ne "NULL"} {
    set next ""
    foreach load [reached_loads $net] {
      if {[string match *dbBTerm $load]} {
        set end [$load getName]
      } elseif {[$load getMTerm] ne "NULL" && [[$load getMTerm] getName] eq "SI"} {
        set next [$load getInst]
      } elseif {[[[$load getInst] getMaster] isBlock]} {
        set end "[[$load getInst] getName]/[[$load getMTerm] getName]"
      }
    }
    if {$next eq ""} {
      break
    }
    incr length
    set last $next
    set domain [source_port [$next findITerm CLK]]
    if {$domain ni $domains} {
      lappend domains $domain
    }
    set net [[$next findITerm QN] getNet]
  }
  if {$length == 0} {
    if {[string match *u_lane*/scan_in* $end]} {
      puts "     scan_in\[$index\] feeds $end"
      continue
    }
    # The chains of an absent lane read nothing; the chain count still holds the top's own.
    if {$end eq "" || $end eq "scan_in\[$index\]"} {
      puts "     scan_in\[$index\] is unused"
      continue
    }
  }
  incr chain_count
  incr chained $length
  set ends_ok [expr {$end eq "scan_out\[$index\]" && [$last getName] ni $first_stages}]
  verdict "chain $index" [expr {[llength $domains] == 1 && $ends_ok}] \
    "$length flops on [join $domains {, }], ends at [expr {$end eq {} ? {nothing} : $end}]"
}
set loose_gates 0
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    incr gates
    if {[source_port [$inst findITerm SE]] ne "scan_en"} {
      incr loose_gates
    }
  }
}
verdict "clock gate test" [expr {$loose_gates == 0}] "$loose_gates of $gates clock gates with SE off scan_en"
set expected_chains [expr {[llength $::env(SCAN_CHAINS)] ? [tcl::mathop::+ {*}[lmap {clock count} $::env(SCAN_CHAINS) {set count}]] : 0}]
verdict "chain count" [expr {$chain_count == $expected_chains}] "$chain_count chains at this level, $expected_chains set"
verdict "chain cover" [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops on a chain"

# Routing layers: signals through the configured top layer, M8 and M9 for supplies only
regexp {M([0-9])$} $::env(ROUTE_SIGNAL_LAYERS) -> signal_top
set high_signal 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        regexp {M([0-9])} [[$box getTechLayer] getName] -> number
        if {$number > $signal_top} {
          incr high_signal
        }
      }
    }
  }
}
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        set name [[$box getTechLayer] getName]
        if {$name ni $supply_layers} {
          lappend supply_layers $name
        }
      }
    }
  }
}
verdict "signal layers" [expr {$signal_top <= 7 && $high_signal == 0}] "signals through M$signal_top, $high_signal pin or wire shapes above it"
if {$level eq "ptm"} {
  verdict "supply layers" [expr {"M8" in $supply_layers && "M9" in $supply_layers}] "grid on [lsort $supply_layers]"
} else {
  verdict "supply layers" [expr {"M7" in $supply_layers && "M8" ni $supply_layers}] "grid on [lsort $supply_layers], supply pins on M7"
}

puts "$failures checks failed"
if {$failures} {
  exit 1
}
