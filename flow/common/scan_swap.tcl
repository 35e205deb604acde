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

# open every clock gate while scan_en is high
# Synthesis ties each gate's test enable low. The tie cells that served only
# these pins go.
set gated 0
set ties {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set test_enable [$inst findITerm SCE]
  set tied [$test_enable getNet]
  if {$tied ne "NULL" && $tied ne $enable} {
    $test_enable disconnect
    set driver [$tied getFirstOutput]
    if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      dict set ties [[$driver getInst] getName] $tied
    }
  }
  $test_enable connect $enable
  incr gated
}
dict for {name net} $ties {
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy [$block findInst $name]
    odb::dbNet_destroy $net
  }
}
puts "joined the test enables of $gated clock gates to scan_en"

# check that no register is left out
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && [$inst findITerm SCE] eq "NULL" && ![$master isBlock]} {
    error "[$inst getName] ([$master getName]) has no scan twin"
  }
}
