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
# database in a session of its own, and only the changed cells' nets are routed again. The
# router's thread count is fixed, so that the stage repeats exactly.
source [file join [file dirname [info script]] .. load.tcl]
set slew_margin 10
set slew_buffer BUFx12f_ASAP7_75t_R
set slew_threads 6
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
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_slew_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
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
progress "routed"

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/5_4_slew.odb

set report [open $::env(REPORTS_DIR)/6_slew.rpt w]
puts $report "timing before (final extraction): $timing_before"
puts $report "timing after (estimate on the changed nets): [summary_text [timing_guard]]"
puts $report "pins within $slew_margin ps of the slew limit before: [llength $pins_before]: [join $pins_before {, }]"
puts $report "drivers sized up $resized, buffers added $buffers"
puts $report "pins within $slew_margin ps of the limit after, on the estimate: [llength $pins_after]: [join $pins_after {, }]"
puts $report "cells changed [dict size $moved], nets routed again [llength $rerouted], router markers $markers"
puts $report "run time [expr {[clock seconds] - $slew_start}] s"
close $report
puts [exec cat $::env(REPORTS_DIR)/6_slew.rpt]
