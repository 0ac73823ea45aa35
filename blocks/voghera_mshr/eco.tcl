# voghera_mshr ECO settings, sourced by the eco stage

# Hold margin on the ports, on top of the block's hold margin. On run F the
# flow's reference register for the port budgets launched l2_vic_addr[12]
# 21 ps later at the fast corner than sign-off's did (hold -1.8 ps in the flow,
# -23.0 ps at sign-off), so port paths need about that much more.
set block(eco_port_hold_margin_ps) 20

# Spread nets: loads over the slew threshold on the routed extraction, on a
# net that spreads over more than the span, get a buffer for each square of
# the span. The threshold is the Liberty limit of 320 ps at SS less repair's
# margin of 20%. A square of 30 um keeps each new net within about 60 um of
# wire; the run S net that broke the limit spread 88 by 21 um.
set block(eco_split_slew_ps) 256
set block(eco_split_span_um) 30.0
set block(eco_split_buffer) BUFx4f_ASAP7_75t_L
# Only nets of 16 loads or more are split. A trial on run S's routed
# database that split every spread net (349 nets, 683 buffers) cured the
# test enables but left 367 logic pins over the limit, against 28 without
# the split: a flop's weak output then drove the long wire to a far buffer,
# and the rerouted wires ran about three times their Steiner length.
set block(eco_split_min_loads) 16

# Detour factor of the changed nets' estimate. On run T the nets that the ECO
# rerouted ran 2.37 times their bounding box at the 90th percentile, against
# 1.57 for the first routes of the same block, and the ECO's estimates of
# them were 36 ps better than their routes on the worst path.
set block(eco_wire_scale) 1.5

# Setup margin of the ECO's sizing. The routes of the changed nets gave back
# 2.6 ps on run V (+1.9 ps on estimates, -0.7 ps on the final extraction)
# and 2.8 ps on run U.
set block(eco_setup_margin_ps) 5
# Setup margin of the rounds after the first, which route the nets that they
# change through the regions where the first round's routes went the long
# way. On run AE those routes gave back 13.9 ps in the second round (+7.3 ps
# estimated, -6.6 ps extracted) and 11.5 ps in the third (+24.1 ps, +12.6 ps).
set block(eco_late_setup_margin_ps) 15

# Rounds of the ECO. On run W one round left 8 pins over the slew limit at
# sign-off (worst 1.11 ns): seven nets of its own repair, with one or two
# loads within 39 um, that its incremental global route sent 233 to 466 um
# round the congested centre. A further round reads such routes extracted:
# one more round on run W's ECO result (the flow's extraction, 4 threads)
# left no slew or capacitance miss, with setup +30.2 ps and hold +7.6 ps
# against +31.5 ps and +7.0 ps before. On run AE the second round routed
# 340 nets again and the third 11, and their routes gave back 13.9 and
# 11.5 ps; a fourth round reads the third's routes, and the stage keeps the
# best of the databases that it judged.
set block(eco_rounds) 4

# Guides of the changed nets (flow/eco_guides.tcl) are left unset: the
# ECO's changed nets keep the incremental global route's guides. On run AA
# those routes sent short nets round the crowded centre, where the CAM's
# registers stand: 177 nets of its final database ran over three times
# their pins' half perimeter plus 20 um, against one on the routed
# database, up to 357 um for a half perimeter of 36 um, and they carried
# the setup miss (a request flit register's input net behind two long-wire
# buffers) and the slew misses (the CAM's clock gate copies' scan enables
# at 708 ps on a net 30 um across). Run AB tried guides along each such
# net's comb, one gcell wider on each side, in three forms on run AA's
# routed database, and each was stopped in the first round's detailed
# route, which run AA had ended at 180 markers after six passes:
# - nets over 1.5 times their comb plus 10 um (632 of 3,220 changed nets),
#   comb on M4 and M5: 4,565 markers after six passes;
# - the same nets, comb on M2 to M7: 4,826 after six, 2,456 after twelve
#   (mostly shorts and spacings on M2 to M4);
# - nets over their comb by more than 100 um (156 nets), comb on M2 to M7:
#   1,525 after five, against 271 on run AA after five.
# So the detours seem to go round real want of tracks in the centre; the
# router's markers were not read by place. The settings of the last form
# were:
#   set block(eco_guide_top_layer) M7
#   set block(eco_guide_detour) 1.0
#   set block(eco_guide_extra_um) 100.0
#   set block(eco_guide_halo) 1
