# Elbaite-PTM top slew repair on the ECO's finished database
#
# repair_timing leaves slews alone. Each net with a pin within the margin of the Liberty limit has
# its driver sized up within its threshold flavour, one size at a time, as long as timing gets no
# worse. Where no size brings the pin under, or the size that does would make timing worse, a
# buffer goes on the wire, placed halfway between the driver and its loads and legalized from
# there. The margin covers the difference between the estimate on the changed nets and the final
# extraction.
#
# The same changes made in the ECO stage before legalization made its incremental route stop with
# DRT-1231 on an untouched scan-enable pin, so they are made here, on the routed and finished
# database in a session of its own, and only the changed cells' nets are routed again, unless the
# router stops with that error here too (see the routing below). The router's thread count is
# fixed, so that the stage repeats exactly.
source [file join [file dirname [info script]] .. load.tcl]
set slew_margin 10
set slew_buffer BUFx12f_ASAP7_75t_R
set slew_threads 12
set slew_start [clock seconds]

proc progress {message} {
  puts "slew: $message ([expr {[clock seconds] - $::slew_start}] s)"
}

read_db $::env(RESULTS_DIR)/6_eco_out.odb
set block [ord::get_db_block]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_out.spef
}
source [file join [file dirname [info script]] .. timing.tcl]
set timing_before [summary_text [timing_summary]]
progress "timed: $timing_before"

remove_fillers
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] .. global_route_layers.tcl]
set_dont_use $::env(DONT_USE_CELLS)

# Evaluate the named procedures of a Tcl file and nothing else of it
# The file is split into its commands as the interpreter would, a line at a time until the text
# read so far is a complete command, and only `proc` commands of the named procedures are run.
# A named procedure that the file doesn't define, or defines twice, stops the stage.
proc procs_from {file args} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set found {}
  set command ""
  foreach line [split $text "\n"] {
    append command $line "\n"
    if {![info complete $command]} {
      continue
    }
    if {[regexp {^\s*proc\s+(\S+)\s} $command -> name] && $name in $args} {
      if {$name in $found} {
        error "slew: $file defines $name twice"
      }
      uplevel #0 $command
      lappend found $name
    }
    set command ""
  }
  if {[string trim $command] ne ""} {
    error "slew: $file ends in an incomplete command"
  }
  foreach name $args {
    if {$name ni $found} {
      error "slew: $file defines no procedure $name"
    }
  }
}

# Record each cell's master and place and each net's pins, with the ECO stage's own procedures
# The shared ECO script is an input of the lane's stages and is not changed to share them, so only
# their definitions are taken from it.
procs_from [file join [file dirname [info script]] .. eco.tcl] cell_record net_record
set cells_before [cell_record]
set nets_before [net_record]

