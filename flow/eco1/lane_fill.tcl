# the ECO's database from the spliced DEF, filled again as in the released fill stage
read_lef $::env(TECH_LEF_FILE)
foreach file [concat $::env(CELL_LEF_FILES) $::env(SRAM_LEF_FILES)] {
  read_lef $file
}
read_def 5_3_eco.def
set block [ord::get_db_block]

# DEF gives no core area, and the rows alone give a narrower one, so the start's is set again.
set channel [open 5_3_eco_core.txt]
set rect [odb::Rect]
$rect init {*}[string trim [read $channel]]
close $channel
$block setCoreArea $rect

# Every net that had wires at the start must have them now.
set open_nets {}
set channel [open 5_3_eco_wired.txt]
foreach name [split [string trim [read $channel]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    lappend open_nets $name
  }
}
close $channel
if {[llength $open_nets]} {
  error "ECO: nets without wires in the spliced database: [lrange $open_nets 0 9]"
}

# Filler names follow their sites, so every site that the change left alone gets the same filler as before.
filler_placement $::env(FILL_CELLS)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

write_db 5_4_fill.odb
