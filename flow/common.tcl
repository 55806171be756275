# LIBRARIES
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
source $platform/liberty_suppressions.tcl
foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}

# RUN SETTINGS
set_thread_count $::env(NUM_THREADS)
set design $::env(DESIGN)
set out $::env(OUT_DIR)
