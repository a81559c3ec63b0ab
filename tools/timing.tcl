# Timing as sign-off reads it
# Sourced by the repairs after detailed route, the final report, the
# hand-off views, the read-back and flat timing, after the design is
# linked. The router's timer takes inputs of one gate that
# carry one signal as switching together, and shortens their early
# delays; sign-off's timer times each input alone. On one AO32 input of
# pb_reorder at the slow corner that took 5.5 ps off the early delay
# (tools/logs/timing_against_signoff.txt).
set_joint_inputs 0
