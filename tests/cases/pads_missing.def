# ------------------------------------------------------------------
# pads_missing.def
# Pad ring without the in_data[5] pad, a wire across the notch
# ------------------------------------------------------------------

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN chicory ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2700000 2700000 ) ;

ROW ROW_0 CoreSite 400320 400680 FS DO 3957 BY 1 STEP 480 0 ;

COMPONENTS 96 ;
    - IO_CORNER_NORTH_EAST_INST sg13g2_Corner + FIXED ( 2380000 2380000 ) S ;
    - IO_CORNER_NORTH_WEST_INST sg13g2_Corner + FIXED ( 140000 2380000 ) FS ;
    - IO_CORNER_SOUTH_EAST_INST sg13g2_Corner + FIXED ( 2380000 140000 ) FN ;
    - IO_CORNER_SOUTH_WEST_INST sg13g2_Corner + FIXED ( 140000 140000 ) N ;
    - u_pad_chk_pair_0 sg13g2_IOPadOut4mA + FIXED ( 2380000 409000 ) W ;
    - u_pad_chk_pair_1 sg13g2_IOPadOut4mA + FIXED ( 2380000 495000 ) W ;
    - u_pad_clk sg13g2_IOPadIn + FIXED ( 140000 1267000 ) FW ;
    - u_pad_enc_tick sg13g2_IOPadIn + FIXED ( 2380000 323000 ) W ;
    - u_pad_gpio_0 sg13g2_IOPadInOut4mA + FIXED ( 140000 495000 ) FW ;
    - u_pad_gpio_1 sg13g2_IOPadInOut4mA + FIXED ( 140000 409000 ) FW ;
    - u_pad_gpio_10 sg13g2_IOPadInOut4mA + FIXED ( 1868000 2380000 ) FS ;
    - u_pad_gpio_11 sg13g2_IOPadInOut4mA + FIXED ( 1782000 2380000 ) FS ;
    - u_pad_gpio_2 sg13g2_IOPadInOut4mA + FIXED ( 140000 323000 ) FW ;
    - u_pad_gpio_3 sg13g2_IOPadInOut4mA + FIXED ( 323000 140000 ) N ;
    - u_pad_gpio_4 sg13g2_IOPadInOut4mA + FIXED ( 409000 140000 ) N ;
    - u_pad_gpio_5 sg13g2_IOPadInOut4mA + FIXED ( 495000 140000 ) N ;
    - u_pad_gpio_6 sg13g2_IOPadInOut4mA + FIXED ( 2380000 1954000 ) W ;
    - u_pad_gpio_7 sg13g2_IOPadInOut4mA + FIXED ( 2380000 2040000 ) W ;
    - u_pad_gpio_8 sg13g2_IOPadInOut4mA + FIXED ( 2380000 2125000 ) W ;
    - u_pad_gpio_9 sg13g2_IOPadInOut4mA + FIXED ( 2380000 2211000 ) W ;
    - u_pad_head_fault_n sg13g2_IOPadIn + FIXED ( 140000 752000 ) FW ;
    - u_pad_in_clk sg13g2_IOPadIn + FIXED ( 140000 1954000 ) FW ;
    - u_pad_in_data_0 sg13g2_IOPadIn + FIXED ( 140000 1610000 ) FW ;
    - u_pad_in_data_1 sg13g2_IOPadIn + FIXED ( 140000 1696000 ) FW ;
    - u_pad_in_data_2 sg13g2_IOPadIn + FIXED ( 140000 1782000 ) FW ;
    - u_pad_in_data_3 sg13g2_IOPadIn + FIXED ( 140000 1868000 ) FW ;
    - u_pad_in_data_4 sg13g2_IOPadIn + FIXED ( 140000 2040000 ) FW ;
    - u_pad_in_data_6 sg13g2_IOPadIn + FIXED ( 140000 2211000 ) FW ;
    - u_pad_in_data_7 sg13g2_IOPadIn + FIXED ( 140000 2297000 ) FW ;
    - u_pad_in_ready sg13g2_IOPadOut4mA + FIXED ( 140000 1439000 ) FW ;
    - u_pad_in_valid sg13g2_IOPadIn + FIXED ( 140000 1525000 ) FW ;
    - u_pad_iovdd_0 sg13g2_IOPadIOVdd + FIXED ( 2380000 1696000 ) W ;
    - u_pad_iovdd_1 sg13g2_IOPadIOVdd + FIXED ( 2380000 1868000 ) W ;
    - u_pad_iovdd_2 sg13g2_IOPadIOVdd + FIXED ( 2211000 2380000 ) FS ;
    - u_pad_iovdd_3 sg13g2_IOPadIOVdd + FIXED ( 2040000 2380000 ) FS ;
    - u_pad_iovss_0 sg13g2_IOPadIOVss + FIXED ( 2380000 1610000 ) W ;
    - u_pad_iovss_1 sg13g2_IOPadIOVss + FIXED ( 2380000 1782000 ) W ;
    - u_pad_iovss_2 sg13g2_IOPadIOVss + FIXED ( 2125000 2380000 ) FS ;
    - u_pad_iovss_3 sg13g2_IOPadIOVss + FIXED ( 1954000 2380000 ) FS ;
    - u_pad_irq sg13g2_IOPadOut4mA + FIXED ( 140000 580000 ) FW ;
    - u_pad_out_clk sg13g2_IOPadOut16mA + FIXED ( 2380000 1095000 ) W ;
    - u_pad_out_data_0 sg13g2_IOPadOut16mA + FIXED ( 2380000 752000 ) W ;
    - u_pad_out_data_1 sg13g2_IOPadOut16mA + FIXED ( 2380000 838000 ) W ;
    - u_pad_out_data_2 sg13g2_IOPadOut16mA + FIXED ( 2380000 924000 ) W ;
    - u_pad_out_data_3 sg13g2_IOPadOut16mA + FIXED ( 2380000 1010000 ) W ;
    - u_pad_out_data_4 sg13g2_IOPadOut16mA + FIXED ( 2380000 1267000 ) W ;
    - u_pad_out_data_5 sg13g2_IOPadOut16mA + FIXED ( 2380000 1353000 ) W ;
    - u_pad_out_data_6 sg13g2_IOPadOut16mA + FIXED ( 2380000 1439000 ) W ;
    - u_pad_out_data_7 sg13g2_IOPadOut16mA + FIXED ( 2380000 1525000 ) W ;
    - u_pad_out_frame sg13g2_IOPadOut16mA + FIXED ( 2380000 1181000 ) W ;
    - u_pad_paddr_0 sg13g2_IOPadIn + FIXED ( 580000 140000 ) N ;
    - u_pad_paddr_1 sg13g2_IOPadIn + FIXED ( 838000 140000 ) N ;
    - u_pad_paddr_2 sg13g2_IOPadIn + FIXED ( 924000 140000 ) N ;
    - u_pad_paddr_3 sg13g2_IOPadIn + FIXED ( 1010000 140000 ) N ;
    - u_pad_paddr_4 sg13g2_IOPadIn + FIXED ( 1095000 140000 ) N ;
    - u_pad_paddr_5 sg13g2_IOPadIn + FIXED ( 1181000 140000 ) N ;
    - u_pad_paddr_6 sg13g2_IOPadIn + FIXED ( 1267000 140000 ) N ;
    - u_pad_paddr_7 sg13g2_IOPadIn + FIXED ( 1353000 140000 ) N ;
    - u_pad_pclk sg13g2_IOPadIn + FIXED ( 1439000 140000 ) N ;
    - u_pad_penable sg13g2_IOPadIn + FIXED ( 495000 2380000 ) FS ;
    - u_pad_prdata_0 sg13g2_IOPadOut4mA + FIXED ( 838000 2380000 ) FS ;
    - u_pad_prdata_1 sg13g2_IOPadOut4mA + FIXED ( 924000 2380000 ) FS ;
    - u_pad_prdata_2 sg13g2_IOPadOut4mA + FIXED ( 1181000 2380000 ) FS ;
    - u_pad_prdata_3 sg13g2_IOPadOut4mA + FIXED ( 1267000 2380000 ) FS ;
    - u_pad_prdata_4 sg13g2_IOPadOut4mA + FIXED ( 1353000 2380000 ) FS ;
    - u_pad_prdata_5 sg13g2_IOPadOut4mA + FIXED ( 1439000 2380000 ) FS ;
    - u_pad_prdata_6 sg13g2_IOPadOut4mA + FIXED ( 1525000 2380000 ) FS ;
    - u_pad_prdata_7 sg13g2_IOPadOut4mA + FIXED ( 1610000 2380000 ) FS ;
    - u_pad_pready sg13g2_IOPadOut4mA + FIXED ( 666000 2380000 ) FS ;
    - u_pad_presetn sg13g2_IOPadIn + FIXED ( 323000 2380000 ) FS ;
    - u_pad_print_busy sg13g2_IOPadOut4mA + FIXED ( 140000 666000 ) FW ;
    - u_pad_print_go sg13g2_IOPadIn + FIXED ( 140000 838000 ) FW ;
    - u_pad_psel sg13g2_IOPadIn + FIXED ( 409000 2380000 ) FS ;
    - u_pad_pslverr sg13g2_IOPadOut4mA + FIXED ( 752000 2380000 ) FS ;
    - u_pad_pwdata_0 sg13g2_IOPadIn + FIXED ( 1525000 140000 ) N ;
    - u_pad_pwdata_1 sg13g2_IOPadIn + FIXED ( 1610000 140000 ) N ;
    - u_pad_pwdata_2 sg13g2_IOPadIn + FIXED ( 1696000 140000 ) N ;
    - u_pad_pwdata_3 sg13g2_IOPadIn + FIXED ( 1954000 140000 ) N ;
    - u_pad_pwdata_4 sg13g2_IOPadIn + FIXED ( 2040000 140000 ) N ;
    - u_pad_pwdata_5 sg13g2_IOPadIn + FIXED ( 2125000 140000 ) N ;
    - u_pad_pwdata_6 sg13g2_IOPadIn + FIXED ( 2211000 140000 ) N ;
    - u_pad_pwdata_7 sg13g2_IOPadIn + FIXED ( 2297000 140000 ) N ;
    - u_pad_pwrite sg13g2_IOPadIn + FIXED ( 580000 2380000 ) FS ;
    - u_pad_rst_n sg13g2_IOPadIn + FIXED ( 140000 1095000 ) FW ;
    - u_pad_scan_en sg13g2_IOPadIn + FIXED ( 140000 924000 ) FW ;
    - u_pad_test_mode sg13g2_IOPadIn + FIXED ( 140000 1010000 ) FW ;
    - u_pad_vdd_0 sg13g2_IOPadVdd + FIXED ( 140000 1353000 ) FW ;
    - u_pad_vdd_1 sg13g2_IOPadVdd + FIXED ( 666000 140000 ) N ;
    - u_pad_vdd_2 sg13g2_IOPadVdd + FIXED ( 1868000 140000 ) N ;
    - u_pad_vdd_3 sg13g2_IOPadVdd + FIXED ( 1010000 2380000 ) FS ;
    - u_pad_vdd_4 sg13g2_IOPadVdd + FIXED ( 2380000 666000 ) W ;
    - u_pad_vss_0 sg13g2_IOPadVss + FIXED ( 140000 1181000 ) FW ;
    - u_pad_vss_1 sg13g2_IOPadVss + FIXED ( 752000 140000 ) N ;
    - u_pad_vss_2 sg13g2_IOPadVss + FIXED ( 1782000 140000 ) N ;
    - u_pad_vss_3 sg13g2_IOPadVss + FIXED ( 1095000 2380000 ) FS ;
    - u_pad_vss_4 sg13g2_IOPadVss + FIXED ( 2380000 580000 ) W ;
