# Elbaite-PTM threshold swaps on a finished level
source [file join [file dirname [info script]] load.tcl]
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
set swap_start [clock seconds]

proc progress {message} {
  puts "swap: $message ([expr {[clock seconds] - $::swap_start}] s)"
}

# Read the ECO's finished database
read_db $::env(RESULTS_DIR)/6_eco_final.odb
set block [ord::get_db_block]

# Stop on a net that shares its name with an instance
# SPEF and Verilog can't tell such a net from the instance, so it would lose its parasitics and
# the netlist would not read back.
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    error "net [$net getName] shares its name with an instance"
  }
}

# Time it on the final report's extraction
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
source [file join [file dirname [info script]] timing.tcl]
set timing_before [summary_text [timing_summary]]
set worst_before {}
foreach {scene side} {slow max fast max slow min fast min} {
  dict set worst_before $scene $side [worst $scene $side]
}
progress "timed: $timing_before"

# Swaps keep the footprint and every wire: only the cell's threshold flavour changes
set hold_margin $::env(SWAP_HOLD_MARGIN_PS)
set setup_margin $::env(ECO_SETUP_MARGIN_PS)
proc flavour {master step} {
  set order {SL L R}
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem vt]} {
    return ""
  }
  set index [expr {[lsearch $order $vt] + $step}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  return $stem[lindex $order $index]
}
proc master_of {inst} {
  return [get_property [get_lib_cells -of_objects $inst] name]
}
proc is_register {master} {
  return [regexp {^(SDF|DFF|ICG|DHL|DLL)} $master]
}

# Walk the worst path back from an endpoint, one driver at a time
# side is min for hold and max for setup; the walk ends at the launching register
proc worst_path {endpoint side} {
  set cells {}
  set pin $endpoint
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      break
    }
    set inst [get_cells -of_objects $driver]
    set master [master_of $inst]
    if {[string match fakeram* $master] || [string match ptm_lane* $master]} {
      break
    }
    lappend cells $inst
    if {[is_register $master]} {
      break
    }
    set worst_input ""
    set worst_slack 1e9
    foreach input [get_pins -of_objects $inst -filter "direction == input"] {
      set slack [get_property $input slack_$side]
      if {[string is double -strict $slack] && $slack < $worst_slack} {
        set worst_input $input
        set worst_slack $slack
      }
    }
    if {$worst_input eq ""} {
      break
    }
    set pin $worst_input
  }
  return $cells
}

# Endpoints below a margin, each once
proc endpoints_below {side margin} {
  set endpoints {}
  foreach path [sta::find_timing_paths -path_delay $side -group_path_count 1000000 -slack_max $margin] {
    dict set endpoints [get_full_name [$path pin]] [$path pin]
  }
  return $endpoints
}

# Swap cells along each endpoint's worst path, one flavour step a cell, until the endpoint meets
# its margin; a swap that takes the other check of the cell's output below its margin, or the
# worst slack of either check below where it stood, is taken back
proc repair {side margin step} {
  set other [expr {$side eq "min" ? "max" : "min"}]
  set other_margin [expr {$side eq "min" ? $::setup_margin : $::hold_margin}]
  set other_scene [expr {$side eq "min" ? "slow" : "fast"}]
  set swapped 0
  set unmet {}
  dict for {name endpoint} [endpoints_below $side $margin] {
    foreach inst [worst_path $endpoint $side] {
      if {[get_property $endpoint slack_$side] >= $margin} {
        break
      }
      set master [master_of $inst]
      set flavour [flavour $master $step]
      if {$flavour eq ""} {
        continue
      }
      set worst_other [worst $other_scene $other]
      replace_cell $inst $flavour
      set kept [expr {[worst $other_scene $other] >= min($worst_other, $other_margin)}]
      foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
        set slack [get_property $pin slack_$other]
        if {[string is double -strict $slack] && $slack < $other_margin} {
          set kept 0
        }
      }
      if {!$kept} {
        replace_cell $inst $master
        continue
      }
      puts "swap: [get_full_name $inst] $master -> $flavour for [expr {$side eq "min" ? "hold" : "setup"}] at $name"
      incr swapped
    }
    set slack [get_property $endpoint slack_$side]
    if {$slack < $margin} {
      lappend unmet "$name [format %.1f $slack] ps"
    }
  }
  return [list $swapped $unmet]
}

