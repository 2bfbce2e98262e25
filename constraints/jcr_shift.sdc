# Mbira-JCR scan shift, in ps and fF
set sdc_mode shift

# Shift holds the divider gates open, so clk_half and clk_quarter carry clk_core and are not defined.
set_case_analysis 1 [get_ports test_mode]
# Every scan mux takes its scan input while the chains shift.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] jcr.sdc]
