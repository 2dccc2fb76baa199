source $::env(FLOW_DIR)/load.tcl

read_db $::env(OUT_DIR)/1_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# SWAP
# The scan flop has more pins than the plain one, so the master cannot be
# swapped in place: a new instance takes over the nets, name and guide.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} {
    continue
  }
  set swap [scan_master [$master getName]]
  if {$swap eq ""} {
    lappend kept "[$inst getName] ([$master getName])"
    continue
  }
  set name [$inst getName]
  set group [$inst getGroup]
  set scan [odb::dbInst_create $block [$db findMaster $swap] ${name}__scan]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan rename $name
  if {$group ne "NULL"} {
    $group addInst $scan
  }
  incr swapped
}
global_connect

puts "scan swap: $swapped flops swapped, [llength $kept] sequential cells kept"
foreach name $kept {
  puts "  kept $name"
}

save_stage 2_scan
