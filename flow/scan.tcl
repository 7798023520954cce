# Elbaite-PTM scan replacement
source [file join [file dirname [info script]] load.tcl]
read_db $::env(RESULTS_DIR)/3_pdn.odb
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Bypass the clock gates that synthesis left always enabled
# Their enable was folded to a tie-high after clockgate ran, and OpenSTA passes no clock edge
# through an ICG held enabled, so their registers would go untimed.
set bypassed 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set enable_net [[$inst findITerm ENA] getNet]
  set tied 0
  foreach iterm [$enable_net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIEHI* [[[$iterm getInst] getMaster] getName]]} {
      set tied 1
    }
  }
  if {!$tied} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set gated_net [[$inst findITerm GCLK] getNet]
  odb::dbInst_destroy $inst
  foreach iterm [$gated_net getITerms] {
    $iterm disconnect
    $iterm connect $clock_net
  }
  odb::dbNet_destroy $gated_net
  incr bypassed
}
puts "bypassed $bypassed clock gates held enabled"

# Swap every DFFHQN for the SDFH of the same drive and threshold
# SDFH has the same D, CLK and QN pins, so the flop keeps its name and nets and gains SI and SE.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  $inst rename "${name}_unscanned"
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}
puts "swapped $swapped flops for scan flops"

# Join every clock gate's test enable to scan_en
# Synthesis tied the inferred gates' SE low; the RTL's own gates arrive connected.
set joined 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  if {[$test_enable getNet] ne $scan_enable} {
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr joined
  }
}
puts "joined $joined clock gates to scan_en"

# Check that no plain flop is left
set plain 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    puts "plain flop left: [$inst getName] ([[$inst getMaster] getName])"
    incr plain
  }
}
if {$plain} {
  error "$plain flops have no scan twin"
}

write_db $::env(RESULTS_DIR)/4_scan.odb
