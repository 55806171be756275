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

# CORNERS lists the timing corners of a stage, SS alone by default. The SS
# lists are CELL_LIBS and MACRO_LIBS, every other corner's carry its name.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "ss"}]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set suffix [expr {$corner eq "ss" ? "" : "_[string toupper $corner]"}]
  foreach lib [concat $::env(CELL_LIBS$suffix) $::env(MACRO_LIBS$suffix)] {
    if {[llength $corners] > 1} {
      read_liberty -corner $corner $lib
    } else {
      read_liberty $lib
    }
  }
}

# RUN SETTINGS
set_thread_count $::env(NUM_THREADS)
set design $::env(DESIGN)
set out $::env(OUT_DIR)
