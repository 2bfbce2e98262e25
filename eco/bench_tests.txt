# Tests of ECO 1 in the patched testbench, one plusarg line each
