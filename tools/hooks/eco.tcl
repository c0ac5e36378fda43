# Routed repair for the ECO stage. The router's own command repairs on
# extracted parasitics, reroutes the nets it touched and extracts again,
# and takes back a round that makes things worse. An incremental global
# route followed by a plain detailed route left opens and shorts on the
# touched nets here.
# Hold repair mends only the ends that miss its margin, as in the shift
# stage (tools/hooks/eco_shift.tcl).
proc eco_repair {rules setup_margin hold_margin drc_report} {
  repair_routed_timing -rounds 3 -setup_margin $setup_margin -hold_margin $hold_margin \
    -hold_args [list -hold_missed_only] \
    -extract_args [list -ext_model_file $rules] \
    -route_args [list -output_drc $drc_report]
}
