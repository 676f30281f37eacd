# laypnr's own timer settings, sourced by flow/settings.tcl in every layout
# session. Other tools that read the settings skip them.

# laypnr times the inputs of a gate as switching together by default, which
# shortened early delays by up to 14 ps against sign-off's timer on the
# closure layout, so hold repair padded paths that sign-off passes. One by one
# is how sign-off times them.
if {[llength [info commands set_joint_inputs]]} {
  set_joint_inputs 0
}
