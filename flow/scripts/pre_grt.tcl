source [file join [file dirname [info script]] padding.tcl]

# ROUTING RESOURCES
# The lower layers carry the cell pins and the rails, so global routing leaves more of them free; the stock 0.2 on
# every layer let met1 and met2 fill to the point that detailed routing cannot finish.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
set_routing_layers -signal met1-met4 -clock met3-met4
