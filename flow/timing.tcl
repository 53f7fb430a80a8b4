source flow/settings.tcl
set stage $::env(DBF_TIMING_STAGE)
set mode $::env(DBF_TIMING_MODE)
set corner $::env(DBF_TIMING_CORNER)
read_libraries $corner
read_db $build_dir/$stage.odb
read_spef $build_dir/$stage.spef
set ::clock_tree_built 1
read_mode $mode

# SLACK
set report $build_dir/reports/${stage}_${mode}_$corner.txt
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} >> $report

# LIMITS
# Sign-off judges slew and load on the nets that the mode holds constant
# too, so the constants are lifted first.
unset_case_analysis [get_ports {scan_en test_mode}]
if {[llength [bist_select_pins]]} {
  unset_case_analysis [bist_select_pins]
}
report_check_types -max_slew -max_capacitance -violators >> $report
