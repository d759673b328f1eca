# Long clock nets stay on the clock layers in both routers.
set_net_routing -layers $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER) \
  [get_nets -quiet $::env(CLOCK_LONG_NETS)]
