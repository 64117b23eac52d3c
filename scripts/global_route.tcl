source flow/corners.tcl
source flow/load.tcl
open_routed_stage $::env(FLOW_START)
set out $::env(FLOW_OUT)
file mkdir $out

# the route stage's first global route, with its layers and adjustment
set_wire_rc -clock -layer [setting cts clock_wire_layer]
set layers [setting routing signal_layers]
set_routing_layers -signal $layers -clock [setting routing clock_layers]
set_global_routing_layer_adjustment $layers [setting route layer_adjustment]
global_route -congestion_report_file $out/congestion.rpt
write_guides $out/guides.txt

# every signal net with its pins: name, master, cell origin in um, direction
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set file [open $out/nets.txt w]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    lappend pins [join [list [$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$iterm getIoType]] |]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [join [list PORT/[$bterm getName] port - - [$bterm getIoType]] |]
  }
  puts $file "NET [$net getName] [$net getSigType] [join $pins { }]"
}
close $file
