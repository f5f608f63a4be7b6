# PORT BUFFERS
proc is_buffer {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] eq "CORE" && [string match sg13g2_buf_* [$master getName]]}]
}

proc clock_ports {} {
  set names {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend names [get_full_name $source]
    }
  }
  return $names
}

# Signal ports whose net reaches a cell other than a buffer (or a diode).
proc unbuffered_ports {} {
  set found {}
  set clocks [clock_ports]
  foreach port [[ord::get_db_block] getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$port getSigType] in {POWER GROUND} || [$port getName] in $clocks} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![is_buffer $inst] && ![string match sg13g2_antennanp [[$inst getMaster] getName]]} {
        lappend found [$port getName]
        break
      }
    }
  }
  return $found
}

# buffer_ports leaves out ports under case analysis (scan_en and scan_mode
# here), which switch in the other mode. Each gets its buffer by hand,
# marked dont_touch so that repairs keep it.
proc buffer_block_ports {buffer_master} {
  buffer_ports -inputs -outputs -buffer_cell $buffer_master
  foreach name [unbuffered_ports] {
    set port [[ord::get_db_block] findBTerm $name]
    if {[$port getIoType] ne "INPUT"} {
      error "output $name has no buffer after buffer_ports"
    }
    set stem [regsub -all {[^A-Za-z0-9]} $name _]
    set buffer [insert_buffer -buffer_cell $buffer_master -net [get_nets [[$port getNet] getName]] \
      -buffer_name ${stem}_port_buffer -net_name ${stem}_buffered]
    set_dont_touch $buffer
    puts "ports: $name buffered by hand"
  }
}
