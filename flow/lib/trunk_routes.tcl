# Trunk wires of clk_core for a picture

read_db $::env(FSA_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(FSA_OUT) w]
set die [$block getDieArea]
puts $out "die [expr {[$die xMin]/double($dbu)}] [expr {[$die yMin]/double($dbu)}] [expr {[$die xMax]/double($dbu)}] [expr {[$die yMax]/double($dbu)}]"
foreach inst [$block getInsts] {
  set b [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    puts $out "macro [expr {[$b xMin]/double($dbu)}] [expr {[$b yMin]/double($dbu)}] [expr {[$b xMax]/double($dbu)}] [expr {[$b yMax]/double($dbu)}]"
  } elseif {[regexp {^clk_core_(port|root|node[0-9]|tap[0-9]+|macro_root|macro[0-9])$} [$inst getName]]} {
    puts $out "buffer [expr {([$b xMin]+[$b xMax])/2.0/$dbu}] [expr {([$b yMin]+[$b yMax])/2.0/$dbu}] [$inst getName]"
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![regexp {^clk_core_(port|root|node[0-9]|macro_root(_north|_south)?)_out$} $name]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set last ""
  for {set op [$decoder next]} {$op != $::odb::dbWireDecoder_END_DECODE} {set op [$decoder next]} {
    if {$op == $::odb::dbWireDecoder_PATH || $op == $::odb::dbWireDecoder_JUNCTION || $op == $::odb::dbWireDecoder_SHORT || $op == $::odb::dbWireDecoder_VWIRE} {
      set layer [[$decoder getLayer] getName]
      set last ""
    } elseif {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
      set p [lrange [$decoder getPoint] 0 1]
      if {$last ne ""} {
        puts $out "seg $name $layer [expr {[lindex $last 0]/double($dbu)}] [expr {[lindex $last 1]/double($dbu)}] [expr {[lindex $p 0]/double($dbu)}] [expr {[lindex $p 1]/double($dbu)}]"
      }
      set last $p
    } elseif {$op == $::odb::dbWireDecoder_TECH_VIA || $op == $::odb::dbWireDecoder_VIA} {
      set layer [expr {$op == $::odb::dbWireDecoder_TECH_VIA ? [[[$decoder getTechVia] getTopLayer] getName] : [[[$decoder getVia] getTopLayer] getName]}]
    }
  }
}
close $out
puts "trunk_routes: wrote $::env(FSA_OUT)"
