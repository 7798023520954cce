# Elbaite-PTM power session setup
# Sourced by power_ratio.tcl in an openroad session with the level's settings.
set level $::env(DESIGN_NAME)
set out_dir $::env(POWER_DIR)
set script_dir [file dirname [info script]]
file mkdir $out_dir

proc power_fail {message} {
  puts "POWER FAIL: $message"
  exit 1
}

foreach name {POWER_ODB POWER_SDC POWER_SAIF_DIR POWER_SCOPE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    power_fail "$name is not set"
  }
}
foreach path [concat $::env(POWER_ODB) $::env(POWER_SDC) $::env(POWER_SPEF)] {
  if {![file readable $path]} {
    power_fail "$path is missing"
  }
}

# Read the typical corner and the level
# No views of the SRAMs or the lane are read. OpenSTA passes no activity from a macro's clock to
# its outputs, and a macro without timing arcs lets its outputs start the propagation with the
# simulated activity of its ports. Only the small input capacitance of the macro pins is lost.
foreach lib $::env(TC_NLDM_LIB_FILES) {
  read_liberty $lib
}
puts "reading $::env(POWER_ODB)"
read_db $::env(POWER_ODB)
read_sdc $::env(POWER_SDC)
set clock_period [get_property [get_clocks clk_core] period]

# Annotate parasitics, or estimate them on a database without routing
if {$::env(POWER_SPEF) ne ""} {
  puts "reading $::env(POWER_SPEF)"
  read_spef $::env(POWER_SPEF)
} else {
  puts "estimating parasitics from the placement"
  source $::env(SET_RC_TCL)
  estimate_parasitics -placement
}

# List the clock tree from each clock port down to the registers and macros
# The walk runs on the database rather than the timer's clock network, because the timer keeps that
# network after delete_clock and then reads the deleted clocks when it computes power.
set clock_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [[ord::get_db_block] findBTerm [get_full_name $source]]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      power_fail "the source of [get_name $clock] is not a connected port"
    }
    lappend clock_nets [$port getNet]
  }
}
set clock_tree {}
set seen {}
while {[llength $clock_nets]} {
  set clock_nets [lassign $clock_nets net]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [$inst isBlock]} {
      continue
    }
    set outputs [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}]
    if {[[$inst getMaster] isSequential]} {
      set outputs [lmap term $outputs {expr {[[$term getMTerm] getName] eq "GCLK" ? $term : [continue]}}]
      if {![llength $outputs]} {
        continue
      }
    }
    set cell [sta::find_instance [$inst getName]]
    if {$cell eq "NULL" || $cell eq ""} {
      power_fail "the clock cell [$inst getName] is not in the timer's netlist"
    }
    dict set clock_tree [$inst getName] $cell
    foreach term $outputs {
      if {[$term getNet] ne "NULL"} {
        lappend clock_nets [$term getNet]
      }
    }
  }
}
if {![dict size $clock_tree]} {
  power_fail "no cell lies on a clock net of $level"
}
set clock_tree [dict values $clock_tree]
puts "clock tree of $level: [llength $clock_tree] cells on [dict size $seen] nets"

# Take every toggle from the simulation
# The clocks are deleted so that OpenSTA does not give every clock pin two toggles a period. The
# clock ports are then ordinary inputs with their simulated toggles, and the tree below a stopped
# gate stays quiet. Inputs without a traced net default to no activity, which the mapping reports.
delete_clock -all
set_power_activity -input -density 0

# List the registers, named cells and ports for the activity mapping
set inventory_file $out_dir/inventory.txt
set inventory [open $inventory_file w]
foreach inst [[ord::get_db_block] getInsts] {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs [[$iterm getMTerm] getName]
    }
  }
  set kind cell
  if {[[$inst getMaster] isSequential] && ![$inst isBlock]} {
    set kind [expr {"GCLK" in $outputs ? "gate" : "register"}]
  }
  if {[llength $outputs]} {
    puts $inventory "$kind [$inst getName] [[$inst getMaster] getName] [join $outputs]"
  }
}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL"} {
    puts $inventory "port [$bterm getName] [$bterm getIoType]"
  }
}
close $inventory

# Map the window of one bench run onto the netlist and apply it
proc annotate_activity {run stem} {
  set saif_dir $::env(POWER_SAIF_DIR)
  if {[catch {
    exec $::env(PYTHON) $::script_dir/power_ratio.py activity \
      --saif-end $saif_dir/${run}_end.saif --saif-start $saif_dir/${run}_start.saif \
      --scope $::env(POWER_SCOPE) --inventory $::inventory_file --tcl $stem.activity.tcl \
      >@ stdout 2>@ stderr
  } message]} {
    power_fail "activity mapping of the $run run failed: $message"
  }
  source $stem.activity.tcl
}

# Add up the clock tree's power in one workload
proc report_clock_tree_power {file} {
  set sums {0.0 0.0 0.0 0.0}
  foreach cell $::clock_tree {
    set sums [lmap sum $sums part [sta::instance_power $cell [sta::cmd_scene]] {expr {$sum + $part}}]
  }
  lassign $sums internal switching leakage total
  set report [open $file w]
  puts $report [format "cells %d internal %.6e switching %.6e leakage %.6e total %.6e" \
    [llength $::clock_tree] $internal $switching $leakage $total]
  close $report
  puts [format "clock tree: %d cells, %.3f mW, %.3f mW of it switching" [llength $::clock_tree] \
    [expr {1e3 * $total}] [expr {1e3 * $switching}]]
}

# Show how far the clock toggles below each gate, against a free-running clk_core
proc report_clock_activity {file} {
  set full [expr {2.0 / ($::clock_period * [sta::time_ui_sta 1.0])}]
  set report [open $file w]
  set counts [dict create full 0 reduced 0 stopped 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set clock_term [$inst findITerm CLK]
    if {$clock_term eq "NULL" || [$clock_term getNet] eq "NULL"} {
      continue
    }
    if {[$inst findITerm GCLK] ne "NULL"} {
      set share [expr {[lindex [get_property [get_pins "[$inst getName]/GCLK"] activity] 0] / $full}]
      puts $report [format "gate %-48s %6.3f of clk_core" [$inst getName] $share]
      continue
    }
    set share [expr {[lindex [get_property [get_pins "[$inst getName]/CLK"] activity] 0] / $full}]
    if {$share < 0.01} {
      dict incr counts stopped
    } elseif {$share < 0.9} {
      dict incr counts reduced
    } else {
      dict incr counts full
    }
  }
  set summary "register clock pins: [dict get $counts full] at the full rate,\
    [dict get $counts reduced] gated or on clk_axil, [dict get $counts stopped] stopped"
  puts $report $summary
  close $report
  puts $summary
}
