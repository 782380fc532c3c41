source [file join [file dirname [info script]] floorplan_table.tcl]

# CLOCK NETS
# The picture's table leaves out nets with one cell pin, such as the trunk's first net from the clock port, so every
# clock net is written again here with its ports. A port is written as port, its name and direction.
set clocks [open $::env(NPML_POWER_CLOCKS) w]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set pins {}
  foreach bterm [$net getBTerms] {
    lappend pins "port:[$bterm getName]:[$bterm getIoType]"
  }
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getId]:[[$iterm getMTerm] getName]:[$iterm getIoType]"
  }
  puts $clocks "clock [$net getName] [join $pins]"
}
close $clocks
