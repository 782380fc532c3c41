# Every fourth M6 and M7 track is reserved for the SoC's own routing.
proc npml_reserved_tracks {layer_name} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    error "reserved tracks: $layer_name has no track grid"
  }
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set coordinates [$grid getGridY]
  } else {
    set coordinates [$grid getGridX]
  }
  set reserved {}
  for {set index 0} {$index < [llength $coordinates]} {incr index 4} {
    lappend reserved [lindex $coordinates $index]
  }
  return $reserved
}

# Routing blockages over the reserved tracks, each as wide as the layer's wire and as long as the die.
proc npml_block_reserved_tracks {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set counts {}
  foreach layer_name {M6 M7} {
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set half [expr {[$layer getWidth] / 2}]
    set count 0
    foreach coordinate [npml_reserved_tracks $layer_name] {
      if {[$layer getDirection] eq "HORIZONTAL"} {
        odb::dbObstruction_create $block $layer [$die xMin] [expr {$coordinate - $half}] [$die xMax] [expr {$coordinate + $half}]
      } else {
        odb::dbObstruction_create $block $layer [expr {$coordinate - $half}] [$die yMin] [expr {$coordinate + $half}] [$die yMax]
      }
      incr count
    }
    puts "reserved tracks: $count on $layer_name"
    lappend counts $layer_name $count
  }
  return $counts
}
