# Parasitics of a layout read from DEF, for the own checks

proc layout_is_routed {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# Extraction of a routed layout with the rules file given into the SPEF
# file given, as sign-off extracts it
proc extract_layout {rules spef} {
  # The technology LEF gives the cuts no resistance: take sky130A's
  # figures per via, in ohms
  foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $spef
}

# A routed layout is extracted and read back through the SPEF file given; a
# placed one is estimated.
proc layout_parasitics {routed rules spef} {
  if {$routed} {
    extract_layout $rules $spef
    read_spef $spef
  } else {
    set_wire_rc -signal -layer met2
    set_wire_rc -clock -layer met4
    estimate_parasitics -placement
  }
}
