set corner $::env(CORNER)
set views $::env(VIEWS_DIR)
set top $::env(DESIGN_NAME)

# only this corner's libraries, so that no arc of the model takes another corner's delays
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(LAYOUT_ODB)
read_sdc $::env(VIEW_SDC)

extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $views/${top}_$corner.spef
read_spef $views/${top}_$corner.spef

# timing at this corner on the extracted wires
set report $views/timing_$corner.rpt
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_tns >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -format full_clock_expanded >> $report
report_checks -path_delay min -format full_clock_expanded >> $report

write_timing_model -library_name ${top}_$corner $views/${top}_$corner.lib
