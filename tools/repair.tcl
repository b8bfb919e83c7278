# Repair settings of the router, stored in the design before the first repair
# At high effort the repairs also take out port buffers that do not pay, which the sign-off's
# electrical check fails, so every port keeps its own.
set_opt_config -effort high -keep_port_buffers 1
