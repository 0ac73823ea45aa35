# voghera_mshr clock tree settings, sourced by the cts stage

# Tree cells come from the kit's clock list; the root takes the largest buffer.
set clock(buffers) $kit(clock_buffers)
set clock(root_buffer) $kit(clock_root_buffer)
set clock(wire_layer) M5
