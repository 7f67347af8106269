# expect: markers
# A report with a line of no known kind (a cut-off bbox line) stops the stage
marker_nets $case_dir/markers_unparsed.rpt
