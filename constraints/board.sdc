# ------------------------------------------------------------------
# board.sdc
# Board drivers and loads, every mode
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Drivers
# ------------------------------------------------------------------

# Every input comes from a 4 mA CMOS output of the same I/O family
# (host, oscillator, encoder and head driver).
set board_inputs [get_ports {in_clk in_valid in_data[*] clk rst_n test_mode scan_en pclk presetn psel penable pwrite paddr[*] pwdata[*] enc_tick print_go head_fault_n}]
set_driving_cell -lib_cell sg13g2_IOPadOut4mA -pin pad $board_inputs

# A board device that drives a gpio line also drives its 9.5 pF load
# below, which no output of the I/O family drives within its own
# capacitance limit. The board side is therefore given as the edge at
# the pad, 2.5 ns, the end of the pad's input delay tables, and the
# chip's own inout pad is held to its tables with the same load.
set_input_transition 2.5 [get_ports gpio[*]]

# ------------------------------------------------------------------
# Loads
# ------------------------------------------------------------------

set_load 8.0  [get_ports {out_clk out_frame out_data[*]}]
set_load 10.0 [get_ports {prdata[*] pready pslverr}]

# Outputs without a given load take the APB load:
# a board trace and one CMOS input, like prdata. in_ready takes the
# link's 8 pF, since it travels in the input link's cable.
set_load 8.0  [get_ports in_ready]
set_load 10.0 [get_ports {print_busy irq chk_pair[*]}]

# The inout pads' delay tables end at 10 pF, their own pad pin and wire
# included, so a gpio line takes 9.5 pF of board load at most.
set_load 9.5  [get_ports gpio[*]]
