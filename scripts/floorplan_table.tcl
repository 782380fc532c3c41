read_db $::env(NPML_PICTURE_ODB)
set block [ord::get_db_block]
set table [open $::env(NPML_PICTURE_TABLE) w]

# OUTLINES
set die [$block getDieArea]
set core [$block getCoreArea]
puts $table "dbu [$block getDbUnitsPerMicron]"
puts $table "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
puts $table "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"

# INSTANCES
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  puts $table "inst [$inst getId] [$inst getName] [$master getName] [$master getType] [$inst getSourceType]\
 [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# SIGNAL NETS
# A pin is written as instance id, pin name and direction. Names carry no blanks, so a line splits on them.
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type eq "POWER" || $type eq "GROUND"} continue
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getId]:[[$iterm getMTerm] getName]:[$iterm getIoType]"
  }
  if {[llength $pins] > 1} {
    puts $table "net $type [$net getName] [join $pins]"
  }
}
close $table
