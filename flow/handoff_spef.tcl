# Elbaite-PTM hand-off parasitics
read_db $::env(HANDOFF_ODB)

# Extract with the platform's rules, as the flow's final report does
# The rules hold a single process corner, so this one extraction is written for SS, TT and FF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(HANDOFF_SPEF)
puts "wrote $::env(HANDOFF_SPEF)"
