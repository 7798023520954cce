# Elbaite-PTM lane, functional mode
set core_period 941
set test_value 0
source [file join [file dirname [info script]] ptm_lane.sdc]
