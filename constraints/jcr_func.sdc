# Mbira-JCR functional mode, in ps and fF
set sdc_mode func

# Scan logic is idle in the functional mode: the divider gates run and every scan mux takes its data input.
set_case_analysis 0 [get_ports test_mode]
# Scan enable is low outside shift.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] jcr.sdc]
