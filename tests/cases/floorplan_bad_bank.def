VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN chicory ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2750000 2750000 ) ;
ROW ROW_0_3 CoreSite 1123680 400680 N DO 291 BY 1 STEP 480 0 ;
ROW ROW_0_5 CoreSite 1986720 400680 N DO 756 BY 1 STEP 480 0 ;
ROW ROW_514_1 CoreSite 400320 2343600 N DO 1370 BY 1 STEP 480 0 ;
COMPONENTS 11 ;
    - u_core.u_map.u_cal_hi.g_macro.u_sram RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 801120 1851780 ) N ;
    - u_core.u_map.u_cal_lo.g_macro.u_sram RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 801120 1707300 ) FS ;
    - u_core.u_queue.u_mem.g_macro.u_sram RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 1068000 2218440 ) N ;
    - u_core.u_sort.g_bank\[0\].u_bank.u_mem.g_macro.u_sram RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 410400 410760 ) FS ;
    - u_core.u_sort.g_bank\[1\].u_bank.u_mem.g_macro.u_sram RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 410400 687540 ) N ;
    - u_core.u_sort.g_bank\[2\].u_bank.u_mem.g_macro.u_sram RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 410400 846720 ) N ;
    - u_core.u_sort.g_bank\[3\].u_bank.u_mem.g_macro.u_sram RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 410400 1123920 ) N ;
    - u_core.u_sort.g_bank\[4\].u_bank.u_mem.g_macro.u_sram RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1273440 1123920 ) N ;
    - u_core.u_sort.g_bank\[5\].u_bank.u_mem.g_macro.u_sram RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1273440 846720 ) FS ;
    - u_core.u_sort.g_bank\[6\].u_bank.u_mem.g_macro.u_sram RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1273440 687540 ) N ;
    - u_core.u_sort.g_bank\[7\].u_bank.u_mem.g_macro.u_sram RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1273440 410760 ) FS ;
END COMPONENTS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 1862400 1697220 ) ( 2349600 2347380 ) ;
END BLOCKAGES
END DESIGN
