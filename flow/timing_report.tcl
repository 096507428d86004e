# Timing summary

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
set total_slack [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set cell_count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![string match TAPCELL* [[$inst getMaster] getName]] && ![string match FILLER* [[$inst getMaster] getName]]} {
        incr cell_count
    }
}
puts [format "timing: setup %.1f ps, total %.1f ps, hold %.1f ps, %d cells" $setup_slack $total_slack $hold_slack $cell_count]
