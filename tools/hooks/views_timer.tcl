# Timer setting of the views session of a layout with views_tied_inputs single
# (flow/views.tcl sources this file after loading the routed database).
#
# laypnr times the inputs of a gate that carry one net as switching together by default, and
# takes up to 9 ps off such an arc (logs/timing_models.txt); the sign-off's timer takes the
# table value. set_joint_inputs 0 times them one by one, so that the models carry the
# sign-off's delays.
set_joint_inputs 0