# A setup repair with nothing to do readies the resizer for the cell swaps below
global_route -start_incremental
repair_timing -setup -setup_margin 0 -skip_buffering -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
# Every placed cell stays where it is unless the repair changes it
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# The pins over their slew limit, with the swap stage's own procedure, taken from it as above
procs_from [file join [file dirname [info script]] .. swap.tcl] slew_violators
proc slew_over {pin} {
  return [expr {[lsearch -exact [slew_violators] [get_full_name $pin]] >= 0}]
}
proc dont_use {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
# The pin whose cell is sized for a pin over the limit: an output pin itself, and for an input
# pin, which is a load, the output pin that drives its net; empty where a port drives the net
proc slew_driver {pin} {
  if {[get_property $pin direction] eq "output"} {
    return $pin
  }
  set driver ""
  foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
    if {[get_property $other direction] eq "output"} {
      set driver $other
    }
  }
  return $driver
}
# Larger cells of the same function and threshold flavour, smallest first
proc larger_sizes {master} {
  if {![regexp {_(SL|L|R)$} $master -> flavour]} {
    return {}
  }
  set cell [lindex [get_lib_cells */$master] 0]
  set area [get_property $cell area]
  set sizes {}
  foreach other [sta::find_equiv_cells $cell] {
    set name [get_property $other name]
    if {[string match *_$flavour $name] && ![dont_use $name] && [get_property $other area] > $area} {
      lappend sizes [list [get_property $other area] $name]
    }
  }
  set names {}
  foreach size [lsort -real -index 0 $sizes] {
    if {[lindex $size 1] ni $names} {
      lappend names [lindex $size 1]
    }
  }
  return $names
}
# A driver sized up speeds its paths, and on the top that took the S1 SRAM's write data 17 ps
# further under hold at FF; a size is kept only if no check's worst slack, and no count of
# failing endpoints, gets worse
proc timing_guard {} {
  sta::arrivals_invalid
  return [timing_summary]
}
proc timing_kept {before} {
  set after [timing_guard]
  foreach {scene side} {slow max fast max slow min fast min} {
    lassign [dict get $before $scene $side] worst_before failing_before
    lassign [dict get $after $scene $side] worst_after failing_after
    if {$worst_after < min($worst_before, 0.0) || $failing_after > $failing_before} {
      return 0
    }
  }
  return 1
}
proc repair_slews {} {
  with_output_to_variable worst {
    report_check_types -max_slew
  }
  if {![regexp -line {^\S+\s+([0-9.]+)\s+[0-9.]+\s+-?[0-9.]+} $worst -> limit]} {
    error "no slew limit in the timer's report"
  }
  set target [expr {$limit - $::slew_margin}]
  set_max_transition $target [current_design]
  set pins [slew_violators]
  puts "slew: [llength $pins] pins over [format %.0f $target] ps of slew (limit [format %.0f $limit] ps): [join $pins {, }]"
  set resized 0
  set buffers 0
  foreach name $pins {
    set pin [get_pins $name]
    if {![slew_over $pin]} {
      continue
    }
    set driver [slew_driver $pin]
    if {$driver eq ""} {
      puts "slew: $name is over its slew limit on a net that a port drives"
      continue
    }
    set cell [get_cells -of_objects $driver]
    set inst [sta::sta_to_db_inst $cell]
    set master [[$inst getMaster] getName]
    set guard [timing_guard]
    foreach size [larger_sizes $master] {
      replace_cell $cell $size
      if {![slew_over $pin]} {
        break
      }
    }
    if {![slew_over $pin]} {
      if {[timing_kept $guard]} {
        $inst setPlacementStatus PLACED
        puts "slew: [$inst getName] $master -> [[$inst getMaster] getName] for slew at $name"
        incr resized
        continue
      }
      replace_cell $cell $master
      puts "slew: [$inst getName] not sized up for slew at $name: it would make timing worse"
    } else {
      replace_cell $cell $master
      puts "slew: $name is over its slew limit with its driver's largest size"
    }

    # buffer the wire to the pin, or to every load of an output pin
    if {[get_property $pin direction] eq "input"} {
      set loads [list $pin]
    } else {
      set loads {}
      foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
        if {[get_property $other direction] eq "input"} {
          lappend loads $other
        }
      }
    }
    if {$loads eq {}} {
      puts "slew: $name has no load pin to buffer"
      continue
    }
    set dbu [[ord::get_db_block] getDefUnits]
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] -> x0 y0
    set x1 0.0
    set y1 0.0
    foreach load $loads {
      lassign [[sta::sta_to_db_pin $load] getAvgXY] -> x y
      set x1 [expr {$x1 + double($x) / [llength $loads]}]
      set y1 [expr {$y1 + double($y) / [llength $loads]}]
    }
    set buffer [insert_buffer -buffer_cell $::slew_buffer -load_pins $loads \
      -location [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]] \
      -buffer_name eco_slew_$buffers -net_name eco_slew_$buffers]
    foreach net [get_nets -of_objects [get_pins -of_objects $buffer]] {
      est::estimate_parasitic_net $net
    }
    set kept [expr {[timing_kept $guard] ? "timing no worse" : "timing worse, left to the swap stage"}]
    puts "slew: $::slew_buffer on the wire to [llength $loads] loads of $name, $kept, at\
      [[sta::sta_to_db_inst $buffer] getLocation] (halfway is\
      [expr {round(($x0 + $x1) / 2)}] [expr {round(($y0 + $y1) / 2)}])"
    incr buffers
  }
  set left [slew_violators]
  puts "slew: $resized drivers sized up, $buffers buffers added; [llength $left] pins left over\
    [format %.0f $target] ps: [join $left {, }]"
  return [list $pins $resized $buffers $left]
}

