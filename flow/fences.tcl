# Fences of the top's own logic, and the cells that join them

# Cells held to one box of the die by a region and its group
proc fence_cells {name box members} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
}

proc cells_named {prefix} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first $prefix [$inst getName]] == 0} {
      lappend cells $inst
    }
  }
  return $cells
}

# Ungrouped gates connected to inst through ungrouped gates, and the group that
# more than half of their connections to registers reach, or NULL where there is
# none or a port is reached. The logic between an ingress and its half-way stage
# joins the ingress this way, while a plain run from one fence to another joins
# neither, and nor does logic that feeds a register of no group. A partition's
# pins don't count, and clock, reset and enable trees are not followed.
proc fence_component {inst} {
  set cells [dict create $inst 1]
  set queue [list $inst]
  set reached [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue cell]
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      if {[llength [$net getITerms]] > 64} {
        continue
      }
      if {[llength [$net getBTerms]] > 0} {
        return [list [dict keys $cells] NULL]
      }
      foreach other [$net getITerms] {
        set next [$other getInst]
        if {[dict exists $cells $next]} {
          continue
        }
        if {[$next getGroup] ne "NULL"} {
          dict incr reached [$next getGroup]
        } elseif {[[$next getMaster] isSequential]} {
          dict incr reached NULL
        } elseif {![[$next getMaster] isBlock]} {
          dict set cells $next 1
          lappend queue $next
        }
      }
    }
    if {[dict size $cells] > 200} {
      return [list [dict keys $cells] NULL]
    }
  }
  set total [tcl::mathop::+ 0 {*}[dict values $reached]]
  dict for {group count} $reached {
    if {$group ne "NULL" && 2 * $count > $total} {
      return [list [dict keys $cells] $group]
    }
  }
  return [list [dict keys $cells] NULL]
}

# Synthesis leaves much of the fenced logic without its module's name, and repair
# adds its buffers to no group. Legalizing moves every cell that is not in a
# group out of each fence, and in a 12 um channel the nearest free rows are often
# 60 um or more away. So before each global placement and legalization these
# cells join the group that most of their connections reach, and once cells are
# placed, a cell that lies inside a fence joins its group.
proc join_fences {} {
  set block [ord::get_db_block]
  if {[llength [$block getRegions]] == 0} {
    return
  }
  set free {}
  foreach inst [$block getInsts] {
    if {[$inst getGroup] eq "NULL" && ![$inst isFixed] && ![[$inst getMaster] isBlock]} {
      lappend free $inst
    }
  }

  # Inside a region
  set inside 0
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    foreach box [$region getBoundaries] {
      foreach inst $free {
        if {[$inst getGroup] ne "NULL" || ![$inst isPlaced]} {
          continue
        }
        lassign [$inst getLocation] x y
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          $group addInst $inst
          incr inside
        }
      }
    }
  }

  # Connected mostly to one group
  set connected 0
  set done [dict create]
  foreach inst $free {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isSequential] || [dict exists $done $inst]} {
      continue
    }
    lassign [fence_component $inst] cells group
    foreach cell $cells {
      dict set done $cell 1
      if {$group ne "NULL"} {
        $group addInst $cell
        incr connected
      }
    }
  }
  puts "fences: $inside cells inside a fence and $connected connected mostly to one joined its group"
}
