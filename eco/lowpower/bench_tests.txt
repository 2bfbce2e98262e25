# Tests of the low-power revision in the copied testbench, one plusarg line each, and its added design files
# No test is added: the locked bench, with ECO 1's and ECO 2's patches, runs unchanged on the revision's RTL.
# The assertions on the macros' clock gates are bound into the design beside tb/jcr_checks.sv.
file tb/jcr_gate_checks.sv
