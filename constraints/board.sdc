# ------------------------------------------------------------------
# board.sdc
# Board drivers and loads, every mode
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Drivers
# ------------------------------------------------------------------

# Every input comes from a 4 mA CMOS output of the same I/O family
# (host, oscillator, encoder and head driver).
set board_inputs [get_ports {in_clk in_valid in_data[*] clk rst_n test_mode scan_en pclk presetn psel penable pwrite paddr[*] pwdata[*] enc_tick print_go head_fault_n gpio[*]}]
set_driving_cell -lib_cell sg13g2_IOPadOut4mA -pin pad $board_inputs

# ------------------------------------------------------------------
# Loads
# ------------------------------------------------------------------

set_load 8.0  [get_ports {out_clk out_frame out_data[*]}]
set_load 10.0 [get_ports {prdata[*] pready pslverr}]

# Outputs without a given load take the APB load:
# a board trace and one CMOS input, like prdata. in_ready takes the
# link's 8 pF, since it travels in the input link's cable.
set_load 8.0  [get_ports in_ready]
set_load 10.0 [get_ports {print_busy irq chk_pair[*] gpio[*]}]
