# timing and transition repair on the routed database
# Unchanged cells keep their place and their wires. Only the nets of new, resized or moved cells lose their wires and
# are routed again, so that the detailed router starts from the routed block.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set eco_dir $::env(IW_ECO_RESULTS)
file mkdir $eco_dir
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]

proc eco_report {label} {
  foreach corner {slow fast} {
    foreach side {max min} {
      set paths [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -endpoint_path_count 1]
      set slack [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
      puts [format "eco %-6s %-4s %-5s worst %.1f ps" $label $corner [expr {$side eq "max" ? "setup" : "hold"}] $slack]
    }
  }
  puts "eco $label: [sta::max_slew_violation_count] transition, [sta::max_capacitance_violation_count] capacitance violations"
}

# routed parasitics
# They come from extractions in sessions of their own: with OpenRCX run in this session before the repair, the
# detailed router met millions of violations. Setup at the slow corner is repaired with the top's buses on every
# reserved M7 track, their coupling counted twice (the M7 bus check's late view), and hold with the tracks empty.
read_spef -corner slow -max $::env(IW_ECO_BUS_SPEF)
read_spef -corner slow -min $::env(RESULTS_DIR)/6_final.spef
read_spef -corner fast $::env(RESULTS_DIR)/6_final.spef

# The flow gives the memories' clock pins 15 ps more hold uncertainty for repair on estimated wires. Here the wires
# are extracted, so those pins go back to the constraints' 10 ps.
set_clock_uncertainty -hold 10 [get_pins -of_objects [get_cells -filter "ref_name == fakeregfile_32x46" *] \
  -filter "name == wclk || name == rclk"]

eco_report before

# A routed database without a violation in this view is the final one as it is, fill included.
if {[sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0 && [sta::max_slew_violation_count] == 0
    && [sta::max_capacitance_violation_count] == 0} {
  puts "eco: nothing to repair, the routed database is the final one"
  orfs_write_db $eco_dir/6_1_fill.odb
  orfs_write_sdc $eco_dir/6_1_fill.sdc
  exit
}

# cells before the repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# the guides of global route are the incremental router's starting point
remove_fillers
if {![grt::have_routes]} {
  read_guides $::env(RESULTS_DIR)/route.guide
}
global_route -start_incremental

# transitions first, then hold, then setup
# The hold margin is small because this view reads hold about 3 ps worse than sign-off (run 08: -3.3 against -0.5 ps).
repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin 2 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose
repair_timing -setup -setup_margin 5 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose
eco_report after

# A cell swapped to another threshold voltage keeps its outline and pin shapes, so its wires stay.
proc same_footprint {old new} {
  if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
    return 0
  }
  foreach mterm [$old getMTerms] {
    set other [$new findMTerm [$mterm getName]]
    if {$other eq "NULL"} {
      return 0
    }
    set shapes [lmap pin [$mterm getMPins] {lmap box [$pin getGeometry] {
      list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]}}]
    set other_shapes [lmap pin [$other getMPins] {lmap box [$pin getGeometry] {
      list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]}}]
    if {$shapes ne $other_shapes} {
      return 0
    }
  }
  return [expr {[llength [$old getMTerms]] == [llength [$new getMTerms]]}]
}

set db [ord::get_db]
set new_cells {}
set swapped [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] in {FIRM FIXED COVER}} {
    continue
  }
  if {![dict exists $before $name]} {
    lappend new_cells $inst
  } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    if {[same_footprint [$db findMaster [lindex [dict get $before $name] 0]] [$inst getMaster]]} {
      dict set swapped $name 1
    } else {
      lappend new_cells $inst
    }
  }
}
puts "eco: [dict size $swapped] threshold swaps in place, [llength $new_cells] new or resized cells"

if {[llength $new_cells]} {
  # new and resized cells legalised around the locked rest
  set movable [dict create]
  foreach inst $new_cells {
    dict set movable [$inst getName] 1
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM FIXED COVER}} {
      $inst setPlacementStatus [expr {[dict exists $movable [$inst getName]] ? "PLACED" : "LOCKED"}]
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
      $inst setPlacementStatus [lindex [dict get $before $name] 2]
    }
  }

  # wires of the nets whose pins changed or moved
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] master location
      if {$location eq [$inst getLocation] && ($master eq [[$inst getMaster] getName]
          || [dict exists $swapped $name])} {
        continue
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [dict size $touched] nets to route again"
  global_route -end_incremental -allow_congestion

  proc route_again {net guides} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {![llength [$net getGuides]] && [dict exists $guides [$net getName]]} {
      foreach guide [dict get $guides [$net getName]] {
        odb::dbGuide_create $net {*}$guide
      }
    }
  }

  # The router cannot move a wire whose net has no guides, so a new net whose guides are full of kept wires is
  # routed through them as a short (run 08: 379 violations on 249 nets, the same from the 5th pass to the 64th).
  # After each round the nets of the violations lose their wires and get their guides back, and the router starts
  # again. A new cell can also take the only access point of an untouched neighbour's pin, and the router then stops
  # on that pin (DRT-1231). That net is treated the same way.
  set drc_report $eco_dir/eco_route_drc.rpt
  set guides [dict create]
  for {set round 1} {1} {incr round} {
    # The detailed router routes again every net that has guides, on top of its old wires. The database keeps the
    # guides of global route for every net, so each net that has its wires drops them here.
    set kept 0
    foreach net [$block getNets] {
      if {[$net getWire] eq "NULL"} {
        continue
      }
      incr kept
      if {[llength [$net getGuides]]} {
        if {![dict exists $guides [$net getName]]} {
          dict set guides [$net getName] [lmap guide [$net getGuides] {
            list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested]}]
        }
        $net clearGuides
      }
    }
    puts "eco: round $round, $kept nets keep their wires"

    for {set attempt 1} {1} {incr attempt} {
      file delete $drc_report
      utl::teeStringBegin
      set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter 8 -verbose 1} message]
      set output [utl::teeStringEnd]
      if {!$failed} {
        break
      }
      set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output]
      if {$attempt > 8 || ![llength $pins]} {
        error "eco: detailed route failed in round $round, attempt $attempt: $message"
      }
      foreach {line pin} $pins {
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL"} {
          error "eco: DRT-1231 on $pin, which has no net"
        }
        puts "eco: round $round attempt $attempt stopped at $pin, routing [$net getName] again"
        route_again $net $guides
      }
    }

    if {![file exists $drc_report]} {
      error "eco: the detailed router wrote no $drc_report in round $round"
    }
    set file [open $drc_report]
    set violations [read $file]
    close $file
    set nets [dict create]
    foreach {match name} [regexp -all -inline {net:(\S+)} $violations] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "eco: violation on $name, which is not a net"
      }
      if {[$net getSigType] ni {POWER GROUND}} {
        dict set nets $name $net
      }
    }
    set count [regexp -all {violation type:} $violations]
    puts "eco: round $round left $count violations on [dict size $nets] signal nets"
    if {$count == 0} {
      break
    }
    if {$round >= 4 || ![dict size $nets]} {
      error "eco: $count routing violations after round $round"
    }
    dict for {name net} $nets {
      route_again $net $guides
    }
  }
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $eco_dir/6_1_fill.odb
orfs_write_sdc $eco_dir/6_1_fill.sdc
