# The placed level passes the timing check with its spares' tied clocks excused, and fails once a
# flop outside the spares has its clock tied to a spare's tie cell.
foreach library $::env(SPARE_TEST_LIBS) {
  read_liberty $library
}
read_db $::env(SPARE_TEST_DB)
set ::env(SCAN_EN_FREE) 1
read_sdc $::env(SPARE_TEST_SDC)
source [file dirname [info script]]/../flow/common/checks.tcl
check_timed

set block [ord::get_db_block]
set tie [lindex [lsearch -all -inline -glob [lmap inst [$block getInsts] { $inst getName }] spare_*_tielo] 0]
if { $tie eq "" } {
  utl::error FLW 980 "spare test: the layout has no spare tie cell"
}
set tie_net [[[$block findInst $tie] findITerm L] getNet]
$tie_net setDoNotTouch 0
set planted [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R] planted_flop]
foreach pin {CLK D SI SE} {
  [$planted findITerm $pin] connect $tie_net
}
if { ![catch { check_timed } message] } {
  utl::error FLW 981 "spare test: a planted flop with a tied clock passed the timing check"
}
puts "spare test: the planted flop failed the timing check as it must: $message"
