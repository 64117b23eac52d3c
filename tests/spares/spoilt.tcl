source flow/load.tcl
open_stage final
set block [ord::get_db_block]
set group spare_c02r1
check_spares

# released and moved by one site
set gate [$block findInst ${group}_nand2x1_1]
lassign [$gate getLocation] x y
$gate setPlacementStatus PLACED
$gate setLocation [expr {$x + 54}] $y
if {![catch check_spares message]} {
  error "spare test: a moved spare passed"
}
puts "spare test: moved spare caught"
$gate setLocation $x $y
$gate setPlacementStatus FIRM
check_spares

# released and resized
set master [$gate getMaster]
$gate setDoNotTouch 0
$gate swapMaster [[ord::get_db] findMaster NAND2x2_ASAP7_75t_R]
if {![catch check_spares message]} {
  error "spare test: a resized spare passed"
}
puts "spare test: resized spare caught"
$gate swapMaster $master
$gate setDoNotTouch 1
check_spares

# with a table of used spares: one used spare left out of it, then tied again as the spare stage left it
if {$::spares_used ne ""} {
  set file [open $::spares_used]
  set rows [split [string trim [read $file]] "\n"]
  close $file
  set spare ""
  foreach row $rows {
    lassign [regexp -all -inline {\S+} $row] name pin net
    if {[string index $row 0] ne "#" && $net ne "-" && ![string match *_low $net]} {
      set spare $name
      break
    }
  }
  if {$spare eq ""} {
    error "spare test: $::spares_used connects no spare to a net of the design"
  }

  set table $::spares_used
  set channel [file tempfile unlisted]
  foreach row $rows {
    if {[lindex [regexp -all -inline {\S+} $row] 0] ne $spare} {
      puts $channel $row
    }
  }
  close $channel
  set ::spares_used $unlisted
  set caught [catch check_spares message]
  set ::spares_used $table
  file delete $unlisted
  if {!$caught} {
    error "spare test: a used spare missing from the table passed"
  }
  puts "spare test: used spare missing from the table caught"

  set inst [$block findInst $spare]
  set tie [$block findNet "[join [lrange [split $spare _] 0 1] _]_low"]
  set connections {}
  set touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $tie setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    lappend connections $iterm [$iterm getNet]
    $iterm disconnect
    if {[$iterm isInputSignal]} {
      $iterm connect $tie
    }
  }
  $inst setDoNotTouch $touch
  $tie setDoNotTouch 1
  if {![catch check_spares message]} {
    error "spare test: a used spare left tied passed"
  }
  puts "spare test: used spare left tied caught"
  $inst setDoNotTouch 0
  $tie setDoNotTouch 0
  foreach {iterm net} $connections {
    $iterm disconnect
    if {$net ne "NULL"} {
      $iterm connect $net
    }
  }
  $inst setDoNotTouch $touch
  $tie setDoNotTouch 1
  check_spares
}

# released and its output connected
set net [odb::dbNet_create $block spare_test_load]
$gate setDoNotTouch 0
[$gate findITerm Y] connect $net
$gate setDoNotTouch 1
if {![catch check_spares message]} {
  error "spare test: a connected spare passed"
}
puts "spare test: connected spare caught"
puts "spare test PASS"
