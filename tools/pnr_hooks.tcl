# ROUTER OPTIONS
# Sourced by the layout stages that repair hold. The router pads every end a little past the margin unless told
# not to, and the margin in flow/settings.tcl already holds what routing takes off, so only ends that miss it are
# padded.
set hold_repair_options {-hold_missed_only}
