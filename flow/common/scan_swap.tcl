# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# scan enable net
set enable_port [$block findBTerm scan_en]
set enable [$enable_port getNet]

# replace each plain flop by its scan twin, sg13g2_df* by sg13g2_sdf*
# The twin has two more pins, so it is a new instance under the old name
# that takes over every connection.
set swapped 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![string match sg13g2_df* $plain]} {
    continue
  }
  set twin [$db findMaster [regsub {^sg13g2_df} $plain sg13g2_sdf]]
  if {$twin eq "NULL"} {
    error "no scan flop replaces $plain"
  }
  set name [$inst getName]
  $inst rename "${name}_plain"
  set scan [odb::dbInst_create $block $twin $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      [$scan findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  odb::dbInst_destroy $inst
  [$scan findITerm SCE] connect $enable
  incr swapped
}
puts "swapped $swapped flops for scan flops"

# check that no register is left out
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && [$inst findITerm SCE] eq "NULL" && ![$master isBlock]} {
    error "[$inst getName] ([$master getName]) has no scan twin"
  }
}
