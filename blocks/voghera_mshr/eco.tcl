# voghera_mshr ECO edits, sourced by the eco stage after the routed database is loaded

# No hand edits are defined for this block. The stage repairs setup and hold
# against its own extraction; an edit goes into a proc named eco_edits.
