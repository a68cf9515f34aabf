set case $::env(IW_M7_CASE)
if {$case ni {empty filled}} {
  error "m7 bus: IW_M7_CASE is $case, not empty or filled"
}
set out [file normalize $::env(IW_M7_OUT)]
file mkdir $out

# slow corner
suppress_message STA 1212
foreach lib $::env(IW_SLOW_LIBS) {
  read_liberty $lib
}
if {![file exists $::env(IW_ODB)]} {
  error "m7 bus: no database $::env(IW_ODB)"
}
read_db $::env(IW_ODB)

source $::env(IW_ROOT)/flow/m7_tracks.tcl

# block nets on M7 tracks
# Every free track lies beside a reserved one.
set on_track {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode != $odb::dbWireDecoder_POINT || [$decoder getLayer] ne $m7} {
      continue
    }
    set offset [expr {[lindex [$decoder getPoint] 0] - $origin}]
    if {$offset % $step == 0 && ($offset / $step) % 3 != 0} {
      lappend on_track [$net getName]
      break
    }
  }
}
puts "m7 bus $case: [llength $on_track] block nets with M7 wire beside a reserved track"

# top buses
if {$case eq "filled"} {
  source $::env(IW_ROOT)/flow/m7_bus_fill.tcl
}

# extraction
# Coupling down to 0.1 aF is kept, so that every M6 wire crossing under a bus keeps its share as coupling. The worst
# slack no longer moved below that threshold. The bus nets have no pins, which OpenRCX warns about once for each.
suppress_message RCX 114
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(IW_RCX_RULES) -max_res 0 -coupling_threshold 0.0001
# Only this case's files are removed: the other case can run beside this one in the same folder.
set spef $out/$case.spef
file delete $spef {*}[expr {$case eq "filled" ? [list $out/filled_late.spef $out/filled_early.spef] : {}}]
write_spef $spef
if {![file exists $spef]} {
  error "m7 bus: extraction wrote no $spef"
}

# switching neighbour
# A bus switching against the block net doubles the charge moved through their coupling, so late delays count that
# coupling twice (Miller factor 2). A bus switching with the net moves none, so early delays, which time the
# capturing clock, count it as zero.
if {$case eq "filled"} {
  set factor [expr {[info exists ::env(IW_BUS_COUPLING_FACTOR)] ? $::env(IW_BUS_COUPLING_FACTOR) : 2}]
  puts [exec $::env(PYTHON_EXE) $::env(IW_ROOT)/scripts/m7_bus_spef.py $spef $out/filled_late.spef $factor]
  puts [exec $::env(PYTHON_EXE) $::env(IW_ROOT)/scripts/m7_bus_spef.py $spef $out/filled_early.spef 0]
}

# func at the slow corner
# The parasitics are read before the constraints, as the sign-off command reads its SDC on the extracted layout: the
# constraints choose the port budgets' reference register by its clock arrival, which must count the wires. Read
# before the parasitics, they chose it on pin loads alone (run 12's final database, tracks empty: -0.9 ps, against
# +7.7 ps read after them and the sign-off command's +9.0 ps).
set ::clock_tree_built 1
cd $::env(IW_ROOT)
if {$case eq "filled"} {
  read_spef -max $out/filled_late.spef
  read_spef -min $out/filled_early.spef
} else {
  read_spef $spef
}
read_sdc constraints/iw_func.sdc
set_propagated_clock [all_clocks]
report_parasitic_annotation
set reference [lsearch -exact $::outside -reference_pin]
if {$reference < 0} {
  error "m7 bus: the constraints gave the port budgets no reference register ($::outside)"
}
puts "m7 bus $case: port budgets count from [get_full_name [lindex $::outside $reference+1]]"

set worst [sta::worst_slack_cmd max]
set total [sta::total_negative_slack_cmd max]
puts [format "m7 bus %s: worst setup slack %.1f ps, total %.1f ps at slow" $case \
  [sta::time_sta_ui $worst] [sta::time_sta_ui $total]]

set rank 0
foreach path [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
  if {[incr rank] > 10} {
    break
  }
  puts [format "m7 bus %s: path %d slack %.1f ps at %s" $case $rank \
    [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

# paths through the nets beside a bus
set slacks {}
foreach name $on_track {
  foreach pin [get_pins -of_objects [sta::find_net $name]] {
    lappend slacks [get_property $pin slack_max]
  }
}
if {[llength $slacks]} {
  puts [format "m7 bus %s: worst setup slack %.1f ps through the %d nets with M7 wire" $case \
    [tcl::mathfunc::min {*}$slacks] [llength $on_track]]
}
