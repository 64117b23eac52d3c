source flow/load.tcl
open_stage $::env(FLOW_START)

# the buffers of synthesis and of timing-driven placement are planned anew from
# where the cells now stand, since they were chosen before the long nets were known
remove_buffers

# port buffers, then slew, load and fanout, then legal sites
estimate_parasitics -placement
buffer_ports

# buffer_ports passes by an input whose net reaches a held cell (the reset bypass), so
# such a port gets its buffer here, the held cells released for the reconnection only
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL"} {
    continue
  }
  set held {}
  foreach load [$net getITerms] {
    if {[[$load getInst] isDoNotTouch]} {
      lappend held [$load getInst]
    }
  }
  if {![llength $held]} {
    continue
  }
  set name [$bterm getName]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [setting place port_buffer]] input_$name]
  set buffered [odb::dbNet_create $block ${name}_buffered]
  foreach inst $held {
    $inst setDoNotTouch 0
  }
  foreach load [$net getITerms] {
    $load disconnect
    $load connect $buffered
  }
  foreach inst $held {
    $inst setDoNotTouch 1
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  lassign [$bterm getFirstPinLocation] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "legal: $name buffered by hand"
}
global_connect
repair_design -slew_margin [setting place slew_margin] -cap_margin [setting place cap_margin]
detailed_placement
check_placement

save_stage legal
