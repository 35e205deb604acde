# Extraction of a routed level with its metal fill

# read the routed level
set block_odb $env(FILL_ODB)
read_db $block_odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
puts "read [$block getName] from $block_odb, [llength [$block getNets]] nets"

# set the cut resistances of sign-off's extraction
foreach {name ohms} $env(FILL_CUTS) {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    puts "Error: the technology has no layer $name"
    exit 1
  }
  $layer setResistance $ohms
}

# find the ground net
set grounds {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "GROUND"} {
    lappend grounds $net
  }
}
if {[llength $grounds] != 1} {
  puts "Error: [llength $grounds] ground nets in [$block getName], expected one"
  exit 1
}
set ground [lindex $grounds 0]

# add the fill to the ground net
# Each fill shape becomes a box of a special wire of its own on the ground
# net. The extractor reads a supply net's special wires as grounded metal,
# while it skips dbFill shapes altogether. The boxes are marked FILLWIRE, so
# that the count below tells them from the grid.
if {$env(FILL_INSERT)} {
  set fill_wire [odb::dbSWire_create $ground ROUTED]
  set die [$block getDieArea]
  set shapes [open $env(FILL_SHAPES)]
  set added 0
  while {[gets $shapes line] >= 0} {
    if {[string index $line 0] eq "#" || $line eq ""} {
      continue
    }
    lassign $line name x1 y1 x2 y2
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      puts "Error: the technology has no layer $name"
      exit 1
    }
    set box [lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $units)} }]
    lassign $box left bottom right top
    if {$left < [$die xMin] || $bottom < [$die yMin] || $right > [$die xMax] || $top > [$die yMax]} {
      puts "Error: a $name fill shape at $x1 $y1 $x2 $y2 lies outside the die of [$block getName]"
      exit 1
    }
    odb::dbSBox_create $fill_wire $layer $left $bottom $right $top FILLWIRE
    if {[incr added] % 100000 == 0} {
      puts "added $added fill shapes"
    }
  }
  close $shapes
  puts "added $added fill shapes to [$ground getName]"
} else {
  puts "fill insertion skipped"
}

# count the fill shapes by layer in the database
set counted {}
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box getWireShapeType] eq "FILLWIRE"} {
        dict incr counted [[$box getTechLayer] getName]
      }
    }
  }
}
set counts [open $env(FILL_COUNTS) w]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    set name [$layer getName]
    puts $counts "$name\t[expr {[dict exists $counted $name] ? [dict get $counted $name] : 0}]"
  }
}
close $counts

# stop before extraction on a count that differs from the layout's
if {$env(FILL_EXPECTED) ne ""} {
  set expected [open $env(FILL_EXPECTED)]
  foreach line [split [string trim [read $expected]] \n] {
    lassign [split $line \t] name wanted
    set found [expr {[dict exists $counted $name] ? [dict get $counted $name] : 0}]
    if {$found != $wanted} {
      puts "Error: $found fill shapes on $name in the database, $wanted in the layout"
      exit 1
    }
  }
  close $expected
  puts "fill shape counts agree with the layout"
}

# keep the filled database
if {$env(FILL_OUT_ODB) ne ""} {
  write_db $env(FILL_OUT_ODB)
}

# write a netlist of every instance for power
# Sign-off's netlist leaves out the decap and fill cells, which have no
# signal pins but leak.
if {$env(FILL_NETLIST) ne ""} {
  write_verilog $env(FILL_NETLIST)
}

# extract as sign-off does
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $env(FILL_RULES)
write_spef $env(FILL_SPEF)

puts "fill extraction finished"
