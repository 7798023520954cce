# Elbaite-PTM hand-off constraints
source [file join [file dirname [info script]] load.tcl]
read_db $::env(HANDOFF_ODB)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(HANDOFF_SPEF)
}

# Read the mode's constraints with the built tree, as the flow and sign-off do
# The port budgets then name the register nearest each clock's mean arrival.
set ::clock_tree_built 1
read_sdc [file join [file dirname $::env(SDC_FILE)] $::env(DESIGN_NAME)_$::env(HANDOFF_MODE).sdc]

# Write them out resolved
write_sdc -digits 3 -no_timestamp $::env(HANDOFF_SDC)
puts "wrote $::env(HANDOFF_SDC)"
