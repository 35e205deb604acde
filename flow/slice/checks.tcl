# Placed slice checks

# design and constraints
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
read_sdc $::env(CHECK_SDC)
set block [ord::get_db_block]
set failures {}

# constraints
# An unconstrained endpoint or an unclocked register fails the layout.
with_output_to_variable setup_report {check_setup -verbose -unconstrained_endpoints -no_clock -loops}
puts $setup_report
if {[string trim $setup_report] ne ""} {
  lappend failures "constraints: [lindex [split [string trim $setup_report] \n] 0]"
}

# cell placement
if {[catch {check_placement -verbose} message]} {
  lappend failures "placement: $message"
}

# macros: fixed, inside the core and apart
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach macro $macros {
  set box [$macro getBBox]
  if {![$macro isFixed]} {
    lappend failures "macro [$macro getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro [$macro getName] leaves the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $macro && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro [$macro getName] overlaps [$other getName]"
    }
  }
}
puts "checked [llength $macros] macros"

# supply pins
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open
      lappend failures "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "grid $net: $message"
  }
}

# verdict
foreach failure [lrange $failures 0 20] {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  error "[llength $failures] layout checks failed"
}
puts "layout checks passed"
