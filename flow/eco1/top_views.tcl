# the released top's fill database with the ECO lane's abstract in place of the released one
# The abstracts differ only in their obstructions, since the ECO's gates and wires lie inside the lane, so every
# placed lane takes the new master as it stands and no wire of the top changes.
read_db $::env(START_BUILD)/5_5_fill.odb
set db [ord::get_db]
set block [ord::get_db_block]

set released [$db findMaster lfib_lane]
set released_lib [$released getLib]
# The copy stands apart from the DEF's folder, from which the stream step reads every LEF.
file mkdir views
file copy -force $::env(LANE_LEF) views/lfib_lane_eco1.lef
read_lef views/lfib_lane_eco1.lef
set eco [[$db findLib lfib_lane_eco1] findMaster lfib_lane]
if {$eco eq "NULL" || $eco eq $released} {
  error "ECO: the ECO lane's abstract was not read as a library of its own"
}

# the pins must be those of the released abstract (the supplies may come first)
set released_pins [lsort [lmap mterm [$released getMTerms] {$mterm getName}]]
set eco_pins [lsort [lmap mterm [$eco getMTerms] {$mterm getName}]]
if {$released_pins ne $eco_pins} {
  error "ECO: the ECO lane's pins differ from the released lane's"
}

proc connections {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    dict set found [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "-" : [$net getName]}]
  }
  return [lsort -stride 2 $found]
}

set swapped {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $released} {
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set nets [connections $inst]
    if {![$inst swapMaster $eco]} {
      error "ECO: [$inst getName] did not take the ECO lane's abstract"
    }
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient ||
        [connections $inst] ne $nets} {
      error "ECO: [$inst getName] moved or lost a connection when its abstract was replaced"
    }
    lappend swapped [$inst getName]
  }
}
if {[llength $swapped] != 4} {
  error "ECO: [llength $swapped] lanes took the ECO lane's abstract, expected 4"
}
odb::dbLib_destroy $released_lib
puts "ECO: [join $swapped {, }] take the ECO lane's abstract"

write_db 5_5_fill.odb
