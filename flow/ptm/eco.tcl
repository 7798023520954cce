# Elbaite-PTM top timing ECO: the shared ECO stage with the input ports' hold repaired against the
# flat mean clock arrival
#
# The top's remedy is attached to the shared script's calls of repair_timing as Tcl execution
# traces, which leave the command itself as it is. An enter trace gets the command's words after
# substitution and runs before it; a leave trace runs after the command has returned, with its
# completion code and result, also when the command failed, and the command's result stays as it
# was. An error in either trace stops the stage.

# Hold at the clk_core input ports is repaired against a reference clock arrival earlier than the
# one that the constraints pick, and the constraints' own input delays are put back afterwards.
# An input port is timed from the register clock pin nearest the mean clock arrival. Timed alone,
# with the lane's views, that mean counts only the top's registers; timed flat it also counts the
# lane's, which outnumber them, and where these reach their clock ahead of the top's at FF the
# flat reference arrives earlier and the ports' hold paths lose that much. The run record Rebuild
# from an empty cache (section Probe) gives the flat timing that this repair mended.
#
# The lead is worked out at FF in the hold repair's own session, from this timer with propagated
# clocks. The flat mean is the mean over the top's clk_core registers and the lane's: each lane
# instance adds its registers, counted in the lane's routed netlist, at the arrival of its clock
# pin in this timer plus the lane's own mean insertion that its views record. The lead is the
# arrival of the constraints' reference pin less that flat mean. Each arrival is taken midway
# between the early and the late one, as the constraints take theirs when they choose the pin. A
# lane register is a cell of the lane's netlist with a clock-to-output or latch-enable timing arc
# in this session's libraries, so that clock gates stay out, as they do from the timer's mean. The
# flat timing picks its reference nearest the mean at both corners, so at FF it can move less
# than the lead (section Probe records such a case). A lead below zero keeps the constraints'
# reference, since that is then the earlier one. Any figure that can't be read stops the stage.
# clk_axil reaches no lane register, so its ports keep their reference.

# The registers that the lane's netlist instantiates
proc eco_lane_register_count {netlist} {
  if {![file readable $netlist]} {
    error "eco: lane netlist $netlist can't be read"
  }
  set channel [open $netlist]
  set text [read $channel]
  close $channel
  set counts {}
  foreach {match cell} [regexp -all -inline -line \
                          {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $text] {
    if {$cell ne "module"} {
      dict incr counts $cell
    }
  }
  set registers 0
  dict for {cell count} $counts {
    set lib_cell [lindex [get_lib_cells -quiet */$cell] 0]
    if {$lib_cell eq ""} {
      error "eco: $cell, used $count times in $netlist, is in no library of this session"
    }
    foreach arc_set [$lib_cell timing_arc_sets] {
      if {[$arc_set role] in {"Reg Clk to Q" "Latch En to Q"}} {
        incr registers $count
        break
      }
    }
  }
  if {!$registers} {
    error "eco: no register in $netlist"
  }
  return $registers
}

# Arrival of the clock's rising edge at a pin at FF (the session's corner fast), midway between
# the early and the late one, in ps
proc eco_fast_arrival {clock pin} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times $clock fast]} {
    error "eco: no $clock arrival at FF at [get_full_name $pin]"
  }
  return [sta::time_sta_ui [dict get $times $clock fast]]
}

# Reference arrival less the flat mean arrival at FF, in ps; reference is the constraints' pin
proc eco_port_hold_lead {reference} {
  lassign [::clock_arrival::measure clk_core] name pins means
  if {![dict exists $means fast] || ![dict size $pins]} {
    error "eco: no clk_core arrival at FF at the top's registers"
  }
  set top_count [dict size $pins]
  set top_mean [sta::time_sta_ui [dict get $means fast]]
  set reference_arrival [eco_fast_arrival clk_core [get_pins $reference]]
  set file [file join $::env(CTS_LANE_VIEWS) ptm_lane_insertion_FF.txt]
  if {![file readable $file]} {
    error "eco: lane insertion $file can't be read"
  }
  set insertion [string trim [exec cat $file]]
  if {![string is double -strict $insertion]} {
    error "eco: lane insertion in $file is not a number: $insertion"
  }
  set per_lane [eco_lane_register_count [file join $::env(FLOW_OUT) ptm_lane 6_final.v]]
  set lanes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "ptm_lane"} {
      continue
    }
    set clock_pins {}
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      if {[sta::is_clock $pin]
          && [dict exists [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] clk_core fast]} {
        lappend clock_pins $pin
      }
    }
    if {[llength $clock_pins] != 1} {
      error "eco: [$inst getName] has [llength $clock_pins] pins that clk_core reaches, not one"
    }
    lappend lanes [get_full_name [lindex $clock_pins 0]] [eco_fast_arrival clk_core [lindex $clock_pins 0]]
  }
  if {![llength $lanes]} {
    error "eco: no ptm_lane instance in the block"
  }
  set total [expr {$top_count * $top_mean}]
  set count $top_count
  set text {}
  foreach {pin arrival} $lanes {
    set total [expr {$total + $per_lane * ($arrival + $insertion)}]
    incr count $per_lane
    lappend text "$per_lane at $pin [format %.1f $arrival] ps + [format %.1f $insertion] ps"
  }
  set flat_mean [expr {$total / $count}]
  set lead [expr {$reference_arrival - $flat_mean}]
  puts "eco: clk_core at FF: reference $reference [format %.1f $reference_arrival] ps;\
    flat mean [format %.1f $flat_mean] ps over $top_count top registers at\
    [format %.1f $top_mean] ps and lane registers [join $text {, }]; lead [format %.1f $lead] ps"
  return $lead
}

