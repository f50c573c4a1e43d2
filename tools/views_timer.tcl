# The router's timer takes gate inputs that carry one signal as switching together, which
# slows stacked gates by up to half their delay. Sign-off's timer does not, so the views are
# written with it off, and their arcs then match sign-off's reading of the block.
set_joint_inputs 0

# The router marks the timing groups that hold early times with this comment in the models
# it writes, and the views session derates those groups by the early factor.
set views_early_note "/* Early times stand in the groups with an sdf_cond. */"
