# timing of the views and of the flat figures that they are compared with
# by default the router times the inputs of a gate that carry one signal as switching together. Its view
# writer then applies that to some reconvergent paths and not to others, and an arc of the view can lie
# tens of picoseconds off the router's own flat timing. Timed one by one, as a top's timer and the
# sign-off timer time them, the view and the flat figures agree.
set_joint_inputs 0