END COMPONENTS

BLOCKAGES 1 ;
    - PLACEMENT RECT ( 1824960 1666980 ) ( 2299680 2298240 ) ;
END BLOCKAGES

NETS 74 ;
    - chk_pair[0] ( PIN chk_pair[0] ) ( u_pad_chk_pair_0 pad ) + USE SIGNAL ;
    - chk_pair[1] ( PIN chk_pair[1] ) ( u_pad_chk_pair_1 pad ) + USE SIGNAL ;
    - clk ( PIN clk ) ( u_pad_clk pad ) + USE CLOCK ;
    - enc_tick ( PIN enc_tick ) ( u_pad_enc_tick pad ) + USE SIGNAL ;
    - gpio[0] ( PIN gpio[0] ) ( u_pad_gpio_0 pad ) + USE SIGNAL ;
    - gpio[10] ( PIN gpio[10] ) ( u_pad_gpio_10 pad ) + USE SIGNAL ;
    - gpio[11] ( PIN gpio[11] ) ( u_pad_gpio_11 pad ) + USE SIGNAL
      + ROUTED Metal3 ( 1862000 2380000 )
        ( * 2000000 ) ;
    - gpio[1] ( PIN gpio[1] ) ( u_pad_gpio_1 pad ) + USE SIGNAL ;
    - gpio[2] ( PIN gpio[2] ) ( u_pad_gpio_2 pad ) + USE SIGNAL ;
    - gpio[3] ( PIN gpio[3] ) ( u_pad_gpio_3 pad ) + USE SIGNAL ;
    - gpio[4] ( PIN gpio[4] ) ( u_pad_gpio_4 pad ) + USE SIGNAL ;
    - gpio[5] ( PIN gpio[5] ) ( u_pad_gpio_5 pad ) + USE SIGNAL ;
    - gpio[6] ( PIN gpio[6] ) ( u_pad_gpio_6 pad ) + USE SIGNAL ;
    - gpio[7] ( PIN gpio[7] ) ( u_pad_gpio_7 pad ) + USE SIGNAL ;
    - gpio[8] ( PIN gpio[8] ) ( u_pad_gpio_8 pad ) + USE SIGNAL ;
    - gpio[9] ( PIN gpio[9] ) ( u_pad_gpio_9 pad ) + USE SIGNAL ;
    - head_fault_n ( PIN head_fault_n ) ( u_pad_head_fault_n pad ) + USE SIGNAL ;
    - in_clk ( PIN in_clk ) ( u_pad_in_clk pad ) + USE CLOCK ;
    - in_data[0] ( PIN in_data[0] ) ( u_pad_in_data_0 pad ) + USE SIGNAL ;
    - in_data[1] ( PIN in_data[1] ) ( u_pad_in_data_1 pad ) + USE SIGNAL ;
    - in_data[2] ( PIN in_data[2] ) ( u_pad_in_data_2 pad ) + USE SIGNAL ;
    - in_data[3] ( PIN in_data[3] ) ( u_pad_in_data_3 pad ) + USE SIGNAL ;
    - in_data[4] ( PIN in_data[4] ) ( u_pad_in_data_4 pad ) + USE SIGNAL ;
    - in_data[6] ( PIN in_data[6] ) ( u_pad_in_data_6 pad ) + USE SIGNAL ;
    - in_data[7] ( PIN in_data[7] ) ( u_pad_in_data_7 pad ) + USE SIGNAL ;
    - in_ready ( PIN in_ready ) ( u_pad_in_ready pad ) + USE SIGNAL ;
    - in_valid ( PIN in_valid ) ( u_pad_in_valid pad ) + USE SIGNAL ;
    - irq ( PIN irq ) ( u_pad_irq pad ) + USE SIGNAL ;
    - out_clk ( PIN out_clk ) ( u_pad_out_clk pad ) + USE SIGNAL ;
    - out_data[0] ( PIN out_data[0] ) ( u_pad_out_data_0 pad ) + USE SIGNAL ;
    - out_data[1] ( PIN out_data[1] ) ( u_pad_out_data_1 pad ) + USE SIGNAL ;
    - out_data[2] ( PIN out_data[2] ) ( u_pad_out_data_2 pad ) + USE SIGNAL ;
    - out_data[3] ( PIN out_data[3] ) ( u_pad_out_data_3 pad ) + USE SIGNAL ;
    - out_data[4] ( PIN out_data[4] ) ( u_pad_out_data_4 pad ) + USE SIGNAL ;
    - out_data[5] ( PIN out_data[5] ) ( u_pad_out_data_5 pad ) + USE SIGNAL ;
    - out_data[6] ( PIN out_data[6] ) ( u_pad_out_data_6 pad ) + USE SIGNAL ;
    - out_data[7] ( PIN out_data[7] ) ( u_pad_out_data_7 pad ) + USE SIGNAL ;
    - out_frame ( PIN out_frame ) ( u_pad_out_frame pad ) + USE SIGNAL ;
    - paddr[0] ( PIN paddr[0] ) ( u_pad_paddr_0 pad ) + USE SIGNAL ;
    - paddr[1] ( PIN paddr[1] ) ( u_pad_paddr_1 pad ) + USE SIGNAL ;
    - paddr[2] ( PIN paddr[2] ) ( u_pad_paddr_2 pad ) + USE SIGNAL ;
    - paddr[3] ( PIN paddr[3] ) ( u_pad_paddr_3 pad ) + USE SIGNAL ;
    - paddr[4] ( PIN paddr[4] ) ( u_pad_paddr_4 pad ) + USE SIGNAL ;
    - paddr[5] ( PIN paddr[5] ) ( u_pad_paddr_5 pad ) + USE SIGNAL ;
    - paddr[6] ( PIN paddr[6] ) ( u_pad_paddr_6 pad ) + USE SIGNAL ;
    - paddr[7] ( PIN paddr[7] ) ( u_pad_paddr_7 pad ) + USE SIGNAL ;
    - pclk ( PIN pclk ) ( u_pad_pclk pad ) + USE CLOCK ;
    - penable ( PIN penable ) ( u_pad_penable pad ) + USE SIGNAL ;
    - prdata[0] ( PIN prdata[0] ) ( u_pad_prdata_0 pad ) + USE SIGNAL ;
    - prdata[1] ( PIN prdata[1] ) ( u_pad_prdata_1 pad ) + USE SIGNAL ;
    - prdata[2] ( PIN prdata[2] ) ( u_pad_prdata_2 pad ) + USE SIGNAL ;
    - prdata[3] ( PIN prdata[3] ) ( u_pad_prdata_3 pad ) + USE SIGNAL ;
    - prdata[4] ( PIN prdata[4] ) ( u_pad_prdata_4 pad ) + USE SIGNAL ;
    - prdata[5] ( PIN prdata[5] ) ( u_pad_prdata_5 pad ) + USE SIGNAL ;
    - prdata[6] ( PIN prdata[6] ) ( u_pad_prdata_6 pad ) + USE SIGNAL ;
    - prdata[7] ( PIN prdata[7] ) ( u_pad_prdata_7 pad ) + USE SIGNAL ;
    - pready ( PIN pready ) ( u_pad_pready pad ) + USE SIGNAL ;
    - presetn ( PIN presetn ) ( u_pad_presetn pad ) + USE SIGNAL ;
    - print_busy ( PIN print_busy ) ( u_pad_print_busy pad ) + USE SIGNAL ;
    - print_go ( PIN print_go ) ( u_pad_print_go pad ) + USE SIGNAL ;
    - psel ( PIN psel ) ( u_pad_psel pad ) + USE SIGNAL ;
    - pslverr ( PIN pslverr ) ( u_pad_pslverr pad ) + USE SIGNAL ;
    - pwdata[0] ( PIN pwdata[0] ) ( u_pad_pwdata_0 pad ) + USE SIGNAL ;
    - pwdata[1] ( PIN pwdata[1] ) ( u_pad_pwdata_1 pad ) + USE SIGNAL ;
    - pwdata[2] ( PIN pwdata[2] ) ( u_pad_pwdata_2 pad ) + USE SIGNAL ;
    - pwdata[3] ( PIN pwdata[3] ) ( u_pad_pwdata_3 pad ) + USE SIGNAL ;
    - pwdata[4] ( PIN pwdata[4] ) ( u_pad_pwdata_4 pad ) + USE SIGNAL ;
    - pwdata[5] ( PIN pwdata[5] ) ( u_pad_pwdata_5 pad ) + USE SIGNAL ;
    - pwdata[6] ( PIN pwdata[6] ) ( u_pad_pwdata_6 pad ) + USE SIGNAL ;
    - pwdata[7] ( PIN pwdata[7] ) ( u_pad_pwdata_7 pad ) + USE SIGNAL ;
    - pwrite ( PIN pwrite ) ( u_pad_pwrite pad ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) ( u_pad_rst_n pad ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_pad_scan_en pad ) + USE SIGNAL ;
    - test_mode ( PIN test_mode ) ( u_pad_test_mode pad ) + USE SIGNAL ;
END NETS
END DESIGN
