# Picture of the placed block, drawn from its DEF

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram_256x64 fakeram_256x128 fakeram7_256x256} {
  read_lef $platform/lef/$master.lef
}
read_def $::env(FLOW_DEF)

# Cell outlines and macros only. The layers are hidden, or the supply
# mesh would cover everything, and below about 1,200 pixels across the
# cells are too small to be drawn at all.
save_image -width 1200 -display_option {Layers/* false} $::env(FLOW_PICTURE)
