# The routed repair extracts with the nominal rules, while sign-off's slow corner takes 12% more
# capacitance and read the A_WEN net of run cand1 10% slower than this tool's timer, so slew keeps
# a margin of 25%. Setup and hold are left as the repair stage has them.
repair_routed_timing -rounds 1 -skip_hold \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -design_args {-slew_margin 25 -cap_margin 15}
