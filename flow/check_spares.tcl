# every spare keeps the master, place and orientation that the spare stage gave it, stays
# fixed, and has no connection but its group's tie-low net, which holds nothing else.
# a metal-only fix names the spares that it uses in a table (instance pin net, "-" for an
# open pin), and each of those has exactly the table's connections instead
set spares_list [expr {[info exists ::env(FLOW_SPARES_LIST)] ? $::env(FLOW_SPARES_LIST) : "$::build/spares.txt"}]
set spares_used [expr {[info exists ::env(FLOW_SPARES_USED)] ? $::env(FLOW_SPARES_USED) : ""}]

proc check_spares {} {
  set path $::spares_list
  if {![file exists $path]} {
    error "spares: $path is missing"
  }
  set block [ord::get_db_block]
  set faults {}

  # used spares, pin by pin
  set used {}
  if {$::spares_used ne ""} {
    if {![file exists $::spares_used]} {
      error "spares: $::spares_used is missing"
    }
    set file [open $::spares_used]
    foreach line [split [read $file] "\n"] {
      if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
        continue
      }
      set words [regexp -all -inline {\S+} [string map {\\ ""} $line]]
      if {[llength $words] != 3} {
        close $file
        error "spares: $::spares_used: cannot read '$line'"
      }
      lassign $words name pin net
      if {[dict exists $used $name $pin]} {
        lappend faults "$name/$pin is in $::spares_used twice"
      }
      dict set used $name $pin $net
    }
    close $file
    if {![dict size $used]} {
      lappend faults "$::spares_used lists no spare"
    }
  }

  set listed {}
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lassign $line name master x y orient group
    dict set listed $name 1
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend faults "$name is gone"
      continue
    }
    if {[[$inst getMaster] getName] ne $master} {
      lappend faults "$name is a [[$inst getMaster] getName], not a $master"
    }
    if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
      lappend faults "$name stands at [$inst getLocation] [$inst getOrient], not $x $y $orient"
    }
    if {[$inst isDoNotTouch] == [string match *_flop_* $name]} {
      lappend faults "$name has dont_touch [$inst isDoNotTouch]"
    }
    if {[$inst getPlacementStatus] ne "FIRM"} {
      lappend faults "$name is [$inst getPlacementStatus], not FIRM (FIXED in DEF)"
    }
    set pins {}
    if {[dict exists $used $name]} {
      set pins [dict get $used $name]
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]

      # a used spare: the table's net on every signal pin, and no output on a tie net
      if {[dict exists $used $name]} {
        set on [expr {$net eq "NULL" ? "-" : [string map {\\ ""} [$net getName]]}]
        if {![dict exists $pins $pin]} {
          lappend faults "$name/$pin is not in $::spares_used"
          continue
        }
        set want [dict get $pins $pin]
        dict unset pins $pin
        if {$on ne $want} {
          lappend faults "$name/$pin is on [expr {$on eq "-" ? "no net" : $on}], not $want as $::spares_used lists"
        } elseif {[$iterm isOutputSignal] && $name ne "${group}_tie" && [string match spare_*_low $on]} {
          lappend faults "$name/$pin drives the tie net $on"
        }
        continue
      }

      if {[$iterm isOutputSignal] && $name ne "${group}_tie"} {
        if {$net ne "NULL"} {
          lappend faults "$name/$pin drives [$net getName]"
        }
        continue
      }
      if {$net eq "NULL" || [$net getName] ne "${group}_low"} {
        lappend faults "$name/$pin is on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not ${group}_low"
      }
    }
    foreach pin [dict keys $pins] {
      lappend faults "$name has no signal pin $pin, which $::spares_used lists"
    }
  }
  close $file
  if {![dict size $listed]} {
    lappend faults "$path lists no spare"
  }
  foreach name [dict keys $used] {
    if {![dict exists $listed $name]} {
      lappend faults "$name is in $::spares_used but not in the spare list"
    }
  }

  # nothing but the group's own cells on a tie-low net, and no spare that the list lacks
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![dict exists $listed [$inst getName]]} {
      lappend faults "[$inst getName] is not in the spare list"
    }
  }
  foreach net [$block getNets] {
    if {![string match spare_*_low [$net getName]]} {
      continue
    }
    set group [string range [$net getName] 0 end-4]
    foreach iterm [$net getITerms] {
      if {![string match ${group}_* [[$iterm getInst] getName]]} {
        lappend faults "[$net getName] reaches [[$iterm getInst] getName]"
      }
    }
    if {[llength [$net getBTerms]]} {
      lappend faults "[$net getName] reaches a port"
    }
  }
  set against $path
  if {$::spares_used ne ""} {
    append against " and $::spares_used"
  }
  if {[llength $faults]} {
    foreach fault [lrange $faults 0 19] {
      puts "spares: $fault"
    }
    error "spares: [llength $faults] faults against $against"
  }
  if {$::spares_used eq ""} {
    puts "spares: [dict size $listed] spare cells as placed, none connected"
  } else {
    puts "spares: [dict size $listed] spare cells as placed, [dict size $used] connected as $::spares_used lists, the rest tied"
  }
}
