# ECO 3 is made from release 4.0's spare cells and new metal alone
ECO_METAL_ONLY = 1

# The floor enters the readout's emit condition at one net, so the patch drives that net's load
# from a new net instead of copying the cones of the 280 readout registers behind it
ECO_PATCH_OPTIONS = --resubstitute --rewire --seeds 1 2

# Rounds of timing repair on the routed patch with free spares (flow/eco_repair.tcl), at a setup
# margin of 10 ps, and hold raised to 10 ps where setup allows
ECO_REPAIR_ROUNDS = 1
ECO_REPAIR_SLACK = 10
ECO_REPAIR_TRIES = 12
ECO_HOLD_MARGIN = 10
# sp_ready's end at the readout stands near the south edge, 40 um below the nearest group
ECO_HOLD_REACH = 50
# Release 4.0's worst hold end, sp_ready into the readout's transfer flag, which the patch does
# not touch
ECO_HOLD_ENDS = u_readout.point_emitted*/D
