# Scan twin of a plain flop master, or "" for a cell that stays as it is.
# DFFHQx4 is barred in synthesis, so every plain flop arrives as DFFHQN, whose pins match SDFH apart from SE and SI.
proc npml_scan_twin {master_name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> size flavour]} {
    return "SDFHx${size}_ASAP7_75t_$flavour"
  }
  return ""
}

# Synchronizer flops keep their plain master and join no chain.
proc npml_is_synchronizer {inst_name} {
  return [regexp {(^|\.)sync_(meta|stable)(\$|$)} $inst_name]
}

proc npml_is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}
