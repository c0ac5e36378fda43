# Picture of the routed block, drawn from its DEF

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram_256x64 fakeram_256x128 fakeram7_256x256} {
  read_lef $platform/lef/$master.lef
}
read_def $::env(FLOW_DEF)

# Wires on M2 to M4 only. The supply straps on M5 to M9 would cover the
# rest, and the timer's display controls do not tell them from signals.
foreach control {Layers/M1 Layers/M5 Layers/M6 Layers/M7 Layers/M8 Layers/M9
    Layers/V4 Layers/V5 Layers/V6 Layers/V7 Layers/V8} {
  gui::set_display_controls $control visible false
}
save_image -width 800 $::env(FLOW_PICTURE)
