# Routed repair for the ECO stage. The router's own command repairs on
# extracted parasitics, reroutes the nets it touched and extracts again,
# and takes back a round that makes things worse. An incremental global
# route followed by a plain detailed route left opens and shorts on the
# touched nets here.
proc eco_repair {rules hold_margin drc_report} {
  repair_routed_timing -rounds 3 -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] \
    -route_args [list -output_drc $drc_report]
}
