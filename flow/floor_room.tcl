# Room for new cells in a filled database. Each new cell takes the nearest run
# of abutting fillers that is wide enough, only those fillers are removed, and
# every other cell stays locked while the legalizer checks the result. Each
# removed filler is logged for the frozen check's exceptions.

proc floor_filler_runs {block fill_masters} {
  set rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $fill_masters} {
      continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }

  # abutting fillers of a row form one run
  set runs {}
  dict for {y fillers} $rows {
    set row_runs {}
    set run {}
    set run_end -1
    foreach filler [lsort -integer -index 0 $fillers] {
      lassign $filler x0 x1 inst
      if {$x0 != $run_end && [llength $run] > 0} {
        lappend row_runs $run
        set run {}
      }
      lappend run $filler
      set run_end $x1
    }
    if {[llength $run] > 0} {
      lappend row_runs $run
    }
    dict set runs $y $row_runs
  }
  return $runs
}

proc floor_make_room {block cells fill_masters reason} {
  set runs [floor_filler_runs $block $fill_masters]
  set removed 0
  foreach inst $cells {
    set width [[$inst getMaster] getWidth]
    lassign [$inst getLocation] cell_x cell_y

    # nearest run position with enough width, searching rows outwards
    set best {}
    set best_distance {}
    set ys [lsort -integer [dict keys $runs]]
    set order [lsort -integer -index 0 [lmap y $ys {list [expr {abs($y - $cell_y)}] $y}]]
    foreach pair $order {
      lassign $pair row_distance y
      if {$best_distance ne "" && $row_distance >= $best_distance} {
        break
      }
      set run_index 0
      foreach run [dict get $runs $y] {
        set run_end [lindex $run end 1]
        set first 0
        foreach filler $run {
          set x0 [lindex $filler 0]
          if {$run_end - $x0 < $width} {
            break
          }
          set distance [expr {abs($x0 - $cell_x) + $row_distance}]
          if {$best_distance eq "" || $distance < $best_distance} {
            set best [list $y $run_index $first]
            set best_distance $distance
          }
          incr first
        }
        incr run_index
      }
    }
    if {$best eq ""} {
      error "floor: no filler run is wide enough for [$inst getName]"
    }

    # take fillers from the start of the position until the cell fits
    lassign $best y run_index first
    set row_runs [dict get $runs $y]
    set fillers [lindex $row_runs $run_index]
    set x0 [lindex $fillers $first 0]
    set last $first
    while {[lindex $fillers $last 1] - $x0 < $width} {
      incr last
    }
    for {set k $first} {$k <= $last} {incr k} {
      set filler [lindex $fillers $k 2]
      puts "floor removed filler [$filler getName]: room for [$inst getName]"
      odb::dbInst_destroy $filler
      incr removed
    }

    # the rest of the run stays available
    set parts {}
    foreach part [list [lrange $fillers 0 [expr {$first - 1}]] [lrange $fillers [expr {$last + 1}] end]] {
      if {[llength $part] > 0} {
        lappend parts $part
      }
    }
    dict set runs $y [lreplace $row_runs $run_index $run_index {*}$parts]

    set row_orient R0
    foreach row [$block getRows] {
      if {[[$row getBBox] yMin] == $y} {
        set row_orient [$row getOrient]
        break
      }
    }
    $inst setOrient $row_orient
    $inst setLocation $x0 $y
    $inst setPlacementStatus PLACED
  }

  # legalize with every other cell locked
  set locked {}
  foreach inst [$block getInsts] {
    if {$inst ni $cells && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  puts "floor room: [llength $cells] cells placed for $reason, $removed fillers removed"
}

# A resized cell keeps its place. The fillers under its new outline are
# removed; a cell that would still overlap another cell is moved instead.
proc floor_clear_resized {block cells fill_masters} {
  set moved {}
  foreach inst $cells {
    set box [$inst getBBox]
    set blocked 0
    foreach other [$block getInsts] {
      if {$other eq $inst} {
        continue
      }
      set other_box [$other getBBox]
      if {[$other_box xMin] >= [$box xMax] || [$other_box xMax] <= [$box xMin] ||
          [$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} {
        continue
      }
      if {[[$other getMaster] getName] in $fill_masters} {
        puts "floor removed filler [$other getName]: room for resized [$inst getName]"
        odb::dbInst_destroy $other
      } elseif {[[$other getMaster] isCoreAutoPlaceable]} {
        set blocked 1
      }
    }
    if {$blocked} {
      lappend moved $inst
    }
  }
  return $moved
}
