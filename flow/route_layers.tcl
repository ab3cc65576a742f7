# Routing layers and the capacity kept back on each for detailed routing

# The SRAM pin rows in the channels fill up first, and any share held back
# there overflows, so no capacity is held back.
set layer_adjustments {Metal2 0.0 Metal3 0.0 Metal4 0.0 Metal5 0.0}
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Nets of the clock trunk and the upper tree levels, which reach no clock
# pin of a register, keep to the upper layers.
set_routing_layers -signal $signal_layers -clock Metal4-Metal5
