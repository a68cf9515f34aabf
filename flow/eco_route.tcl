set eco_dir $::env(IW_ECO_RESULTS)
read_db $eco_dir/eco_placed.odb
set block [ord::get_db_block]

# Every net keeps its global-route guides. The detailed router then routes only the nets without wires in its first
# pass and keeps the other wires, but can still move any of them beside a violation in the later passes.
set drc_report $eco_dir/eco_route_drc.rpt
file delete $drc_report
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1} message]
set output [utl::teeStringEnd]

# The router can stop on a pin for which it finds no access point (DRT-1231), also on a net that the repair did not
# touch (run 08: a scan-enable pin with no new cell within 300 nm). That net loses its wire, and the parent session
# starts the route again in a new session.
if {$failed} {
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output]
  if {![llength $pins]} {
    error "eco: detailed route failed: $message"
  }
  foreach {line pin} $pins {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL"} {
      error "eco: DRT-1231 on $pin, which has no net"
    }
    puts "eco: route stopped at $pin, routing [$net getName] again"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  write_db $eco_dir/eco_placed.odb
  exit 3
}

if {![file exists $drc_report]} {
  error "eco: the detailed router wrote no $drc_report"
}
set file [open $drc_report]
set count [regexp -all {violation type:} [read $file]]
close $file
puts "eco: detailed route left $count violations"
if {$count} {
  error "eco: $count routing violations after detailed route"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $eco_dir/6_1_fill.odb
