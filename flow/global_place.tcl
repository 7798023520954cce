# Elbaite-PTM global placement with integrity checks
source [file join [file dirname [info script]] load.tcl]
read_db $::env(RESULTS_DIR)/4_scan.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set failures {}

# Read the constraints
# Unconstrained endpoints and names that match nothing are judged by the early sign-off run on this database.
read_sdc $::env(SDC_FILE)

# Place globally and stitch the chains
global_placement -density $::env(PLACE_DENSITY) -routability_driven
source [file join [file dirname [info script]] scan_stitch.tcl]

# Join the supply pins of the swapped scan flops
global_connect
write_db $::env(RESULTS_DIR)/5_1_gpl.odb

# Report unclocked and unconstrained points
check_setup -verbose

# Fail on a macro outside the core or over another
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach inst $macros {
  set box [$inst getBBox]
  if {![$inst isFixed] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro [$inst getName] is not fixed inside the core"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# Fail on a supply pin off its net
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
# Cells are not legalized yet, so only the fixed shapes of the grid are traced
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "power grid $net: $message"
  }
}

# Report the verdict
puts "global placement checks: [llength $failures] failures"
foreach failure [lrange $failures 0 19] {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
