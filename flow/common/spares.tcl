# Spare cells for metal-only changes

set block [ord::get_db_block]
set db [ord::get_db]

# refuse a second run
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    error "[$inst getName] exists already, so the spare cells are in"
  }
}

# count the level's cells
# Tie cells are left out, since the flow gives every tied pin its own.
set level_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && ![string match sg13g2_tie* [$master getName]]} {
    incr level_cells
  }
}

# cells of one group: kind, cell, count
set group_kinds {
  flop  sg13g2_sdfrbp_1 1
  inv   sg13g2_inv_1    2
  nand2 sg13g2_nand2_1  2
  nor2  sg13g2_nor2_1   2
  a21oi sg13g2_a21oi_1  1
  o21ai sg13g2_o21ai_1  1
  mux2  sg13g2_mux2_1   1
  buf   sg13g2_buf_1    2
}
set group_size 0
foreach {kind cell count} $group_kinds {
  incr group_size $count
}

# about one percent of the level's cells
if {[info exists ::env(SPARE_GROUPS)] && $::env(SPARE_GROUPS) ne ""} {
  set groups $::env(SPARE_GROUPS)
} else {
  set groups [expr {max(1, round(0.01 * $level_cells / $group_size))}]
}
puts "spare cells: $groups groups of $group_size for $level_cells cells"

# plan one group: name, cell, tie net of each input
# The flop has tie cells of its own, because it stays free of dont_touch and
# its nets with it. No tie drives more than the kit's fanout limit of 8.
set fanout_limit 8
set plan {}
set low_loads {}
lappend plan [list tiehi_1 sg13g2_tiehi {}]
lappend plan [list tielo_1 sg13g2_tielo {}]
foreach {kind cell count} $group_kinds {
  for {set index 1} {$index <= $count} {incr index} {
    set ties {}
    foreach mterm [[$db findMaster $cell] getMTerms] {
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [$mterm getName]
      if {$kind eq "flop"} {
        lappend ties $pin [expr {$pin eq "RESET_B" ? "high_1" : "low_1"}]
      } else {
        lappend low_loads "${kind}_$index/$pin"
      }
    }
    lappend plan [list ${kind}_$index $cell $ties]
  }
}
set low_nets [expr {([llength $low_loads] + $fanout_limit - 1) / $fanout_limit}]
for {set tie 1} {$tie <= $low_nets} {incr tie} {
  lappend plan [list tielo_[expr {$tie + 1}] sg13g2_tielo {}]
}

# pack the group into rows no wider than its widest cell
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_width [tcl::mathfunc::max {*}[lmap item $plan {[$db findMaster [lindex $item 1]] getWidth}]]
set offsets {}
set x 0
set row 0
foreach item $plan {
  set width [[$db findMaster [lindex $item 1]] getWidth]
  if {$x > 0 && $x + $width > $row_width} {
    set x 0
    incr row
  }
  lappend offsets $x $row
  set x [expr {$x + $width}]
}
set group_rows [expr {$row + 1}]

