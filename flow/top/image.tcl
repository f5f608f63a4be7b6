read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(PAIR_LEF)
read_def $::env(IMAGE_DEF)
set_thread_count $::env(THREADS)

# The grid covers the whole die, so the metals are hidden to show the cells.
set hidden {}
foreach layer {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2} {
  lappend hidden -display_option [list Layers/$layer false]
}

# At some widths the renderer leaves grey squares over the partitions; a fixed
# scale of 1 um a pixel draws cleanly.
save_image -resolution 1.0 {*}$hidden $::env(IMAGE_PNG)
