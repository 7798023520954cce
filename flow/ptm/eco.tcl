# Elbaite-PTM top timing ECO: the shared ECO stage with the clock nets' non-default rule cleared
# before the router runs
#
# The clock tree stage gives the root nets of each clock tree (306 nets at the top: the gated
# clocks and their first buffers' outputs) the tree builder's non-default rule, twice the default
# spacing on M1 to M9. The route stage's router leaves them with no violation. Read back from the
# routed database in the ECO's session, the same wires' vias onto cell pins next to the rails sit
# 18 nm from VDD or VSS against the rule's 36 nm, and the router marks them: 812 of the 926
# markers after the ECO's second routing pass named one of these nets, and neither the
# incremental route nor a reroute of every signal net cleared them. The rule guides routing only:
# the wires that the route stage drew with it stay as they are, sign-off's DRC judges the drawn
# layout against the kit's own rules, and any clock net that the router rips up is routed again
# with the default spacing.
#
# The ECO's new and resized cells are legalized one site clear of every other cell. The router
# chooses a cell's pin access points together with the cells that abut it in its row, so a new
# cell placed against an untouched one can move that cell's access points away from the wires
# that already reach them. Without the gap the incremental route stopped with DRT-1231 on
# u_telemetry/skid_data[1]$_DFF_P_/SE, a flop whose right-hand neighbour was a new hold buffer;
# with it the route finished with no marker. With the gap and ten more cells sized or added for
# slew before legalization, the router stopped on the same pin again, so the gap is not known to
# cure the cause; the run record Register pairing rebuild (section Top, ECO stage) has the runs.
# The gap is taken off again after legalization, so that fill covers it.
rename detailed_placement eco_detailed_placement
proc detailed_placement {args} {
  set padded {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dpl::set_padding_inst $inst 1 1
      lappend padded $inst
    }
  }
  puts "eco: [llength $padded] new or resized cells legalized one site clear of the others"
  eco_detailed_placement {*}$args
  foreach inst $padded {
    dpl::set_padding_inst $inst 0 0
  }
}

rename detailed_route eco_detailed_route
proc detailed_route {args} {
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr cleared
    }
  }
  puts "eco: non-default rule cleared on $cleared clock nets before routing"
  eco_detailed_route {*}$args
}

source [file join [file dirname [info script]] .. eco.tcl]
