# ps and fF; the slew limit is low enough that the long wire breaks it on its routed parasitics
create_clock -name clk -period 900 [get_ports clk]
set_max_transition 100 [current_design]
