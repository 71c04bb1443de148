# Wire paths of a net decoded, and encoded again with another wire type
proc wire_paths {wire} {
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  set ops {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_PATH} {
      lappend ops [list PATH [$decoder getLayer] NULL]
    } elseif {$op == $odb::dbWireDecoder_RULE} {
      lset ops end 2 [$decoder getRule]
    } elseif {$op == $odb::dbWireDecoder_POINT} {
      lappend ops [list POINT {*}[$decoder getPoint]]
    } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
      lappend ops [list POINT_EXT {*}[$decoder getPoint_ext]]
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      lappend ops [list VIA [$decoder getVia]]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      lappend ops [list TECH_VIA [$decoder getTechVia]]
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      # The decoder's getRect has no Tcl form, so the four offsets come from the wire's data.
      set first [$decoder getJunctionId]
      lappend ops [list RECT {*}[lmap i {0 1 2 3} {$wire getData [expr {$first + $i}]}]]
    } elseif {$op == $odb::dbWireDecoder_ITERM} {
      lappend ops [list ITERM [$decoder getITerm]]
    } elseif {$op == $odb::dbWireDecoder_BTERM} {
      lappend ops [list BTERM [$decoder getBTerm]]
    } else {
      odb::delete_dbWireDecoder $decoder
      error "wire_paths: opcode $op of [[$wire getNet] getName] not handled"
    }
  }
  odb::delete_dbWireDecoder $decoder
  return $ops
}

proc set_wire_type {net type} {
  set wire [$net getWire]
  set ops [wire_paths $wire]
  set length [$wire length]
  set encoder [odb::new_dbWireEncoder]
  $encoder begin $wire
  foreach op $ops {
    set args [lrange $op 1 end]
    switch [lindex $op 0] {
      PATH {
        lassign $args layer rule
        if {$rule eq "NULL"} { $encoder newPath $layer $type } else { $encoder newPath $layer $type $rule }
      }
      POINT - POINT_EXT { $encoder addPoint {*}$args }
      VIA { $encoder addVia {*}$args }
      TECH_VIA { $encoder addTechVia {*}$args }
      RECT { $encoder addRect {*}$args }
      ITERM { $encoder addITerm {*}$args }
      BTERM { $encoder addBTerm {*}$args }
    }
  }
  $encoder end
  odb::delete_dbWireEncoder $encoder
  if {[wire_paths $wire] ne $ops || [$wire length] != $length} {
    error "set_wire_type: the wire of [$net getName] changed"
  }
  $net setWireType $type
}
