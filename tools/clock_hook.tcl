# =============================================================================
# clock_hook.tcl
# laypnr settings for the top's clock trunk
# =============================================================================

# Layer range of the trunk and H-tree nets. The database keeps it, so the
# global and detailed routers and the ECO's routing keep to it, and nets
# behind buffers that a repair adds take it over.
proc hold_net_layers {layers nets} {
  set_net_routing -layers $layers [get_nets $nets]
}
