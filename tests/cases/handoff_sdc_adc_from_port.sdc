# Bad input for the hand-off SDC check, read after jcr_func_SS.sdc: the ADC budget counted from the clock port
# as if the clock reached the registers at once, so the check must find the ADC ports' slack changed.
set_input_delay 280 -clock [get_clocks {clk_core}] -max [get_ports {adc_data[*] adc_valid}]
set_input_delay 280 -clock [get_clocks {clk_core}] -min [get_ports {adc_data[*] adc_valid}]
