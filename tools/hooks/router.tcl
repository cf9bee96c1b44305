# Router settings

# Keep reset gates and registers as synthesis built them
# Repair may otherwise fold a reset gate into other logic or copy a register,
# and the equivalence check against the RTL then has far more to search.
set_opt_config -keep_reset_gates 1
set_opt_config -copy_registers off
