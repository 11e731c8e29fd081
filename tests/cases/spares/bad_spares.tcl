# The spare check on a placed database, then on bad copies of it in memory, each of which must fail
source flow/common/read.tcl
read_db $::env(DATABASE)
source flow/common/spare_check.tcl

set block [ord::get_db_block]
puts "spares test: [check_spares] spares as listed"

proc expect_fault {case} {
  if {![catch {check_spares} message]} {
    error "spares test: $case passed the check"
  }
  puts "spares test: $case fails with '$message'"
}

# A fixed cell can't be moved, so the gate is freed, moved by one site and fixed again.
proc move_to {inst x y} {
  $inst setPlacementStatus PLACED
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}
set gate [lindex [lsearch -all -inline -glob [lmap inst [spare_insts] { $inst getName }] *_nand2_0] 0]
set inst [$block findInst $gate]
lassign [$inst getLocation] x y
move_to $inst [expr {$x + 54}] $y
expect_fault "$gate moved by a site"
move_to $inst $x $y
check_spares

# a flop's scan enable off its tie
set flop [$block findInst [string map {_nand2_0 _flop_0} $gate]]
set enable [$flop findITerm SE]
set tie [$enable getNet]
$tie setDoNotTouch 0
$flop setDoNotTouch 0
$enable disconnect
$flop setDoNotTouch 1
expect_fault "[$flop getName]/SE untied"
$flop setDoNotTouch 0
$enable connect $tie
$flop setDoNotTouch 1
$tie setDoNotTouch 1
check_spares

# a spare that the list does not hold
set extra [odb::dbInst_create $block [$inst getMaster] spare_extra_nand2_0]
expect_fault "an unlisted spare"
odb::dbInst_destroy $extra
check_spares

# A metal-only change's used spares are held to their places alone: an untied input passes, a
# moved used spare and a used name that the list lacks fail.
set used_file $::env(BUILD)/place/spares_test_used.txt
set file [open $used_file w]
puts $file "$gate change_gate"
close $file
set ::env(SPARES_USED) $used_file
set input [$inst findITerm A]
set tie [$input getNet]
$tie setDoNotTouch 0
$inst setDoNotTouch 0
$input disconnect
$inst setDoNotTouch 1
puts "spares test: [check_spares] spares as listed, $gate used with its input untied"
move_to $inst [expr {$x + 54}] $y
expect_fault "used $gate moved by a site"
move_to $inst $x $y
set file [open $used_file w]
puts $file "spare_g999_nand2_0 change_gate"
close $file
expect_fault "a used spare that the list does not hold"
unset ::env(SPARES_USED)
expect_fault "$gate untied and not listed as used"
$inst setDoNotTouch 0
$input connect $tie
$inst setDoNotTouch 1
$tie setDoNotTouch 1
check_spares

# a register without a clock beside the spare flops, which the flow's checks must stop on
source flow/common/constraints.tcl
set register [lindex [lsearch -all -inline -glob [lmap inst [$block getInsts] {
  expr {[string match *DF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]] ? [$inst getName] : [continue]}
}] *] 0]
set clock [[$block findInst $register] findITerm CLK]
$clock disconnect
if {![catch {source flow/common/checks.tcl} message]} {
  error "spares test: $register without a clock passed the flow's checks"
}
puts "spares test: $register without a clock fails the flow's checks with '$message'"
puts "spares test: every bad copy failed"
