# KIT FILES
proc kit_file {pattern} {
  set files [glob -nocomplain [file join $::env(KIT_DIR) $pattern]]
  if {[llength $files] != 1} {
    error "kit: [llength $files] files match $pattern under $::env(KIT_DIR)"
  }
  return [lindex $files 0]
}

proc platform_file {name} {
  set file [file join $::env(PLATFORM_DIR) $name]
  if {![file exists $file]} {
    error "kit: $file is missing"
  }
  return $file
}

proc read_kit_lef {} {
  read_lef [kit_file lef/asap7_tech_1x_*.lef]
  foreach vt {R L SL} {
    read_lef [kit_file lef/asap7sc7p5t_28_${vt}_1x_*.lef]
  }
  foreach macro $::macro_masters {
    read_lef [kit_file macros/$macro.lef]
  }
}

proc read_kit_liberty {corner} {
  foreach vt {RVT LVT SLVT} {
    foreach family {AO INVBUF OA SIMPLE SEQ} {
      read_liberty [kit_file lib/$corner/asap7sc7p5t_${family}_${vt}_${corner}_nldm_*.lib]
    }
  }
  # The macros have a typical view only, which the SDC derates.
  foreach macro $::macro_masters {
    read_liberty [kit_file macros/$macro.lib]
  }
}

# Routing tracks and wire values come from the platform itself at run time.
proc read_kit_rc {} {
  source [platform_file setRC.tcl]
}

proc make_kit_tracks {} {
  source [platform_file openRoad/make_tracks.tcl]
}

set macro_masters {fakeram_256x64 fakeram7_256x32 fakeregfile_64x64}
