set results $::env(TOP_DIR)
file mkdir $results/views

read_db $results/final.odb

# Every layer that the block uses is closed over its whole outline, so the
# chip routes around it and joins the supply on the TopMetal2 pins.
write_abstract_lef -bloat_occupied_layers $results/views/greengage_ec.lef
