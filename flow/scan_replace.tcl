# Scan flops in place of plain ones, before the power grid
# OpenROAD's scan_replace crashes on IHP once the grid exists, and
# dbInst swapMaster refuses masters with more pins, so each flop is
# rebuilt under its own name with the scan twin as master.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_twin {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# scan_en as it leaves its pad
proc pad_output_net { port } {
  set block [ord::get_db_block]
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set inst [$iterm getInst]
    if { [[$iterm getMTerm] getName] eq "pad" && [[$inst getMaster] getType] eq "PAD_INPUT" } {
      return [[$inst findITerm p2c] getNet]
    }
  }
  utl::error FLW 921 "No input pad drives $port."
}
set scan_enable [pad_output_net scan_en]

set flops {}
foreach inst [$block getInsts] {
  if { [dict exists $scan_twin [[$inst getMaster] getName]] } {
    lappend flops $inst
  }
}

foreach inst $flops {
  set name [$inst getName]
  set master [$db findMaster [dict get $scan_twin [[$inst getMaster] getName]]]
  set pins {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" } {
      lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $master $name]
  foreach {pin net} $pins {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
}

# Timing-driven placement would rebuffer scan_en into long chains; its
# tree is built by location once the chains are stitched.
$scan_enable setDoNotTouch 1

utl::info FLW 920 "Replaced [llength $flops] flops by scan flops."
