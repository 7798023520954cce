# Elbaite-PTM clock tree check
source [file join [file dirname [info script]] layout_common.tcl]
if {![info exists ::env(DESIGN_NAME)] || ![info exists ::env(WC_NLDM_LIB_FILES)]} {
  puts "FAIL the level's settings are missing; run the check through make"
  exit 1
}
set level $::env(DESIGN_NAME)
set corner [setting CLOCK_CORNER SS]
if {$corner ni {SS TT FF}} {
  puts "FAIL CLOCK_CORNER is $corner, not SS, TT or FF"
  exit 1
}
layout_start clock_tree_${level}_$corner "Clock tree of $level at $corner"
set odb [require_file [setting CLOCK_ODB $layout_build/$level/6_final.odb] "database"]
set spef [setting CLOCK_SPEF $layout_build/$level/6_final.spef]
set lane_offset [require_number [setting CLOCK_LANE_ARRIVAL_PS 20] CLOCK_LANE_ARRIVAL_PS]
# The specification gives no figure for the clk_axil balance, so it is held to the 30 ps of its port registers
set crossing_spread [require_number [setting CLOCK_CROSSING_PS 30] CLOCK_CROSSING_PS]

# Read the corner's libraries, with the SRAM and lane views at the top
source $::env(PLATFORM_TCL)
suppress_message STA 1111
set libraries $::env([dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner])
if {$level eq "ptm"} {
  set views [file join $layout_root [setting CLOCK_LANE_VIEWS $layout_build/ptm_lane]]
  lappend libraries {*}$::env(ADDITIONAL_LIBS) [require_file $views/ptm_lane_$corner.lib "lane timing view"]
}
foreach library $libraries {
  read_liberty [require_file $library "library"]
}
if {abs([sta::time_ui_sta 1.0] - 1e-12) > 1e-15} {
  abandon "the libraries' time unit is not 1 ps"
}

# Read the design and its parasitics, then the constraints on the built tree
# The SDC places its port budgets at the registers' mean arrival, so the wires come first.
read_db $odb
set block [ord::get_db_block]
if {$spef eq "estimate"} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  figure parasitics "estimated from the placement of $odb"
} else {
  read_spef [require_file $spef "parasitics"]
  figure "parasitics read" $spef
  annotation_verdict
}
set ::clock_tree_built 1
read_sdc [require_file $layout_root/constraints/${level}_func.sdc "constraints"]
set_propagated_clock [all_clocks]

# Sort the register clock pins by clock, macros apart
set macro_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macro_masters [[$inst getMaster] getName] 1
  }
}
set clocks {}
set register_clock {}
set register_of_inst {}
set macro_pins {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {[llength [all_registers -fall_clock $clock -edge_triggered]]} {
    abandon "$name has registers on its falling edge, which this check does not measure"
  }
  set pins {}
  foreach pin [all_registers -rise_clock $clock -clock_pins -edge_triggered] {
    if {[dict exists $macro_masters [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend macro_pins $pin
    } else {
      lappend pins $pin
      dict set register_clock [get_full_name $pin] $name
      dict set register_of_inst [get_full_name [get_cells -of_objects $pin]] [get_full_name $pin]
    }
  }
  if {![llength $pins]} {
    abandon "$name reaches no register"
  }
  dict set clocks $name $pins
}

# Take each register's arrival midway between its early and late arrival
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || $late > 1e6} {
    abandon "[get_full_name $pin] has no clock arrival"
  }
  return [expr {($early + $late) / 2.0}]
}

# Measure the insertion delay and skew of each clock
set arrivals {}
set means {}
dict for {name pins} $clocks {
  set times {}
  foreach pin $pins {
    set time [arrival $pin]
    dict set arrivals [get_full_name $pin] $time
    lappend times $time
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  dict set means $name $mean
  figure "$name insertion" [format "%d registers, min %.1f, mean %.1f, max %.1f ps" [llength $times] $low $mean $high]
  figure "$name skew" [format "%.1f ps between the earliest and latest register" [expr {$high - $low}]]
}
foreach pin $macro_pins {
  figure "macro [get_full_name $pin]" [format "%.1f ps" [arrival $pin]]
}

# Add the lane's own insertion to its clock pin, to compare its registers with the top's
if {$level eq "ptm"} {
  set record [require_file $views/ptm_lane_insertion_$corner.txt "lane insertion record"]
  set file [open $record]
  set insertion [require_number [string trim [read $file]] "lane insertion in $record"]
  close $file
  set top_mean [dict get $means clk_core]
  set lanes 0
  foreach pin $macro_pins {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne "ptm_lane"} {
      continue
    }
    incr lanes
    set lane_arrival [expr {[arrival $pin] + $insertion}]
    set offset [expr {$lane_arrival - $top_mean}]
    verdict "lane registers" [expr {abs($offset) <= $lane_offset}] \
      [format "%s at %.1f ps with the lane's %.1f ps, %+.1f ps from the clk_core mean %.1f ps, within %.0f ps" \
        [get_full_name [get_cells -of_objects $pin]] $lane_arrival $insertion $offset $top_mean $lane_offset]
  }
  if {!$lanes} {
    abandon "no ptm_lane clock pin found at the top"
  }
}

# Collect the registers at which timing paths end
proc ends_at_registers {ends} {
  global register_of_inst
  set found {}
  foreach end $ends {
    set inst [get_full_name [get_cells -of_objects [$end pin]]]
    if {![$end is_path_delay] && [dict exists $register_of_inst $inst]} {
      dict set found [dict get $register_of_inst $inst] 1
    }
  }
  return $found
}

# Compare clk_axil at the crossing registers with clk_core's mean
if {[dict exists $clocks clk_core] && [dict exists $clocks clk_axil]} {
  set crossing [ends_at_registers [find_timing_paths -from [get_clocks clk_core] -to [get_clocks clk_axil] \
    -path_delay max -group_path_count 1000000 -endpoint_path_count 1]]
  set capturing [dict size $crossing]
  set core_ends {}
  foreach end [find_timing_paths -from [get_clocks clk_axil] -to [get_clocks clk_core] \
      -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    lappend core_ends [$end pin]
  }
  if {[llength $core_ends]} {
    foreach pin [get_fanin -to $core_ends -startpoints_only -flat] {
      set name [get_full_name $pin]
      if {[dict exists $register_clock $name] && [dict get $register_clock $name] eq "clk_axil"} {
        dict set crossing $name 1
      }
    }
  }
  figure "crossing registers" [format "%d clk_axil registers capture from clk_core, %d more launch to it" \
    $capturing [expr {[dict size $crossing] - $capturing}]]
  if {![dict size $crossing]} {
    abandon "no clk_axil register crosses to or from clk_core"
  }
  set core_mean [dict get $means clk_core]
  set offsets {}
  set worst 0.0
  set worst_pin ""
  set outside 0
  foreach pin [dict keys $crossing] {
    set offset [expr {[dict get $arrivals $pin] - $core_mean}]
    lappend offsets $offset
    if {abs($offset) > abs($worst)} {
      set worst $offset
      set worst_pin $pin
    }
    if {abs($offset) > $crossing_spread} {
      incr outside
    }
  }
  verdict "clk_axil at the crossing" [expr {$outside == 0}] \
    [format "%d registers, %+.1f to %+.1f ps from the clk_core mean %.1f ps, worst %+.1f ps at %s, %d beyond %.0f ps" \
      [llength $offsets] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $core_mean \
      $worst $worst_pin $outside $crossing_spread]
} elseif {$level eq "ptm"} {
  abandon "the top lacks clk_core or clk_axil"
}

finish
