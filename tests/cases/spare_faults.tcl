# Bad input for the spare checks: the placed database with one spare removed, one spare input moved
# off its tie onto a register's output, and every group near one register taken out.
read_db $::env(SPARE_FAULT_SOURCE)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# dont_touch would refuse every edit below, so it is lifted and given back at the end.
set untouched {}
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[$object isDoNotTouch]} {
    lappend untouched [$object getName]
    $object setDoNotTouch 0
  }
}

# INCOMPLETE GROUP

odb::dbInst_destroy [$block findInst spare_g000_nand2x1_0]

# INPUT OFF ITS TIE

set register ""
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    set register $inst
    break
  }
}
set input [[$block findInst spare_g001_invx1_0] findITerm A]
$input disconnect
$input connect [[$register findITerm QN] getNet]

# NO GROUP NEAR ONE REGISTER

set box [$register getBBox]
set rx [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}]
set ry [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
set removed {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_g(\d+)_} [$inst getName] -> group] || $group in {000 001}} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
  if {hypot($x - $rx, $y - $ry) < 25} {
    lappend removed $group
  }
}
foreach inst [$block getInsts] {
  if {[regexp {^spare_g(\d+)_} [$inst getName] -> group] && $group in $removed} {
    odb::dbInst_destroy $inst
  }
}
foreach name $untouched {
  set object [$block findInst $name]
  if {$object eq "NULL"} {
    set object [$block findNet $name]
  }
  if {$object ne "NULL"} {
    $object setDoNotTouch 1
  }
}
puts "spare faults: spare_g000 lacks its NAND2, spare_g001_invx1_0/A is on [$register getName]/QN, groups [lsort -unique $removed] removed"
write_db $::env(SPARE_FAULT_DATABASE)
