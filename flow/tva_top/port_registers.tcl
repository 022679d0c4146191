# Registers on the paths from and to the top's ports, by group

proc port_registers {} {
  set inputs {}
  foreach port [get_ports -filter "direction == input"] {
    if {[get_full_name $port] ni {clk_core clk_cfg scan_en scan_mode}} {
      lappend inputs $port
    }
  }
  set names {}
  foreach cell [concat [get_fanout -from $inputs -endpoints_only -flat -only_cells] \
                  [get_fanin -to [all_outputs] -startpoints_only -flat -only_cells]] {
    if {[get_full_name $cell] eq ""} {
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst findITerm CLK] ne "NULL"} {
      dict set names [$inst getName] [port_group [$inst getName]]
    }
  }
  return $names
}

proc port_group {name} {
  if {[regexp {^u_hub_(\d+)\.} $name -> hub]} {
    return hub_$hub
  }
  return center
}
