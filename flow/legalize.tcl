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

# a port buffer joins the region of the cells that it serves when they all lie in one, as at
# the bus registers. Left out, the bus input buffers were placed east of the west region,
# beyond lane 0's SRAM once the lower band had no rows there, and every bus input crossed it twice
set joined 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getITermCount] != 1} {
    continue
  }
  set buffer [[lindex [$net getITerms] 0] getInst]
  if {![string match {BUF*} [[$buffer getMaster] getName]] || [$buffer getGroup] ne "NULL"} {
    continue
  }
  set groups {}
  foreach iterm [$buffer getITerms] {
    set other [$iterm getNet]
    if {$other eq "NULL" || $other eq $net || [$other getSigType] ne "SIGNAL"} {
      continue
    }
    foreach neighbour [$other getITerms] {
      if {[$neighbour getInst] ne $buffer} {
        lappend groups [[$neighbour getInst] getGroup]
      }
    }
  }
  set groups [lsort -unique $groups]
  if {[llength $groups] == 1 && $groups ne "NULL"} {
    $groups addInst $buffer
    incr joined
  }
}
puts "legal: $joined port buffers joined the region of their cells"

global_connect
repair_design -slew_margin [setting place slew_margin] -cap_margin [setting place cap_margin]
detailed_placement
check_placement

save_stage legal