# Repeat the swaps while they leave misses and still make progress
# A round walks each endpoint's worst path as it stood before the round's swaps, so a swap can
# hand the endpoint to another path that the same round does not see.
proc repair_rounds {side margin step} {
  set total 0
  set unmet {}
  for {set round 0} {$round < 4} {incr round} {
    lassign [repair $side $margin $step] swapped unmet
    incr total $swapped
    if {!$swapped || ![llength $unmet]} {
      break
    }
  }
  return [list $total $unmet]
}

# Slow the cells on each hold miss, then speed up those on each setup miss
lassign [repair_rounds min $hold_margin 1] slowed unmet_hold
progress "$slowed cells slowed, [llength $unmet_hold] endpoints below $hold_margin ps of hold: [join $unmet_hold {, }]"
progress "timed: [summary_text [timing_summary]]"
lassign [repair_rounds max 0.0 -1] quickened_setup unmet_setup
progress "$quickened_setup cells sped up, [llength $unmet_setup] endpoints below 0 ps of setup: [join $unmet_setup {, }]"
progress "timed: [summary_text [timing_summary]]"

# Speed up the drivers of pins over their slew limit
# For an input pin over the limit the cell swapped is the net's driver, not the pin's own cell
proc slew_violators {} {
  with_output_to_variable report {
    report_check_types -max_slew -violators
  }
  set pins {}
  foreach line [split $report "\n"] {
    if {[string match *VIOLATED* $line]} {
      lappend pins [lindex $line 0]
    }
  }
  return [lsort -unique $pins]
}
set quickened 0
foreach name [slew_violators] {
  set output [get_pins $name]
  if {[get_property $output direction] ne "output"} {
    set driver ""
    foreach other [get_pins -of_objects [get_nets -of_objects $output]] {
      if {[get_property $other direction] eq "output"} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      puts "swap: $name is over its slew limit on a net that a port drives"
      continue
    }
    set output $driver
  }
  set inst [get_cells -of_objects $output]
  for {set step 0} {$step < 2 && [lsearch [slew_violators] $name] >= 0} {incr step} {
    set master [master_of $inst]
    set faster [flavour $master -1]
    if {$faster eq ""} {
      break
    }
    set hold_before [get_property $output slack_min]
    set worst_hold [worst fast min]
    set worst_setup [worst slow max]
    replace_cell $inst $faster
    sta::arrivals_invalid
    if {[get_property $output slack_min] < min($hold_before, $hold_margin) || [worst fast min] < min($worst_hold, 0.0)
        || [worst slow max] < min($worst_setup, 0.0)} {
      replace_cell $inst $master
      break
    }
    puts "swap: [get_full_name $inst] $master -> $faster for slew at $name"
    incr quickened
  }
}
set slew_left [slew_violators]
progress "$quickened cells sped up, [llength $slew_left] pins over their slew limit: [join $slew_left {, }]"
# Time the result from scratch, since incremental timing after these swaps read setup 740 ps worse
# than a fresh session with the same cells
sta::arrivals_invalid
set timing_after [summary_text [timing_summary]]
progress "timed: $timing_after"

# Stop before writing if a swap left any check worse than the ECO did
foreach {scene side} {slow max fast max slow min fast min} {
  if {[worst $scene $side] < min([dict get $worst_before $scene $side], 0.0)} {
    error "swaps left $scene $side at [format %.1f [worst $scene $side]] ps,\
      below [format %.1f [dict get $worst_before $scene $side]] ps before them"
  }
}

# Write the final database, netlist and DEF again, as the final report does
write_db $::env(RESULTS_DIR)/6_final.odb
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]

# Report the swaps
set report [open $::env(REPORTS_DIR)/6_swap.rpt w]
puts $report "before: $timing_before"
puts $report "after:  $timing_after"
puts $report "cells slowed for hold $slowed, margin $hold_margin ps, setup kept above $setup_margin ps"
puts $report "hold endpoints left below the margin [llength $unmet_hold]: [join $unmet_hold {, }]"
puts $report "cells sped up for setup $quickened_setup, endpoints left below 0 ps [llength $unmet_setup]: [join $unmet_setup {, }]"
puts $report "cells sped up for slew $quickened, pins left over their limit [llength $slew_left]: [join $slew_left {, }]"
close $report
puts [exec cat $::env(REPORTS_DIR)/6_swap.rpt]
