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

# a constraint that matches nothing stops the stage
proc read_constraints {} {
  utl::teeStringBegin
  read_sdc $::env(FLOW_SDC)
  set messages [utl::teeStringEnd]
  set unmatched [regexp -all -inline -line {^\[WARNING STA-\d+\].*} $messages]
  if {[llength $unmatched]} {
    error "constraints: [join $unmatched {; }]"
  }
  source $::env(KIT_RC)
  set_dont_use $::env(FLOW_DONT_USE)
}

proc open_stage {stage} {
  read_db $::build/$stage.odb
  read_constraints
}

proc save_stage {stage} {
  write_db $::build/$stage.odb
}

proc micron {value} {
  ord::microns_to_dbu $value
}
