# outline targets
set aspect 1.4
set utilization 0.48
set margin 1.08

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set site NULL
foreach lib [$db getLibs] {
  if {$site eq "NULL"} {
    set site [$lib findSite $::env(PLACE_SITE)]
  }
}
if {$site eq "NULL"} {
  error "floorplan: no site $::env(PLACE_SITE)"
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

proc master_area {master dbu} {
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [master_area $master $dbu]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regsub {^DFFHQN(x\d+_)} [$master getName] {SDFH\1} twin]} {
    set scan_master [$db findMaster $twin]
    if {$scan_master eq "NULL"} {
      error "floorplan: no scan twin $twin for [$master getName]"
    }
    set scan_growth [expr {$scan_growth + [master_area $scan_master $dbu] - $area}]
    incr flops
  }
}

set core_area [expr {($cell_area + $scan_growth + $macro_area) / $utilization}]

# die height H from (aspect * H - 2 margin) * (H - 2 margin) = core area
set a $aspect
set b [expr {-2.0 * $margin * ($aspect + 1.0)}]
set c [expr {4.0 * $margin * $margin - $core_area}]
set height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
puts [format "floorplan: 48%% of the present cells would give a die of %.3f x %.3f um" \
  [expr {$aspect * $height}] $height]

# The outline was fixed at the RTL freeze from the cells of that netlist, so later RTL changes move the
# starting utilization and not the die.
set frozen_width 155.196
set frozen_height 110.970
set core_rows [expr {round(($frozen_height - 2.0 * $margin) / $row_height)}]
set core_sites [expr {round(($frozen_width - 2.0 * $margin) / $site_width)}]
set core_height [expr {$core_rows * $row_height}]
set core_width [expr {$core_sites * $site_width}]
set die_width [expr {$core_width + 2.0 * $margin}]
set die_height [expr {$core_height + 2.0 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "floorplan: cells %.1f um2, scan growth %.1f um2 over %d flops, macros %.1f um2" \
  $cell_area $scan_growth $flops $macro_area]
puts [format "floorplan: die %.3f x %.3f um (%.4f:1), core %.3f x %.3f um, utilization %.2f%%" \
  $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height \
  [expr {100.0 * ($cell_area + $scan_growth + $macro_area) / ($core_width * $core_height)}]]
