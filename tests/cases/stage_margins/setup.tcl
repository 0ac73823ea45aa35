# Setup margins by stage
set block(setup_margin_place_ps) 60
set block(setup_margin_cts_ps) 40
set block(setup_margin_route_ps) 20
