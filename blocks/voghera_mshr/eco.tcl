# voghera_mshr ECO settings and edits, sourced by the eco stage

# Hold margin on the ports, on top of the block's hold margin. On run F the
# flow's reference register for the port budgets launched l2_vic_addr[12]
# 21 ps later at the fast corner than sign-off's did (hold -1.8 ps in the flow,
# -23.0 ps at sign-off), so port paths need about that much more.
set block(eco_port_hold_margin_ps) 20

# Clock edits, made before the stage's repairs
# The gated branch of the R2 registers hangs 14 buffers on one net that spans
# 80 by 60 um. With global-route parasitics its north-west loads were clocked
# up to 718 ps, 213 ps after the registers that they feed, and 775 of the
# 1,198 failing endpoints started there (run record Rebuild, run L). Those
# six loads get a buffer of their own.
proc eco_edits {} {
  set loads {}
  foreach name {clkbuf_3_0_0_u_alloc.r2_gclk clkbuf_3_1_0_u_alloc.r2_gclk clkbuf_3_2_0_u_alloc.r2_gclk
                clkbuf_3_3_0_u_alloc.r2_gclk clkbuf_split_117 clkbuf_split_153} {
    lappend loads [get_pins $name/A]
  }
  insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -net [get_nets clknet_0_u_alloc.r2_gclk] -load_pins $loads \
    -location {60 100} -buffer_name clkbuf_eco_r2_0 -net_name clknet_eco_r2_0
  # The tool appends a number to the names given, so the new net is found
  # from a load
  set net [[[[ord::get_db_block] findInst clkbuf_3_1_0_u_alloc.r2_gclk] findITerm A] getNet]
  if {[$net getName] eq "clknet_0_u_alloc.r2_gclk"} {
    fail "eco: the r2 branch buffer was not inserted"
  }
  $net setSigType CLOCK
  puts "eco: [[[$net getFirstOutput] getInst] getName] drives [$net getName]"
}
