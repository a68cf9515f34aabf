# Damages a copy of the placed database: the SI pin of one scan flop in the middle of a chain is left unconnected.
# scripts/check_floorplan.tcl must refuse the copy.

read_db $::env(IW_ODB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
    continue
  }
  set si [$inst findITerm SI]
  set net [$si getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  $si disconnect
  puts "cut the scan input of [$inst getName] from [$net getName]"
  break
}
write_db $::env(IW_FAULT_ODB)
