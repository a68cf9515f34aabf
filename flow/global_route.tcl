# lower-layer capacity
# The first detailed route met 33,512 violations, most of them M2 end-of-line keep-outs and M3 shorts in the dense
# middle of the columns, while global route had left M5 and M6 at 20% and 13%. Less M2 and M3 capacity moves global
# routes up before the detailed router sees them.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4

# top's buses beside M7 wires
# Every free M7 track lies beside a reserved one, which the top fills with its buses. Extracted with those buses and
# their coupling counted twice (the M7 bus check's late view), the long M7 nets of run 08 gained a median 0.24 fF
# for each um of M7, on top of the 0.147 fF/um that the platform gives. Setup repair at the slow corner counts it.
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
set rc_text [read $rc_file]
close $rc_file
if {![regexp -line {^\s*set_layer_rc\s+-layer\s+M7\s+-resistance\s+(\S+)} $rc_text -> m7_resistance]} {
  error "global route: no M7 resistance in $::env(PLATFORM_DIR)/setRC.tcl"
}
set_layer_rc -corner slow -layer M7 -resistance $m7_resistance -capacitance 0.387
