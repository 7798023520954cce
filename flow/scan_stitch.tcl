# Elbaite-PTM scan stitching
# Sourced by the placement stage after global placement, with the functional SDC read.
# SCAN_CHAINS lists each clock with its number of chains, in the order of the scan_in bits.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_enable [[$block findBTerm scan_en] getNet]

# Find the first stages of the reset synchronizers
# A chain must not end on one, so such a flop goes to the head of its chain. A first stage is
# a flop whose D input comes from a reset port through buffers and inverters only.
proc driving_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach candidate [$net getITerms] {
      set inst [$candidate getInst]
      if {[$candidate isOutputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        set next [[$inst findITerm A] getNet]
      }
    }
    set net $next
  }
  return ""
}
set first_stages {}
if {[llength $::env(SCAN_SYNC_PORTS)]} {
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [driving_port [$inst findITerm D]] in $::env(SCAN_SYNC_PORTS)} {
      lappend first_stages [$inst getName]
    }
  }
}
puts "synchronizer first stages: [lsort $first_stages]"

# Sort the scan flops by clock
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
  if {[llength $clocks] != 1} {
    error "scan flop [$inst getName] has [llength $clocks] clocks"
  }
  dict lappend domains [get_full_name $clocks] $inst
}

# Order items in a serpentine by location
# Bands run from the bottom up, alternately west to east and east to west.
proc serpentine {items band_height} {
  set keyed {}
  foreach {item x y} $items {
    set band [expr {int($y / $band_height)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $item]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Stitch each clock's flops in a serpentine, cut into its chains
# Before the clock tree, bands of 20 rows order the flops by location. Once the tree is built
# (scan_order leaf), the flops of one leaf net follow each other and the leaves follow their
# centres' serpentine, so that most shift paths launch and capture on the same leaf and need no
# hold buffer for the skew between leaves.
set band_height [expr {round(5.4 * $dbu)}]
set leaf_band_height [expr {round(40 * $dbu)}]
set chain 0
foreach {clock count} $::env(SCAN_CHAINS) {
  if {![dict exists $domains $clock]} {
    error "no scan flops on $clock"
  }
  set leaves {}
  foreach inst [dict get $domains $clock] {
    set leaf [expr {[info exists ::scan_order] && $::scan_order eq "leaf" ? [[$inst findITerm CLK] getNet] : "all"}]
    dict lappend leaves $leaf $inst
  }
  set placed_leaves {}
  dict for {leaf members} $leaves {
    set x_sum 0.0
    set y_sum 0.0
    foreach inst $members {
      lassign [$inst getLocation] x y
      set x_sum [expr {$x_sum + $x}]
      set y_sum [expr {$y_sum + $y}]
    }
    lappend placed_leaves $leaf [expr {$x_sum / [llength $members]}] [expr {$y_sum / [llength $members]}]
  }
  set ordered {}
  foreach leaf [serpentine $placed_leaves $leaf_band_height] {
    set placed {}
    foreach inst [dict get $leaves $leaf] {
      lassign [$inst getLocation] x y
      lappend placed $inst $x $y
    }
    lappend ordered {*}[serpentine $placed $band_height]
  }
  set size [expr {int(ceil([llength $ordered] / double($count)))}]
  for {set part 0} {$part < $count} {incr part} {
    set members [lrange $ordered [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
    set heads {}
    set rest {}
    foreach inst $members {
      if {[$inst getName] in $first_stages} {
        lappend heads $inst
      } else {
        lappend rest $inst
      }
    }
    set members [concat $heads $rest]

    # Feed the chain from its scan_in bit
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in_$chain"]
      $scan_in connect $net
    }
    foreach inst $members {
      set serial_in [$inst findITerm SI]
      $serial_in disconnect
      $serial_in connect $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $net
      }
    }

    # Drive scan_out from the last flop
    # The RTL ties scan_out low; a port buffer keeps its place and takes the flop's output instead.
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach driver [$port_net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set cell [$driver getInst]
      if {[string match BUF* [[$cell getMaster] getName]]} {
        set buffer_in [$cell findITerm A]
        $buffer_in disconnect
        $buffer_in connect $net
      } else {
        set port [$block findBTerm "scan_out\[$chain\]"]
        $port disconnect
        $port connect $net
      }
    }

    puts "chain $chain: $clock, [llength $members] flops, [llength $heads] synchronizer stages at its head"
    incr chain
  }
}

# Remove buffers left driving nothing
# Restitching moves each serial input to its new predecessor, and a buffer that repair had put in
# front of a serial input alone is then left without a load.
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    set net [$output getNet]
    set loads 0
    if {$net ne "NULL"} {
      set loads [expr {[llength [$net getBTerms]] + [llength [$net getITerms]] - 1}]
    }
    if {$loads == 0} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set found 1
    }
  }
}
puts "removed $removed buffers without a load"
