# Elbaite-PTM scan shift mode
set core_period 10000
set axil_period 10000
set test_value 1
source [file join [file dirname [info script]] ptm.sdc]