lassign [repair_slews] pins_before resized buffers pins_after

# Port registers: the top's clk_core registers that capture from a data input or launch to an
# output. The clock, reset and test-control inputs are left out, as they have no port budget.
proc port_registers {registers} {
  set inputs {}
  foreach port [all_inputs] {
    if {![regexp {^(clk_core|clk_axil|rst_core_n|rst_axil_n|scan_en|test_mode)$} [get_full_name $port]]} {
      lappend inputs $port
    }
  }
  set cells {}
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    foreach cell [get_cells -quiet -of_objects $pin] {
      dict set cells [get_full_name $cell] 1
    }
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    foreach cell [get_cells -quiet -of_objects $pin] {
      dict set cells [get_full_name $cell] 1
    }
  }
  set found {}
  dict for {name pin} $registers {
    if {[dict exists $cells [file dirname $name]]} {
      dict set found $name $pin
    }
  }
  return $found
}

# The gate or port that starts a clock net's branch, walked back through the tree's buffers
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return "port [[lindex [$net getBTerms] 0] getName]"
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return "cell [$inst getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Give each port register that arrives further than the bound from the mean clk_core arrival a
# buffer of its own in front of its clock pin. The specification's Clock tree keeps registers on
# port paths within 30 ps of the mean, which the port budgets count from. On the rebuilt top the
# tree put the end of scan chain 1, u_histogram/queue[0][3], on a leaf fed by a long wire, 67.7 ps
# after the mean at SS, and three u_ingest port registers 30.0 to 34.7 ps ahead of it (run record
# "Rebuild on a new machine", section Top detailed routing and ECO stages).
# An early register's buffer stays on its own leaf net and delays it by about the buffer's delay.
# A late register's buffer is fed from a nearby net of the same branch of the tree: each net with a
# load pin within port_reach of the register is expected to bring it to the arrival at that load,
# on the final extraction, plus port_buffer_delay, and the net that brings it closest to the mean
# is taken if that leaves port_wire_room of the bound for the new wire and the route. The register
# is not hung on such a net directly: a branch net's far end has a slow edge (hung on one, the
# register's clock pin saw 119.9 ps of slew at TT against the limit of 60). Clock nets are not
# estimated here, since the platform's clock wire resistance would shift every register on them:
# only the buffer's own output net is.
set port_bound 30.0
set port_reach 25.0
set port_wire_room 10.0
set port_clock_buffer BUFx2_ASAP7_75t_SL
# the delay at SS that the buffer added in front of the three early u_ingest registers, 20.8 ps,
# rounded
set port_buffer_delay 20.0
proc buffer_port_registers {} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set registers {}
  foreach pin [all_registers -rise_clock [get_clocks clk_core] -clock_pins -edge_triggered] {
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match fakeram* $ref] && ![string match ptm_lane* $ref]} {
      dict set registers [get_full_name $pin] $pin
    }
  }
  set total 0.0
  dict for {name pin} $registers {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  set mean [expr {$total / [dict size $registers]}]
  set ports [port_registers $registers]
  puts "slew: clk_core mean arrival [format %.1f $mean] ps at SS over [dict size $registers] registers,\
    [dict size $ports] port registers"

  set clock_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      dict set clock_nets [$net getName] $net
    }
  }
  set buffered 0
  dict for {name pin} $ports {
    set offset [expr {[get_property $pin arrival_max_rise] - $mean}]
    if {abs($offset) <= $::port_bound} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set old [$iterm getNet]
    set feed $old
    set expected ""
    if {$offset > 0} {
      # the nearby net of the same branch that brings the register closest to the mean
      set root [clock_root $old]
      lassign [$iterm getAvgXY] -> x y
      set reach [expr {$::port_reach * $dbu}]
      set feed ""
      set best 1e9
      dict for {net_name net} $clock_nets {
        if {$net eq $old} {
          continue
        }
        set nearest ""
        set nearest_distance $reach
        foreach load [$net getITerms] {
          if {[$load isOutputSignal] || (![$load isInputSignal] && ![$load isClocked])} {
            continue
          }
          lassign [$load getAvgXY] -> lx ly
          set distance [expr {abs($lx - $x) + abs($ly - $y)}]
          if {$distance <= $nearest_distance} {
            set nearest $load
            set nearest_distance $distance
          }
        }
        if {$nearest eq ""} {
          continue
        }
        set load_pin [get_pins -quiet "[[$nearest getInst] getName]/[[$nearest getMTerm] getName]"]
        if {[llength $load_pin] != 1} {
          continue
        }
        set time [get_property $load_pin arrival_max_rise]
        if {![string is double -strict $time]} {
          continue
        }
        set arrival [expr {$time + $::port_buffer_delay - $mean}]
        if {abs($arrival) < $best && [clock_root $net] eq $root} {
          set feed $net
          set best [expr {abs($arrival)}]
          set expected $arrival
          set feed_distance $nearest_distance
        }
      }
      if {$feed eq "" || $best > $::port_bound - $::port_wire_room} {
        puts "slew: $name arrives [format %+.1f $offset] ps from the mean, and no nearby net of its branch\
          would bring it within [format %.0f [expr {$::port_bound - $::port_wire_room}]] ps of it"
        continue
      }
    }
    lassign [$iterm getAvgXY] -> x y
    set buffer [insert_buffer -buffer_cell $::port_clock_buffer -load_pins $pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_port_clock_$buffered -net_name eco_port_clock_$buffered]
    set input [[sta::sta_to_db_inst $buffer] findITerm A]
    if {$feed ne $old} {
      $input disconnect
      $input connect $feed
    }
    est::estimate_parasitic_net [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
    sta::arrivals_invalid
    set from [expr {$feed eq $old ? "its own net [$old getName]" : "[$feed getName], whose load\
      [format %.1f [expr {$feed_distance / double($dbu)}]] um away gives [format %+.1f $expected] ps with the buffer"}]
    puts "slew: $name arrived [format %+.1f $offset] ps from the mean; $::port_clock_buffer in front of\
      its clock pin, fed from $from; now [format %+.1f [expr {[get_property $pin arrival_max_rise] - $mean}]] ps"
    incr buffered
  }
  return $buffered
}
set port_buffers [buffer_port_registers]

