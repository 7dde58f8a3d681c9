# supplies
add_global_connection -net VPWR -inst_pattern .* -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VGND -inst_pattern .* -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# standard cells
# met4 also carries signals. Where a met4 strap crosses a gcell column, the strap and its via stacks down to the
# met1 rails leave global routing 14 of about 20 vertical tracks there, and with a strap every 27.6 um every vertical
# gcell edge that global routing left over capacity on the fifth and sixth bases lay in such a column, under the
# trellis's densest cells. The straps therefore stand 120 tracks apart, a VPWR and VGND pair every 110.4 um, and
# take about 2.5% of met4 (runs/route_global_congestion.rst, run 30). The static drop budget of 3% a rail leaves room
# for this: the sixth base dropped 0.08% with twice as many straps.
# Each via stack from a rail up to a strap is one cut wide. With four or five cuts a layer across the strap, its pads
# took met2 and met3 tracks at every row, and a strap column still overflowed on the eighth base. One cut gives
# global routing 2.0% more met2 capacity and 3.2% more met3 (run 31).
# The met5 straps are the block's supply pins, where the chip grid lands.
define_pdn_grid -name core_grid -voltage_domains CORE -pins met5
add_pdn_stripe -grid core_grid -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core_grid -layer met4 -width 1.6 -pitch 110.4 -offset 55.2
add_pdn_stripe -grid core_grid -layer met5 -width 3.2 -pitch 54.4 -offset 27.2
add_pdn_connect -grid core_grid -layers {met1 met4} -max_columns 1
add_pdn_connect -grid core_grid -layers {met4 met5}

# srams
# their supplies are met4 bars down both sides; the core's met5 straps cross them
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -cells {sky130_sram_.*} \
  -orient {R0 MX MY R180} -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}