# The clk_core min input delays as the constraints set them, one command a port, written by
# write_sdc in this session, each as its value, the option words that set its min side alone and
# its reference pin. write_sdc writes a port's min and max delays on one line, with neither -min
# nor -max, where they are equal; such a line gives the min delay too. Every clk_core line must
# have the form below, or the stage stops.
proc clk_core_min_input_delays {} {
  set file [file join $::env(OBJECTS_DIR) eco_input_delays.sdc]
  write_sdc -digits 6 -no_timestamp $file
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  set delays {}
  foreach line $lines {
    if {![string match "set_input_delay *" $line] || ![string match "*\{clk_core\}*" $line]} {
      continue
    }
    if {![regexp {^set_input_delay (\S+) (-clock \[get_clocks \{clk_core\}\])((?: -[a-z_]+)*)( -reference_pin \[get_pins \{([^{}]+)\}\])?((?: -[a-z_]+)*) (\[get_ports \{[^{}]+\}\])$} \
            $line -> value clock flags reference reference_pin more_flags ports]
        || ![string is double -strict $value]} {
      error "eco: unparsed input delay line: $line"
    }
    set side {}
    set kept {}
    foreach flag [concat $flags $more_flags] {
      switch -- $flag {
        -min - -max {
          lappend side $flag
        }
        -add_delay {
          # Without -add_delay the value replaces the one set before; with it a min delay only
          # merges to the lesser of the two, so the constraints' value could not be put back.
        }
        -rise - -fall - -clock_fall - -source_latency_included - -network_latency_included {
          lappend kept $flag
        }
        default {
          error "eco: unparsed input delay line: $line"
        }
      }
    }
    if {$side eq "-max"} {
      continue
    }
    if {$side ni {-min {}}} {
      error "eco: unparsed input delay line: $line"
    }
    set rest $clock
    foreach flag $kept {
      append rest " " $flag
    }
    append rest " -min" $reference " " $ports
    lappend delays $value $rest $reference_pin
  }
  if {![llength $delays]} {
    error "eco: no clk_core min input delay in this session's constraints"
  }
  return $delays
}

# Only calls with -hold move the ports' reference
proc eco_hold_call {command} {
  return [expr {[lsearch -exact [lrange $command 1 end] -hold] >= 0}]
}
proc eco_port_hold_reference {command op} {
  if {![eco_hold_call $command]} {
    return
  }
  set delays [clk_core_min_input_delays]
  set references [lsort -unique [lmap {value rest reference} $delays {set reference}]]
  if {[llength $references] != 1 || [lindex $references 0] eq ""} {
    error "eco: the clk_core min input delays name [llength $references] reference pins, not one: $references"
  }
  set lead [eco_port_hold_lead [lindex $references 0]]
  set shift [expr {max($lead, 0.0)}]
  if {$lead < 0} {
    puts "eco: the lead is below zero, so the clk_core ports keep the constraints' reference"
  }
  set ::eco_port_delays $delays
  puts "eco: min input delay [format %.1f $shift] ps earlier on [expr {[llength $delays] / 3}] clk_core ports for hold repair"
  foreach {value rest reference} $delays {
    eval [list set_input_delay [expr {$value - $shift}]] $rest
  }
}
proc eco_port_hold_restore {command code result op} {
  if {![eco_hold_call $command]} {
    return
  }
  foreach {value rest reference} $::eco_port_delays {
    eval [list set_input_delay $value] $rest
  }
  puts "eco: constraints' min input delays put back on [expr {[llength $::eco_port_delays] / 3}] clk_core ports"
  set ::eco_port_delays {}
}
set eco_port_delays {}
trace add execution repair_timing enter eco_port_hold_reference
trace add execution repair_timing leave eco_port_hold_restore

source [file join [file dirname [info script]] .. eco.tcl]
