# Routing congestion of a global-route stage as a picture, for the floorplan comparison. The
# stage's DEF holds no guides, so the open router routes it again in this session, with the
# flow's layers and reserves, and the picture shows its usage of each gcell.
source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(CONGESTION_DEF)
source $platform_dir/openRoad/make_tracks.tcl

# LAYERS
# The flow's global-route stage keeps back 0.40 of M2.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} [dict merge $layer_adjustments {M2 0.40}] {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion
report_wire_length -summary -global_route

# PICTURE
save_image -width $::env(CONGESTION_WIDTH) \
  -display_option {Layers/M1 false} -display_option {Layers/M2 false} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Nets/Signal false} \
  -display_option {{Heat Maps/Routing Congestion} true} \
  $::env(CONGESTION_PNG)
