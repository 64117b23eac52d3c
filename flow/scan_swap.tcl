source flow/load.tcl
open_stage floorplan

# each plain flop becomes its scan twin under the same name, so registers still pair with the RTL;
# the scan input takes the data net until the chains are stitched by placement
set block [ord::get_db_block]
set db [ord::get_db]
set flop [setting scan flop]
set scan_flop [setting scan scan_flop]
set enable [$block findNet [setting scan enable_port]]
if {$enable eq "NULL"} {
  error "scan: no net [setting scan enable_port]"
}
set excluded [setting scan exclude]

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp "^${flop}(.*)\$" [$master getName] -> rest]} {
    continue
  }
  set name [$inst getName]
  set skip 0
  foreach pattern $excluded {
    if {[regexp -- $pattern $name]} {
      set skip 1
    }
  }
  if {$skip} {
    incr kept
    continue
  }
  set twin [$db findMaster ${scan_flop}$rest]
  if {$twin eq "NULL"} {
    error "scan: no twin ${scan_flop}$rest for $name"
  }
  set group [$inst getGroup]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  if {$group ne "NULL"} {
    $group addInst $inst
  }
  [$inst findITerm SE] connect $enable
  [$inst findITerm SI] connect [dict get $nets D]
  incr swapped
}
puts "scan: $swapped flops swapped to ${scan_flop}, $kept left plain"

save_stage scan
