# Mbira-JCR scan shift, in ps and fF
set sdc_mode shift

# Shift holds the divider gates open, so clk_half and clk_quarter carry clk_core and are not defined.
# test_mode is left free. Held at 1, it makes the enable of clk_core's root gate a constant 0, and the timer
# then passes no clock to the core registers, which shift only through the gate's test enable. Both of its
# values are timed instead, which covers shift.
# Every scan mux takes its scan input while the chains shift.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] jcr.sdc]