# rows by height, and keep-outs
# Soft blockages are kept out too, because the level keeps its channels free
# of logic.
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
      lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lappend keepouts [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                             [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    }
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# whether a box on row boundaries lies on rows and off every keep-out
proc spare_room {x1 y1 x2 y2} {
  upvar 1 rows rows keepouts keepouts row_height row_height
  foreach keepout $keepouts {
    lassign $keepout kx1 ky1 kx2 ky2
    if {$x1 < $kx2 && $kx1 < $x2 && $y1 < $ky2 && $ky1 < $y2} {
      return 0
    }
  }
  for {set y $y1} {$y < $y2} {incr y $row_height} {
    if {![dict exists $rows $y]} {
      return 0
    }
    set covered 0
    foreach segment [dict get $rows $y] {
      if {[lindex $segment 0] <= $x1 && $x2 <= [lindex $segment 1]} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      return 0
    }
  }
  return 1
}

# sample the free area every 10 um along each row
# A sample is the lower left corner of a group with a row's margin round it.
set step [ord::microns_to_dbu 10.0]
set samples {}
dict for {y segments} $rows {
  foreach segment $segments {
    for {set x [lindex $segment 0]} {$x + $row_width <= [lindex $segment 1]} {incr x $step} {
      if {[spare_room [expr {$x - 4 * $site_width}] [expr {$y - $row_height}] \
                      [expr {$x + $row_width + 4 * $site_width}] [expr {$y + ($group_rows + 1) * $row_height}]]} {
        lappend samples [list $x $y]
      }
    }
  }
}
if {[llength $samples] < $groups} {
  error "the free core area has room for [llength $samples] spare groups, not $groups"
}

# Split the samples into columns and each column into parts of equal area,
# one part to a group, and take the sample nearest each part's centre.
set xs [lmap sample $samples {lindex $sample 0}]
set ys [lmap sample $samples {lindex $sample 1}]
set area_width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + $row_width}]
set area_height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + $group_rows * $row_height}]
set columns [expr {max(1, min($groups, round(sqrt($groups * double($area_width) / $area_height))))}]
set samples [lsort -integer -index 0 $samples]
set points {}
set done 0
set taken 0
for {set column 0} {$column < $columns} {incr column} {
  set in_column [expr {$groups / $columns + ($column < $groups % $columns)}]
  set end [expr {round(double([llength $samples]) * ($done + $in_column) / $groups)}]
  set column_samples [lsort -integer -index 1 [lrange $samples $taken [expr {$end - 1}]]]
  for {set part 0} {$part < $in_column} {incr part} {
    set first [expr {$part * [llength $column_samples] / $in_column}]
    set last [expr {($part + 1) * [llength $column_samples] / $in_column - 1}]
    set members [lrange $column_samples $first $last]
    set centre_x [expr {[tcl::mathop::+ {*}[lmap sample $members {lindex $sample 0}]] / double([llength $members])}]
    set centre_y [expr {[tcl::mathop::+ {*}[lmap sample $members {lindex $sample 1}]] / double([llength $members])}]
    set best ""
    foreach sample $members {
      lassign $sample x y
      set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set point $sample
      }
    }
    lappend points $point
  }
  incr done $in_column
  set taken $end
}

# orientation of the row segment under a point
proc spare_orient {x y} {
  upvar 1 rows rows
  foreach segment [dict get $rows $y] {
    lassign $segment x1 x2 orient
    if {$x1 <= $x && $x < $x2} {
      return $orient
    }
  }
  return R0
}

# make, tie and place each group
set core [$block getCoreArea]
set made [dict create]
set group 0
foreach point $points {
  incr group
  lassign $point group_x group_y
  set group_x [expr {[$core xMin] + ($group_x - [$core xMin]) / $site_width * $site_width}]
  set nets [dict create]
  set insts [dict create]
  foreach item $plan {offset_x offset_row} $offsets {
    lassign $item suffix cell ties
    set inst [odb::dbInst_create $block [$db findMaster $cell] spare_${group}_$suffix]
    set y [expr {$group_y + $offset_row * $row_height}]
    $inst setOrient [spare_orient $group_x $y]
    $inst setLocation [expr {$group_x + $offset_x}] $y
    $inst setPlacementStatus PLACED
    dict set insts $suffix $inst
    dict incr made [regsub {_\d+$} $suffix {}]
    if {[string match tie* $suffix]} {
      set net [odb::dbNet_create $block spare_${group}_[string map {tielo low tiehi high} $suffix]]
      [$inst findITerm [expr {$cell eq "sg13g2_tielo" ? "L_LO" : "L_HI"}]] connect $net
      dict set nets [$net getName] $net
    }
  }

  # flop pins on its own ties, gate inputs on the others in turns of eight
  foreach item $plan {
    lassign $item suffix cell ties
    foreach {pin tie} $ties {
      [[dict get $insts $suffix] findITerm $pin] connect [dict get $nets spare_${group}_$tie]
    }
  }
  set load 0
  foreach load_pin $low_loads {
    lassign [split $load_pin /] suffix pin
    set net [dict get $nets spare_${group}_low_[expr {$load / $fanout_limit + 2}]]
    [[dict get $insts $suffix] findITerm $pin] connect $net
    incr load
  }

  # keep repair and placement from removing or resizing the group
  # The flop stays free, because the clock tree builder stops on a dont_touch
  # flop. Its clock is a tie net, so it is no sink of any tree.
  dict for {suffix inst} $insts {
    if {$suffix ne "flop_1"} {
      $inst setDoNotTouch 1
    }
  }
  dict for {name net} $nets {
    if {$name ni [list spare_${group}_low_1 spare_${group}_high_1]} {
      $net setDoNotTouch 1
    }
  }
  puts [format "spare group %d: %d cells at (%.2f, %.2f) um" $group [dict size $insts] \
          [ord::dbu_to_microns $group_x] [ord::dbu_to_microns $group_y]]
}

# supply the spare cells
global_connect

set total 0
dict for {kind count} $made {
  incr total $count
}
puts "spare cells made: $total, [join [lmap {kind count} $made {list $kind $count}] {, }]"
