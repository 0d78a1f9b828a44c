# Outline from the synthesized area

if {[info exists ::env(DIE_AREA)] && $::env(DIE_AREA) ne ""} {
  puts "outline: fixed at $::env(DIE_AREA)"
  return
}

set block [ord::get_db_block]
set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]

# Sum cell and macro areas
# Buffers that the floorplan step strips (ABC's, away from the ports) are left
# out, and each tie cell counts once for every pin it will drive alone. Every
# flop counts at the size of the scan flop that replaces it after this step.
set scan_master [[ord::get_db] findMaster sg13g2_sdfrbp_1]
set scan_area [expr {[$scan_master getWidth] * $to_um * [$scan_master getHeight] * $to_um}]
set cell_area 0.0
set macro_area 0.0
set stripped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * $to_um * [$master getHeight] * $to_um}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {$::env(REMOVE_ABC_BUFFERS) && [string match sg13g2_buf_* [$master getName]]} {
    set at_port 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [llength [$net getBTerms]] > 0} { set at_port 1 }
    }
    if {!$at_port} {
      incr stripped
      continue
    }
  }
  if {[string match sg13g2_dfrbp* [$master getName]]} {
    set area $scan_area
  }
  if {[string match sg13g2_tie* [$master getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        set area [expr {$area * max(1, [llength [$net getITerms]] - 1)}]
      }
    }
  }
  set cell_area [expr {$cell_area + $area}]
}

# Size the core at the starting utilization and aspect ratio
set row_height 3.78
set site_width 0.48
set core_area [expr {($cell_area + $macro_area) / $::env(FSA_UTILIZATION)}]
set height [expr {sqrt($core_area / $::env(FSA_ASPECT))}]
set height [expr {round($height / $row_height) * $row_height}]
set width [expr {round($height * $::env(FSA_ASPECT) / $site_width) * $site_width}]

# Add the margins in the same ratio, so that die and core are both 3:2
set margin_x $::env(FSA_MARGIN_X)
set margin_y $::env(FSA_MARGIN_Y)
set ::env(DIE_AREA) [format "0 0 %.2f %.2f" [expr {$width + 2 * $margin_x}] [expr {$height + 2 * $margin_y}]]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]]

puts [format "outline: cells %.0f um2 (%d buffers left out), macros %.0f um2" $cell_area $stripped $macro_area]
puts [format "outline: core %.2f x %.2f um at %.1f%%, die %s" $width $height [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}] $::env(DIE_AREA)]
