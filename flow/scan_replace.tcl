# Scan flops
source flow/libraries.tcl
read_db $build/2_2_power_grid.odb
read_sdc constraints/func.sdc

set db [ord::get_db]
set block [ord::get_db_block]

# Scan enable as the logic sees it, behind its port buffer
set enable [[$block findBTerm scan_en] getNet]
foreach iterm [$enable getITerms] {
  if {[[$iterm getMTerm] getIoType] eq "INPUT" && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    set enable [[[$iterm getInst] findITerm Y] getNet]
  }
}
puts "Scan enable net: [$enable getName]"

# OpenROAD's scan_replace does not serve ASAP7, and swapMaster refuses a master with
# more pins, so each DFFHQN flop is rebuilt as the SDFH of the same drive and flavour
# under its own name.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regsub {^DFFHQN} $master_name SDFH scan_name]} continue
  set name [$inst getName]
  set scan [odb::dbInst_create $block [$db findMaster $scan_name] ${name}_scan]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $enable
  odb::dbInst_destroy $inst
  $scan rename $name
  incr swapped
}
global_connect
puts "Scan flops: $swapped"

# Every flop must now be a scan flop.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master isSequential] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
    utl::error FLW 10 "[$inst getName] ([$master getName]) has no scan twin."
  }
}

write_db $build/2_3_scan.odb
