# voghera_mshr detailed routing settings, sourced by the droute and route
# stages

# Passes of the first detailed route. On run Z's global routes (14 threads)
# pass 35 ended at 133 minutes with 7 markers, all at two spots; passes 43 to
# 52 worked for 85 minutes on 5 markers at one spot, on one processor, without
# clearing them.
set block(route_passes) 36
# Marker repair after those passes: in round N, every net whose guides come
# within N times the margin of a marker loses its wires and is routed again,
# in a detailed route of the given passes
set block(route_repair_rounds) 4
set block(route_repair_margin_um) 1.0
set block(route_repair_passes) 20
