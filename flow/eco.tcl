# timing and transition repair on the routed database, one round of the final stage (flow/eco.sh)
# Unchanged cells keep their place and their wires. Only the nets of new, resized or moved cells lose their wires and
# are routed again, so that the detailed router starts from the routed block. The round reads its database, the
# parasitics and the guides from the previous round, or from the routed stage in the first round.
# The constraints come after the parasitics, so the flow's loader reads an empty SDC here.
source $::env(SCRIPTS_DIR)/load.tcl
set results_dir $::env(RESULTS_DIR)
set ::env(RESULTS_DIR) [file dirname $::env(IW_ECO_INPUT)]
load_design [file tail $::env(IW_ECO_INPUT)] [file tail $::env(IW_ECO_INPUT_SDC)]
set ::env(RESULTS_DIR) $results_dir
set eco_dir $::env(IW_ECO_RESULTS)
file mkdir $eco_dir
set block [ord::get_db_block]
set setup_margin $::env(IW_ECO_SETUP_MARGIN)

# The flow's loader leaves the list of cells not to use to each stage's own script. Without it the repair can drive a
# long wire with a delay cell such as HB1xp67.
set_dont_use $::env(DONT_USE_CELLS)

# The flow's constraints leave scan_en free with a shift budget (flow/flow_scan_enable.sdc), so that the scan inputs
# keep their hold checks. Setup is repaired and judged with scan_en at 0, as in the func mode and the M7 bus check,
# and hold with scan_en free, as in both modes together.
proc func_view {on} {
  if {$on} {
    set_case_analysis 0 [get_ports scan_en]
  } else {
    unset_case_analysis [get_ports scan_en]
  }
}

proc eco_report {label} {
  foreach {view side name} {1 max setup 0 min hold} {
    func_view $view
    foreach corner {slow fast} {
      set paths [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -endpoint_path_count 1]
      set slack [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
      puts [format "eco %-6s %-4s %-5s worst %.1f ps" $label $corner $name $slack]
    }
  }
  puts "eco $label: [sta::max_slew_violation_count] transition, [sta::max_capacitance_violation_count] capacitance violations"
}

# routed parasitics
# They come from extractions in sessions of their own (flow/m7_bus_timing.tcl, as in the M7 bus check): with OpenRCX
# run in this session before the repair, the detailed router met millions of violations. The slow corner has the
# top's buses on every reserved M7 track, their coupling counted twice on late paths and not at all on early ones, as
# in the M7 bus check; the fast corner, where hold binds, has the tracks empty.
read_spef -corner slow -max $::env(IW_ECO_BUS_SPEF)
read_spef -corner slow -min $::env(IW_ECO_BUS_EARLY_SPEF)
read_spef -corner fast $::env(IW_ECO_HOLD_SPEF)

# The flow's constraints are read afresh, after the parasitics, as the sign-off command and the M7 bus check read
# theirs: they choose the port budgets' reference register by its clock arrival on the extracted wires. The SDC
# written with the routed database keeps the register chosen on estimated wires after the clock tree (run 12: 8.7 ps
# apart at the worst endpoint).
set ::clock_tree_built 1
read_sdc $::env(IW_FLOW_SDC)
set_propagated_clock [all_clocks]
set reference [lsearch -exact $::outside -reference_pin]
if {$reference < 0} {
  error "eco: the constraints gave the port budgets no reference register ($::outside)"
}
puts "eco: port budgets count from [get_full_name [lindex $::outside $reference+1]]"

# The flow gives the memories' clock pins 15 ps more hold uncertainty for repair on estimated wires. Here the wires
# are extracted, so those pins go back to the constraints' 10 ps.
set_clock_uncertainty -hold 10 [get_pins -of_objects [get_cells -filter "ref_name == fakeregfile_32x46" *] \
  -filter "name == wclk || name == rclk"]

eco_report before

# A routed database that meets the setup margin in the func view and has no hold, transition or capacitance violation
# in this view is this round's result as it is, fill included.
func_view 1
set setup_worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
func_view 0
if {$setup_worst >= $setup_margin && [sta::worst_slack_cmd min] >= 0 && [sta::max_slew_violation_count] == 0
    && [sta::max_capacitance_violation_count] == 0} {
  puts "eco: nothing to repair, the database is this round's result"
  orfs_write_db $eco_dir/6_1_fill.odb
  orfs_write_sdc $eco_dir/6_1_fill.sdc
  file copy -force $::env(IW_ECO_GUIDES) $eco_dir/route.guide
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
  read_guides $::env(IW_ECO_GUIDES)
}
global_route -start_incremental

# transitions first, then hold, then setup in the func view, then hold again, since faster cells on the setup paths
# can take hold slack
# The hold margin is small because this view reads hold about 3 ps worse than sign-off (run 08: -3.3 against -0.5 ps).
# The setup margin is the specification's target in the bus view plus the step that routing the changed nets adds.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin 2 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose
func_view 1
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose
func_view 0
repair_timing -hold -hold_margin 2 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose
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
  write_guides $eco_dir/route.guide
  write_db $eco_dir/eco_placed.odb

  # detailed route in sessions of its own
  # A detailed_route that stops on an error leaves its violation markers in the session, and a second call there
  # starts from them and never gets below them (run 08: 296 from the 4th pass to the 64th). Each attempt therefore
  # reads the database in a new session. Status 3 means that the router stopped on a pin without an access point
  # and that the attempt wrote the database back without that net's wires.
  set route_script [file join [file dirname [info script]] eco_route.tcl]
  for {set attempt 1} {1} {incr attempt} {
    puts "eco: route attempt $attempt"
    if {![catch {exec openroad -exit -no_init -no_splash -threads $::env(NUM_CORES) $route_script >@ stdout 2>@ stderr}]} {
      break
    }
    lassign $::errorCode class pid status
    if {$class ne "CHILDSTATUS" || $status != 3 || $attempt >= 8} {
      error "eco: detailed route failed in attempt $attempt ($::errorCode)"
    }
  }
} else {
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  orfs_write_db $eco_dir/6_1_fill.odb
  file copy -force $::env(IW_ECO_GUIDES) $eco_dir/route.guide
}

orfs_write_sdc $eco_dir/6_1_fill.sdc
