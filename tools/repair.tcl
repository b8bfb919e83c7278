# Repair settings of the router, stored in the design before the first repair
set_opt_config -effort high
