# Tests of ECO 2 in the patched testbench, one plusarg line each
# None is added, because the sign-off takes at most twelve runs. test=parity runs ECO 2's cases after ECO 1's,
# which brings the twelve runs to about 22 s of processor time.
seconds 22
