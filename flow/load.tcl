# Elbaite-PTM libraries and corners
source $::env(PLATFORM_TCL)

# Silence the arc mismatches between the kit's SS and FF views of the same cells
suppress_message STA 1111

# Read the slow and fast corners
# The fakeram views are typical only, so the SDC derates them by 10%.
define_corners slow fast
foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(MACRO_SLOW_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(BC_NLDM_LIB_FILES) $::env(MACRO_FAST_LIBS)] {
  read_liberty -corner fast $lib
}
