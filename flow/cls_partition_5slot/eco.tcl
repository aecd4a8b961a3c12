# cls_partition ECO

set eco_setup_margin 5
set eco_hold_margin 5

# Edits by hand go here, ahead of legalization, as insert_buffer or
# size_cell commands with their reasons.
proc eco_edits {} {}
