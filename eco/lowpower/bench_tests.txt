# Tests of the low-power revision in the copied testbench, one plusarg line each
# None is added: the locked bench, with ECO 1's and ECO 2's patches, runs unchanged on the revision's RTL.
