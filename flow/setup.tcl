# Session setup

set_thread_count $::env(THREADS)

# Read cell and macro views into a new database
proc read_physical_views {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
}

# Load the slow and fast corners
# The register file has a typical view only, so it serves both corners.
proc read_timing_views {} {
  suppress_message STA 1212
  suppress_message STA 1111
  define_corners ss ff
  foreach lib [concat $::env(SS_LIBS) $::env(MACRO_LIBS_SS)] {
    read_liberty -corner ss $lib
  }
  foreach lib [concat $::env(FF_LIBS) $::env(MACRO_LIBS_FF)] {
    read_liberty -corner ff $lib
  }
  set dont_use [list]
  foreach pattern $::env(DONT_USE) {
    lappend dont_use {*}[get_lib_cells -quiet */$pattern]
  }
  set_dont_use $dont_use
}

# Read the functional constraints
# A constraint that names nothing is an error here, not a warning.
proc read_constraints {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set messages [utl::teeStringEnd]
  set missing [regexp -all -inline -line {^.*(?:not found|no matches).*$} $messages]
  if {[llength $missing] > 0} {
    error "$sdc names objects that do not exist:\n[join $missing \n]"
  }
}

# Set wire parasitics for estimates
# Clock nets are estimated on M5, which the tree uses.
proc set_wire_parasitics {} {
  source $::env(SET_RC_TCL)
  set_wire_rc -clock -layer M5
}
