# ECO 2 is made from release 2.0's spare cells and new metal alone
ECO_METAL_ONLY = 1
ECO_PATCH_OPTIONS = --resubstitute --seeds 1 2

# Cells that the mapping leaves out. Each group holds one AO221, and the AO221 and three-input OR
# forms spread the patch over 35 groups where the plain forms take 26.
ECO_SPARE_BAR = AO221x1 OR3x1

# Rounds of timing repair on the routed patch: free spares as buffers and cells moved to nearer
# spares of their form, each kept only if the extracted timing improves (flow/eco_repair.tcl)
ECO_REPAIR_ROUNDS = 6
# A setup margin of 10 ps at the stage's extraction, which read 13 to 24 ps worse than sign-off's
ECO_REPAIR_SLACK = 10
