# ECO 2 is made from release 2.0's spare cells and new metal alone
ECO_METAL_ONLY = 1
ECO_PATCH_OPTIONS = --resubstitute --seeds 1 2

# Cells that the mapping leaves out. Each group holds one AO221, and the AO221 and three-input OR
# forms spread the patch over 35 groups where the plain forms take 26.
ECO_SPARE_BAR = AO221x1 OR3x1