# Put a delay cell in front of each hold miss, at either corner, that the ECO's route left
# The ECO repairs hold on estimated wires before it routes; its route left one input-port path,
# scan_in[1] to u_tracker/current_pmd[12]'s scan input, 3.9 ps under at FF on the final extraction.
# Here only the new cells' nets are estimated, so the margin is half the ECO's. Only endpoints with
# room in setup for the cell get one, and a cell goes in each round while the endpoint misses.
set hold_margin 5.0
proc repair_hold_left {} {
  set inserted 0
  for {set round 0} {$round < 5} {incr round} {
    sta::arrivals_invalid
    set misses {}
    foreach path [sta::find_timing_paths -path_delay min -group_path_count 1000000 \
                    -slack_max $::hold_margin] {
      if {![dict exists $misses [get_full_name [$path pin]]]} {
        dict set misses [get_full_name [$path pin]] [$path pin]
      }
    }
    set placed 0
    dict for {name pin} $misses {
      set hold [get_property $pin slack_min]
      if {[get_property $pin slack_max] < $::env(ECO_SETUP_MARGIN_PS) + $::env(ECO_DELAY_ROOM_PS)} {
        puts "slew: $name at [format %.1f $hold] ps of hold, without room for a delay cell"
        continue
      }
      set buffer [insert_buffer -buffer_cell $::env(ECO_DELAY_CELL) -load_pins $pin \
        -buffer_name eco_hold_$inserted -net_name eco_hold_$inserted]
      foreach net [get_nets -of_objects [get_pins -of_objects $buffer]] {
        est::estimate_parasitic_net $net
      }
      sta::arrivals_invalid
      puts "slew: $::env(ECO_DELAY_CELL) in front of $name, hold [format %.1f $hold] ->\
        [format %.1f [get_property $pin slack_min]] ps"
      incr inserted
      incr placed
    }
    if {!$placed} {
      break
    }
  }
  return $inserted
}
set hold_cells [repair_hold_left]
set timing_after [summary_text [timing_guard]]
progress "$port_buffers port register clock buffers, $hold_cells delay cells; $timing_after"

