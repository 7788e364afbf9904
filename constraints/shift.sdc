# ------------------------------------------------------------------
# shift.sdc
# Scan shift and capture mode constraints
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------

# test_mode selects the clk pad for every register. scan_en stays free,
# so that shift paths and the capture cycle's functional paths are both
# timed on the one scan clock, also between the trees that serve the
# link, APB and core domains in function.
set_case_analysis 1 [get_ports test_mode]

# The tester holds both resets released while it shifts.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports presetn]

# ------------------------------------------------------------------
# Scan clock
# ------------------------------------------------------------------

create_clock -name scan_clk -period 40.0 [get_ports clk]

set_clock_uncertainty -setup 0.21 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ------------------------------------------------------------------
# Board
# ------------------------------------------------------------------

source constraints/board.sdc

# ------------------------------------------------------------------
# Tester ports
# ------------------------------------------------------------------

# The tester drives and strobes every pin on the 40 ns scan cycle with
# the budgets of the APB interface, which runs at the same period.
set tester_inputs [get_ports {scan_en in_valid in_data[*] psel penable pwrite paddr[*] pwdata[*] enc_tick print_go head_fault_n gpio[*]}]
set_input_delay -clock scan_clk -max 16.0 $tester_inputs
set_input_delay -clock scan_clk -min 2.0 $tester_inputs

# out_clk carries the scan clock itself through its test mux, so it is
# a forwarded clock for the tester and takes no data budget.
create_generated_clock -name scan_out_clk -source [get_ports clk] -combinational [get_ports out_clk]

set tester_outputs [get_ports {in_ready prdata[*] pready pslverr out_frame out_data[*] print_busy irq chk_pair[*] gpio[*]}]
set_output_delay -clock scan_clk -max 18.0 $tester_outputs
set_output_delay -clock scan_clk -min 0.0 $tester_outputs
