set level $::env(FLOW_LEVEL)
set build $::env(FLOW_BUILD)
file mkdir $build/reports

# settings: sections of "key = value" lines, values plain, quoted or in brackets
proc read_settings {path} {
  set settings {}
  set section ""
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    set line [string trim [regsub {#.*$} $line ""]]
    if {$line eq ""} {
      continue
    }
    if {[regexp {^\[(\w+)\]$} $line -> section]} {
      continue
    }
    if {![regexp {^(\w+)\s*=\s*(.*)$} $line -> key value]} {
      error "$path: cannot read '$line'"
    }
    dict set settings $section $key [string map {"\[" "" "\]" "" "," " " "\"" ""} $value]
  }
  close $file
  return $settings
}

set settings [read_settings $::env(FLOW_CFG)]

proc setting {section key} {
  dict get $::settings $section $key
}

# kit and macro views
read_lef $::env(KIT_TECH_LEF)
foreach lef [concat $::env(KIT_CELL_LEFS) $::env(FLOW_MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(FLOW_LIBS) $::env(FLOW_MACRO_LIBS)] {
  read_liberty $lib
}

# a pin of a released level at its place, from the level's pin table; the box is drawn as
# given, since place_pin centres it and widens a box of an odd number of units
proc place_pin_box {name layer x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "pin table: no port $name"
  }
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin [[ord::get_db_tech] findLayer $layer] \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  $pin setPlacementStatus PLACED
}

# a constraint that matches nothing stops the stage
proc read_constraints {} {
  utl::teeStringBegin
  read_sdc $::env(FLOW_SDC)
  set messages [utl::teeStringEnd]
  # STA-1122 is a Liberty arc that a second corner's library lacks, which linking
  # prints while the constraints are read; it says nothing of the constraints
  set unmatched [regexp -all -inline -line {^\[WARNING STA-(?!1122\])\d+\].*} $messages]
  if {[llength $unmatched]} {
    error "constraints: [join $unmatched {; }]"
  }
  source $::env(KIT_RC)
  set_dont_use $::env(FLOW_DONT_USE)

  # long nets of the top run on upper metal: their estimate takes the mean of
  # the kit's values for the horizontal and for the vertical layers named
  set layers [setting place wire_layers]
  if {[llength $layers]} {
    set values {}
    foreach {horizontal vertical} $layers {
      set_wire_rc -signal -layers [list $horizontal $vertical]
      lappend values [rsz::wire_signal_resistance [sta::cmd_corner]] [rsz::wire_signal_capacitance [sta::cmd_corner]]
    }
    set pairs [expr {[llength $values] / 2}]
    set resistance 0.0
    set capacitance 0.0
    foreach {r c} $values {
      set resistance [expr {$resistance + $r / $pairs}]
      set capacitance [expr {$capacitance + $c / $pairs}]
    }
    # per metre from the estimator, per micron in the session's kilohms and femtofarads
    set_wire_rc -signal -resistance [expr {$resistance * 1e-9}] -capacitance [expr {$capacitance * 1e9}]
  }

  # the reset bypass stays as written, so that a held test mode cuts the raw reset
  set bypass [get_cells -quiet -hierarchical {*u_bypass_invert *u_bypass_select}]
  if {[llength $bypass]} {
    set_dont_touch $bypass
  }
}

proc open_stage {stage} {
  read_db $::build/$stage.odb
  read_constraints
}

# the stages after the spare stage keep every spare as it was made
source flow/check_spares.tcl
proc save_stage {stage} {
  if {$stage in {legal placed cts route eco final}} {
    check_spares
  }
  write_db $::build/$stage.odb
}

proc micron {value} {
  ord::microns_to_dbu $value
}
