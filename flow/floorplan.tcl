set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# cell and macro area, flops counted at their scan size
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set scan_master [$db findMaster [regsub {__(e?df)} [$master getName] {__s\1}]]
  if {$scan_master ne "NULL"} {
    set area [expr {double([$scan_master getWidth]) * [$scan_master getHeight] / ($dbu * $dbu)}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# core at 55% of cells, taps and macros
# taps stand one per 28 um of row (14 um checkerboard), so they take tap_share of the area that is not macro:
# core = (cells + macros (1 - tap_share)) / (0.55 - tap_share)
set utilization 0.55
set tap_master [$db findMaster $::env(TAP_CELL_NAME)]
set tap_share [expr {double([$tap_master getWidth]) / $dbu / 28.0}]
set core_area [expr {($cell_area + $macro_area * (1.0 - $tap_share)) / ($utilization - $tap_share)}]

# die of 1.4 by 1, core four rows inside it
# (1.4 h - 2 margin_x)(h - 2 margin_y) = core_area gives the die height h
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set aspect 1.4
set margin_y [expr {4 * $row_height}]
set margin_x [expr {round($margin_y / $site_width) * $site_width}]
set linear [expr {2.0 * ($aspect * $margin_y + $margin_x)}]
set constant [expr {4.0 * $margin_x * $margin_y - $core_area}]
set die_height [expr {($linear + sqrt($linear * $linear - 4.0 * $aspect * $constant)) / (2.0 * $aspect)}]
set die_height [expr {ceil(10.0 * $die_height) / 10.0}]
set die_width [expr {$aspect * $die_height}]

puts [format "floorplan: cells %.0f um2 after scan, macros %.0f um2, taps %.2f%% of free rows" \
  $cell_area $macro_area [expr {100.0 * $tap_share}]]
puts [format "floorplan: core %.0f um2 for %.0f%% would give a die of %.2f x %.2f um" \
  $core_area [expr {100.0 * $utilization}] $die_width $die_height]

# frozen outline
# The outline was frozen on the netlist of the specification's "Frozen outline" section, where the sizing above gave
# this die. Later netlists keep it, since the chip's floorplan holds the block at this size; their utilization is
# reported, and a netlist that needs more than 57% of the frozen core stops here.
set die_width 3396.12
set die_height 2425.80
set frozen_core [expr {($die_width - 2.0 * $margin_x) * ($die_height - 2.0 * $margin_y)}]
set frozen_utilization [expr {($cell_area + $macro_area * (1.0 - $tap_share)) / $frozen_core + $tap_share}]
puts [format "floorplan: frozen die %.2f x %.2f um, core %.0f um2, utilization %.2f%%" \
  $die_width $die_height $frozen_core [expr {100.0 * $frozen_utilization}]]
if {$frozen_utilization > 0.57} {
  error "the netlist needs [format %.1f [expr {100.0 * $frozen_utilization}]]% of the frozen core"
}

initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
make_tracks
