# Elbaite-PTM functional mode
set core_period 941
set axil_period 1882
set test_value 0
source [file join [file dirname [info script]] ptm.sdc]
