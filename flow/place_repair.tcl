# FANOUT
# A net of 100 loads over 16 by 24 um kept its estimated slew under the limit through global routing and missed
# it once routed and extracted, at a point where no cell can be added. A fanout limit of 64 splits such nets here,
# while the new buffers can still be placed. The limit stays in this step, since the stage's SDC is copied.
set_max_fanout 64 [current_design]
repair_design_helper

# SETUP REPAIR
# Hold waits for the clock tree; with ideal clocks it would only add buffers that the tree makes useless.
estimate_parasitics -placement
repair_timing_helper -setup
