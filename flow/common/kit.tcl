proc read_kit_lefs {} {
  read_lef $::env(KIT_TECH_LEF)
  foreach lef [concat $::env(KIT_CELL_LEF) $::env(KIT_MACRO_LEFS)] {
    read_lef $lef
  }
}

# Each corner's Liberty goes under its own name, so that setup reads slow and
# hold reads fast in one session. A single corner is read without a name.
proc read_kit_libs {corners} {
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    foreach lib $::env(KIT_LIBS_[string toupper $corner]) {
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $lib
      } else {
        read_liberty $lib
      }
    }
  }
}

proc set_kit_dont_use {} {
  set_dont_use $::env(KIT_DONT_USE)
}

proc set_kit_rc {} {
  source $::env(KIT_RC_TCL)
}

# Tracks on the cells' own grid: 0.48 um across on the vertical layers and
# 0.42 um on the horizontal ones, from the die origin, so that a mirrored copy
# of a block still has its pins on the parent's tracks.
proc make_kit_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_near {value step} {
  return [expr {round($value / $step) * $step}]
}
