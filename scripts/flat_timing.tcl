set failures {}

source [file join [file dirname [info script]] inputs.tcl]

if {[catch {

set corner [input FLAT_CORNER]
set mode [input FLAT_MODE]
set reports [input FLAT_REPORTS]
file mkdir $reports
set limit_skew_ps [input FLAT_SKEW_LIMIT_PS]
set floor_setup_ps [input FLAT_SETUP_FLOOR_PS]
set limit_latest_ps [input FLAT_LATEST_LIMIT_PS]

# each level's netlist, and the tile instances that its parasitics describe
set top_netlist [existing [input FLAT_TOP_NETLIST]]
set tile_netlist [existing [input FLAT_TILE_NETLIST]]
set tile_spef [existing [input FLAT_TILE_SPEF]]
set tile_instances [input FLAT_TILE_INSTANCES]
set sdc [existing [input FLAT_SDC]]

# the top's parasitics may only be left out on purpose, for a trial before its routing
set top_spef [input FLAT_TOP_SPEF]
if {$top_spef ne "none"} {
  existing $top_spef
}

# one corner in the session
foreach lib [existing [input FLAT_LIBS]] {
  read_liberty $lib
}
read_verilog $tile_netlist
read_verilog $top_netlist
link_design egt_top

# parasitics: the top's own nets, then each tile copy
if {$top_spef ne "none"} {
  read_spef $top_spef
}
foreach instance $tile_instances {
  read_spef -path $instance $tile_spef
}

# the mode's constraints, with the port budgets counted from the built tree
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# every tile copy linked with its registers, and the parasitics that reached them
set registers [all_registers]
set counts {}
foreach instance $tile_instances {
  set prefix "[string map {\\ {}} $instance]/"
  set count 0
  foreach register $registers {
    if {[string first $prefix [get_full_name $register]] == 0} {
      incr count
    }
  }
  if {$count == 0} {
    lappend failures "no register found inside $instance"
  }
  lappend counts $count
}
puts "flat: $mode $corner registers [llength $registers], in the tiles $counts"
report_parasitic_annotation

# setup at the slow corner, hold at the fast one
if {$corner eq "ss"} {
  set check setup
  set path_delay max
} else {
  set check hold
  set path_delay min
}
report_checks -path_delay $path_delay -group_path_count 20 -sort_by_slack -digits 1 > $reports/${mode}_${corner}_$check.rpt
set wns [sta::worst_slack -$path_delay]
set file [open $reports/${mode}_${corner}_$check.rpt]
set endpoint ""
regexp -line {^Endpoint: (\S+)} [read $file] -> endpoint
close $file
puts "flat: $mode $corner ${check}_wns_ps [format %.1f $wns] at $endpoint"
if {$wns < 0} {
  lappend failures "$check slack [format %.1f $wns] ps in $mode at $corner"
} elseif {$check eq "setup" && $wns < $floor_setup_ps} {
  lappend failures "setup slack [format %.1f $wns] ps in $mode at $corner, under the release target of $floor_setup_ps ps"
}

# the same with endpoints inside the tiles, to tell the levels apart
set inside {}
foreach pin [all_registers -data_pins] {
  if {[string match {g_tile\[*\].u_tile/*} [get_full_name $pin]]} {
    lappend inside $pin
  }
}
with_output_to_variable tile_path {report_checks -path_delay $path_delay -to $inside -digits 1}
if {[regexp -line {^\s*(-?\d+\.\d+)\s+slack} $tile_path -> tile_wns]} {
  regexp -line {^Endpoint: (\S+)} $tile_path -> endpoint
  puts "flat: $mode $corner ${check}_wns_inside_tiles_ps $tile_wns at $endpoint"
}

# scan_en: the shift mode leaves it free, so that its paths to every scan
# flip-flop and clock gate, in the tiles too, are timed at the shift period
# (scan test description, Capture); a shift mode without such a path fails
if {$mode eq "shift"} {
  with_output_to_variable scan_path {report_checks -path_delay $path_delay -from [get_ports scan_en] -sort_by_slack -digits 1}
  if {![regexp -line {^\s*(-?\d+\.\d+)\s+slack} $scan_path -> scan_wns]} {
    lappend failures "no $check path from scan_en in $mode at $corner"
  } else {
    regexp -line {^Endpoint: (\S+)} $scan_path -> endpoint
    puts "flat: $mode $corner ${check}_wns_from_scan_en_ps $scan_wns at $endpoint"
    if {$scan_wns < 0} {
      lappend failures "$check slack $scan_wns ps from scan_en in $mode at $corner"
    }
  }
  with_output_to_variable scan_path {report_checks -path_delay $path_delay -from [get_ports scan_en] -to $inside -sort_by_slack -digits 1}
  if {![regexp -line {^\s*(-?\d+\.\d+)\s+slack} $scan_path -> scan_wns]} {
    lappend failures "no $check path from scan_en into the tiles in $mode at $corner"
  } else {
    regexp -line {^Endpoint: (\S+)} $scan_path -> endpoint
    puts "flat: $mode $corner ${check}_wns_from_scan_en_inside_tiles_ps $scan_wns at $endpoint"
  }
}

# core-domain skew over tile and top registers together: the spread of the
# clock arrival, without on-chip variation so that one pin's early and late
# agree; the path-based skew with uncertainty and CRPR is reported beside it
if {$mode eq "func"} {
  report_clock_skew -clock core_clk -digits 1 > $reports/skew_${corner}_paths.rpt
  unset_timing_derate
  with_output_to_variable latency {report_clock_latency -clock core_clk -digits 1}
  set file [open $reports/skew_${corner}_latency.rpt w]
  puts $file $latency
  close $file
  # the rising edge comes first in the report
  if {![regexp -line {^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+latency\s*$} $latency -> earliest latest]} {
    puts $latency
    lappend failures "clock latency of core_clk not read"
  } else {
    set skew [expr {$latest - $earliest}]
    puts "flat: $mode $corner core_clk_latency_ps [format %.1f $earliest] to [format %.1f $latest]"
    puts "flat: $mode $corner core_clk_skew_ps [format %.1f $skew]"
    if {$skew > $limit_skew_ps} {
      lappend failures "core_clk skew [format %.1f $skew] ps at $corner, above $limit_skew_ps ps"
    }
    if {$corner eq "ss" && $latest > $limit_latest_ps} {
      lappend failures "latest core_clk arrival [format %.1f $latest] ps at $corner, above $limit_latest_ps ps"
    }
  }
}

} message]} {
  puts "flat timing: $message"
  exit 1
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "flat timing FAIL: $failure"
  }
  exit 1
}
puts "flat timing PASS: $mode $corner"
exit 0
