# CORNER PARASITICS
# The kit's rules hold one nominal model. The slow corner takes its
# capacitance 12% up and the fast corner 12% down, as sign-off does, by the
# unit line of the SPEF.
set rc_scale {slow 1.12 fast 0.88 typ 1.0}

proc write_corner_spefs {nominal stem corners} {
  set channel [open $nominal]
  set text [read $channel]
  close $channel
  if {![regexp -line {^\*C_UNIT 1 PF$} $text]} {
    error "$nominal has no '*C_UNIT 1 PF' line to scale"
  }
  set written {}
  foreach corner $corners {
    set scale [dict get $::rc_scale $corner]
    regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled
    set path ${stem}_$corner.spef
    set channel [open $path w]
    puts -nonewline $channel $scaled
    close $channel
    lappend written $path
  }
  return $written
}

# A scene takes the file of the corner that ends its name (shift_slow: slow).
proc read_corner_spefs {stem} {
  foreach scene [sta::scenes] {
    set name [$scene name]
    read_spef -corner $name ${stem}_[lindex [split $name _] end].spef
  }
}

# Extracts the routed block and has each timing corner read its own copy.
# The files are only a way into the timer and are deleted once read.
proc extract_corners {rules stem} {
  extract_parasitics -ext_model_file $rules
  write_spef ${stem}_nominal.spef
  set files [write_corner_spefs ${stem}_nominal.spef $stem {slow fast}]
  read_corner_spefs $stem
  file delete ${stem}_nominal.spef {*}$files
}
