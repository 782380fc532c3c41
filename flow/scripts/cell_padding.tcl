# CELL PADDING RULE
# Read literally against the site, no kit cell qualifies, because each cell spends one site on its two half-site
# boundaries. The width is therefore counted less that one site, which is stricter, and both lists are reported.
set padding_lefs {}
foreach lef [concat $::env(SC_LEF) [env_var_or_empty ADDITIONAL_LEFS]] {
  if {[string match *asap7sc7p5t_28_* [file tail $lef]]} {
    lappend padding_lefs $lef
  }
}
if {![llength $padding_lefs]} {
  error "cell padding: no standard-cell LEF found in SC_LEF or ADDITIONAL_LEFS"
}

set row [lindex [[ord::get_db_block] getRows] 0]
if {$row eq ""} {
  error "cell padding: the block has no rows"
}
set site_name [[$row getSite] getName]
set in_site 0

set literal_cells {}
set padded_cells {}
foreach lef $padding_lefs {
  set stream [open $lef]
  set site_width ""
  set macro ""
  set pin ""
  while {[gets $stream line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      SITE {
        set in_site [expr {[lindex $words 1] eq $site_name}]
      }
      MACRO {
        set macro [lindex $words 1]
        set signal_pins 0
        set width ""
      }
      SIZE {
        if {$macro eq "" && $in_site} {
          set site_width [lindex $words 1]
        } elseif {$macro ne ""} {
          set width [lindex $words 1]
        }
      }
      PIN {
        set pin [lindex $words 1]
        set supply 0
      }
      USE {
        if {$pin ne "" && [lindex $words 1] in {POWER GROUND}} {
          set supply 1
        }
      }
      END {
        if {$pin ne "" && [lindex $words 1] eq $pin} {
          if {!$supply} {
            incr signal_pins
          }
          set pin ""
        } elseif {$macro ne "" && [lindex $words 1] eq $macro} {
          if {$site_width eq ""} {
            error "cell padding: site $site_name not found in $lef"
          }
          set sites [expr {round($width / $site_width)}]
          if {$signal_pins > 0 && $signal_pins >= $sites} {
            lappend literal_cells $macro
          }
          if {$signal_pins > 0 && $signal_pins >= $sites - 1} {
            lappend padded_cells $macro
          }
          set macro ""
        }
      }
    }
  }
  close $stream
}

puts "cell padding: literal rule selects [llength $literal_cells] cells: [lsort $literal_cells]"
puts "cell padding: width less one boundary site selects [llength $padded_cells] cells: [lsort $padded_cells]"
set listing [open $::env(REPORTS_DIR)/npml_padded_cells.txt w]
puts $listing [join [lsort $padded_cells] \n]
close $listing

set padded_masters {}
foreach name $padded_cells {
  if {[[ord::get_db] findMaster $name] ne "NULL"} {
    lappend padded_masters $name
  }
}
set_placement_padding -masters $padded_masters -left 1 -right 1
