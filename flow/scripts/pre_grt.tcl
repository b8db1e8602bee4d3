source [file join [file dirname [info script]] padding.tcl]

# ROUTING RESOURCES
# The lower layers carry the cell pins and the rails, so global routing leaves more of them free for detailed
# routing. GRT_LAYER_ADJUSTMENTS gives the share held back on met1 to met4.
foreach layer {met1 met2 met3 met4} adjustment $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal met1-met4 -clock met3-met4
