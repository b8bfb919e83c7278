# ECO 3 is made from release 4.0's spare cells and new metal alone
ECO_METAL_ONLY = 1
ECO_PATCH_OPTIONS = --resubstitute --seeds 1 2
