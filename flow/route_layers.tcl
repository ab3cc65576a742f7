# Routing layers and the capacity kept back on each for detailed routing

# Metal2 and Metal3 carry the cells' pin access and the SRAM pin rows, so
# the detailed router gets 30% of their capacity held back, and 15% of the
# two upper layers.
set layer_adjustments {Metal2 0.3 Metal3 0.3 Metal4 0.15 Metal5 0.15}
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Nets of the clock trunk and the upper tree levels, which reach no clock
# pin of a register, keep to the upper layers.
set_routing_layers -signal $signal_layers -clock Metal4-Metal5
