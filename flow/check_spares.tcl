# every spare keeps the master, place and orientation that the spare stage gave it, stays
# fixed, and has no connection but its group's tie-low net, which holds nothing else
proc check_spares {} {
  set path $::build/spares.txt
  if {![file exists $path]} {
    error "spares: $path is missing"
  }
  set block [ord::get_db_block]
  set faults {}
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
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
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
  }
  close $file
  if {![dict size $listed]} {
    lappend faults "$path lists no spare"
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
  if {[llength $faults]} {
    foreach fault [lrange $faults 0 19] {
      puts "spares: $fault"
    }
    error "spares: [llength $faults] faults against $path"
  }
  puts "spares: [dict size $listed] spare cells as placed, none connected"
}
