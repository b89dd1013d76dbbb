source [file dirname [info script]]/scan_cells.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm $::env(SCAN_ENABLE)] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![dict exists $::scan_cells $master_name] } { continue }
  set name [$inst getName]
  set scan_inst [odb::dbInst_create $block [$db findMaster [dict get $::scan_cells $master_name]] "${name}__scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" } {
      [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  [$scan_inst findITerm SCE] connect $scan_enable
  # Shift data comes from the flop's own output until the chains are stitched
  set q [$scan_inst findITerm Q]
  if { [$q getNet] eq "NULL" } {
    $q connect [odb::dbNet_create $block "${name}__q"]
  }
  [$scan_inst findITerm SCD] connect [$q getNet]
  incr swapped
}
utl::info FLW 920 "Swapped $swapped flops for scan flops."
