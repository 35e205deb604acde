# Placed layout checks

# design and constraints
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
read_sdc $::env(CHECK_SDC)
set block [ord::get_db_block]
set failures {}

# constraints
# An unconstrained endpoint or an unclocked register fails the layout. The
# slices' rst_n pins in the cluster carry a setup check from the slice's own
# bound on its asynchronous reset. Only a set_max_delay reaches them, which
# the constraint check calls unconstrained, so an endpoint that a bounded
# path reaches passes.
with_output_to_variable setup_report {check_setup -verbose -unconstrained_endpoints -no_clock -loops}
set unconstrained {}
set bounded {}
set other {}
foreach line [split [string trim $setup_report] \n] {
  set name [string trim $line]
  if {[regexp {^Warning: There are \d+ unconstrained endpoints} $line]} {
    set section endpoints
  } elseif {[regexp {^Warning: There are \d+ unclocked register/latch pins} $line]} {
    set section clocks
  } elseif {[info exists section] && $section eq "clocks" && [regexp {^\s+\S+$} $line]} {
    # A spare flop's clock pin is on a tie cell, so it clocks nothing and
    # passes, as in sign-off.
    if {[sta::pin_sim_logic_value [get_pins $name]] ni {0 1}} {
      lappend other "unclocked register pin $name"
    }
  } elseif {[info exists section] && $section eq "endpoints" && [regexp {^\s+\S+$} $line]} {
    set paths [find_timing_paths -to [get_pins $name] -path_delay max]
    if {[llength $paths] && [get_property [lindex $paths 0] slack] ne "INF"} {
      lappend bounded $name
    } else {
      lappend unconstrained $name
    }
  } elseif {$name ne ""} {
    unset -nocomplain section
    lappend other $line
  }
}
if {[llength $bounded]} {
  puts "endpoints bounded by set_max_delay alone: [join $bounded {, }]"
}
foreach name $unconstrained {
  lappend failures "constraints: unconstrained endpoint $name"
}
foreach line $other {
  lappend failures "constraints: $line"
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
  foreach other_macro $macros {
    set other_box [$other_macro getBBox]
    if {$other_macro ne $macro && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro [$macro getName] overlaps [$other_macro getName]"
    }
  }
}
puts "checked [llength $macros] macros"

# the level's own checks
if {[info exists ::env(CHECK_EXTRA)]} {
  source $::env(CHECK_EXTRA)
}

# supply pins
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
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
