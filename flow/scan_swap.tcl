# Scan flop swap
# Each DFFHQNx<n> becomes the SDFHx<n> of the same threshold voltage, with D, CLK
# and QN kept and SE on the scan enable. SI stays open until the chains are
# stitched after global placement. The reset synchronizers use flops with an
# asynchronous clear, which have no scan twin and are left as they are.
set block [ord::get_db_block]
set db [ord::get_db]

set enable_port [$block findBTerm $scan(enable_port)]
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $scan(enable_port)]
  $enable_port connect $enable_net
}

set swapped 0
set scan_masters [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp $scan(flop_regexp) $master_name -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "no scan twin for $master_name"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $enable_net
  dict incr scan_masters [$scan_master getName]
  incr swapped
}

set kept 0
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|ASYNC|DHL|DLL)} [[$inst getMaster] getName]]} {
    incr kept
  }
}
puts "scan swap: $swapped flops replaced ([join [lsort -stride 2 [dict get $scan_masters]] {, }]), $kept non-scan storage cells kept"
