# Global routing capacity of the top. The stock reserve of a quarter of the
# tracks is for pin access. Cell pins lie on M1 and M2, so M5 to M7, where
# the spine's long runs across its midline go, keep 5%. A full route of the
# repaired top left 11 tracks over at the midline with 10% and one with 5%.
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M7 0.05
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
