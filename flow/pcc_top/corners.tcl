# partition view by corner
proc read_libraries {} {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  set corners [split $::env(TIMING_CORNERS)]
  define_corners {*}$corners
  foreach corner $corners {
    set name MACRO_LIBS_[string toupper $corner]
    set macros [expr {[info exists ::env($name)] ? $::env($name) : $::env(MACRO_LIBS)}]
    foreach lib [concat $::env(LIBS_[string toupper $corner]) $macros] {
      read_liberty -corner $corner $lib
    }
  }
}
