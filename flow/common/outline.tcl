# DIE PLAN
# The die is 3:2. The top's channel and strip are set here, so that the
# partition can take the aspect that gives that die.
set die_aspect 1.5
set plan_channel_width 29.76                ;# 62 sites, the widest under 30 um
set plan_strip_rows 45                      ;# 170.10 um, from the nets that cross the strip
set plan_row_height 3.78
set plan_site_width 0.48
set plan_pair_margin_x 0.48                 ;# partition die beyond its core, each side
set plan_pair_margin_y 3.78
