# Asks for 2 ns of setup slack at global route, which no run has.
set route_setup_margin -2.0
