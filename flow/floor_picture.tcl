# picture of the ECO database with the cells that the ECO added highlighted
read_db $::env(INPUT_DB)
set block [ord::get_db_block]

set channel [open $::env(ADDED_CELLS)]
set names [split [string trim [read $channel]] "\n"]
close $channel

set commands {}
foreach name $names {
  if {[$block findInst $name] ne "NULL"} {
    lappend commands [list gui::highlight_inst $name 0]
  }
}
puts "floor picture: [llength $commands] of [llength $names] added cells highlighted"

# drawn by the gui without a display, as in the final step
lappend commands {gui::set_display_controls "Nets/*" visible false}
lappend commands [list save_image -resolution 0.1 $::env(PICTURE)]
gui::show [join $commands "; "] false