# The changed cells are legalized one site clear of the others, as in the ECO stage
set padded {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dpl::set_padding_inst $inst 1 1
    lappend padded $inst
  }
}
detailed_placement
foreach inst $padded {
  dpl::set_padding_inst $inst 0 0
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Unroute each net whose pins changed or moved, and route those again
set cells_after [cell_record]
set nets_after [net_record]
set moved {}
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
    dict set moved $name 1
  }
}
set rerouted {}
dict for {name pins} $nets_after {
  set net [$block findNet $name]
  set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins}]
  foreach iterm [$net getITerms] {
    if {[dict exists $moved [[$iterm getInst] getName]]} {
      set changed 1
    }
  }
  if {$changed} {
    lappend rerouted $name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
progress "[dict size $moved] cells changed, [llength $rerouted] nets to route again"
set_thread_count $slew_threads
file delete $::env(REPORTS_DIR)/5_4_slew_drc.rpt

# As in the ECO stage, a stop with DRT-1231 (a pin without access point) on a net that was not
# touched unroutes every signal net, which is then routed again from its guides; first with the
# clock tree's wires kept, so that its arrivals stay as extracted. On the top the
# incremental route of this stage's 10 nets stopped so on u_tracker/window_valid[10]'s scan-enable
# pin, 2 minutes into its first pass (run record "Rebuild on a new machine", section Top detailed
# routing and ECO stages).
set route_attempts 0
while {1} {
  incr route_attempts
  if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_4_slew_drc.rpt \
                 -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1} message]} {
    break
  }
  if {$route_attempts == 3 || ![string match *DRT-1231* $message]} {
    error "detailed routing failed: $message"
  }
  # the second attempt keeps the clock nets' wires, and so their delays; the third routes them too
  set kinds [expr {$route_attempts == 1 ? "signal net but the clock tree's" : "signal net"}]
  progress "a pin without access point stopped the router, so every $kinds is routed again"
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL" && ($route_attempts == 2 || [$net getSigType] ne "CLOCK")} {
      lappend rerouted [$net getName]
      odb::dbWire_destroy [$net getWire]
    }
  }
}
if {![design_is_routed]} {
  error "unrouted nets left after the slew repair"
}
set markers 0
if {[file exists $::env(REPORTS_DIR)/5_4_slew_drc.rpt]} {
  set drc [open $::env(REPORTS_DIR)/5_4_slew_drc.rpt]
  set markers [regexp -all {violation type:} [read $drc]]
  close $drc
}
if {$markers} {
  error "$markers router markers left after the slew repair"
}
progress "routed in $route_attempts attempts"

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/5_4_slew.odb

set report [open $::env(REPORTS_DIR)/6_slew.rpt w]
puts $report "timing before (final extraction): $timing_before"
puts $report "timing after the repairs (estimate on the changed nets): $timing_after"
puts $report "port registers given a clock buffer $port_buffers, delay cells for hold $hold_cells"
puts $report "pins within $slew_margin ps of the slew limit before: [llength $pins_before]: [join $pins_before {, }]"
puts $report "drivers sized up $resized, buffers added $buffers"
puts $report "pins within $slew_margin ps of the limit after, on the estimate: [llength $pins_after]: [join $pins_after {, }]"
puts $report "cells changed [dict size $moved], nets routed again [llength $rerouted], router markers $markers"
puts $report "run time [expr {[clock seconds] - $slew_start}] s"
close $report
puts [exec cat $::env(REPORTS_DIR)/6_slew.rpt]
