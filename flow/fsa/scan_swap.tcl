# Scan flop swap

set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster sg13g2_sdfrbp_1]
set scan_enable [[$block findBTerm scan_en] getNet]

# Find the registers
# Clock gates keep their own test enable on test_mode. Any other sequential
# cell but the plain reset flop would leave a register off the chains.
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || ![$master isSequential] || $name eq "sg13g2_slgcp_1"} {
    continue
  }
  if {$name ni {sg13g2_dfrbpq_1 sg13g2_dfrbpq_2 sg13g2_dfrbp_1 sg13g2_dfrbp_2}} {
    error "scan: [$inst getName] is a $name, which has no scan twin here"
  }
  lappend flops $inst
}

# Swap each flop for the scan flop under the same name
# The master's pins differ, so the instance is made again and its nets moved
# over. Every scan enable hangs on scan_en, and scan inputs stay open until
# the chains are stitched after placement.
foreach inst $flops {
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net ne "NULL" && $pin ni {VDD VSS}} {
      lappend nets $pin $net
    }
  }
  set placed [$inst isPlaced]
  set location [$inst getLocation]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  if {$placed} {
    $scan setLocation {*}$location
    $scan setPlacementStatus PLACED
  }
  foreach {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $scan_enable
}
puts "scan: [llength $flops] flops swapped for [$scan_master getName]"
