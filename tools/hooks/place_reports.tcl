# ==============================================================================
# place_reports.tcl -- laypnr's congestion and failing-path reports
# ==============================================================================
# check_routability routes a copy of the placed design and changes nothing, so
# it runs after the stage is saved.
set routable [check_routability -allow_congestion \
    -report_file $::flow_build/reports/4_place.congestion.rpt]
puts "place: routable $routable"
report_failing_paths -format tsv -max_count 50 -file $::flow_build/reports/4_place.failing.tsv
