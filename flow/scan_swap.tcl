source flow/setup.tcl
read_db $results/floorplan.odb

# SCAN SWAP
# Every DFFHQN becomes the SDFH of the same drive and threshold. The two store and drive alike while SE is
# low, so the function is kept; SE joins scan_en here and SI is wired when the chains are stitched.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "no scan twin for $master_name"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_en
  incr swapped
}

# Every register must now be a scan flop.
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFF} $master_name]} {
    error "register [$inst getName] ($master_name) has no scan twin"
  }
}
puts "scan swap: $swapped flops"

# DATABASE
write_db $results/swapped.odb
