# Settings that the placed floorplan breaks: a squarer die, a narrower core, wider macro channels,
# shorter scan chains and signals only up to met4
set core_aspect 1.0
set macro_channel 80.0
set scan_chain_limit 800
set routing_layers met1-met4
set core_sites 5000
