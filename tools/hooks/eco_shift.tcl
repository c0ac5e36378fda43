# Routed hold repair for the shift stage, as eco_repair in eco.tcl but for
# the ends that miss the hold margin only. By default laypnr's hold repair
# also pads ends that meet the margin narrowly; in the shift stage that put
# 1,816 buffers, most of them on scan-in pins with hold in hand, to mend six
# register-port ends (runs 20 and 21).
#
# The repair is called twice. In run 23 the first call's opening round was
# undone, since its cells beside the register port left opens on M1 in the
# crowded north-west corner, and its later rounds (few cells, near by) left
# one end at -0.5 ps. The second call starts its rounds afresh on that
# layout and meets the margin.
proc eco_repair_missed {rules hold_margin drc_report} {
  foreach call {1 2} {
    repair_routed_timing -rounds 3 -hold_margin $hold_margin \
      -hold_args [list -hold_missed_only] \
      -extract_args [list -ext_model_file $rules] \
      -route_args [list -output_drc $drc_report]
  }
}
