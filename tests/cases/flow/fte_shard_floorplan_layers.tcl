# the flow set to route on M7
set routing_layers M1-M7
