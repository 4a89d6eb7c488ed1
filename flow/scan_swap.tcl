set block [ord::get_db_block]
set db [ord::get_db]

proc excluded_from_scan { name } {
  foreach pattern $::env(SCAN_EXCLUDE) {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

# scan_en net, which also drives the clock gates' test enable
set scan_en [[$block findBTerm scan_en] getNet]
if { $scan_en == "NULL" } {
  set scan_en [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_en
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFF} $master_name] } {
    continue
  }
  if { [excluded_from_scan [$inst getName]] } {
    incr kept
    continue
  }
  # SDFH has only QN, like DFFHQN, so the swap keeps the polarity and the chains invert
  if { ![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavour] } {
    utl::error FLW 901 "[$inst getName]: $master_name has no scan twin"
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if { $scan_master == "NULL" } {
    utl::error FLW 902 "no SDFHx${drive}_ASAP7_75t_$flavour in the libraries"
  }
  # the scan twin has two more pins, so the instance is made anew under its own name
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] != "NULL" } {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_en
  incr swapped
}

if { $swapped == 0 } {
  utl::error FLW 904 "no flip-flop was swapped to a scan flip-flop"
}
utl::info FLW 905 "scan swap: $swapped flip-flops to SDFH, $kept flip-flops kept out of the chains"
