# ------------------------------------------------------------------
# operating.sdc
# Clocks, ports and crossings of func and mbist
# ------------------------------------------------------------------

# Instance pins of the clock wrappers, found by pattern. The pattern
# must match exactly one pin of the flat netlist.
proc wrapper_pin {instance pin} {
    set pins [get_pins -hierarchical "*${instance}*/${pin}"]
    if {[llength $pins] != 1} {
        error "wrapper_pin: *${instance}*/${pin} matches [llength $pins] pins"
    }
    return $pins
}

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------

# Scan test is off outside shift: the test clock muxes pass the
# functional clocks, so each register has exactly one clock.
set_case_analysis 0 [get_ports test_mode]

# The board ties scan_en low outside test, so no scan path is timed or
# padded for hold here. Shift mode times them with scan_en free.
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------
# Core clock
# ------------------------------------------------------------------

# The speed grade, given by GRADE, sets the period.
source constraints/grade_$::env(GRADE).sdc
create_clock -name core_clk -period $core_period [get_ports clk]

# ------------------------------------------------------------------
# Output link clock
# ------------------------------------------------------------------

# The divider register drives the test clock mux. The divided clock is
# defined on the mux output, never on the register's own Q, where the
# clock tree builder fails.
set link_divider_pin [wrapper_pin u_mux_out_clk X]
create_generated_clock -name link_div_clk -source [get_ports clk] -divide_by 2 $link_divider_pin

# Forwarded copy on the pad, against which the link data is timed
create_generated_clock -name link_out_clk -source $link_divider_pin -combinational [get_ports out_clk]

# ------------------------------------------------------------------
# Input link clock
# ------------------------------------------------------------------

create_clock -name link_in_clk -period 10.0 [get_ports in_clk]

# ------------------------------------------------------------------
# APB clock
# ------------------------------------------------------------------

create_clock -name apb_clk -period 40.0 [get_ports pclk]

# ------------------------------------------------------------------
# Every clock
# ------------------------------------------------------------------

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
# Input link
# ------------------------------------------------------------------

# Pads give pin timing: delays count from the clock at its own pad.
set link_inputs [get_ports {in_data[*] in_valid}]
set_input_delay -clock link_in_clk -max 4.5 $link_inputs
set_input_delay -clock link_in_clk -min 1.0 $link_inputs

# in_ready is valid at its pad 6.5 ns after the in_clk edge at the
# in_clk pad and holds until 1.0 ns after the next, so a host samples
# it on the following edge with 3.5 ns for both board flights and its
# own setup.
set_output_delay -clock link_in_clk -max 3.5 [get_ports in_ready]
set_output_delay -clock link_in_clk -min -1.0 [get_ports in_ready]

# ------------------------------------------------------------------
# Output link
# ------------------------------------------------------------------

set link_outputs [get_ports {out_data[*] out_frame}]
set_output_delay -clock link_out_clk -max 5.7 $link_outputs
set_output_delay -clock link_out_clk -min 0.0 $link_outputs

# ------------------------------------------------------------------
# APB
# ------------------------------------------------------------------

set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set_input_delay -clock apb_clk -max 16.0 $apb_inputs
set_input_delay -clock apb_clk -min 2.0 $apb_inputs

set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_output_delay -clock apb_clk -max 18.0 $apb_outputs
set_output_delay -clock apb_clk -min 0.0 $apb_outputs

# ------------------------------------------------------------------
# Asynchronous inputs
# ------------------------------------------------------------------

# Each enters a synchronizer in the core clock domain. The bound keeps
# the pad wire inside one core period, which the tick latency counts
# on. test_mode and scan_en need none, since case analysis holds them
# in this mode.
set core_async_inputs [get_ports {enc_tick print_go head_fault_n rst_n}]
set_max_delay -ignore_clock_latency 5.0 -from $core_async_inputs
set_false_path -hold -from $core_async_inputs

# GPIO inputs and presetn are synchronized in the APB domain.
set apb_async_inputs [get_ports {gpio[*] presetn}]
set_max_delay -ignore_clock_latency 20.0 -from $apb_async_inputs
set_false_path -hold -from $apb_async_inputs

# ------------------------------------------------------------------
# Static outputs
# ------------------------------------------------------------------

# Printer status, interrupt, checker pair and GPIO are read by
# software or by the head driver at its own pace.
set static_outputs [get_ports {print_busy irq chk_pair[*] gpio[*]}]
set_max_delay -ignore_clock_latency 20.0 -to $static_outputs
set_false_path -hold -to $static_outputs

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------

# Crossing bound: the core period less 0.5 ns, rounded down to 0.1 ns
set crossing_bound [expr {floor(($core_period - 0.5) * 10.0) / 10.0}]

# Gray pointers and synchronized toggles: the bits of one word must
# arrive within one period of the faster clock.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks link_in_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks link_in_clk] -to [get_clocks core_clk]

# The in_data pads reach core-clock registers only at the scan inputs
# of the eight chain heads, which scan_en (held low here) shuts off.
# Shift mode times these paths, so here they keep a loose bound only.
set_max_delay -ignore_clock_latency 20.0 -from [get_ports {in_data[*]}] -to [get_clocks core_clk]

# Core handshakes back to the link receiver, through synchronizers
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks core_clk] -to [get_clocks link_in_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks link_in_clk]

# APB requests into the core, through synchronizers
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]

# Core status and acknowledges into the APB domain, through synchronizers
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
