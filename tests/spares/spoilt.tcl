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
