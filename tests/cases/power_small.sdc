# ------------------------------------------------------------------
# power_small.sdc
# Clock and ports of the power refusal test
# ------------------------------------------------------------------

create_clock -name core_clk -period 7.518 [get_ports clk]
set_input_delay -clock core_clk 1.0 [get_ports {a b}]
set_output_delay -clock core_clk 1.0 [get_ports y]
set_load 0.01 [get_ports y]
