proc read_libraries {corner} {
  source $::env(KIT)/liberty_suppressions.tcl
  foreach file $::env(LIB_FILES_$corner) {
    read_liberty $file
  }
}

# A constraint that matches nothing stops the stage, where OpenSTA would only warn.
proc read_constraints {file} {
  rename ::sta::sta_warn ::sta::sta_warn_only
  proc ::sta::sta_warn {id message} {
    if {[string match "*not found*" $message]} {
      error "STA-$id $message"
    }
    ::sta::sta_warn_only $id $message
  }
  set failed [catch {read_sdc $file} message]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_only ::sta::sta_warn
  if {$failed} {
    error "$file: $message"
  }
}

proc read_stage {name corner} {
  read_db $name.odb
  read_libraries $corner
  source $::env(KIT)/setRC.tcl
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# the M6 band kept for the top's east-west wiring, across the middle of the die
proc band {} {
  set die [[ord::get_db_block] getDieArea]
  set middle [microns [expr {([$die yMin] + [$die yMax]) / 2}]]
  return [list [expr {$middle - $::env(BAND_HEIGHT) / 2.0}] [expr {$middle + $::env(BAND_HEIGHT) / 2.0}]]
}

# supply strap pairs as {width spacing pitch offset}, the offset of the first strap's center counted from the core's lower left corner
# The first M6 pair stands 2 um inside the band, so the band's edges stay free for the broadcast pins.
proc strap_pattern {layer} {
  set core [[ord::get_db_block] getCoreArea]
  switch $layer {
    M5 {
      set pitch $::env(STRAP_PITCH_M5)
      return [list 0.12 0.072 $pitch [expr {$pitch / 2}]]
    }
    M6 {
      set pitch $::env(STRAP_PITCH_M6)
      set first [expr {[lindex [band] 0] + 2.0 - [microns [$core yMin]]}]
      return [list 0.288 0.096 $pitch [expr {fmod($first, $pitch)}]]
    }
  }
  error "no strap pattern on $layer"
}

# spans along the edge that a strap pair of the layer covers, widened by a clearance
proc strap_spans {layer clearance} {
  lassign [strap_pattern $layer] width spacing pitch offset
  set core [[ord::get_db_block] getCoreArea]
  if {$layer eq "M5"} {
    set start [microns [$core xMin]]
    set end [microns [$core xMax]]
  } else {
    set start [microns [$core yMin]]
    set end [microns [$core yMax]]
  }
  set spans {}
  for {set center [expr {$start + $offset}]} {$center < $end} {set center [expr {$center + $pitch}]} {
    set low [expr {$center - $width / 2 - $clearance}]
    lappend spans [list $low [expr {$low + 2 * $width + $spacing + 2 * $clearance}]]
  }
  return $spans
}
