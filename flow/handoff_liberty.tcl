# Elbaite-PTM top timing view
source $::env(PLATFORM_TCL)
suppress_message STA 1111

# One corner a session (SS, TT or FF): with several loaded, the fast view would take the slow
# corner's clock-to-output
set corner $::env(HANDOFF_CORNER)
set work $::env(HANDOFF_WORK)
set cell_libs [dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]

# Read the cells, the SRAMs and the routed lane's view at this corner
foreach lib [concat $::env($cell_libs) $::env(ADDITIONAL_LIBS) $::env(HANDOFF_LANE_VIEWS)/ptm_lane_$corner.lib] {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# Copy the function constraints without the clock ports' driving cell
# write_timing_model counts that driver's delay into every arc of the view, which the chip's
# own clock driver then repeats.
set constraints [file dirname $::env(SDC_FILE)]
set file [open $constraints/ptm.sdc]
set text [read $file]
close $file
set removed [regsub -all -line {^set_driving_cell [^\n]*\[get_ports \{clk_core clk_axil\}\]\s*$} $text {} text]
if {$removed != 1} {
  error "expected one driving cell on the clock ports in $constraints/ptm.sdc, found $removed"
}
file mkdir $work/constraints
set file [open $work/constraints/ptm.sdc w]
puts -nonewline $file $text
close $file
file copy -force $constraints/ptm_func.sdc $work/constraints/ptm_func.sdc

# Read them with the built tree, then the parasitics again
# A load set after the parasitics is timed wrongly until they are read again.
set ::clock_tree_built 1
read_sdc $work/constraints/ptm_func.sdc
read_spef $::env(HANDOFF_SPEF)

# Report the mean insertion at the registers
foreach clock {clk_core clk_axil} {
  puts [format "mean %s insertion at the registers, %s: %.1f ps" $clock $corner [mean_clock_arrival $clock]]
}

# Write the view
write_timing_model -library_name ptm_$corner $::env(HANDOFF_LIB)
puts "wrote $::env(HANDOFF_LIB)"
