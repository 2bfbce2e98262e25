# Tests of ECO 1 in the patched testbench, one plusarg line each
# None is added: the sign-off takes at most twelve runs and release 1.1 has twelve. test=parity runs
# ECO 1's parity_drop, parity_round and parity_bank after its own sequence, and each of them can also
# be run alone with its own +test.
