# last global route updates
# Each update after a repair reroutes the nets that the repair touched and those around the gcell edges that are then
# over capacity, in up to three passes. After the timing repair and the last recovery a few single edges stayed one
# track over, in other places at each thread count (runs/route_global_congestion.rst, runs 19 and 20). Three more
# updates with no change give the router those passes again before detailed routing. The command line is printed
# first, as for the stage's own routes, so that tools/grt_overflow.py counts each update.
foreach pass {1 2 3} {
  global_route -start_incremental
  set report $::env(REPORTS_DIR)/congestion_post_update_$pass.rpt
  puts "global_route -end_incremental -congestion_report_file $report"
  global_route -end_incremental -congestion_report_file $report
}

# antennas
# Repaired on the global routes with 30% kept below each ratio, because the detailed routes come out longer.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
