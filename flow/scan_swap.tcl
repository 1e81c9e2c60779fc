# Scan flop swap
#
# Every DFFHQN becomes the SDFH of the same drive and threshold. Both have
# only QN, so the function is unchanged and the chains invert from flop to
# flop. SE joins the scan enable now; SI stays open until the chains are
# stitched by location after the first global placement.

source $::env(FLOW_DIR)/common.tcl

read_db [stage_db pins]
set block [ord::get_db_block]
set db [ord::get_db]

set enable [[$block findBTerm $design(scan_enable)] getNet]
if {$enable eq "NULL"} {
  error "scan enable port $design(scan_enable) has no net"
}

set swapped [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFFHQNx\d)_(ASAP7_75t_\w+)$} $master_name -> plain suffix]} {
    continue
  }
  if {![dict exists $scan_swap(map) $plain]} {
    error "no scan twin for $master_name"
  }
  set scan_master [$db findMaster [dict get $scan_swap(map) $plain]_$suffix]

  set name [$inst getName]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach pin {D CLK QN} {
    set net [dict get $nets $pin]
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $enable
  dict incr swapped [$scan_master getName]
}

set remaining 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFF* $master_name]} {
    puts "not swapped: [$inst getName] ($master_name)"
    incr remaining
  }
}
if {$remaining > 0} {
  error "$remaining flops have no scan twin"
}
dict for {master count} $swapped {
  puts "scan swap: $count $master"
}

# The enable gets its tree from the stitch, by location, so repairs must
# leave the net alone until then.
$enable setDoNotTouch 1

# supply pins of the new cells
global_connect

save_stage
