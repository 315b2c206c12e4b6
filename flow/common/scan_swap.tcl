# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Replace each plain flop by the scan flop of the same drive and flavor
# A scan flop has two pins more than its plain twin, which swapMaster refuses,
# so a new instance takes over the connections and then the old name.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> drive flavor]} {
    continue
  }
  set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_$flavor"]
  if {$scan_master eq "NULL"} {
    error "scan swap: no scan twin for $master_name"
  }
  set name [$inst getName]
  set scan [odb::dbInst_create $block $scan_master "${name}__scan"]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $scan rename $name
  incr swapped
}
puts "scan swap: $swapped flops"

# Check that no other register is left
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[$master isSequential] && ![string match "SDFH*" [$master getName]] && ![string match "ICG*" [$master getName]]} {
    error "scan swap: [$inst getName] ([$master getName]) has no scan twin"
  }
}
