source flow/load.tcl
open_stage $::env(FLOW_START)

# the buffers of synthesis and of timing-driven placement are planned anew from
# where the cells now stand, since they were chosen before the long nets were known
remove_buffers

# port buffers, then slew, load and fanout, then legal sites
estimate_parasitics -placement
buffer_ports

# an output that synthesis ties to a constant gets a tie cell of its own at its pin: one tie
# cell served 33 tag bits along the south edge, and repair buffered that net into a slew miss
proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}

set block [ord::get_db_block]
set tied 0
foreach net [$block getNets] {
  set ports [$net getBTerms]
  if {![llength $ports] || [$net getITermCount] != 1} {
    continue
  }
  set driver [[lindex [$net getITerms] 0] getInst]
  if {![regexp {^TIE(LO|HI)} [[$driver getMaster] getName]]} {
    continue
  }
  # the port whose name the net bears stays on it, since a reader takes a net of a port's
  # name for that port's net
  set kept [lsearch -exact [lmap bterm $ports {$bterm getName}] [$net getName]]
  if {$kept > 0} {
    set ports [concat [lindex $ports $kept] [lreplace $ports $kept $kept]]
  }
  foreach bterm [lrange $ports 1 end] {
    set name [regsub -all {\W} [$bterm getName] _]
    set tie [odb::dbInst_create $block [$driver getMaster] tie_$name]
    set own [odb::dbNet_create $block ${name}_tied]
    $bterm disconnect
    $bterm connect $own
    [output_pin $tie] connect $own
    lassign [$bterm getFirstPinLocation] found x y
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    incr tied
  }
  lassign [[lindex $ports 0] getFirstPinLocation] found x y
  $driver setLocation $x $y
  incr tied
}
puts "legal: $tied tied outputs with a tie cell each at the pin"

# buffer_ports passes by an input whose net reaches a held cell (the reset bypass), so
# such a port gets its buffer here, the held cells released for the reconnection only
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
