VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rdo_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1130000 1060000 ) ;
COMPONENTS 7 ;
    - g_column\[0\].u_buffer.u_sram.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 172800 102060 ) N ;
    - g_column\[1\].u_buffer.u_sram.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 172800 228400 ) FS ;
    - g_column\[2\].u_buffer.u_sram.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 172800 447180 ) N ;
    - g_column\[3\].u_buffer.u_sram.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 172800 573520 ) N ;
    - u_regs.mask\[0\]$_DFFE_PN1P_ sg13g2_sdfrbp_1 + PLACED ( 500160 100170 ) N ;
    - u_regs.mask\[1\]$_DFFE_PN1P_ sg13g2_sdfrbp_1 + PLACED ( 520320 40000 ) N ;
    - _00412_ sg13g2_buf_1 + PLACED ( 600000 40000 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 605280 360 ) N ;
    - fe_data[0] + NET fe_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 19680 1059640 ) N ;
    - fe_data[1] + NET fe_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 21600 360 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 700320 360 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 702240 360 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -2000 -530000 ) ( 2000 530000 )
        + FIXED ( 16000 530000 ) N ;
END PINS
NETS 3 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_regs.mask\[0\]$_DFFE_PN1P_ SCD ) + USE SIGNAL ;
    - chain_q0 ( u_regs.mask\[0\]$_DFFE_PN1P_ Q ) ( u_regs.mask\[1\]$_DFFE_PN1P_ SCD ) + USE SIGNAL ;
    - chain_q1 ( u_regs.mask\[1\]$_DFFE_PN1P_ Q ) ( _00412_ A ) + USE SIGNAL ;
END NETS
END DESIGN
