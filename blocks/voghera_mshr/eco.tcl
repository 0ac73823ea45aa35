# voghera_mshr ECO edits, sourced by the eco stage after the routed database is loaded

# No ECO is defined for this block.
