VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rdo_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4640000 1330000 ) ;
ROW ROW_0 CoreSite 4800 3780 N DO 9647 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4800 7560 FS DO 9647 BY 1 STEP 480 0 ;
COMPONENTS 12 ;
    - u_partition0 rdo_partition + FIXED ( 30000 260000 ) N ;
    - u_partition1 rdo_partition + FIXED ( 1180000 260000 ) N ;
    - u_partition2 rdo_partition + FIXED ( 2330240 260000 ) N ;
    - u_partition3 rdo_partition + FIXED ( 3480000 260000 ) N ;
    - u_derandomizer.u_bank0.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 1096320 3780 ) FS ;
    - u_derandomizer.u_bank1.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 1692960 3780 ) FS ;
    - u_derandomizer.u_bank2.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 2350080 3780 ) N ;
    - u_derandomizer.u_bank3.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 2946720 3780 ) FS ;
    - u_trigger.queue\[0\]\[0\]$_DFFE_PN0P_ sg13g2_sdfrbp_1 + PLACED ( 500160 3780 ) N ;
    - u_trigger.queue\[0\]\[1\]$_DFFE_PN0P_ sg13g2_sdfrbp_1 + PLACED ( 520320 7560 ) FS ;
    - u_trigger.queue\[0\]\[2\]$_DFFE_PN0P_ sg13g2_sdfrbp_1 + PLACED ( 1165000 600000 ) N ;
    - _00412_ sg13g2_buf_1 + PLACED ( 600000 3780 ) N ;
END COMPONENTS
PINS 8 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 2319840 360 ) N ;
    - fe_data[0] + NET fe_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 48960 1329640 ) N ;
    - apb_psel + NET apb_psel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 4000320 360 ) N ;
    - scan_in[16] + NET scan_in[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 4200000 360 ) N ;
    - scan_out[16] + NET scan_out[16] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 4201920 360 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 4203840 360 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -5000 -7500 ) ( 5000 7500 )
        + FIXED ( 198800 7500 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal2 ( -5000 -7500 ) ( 5000 7500 )
        + FIXED ( 588800 7500 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED TopMetal2 10000 + SHAPE STRIPE ( 78800 241000 ) ( * 1320000 )
      NEW TopMetal2 10000 + SHAPE STRIPE ( 198800 0 ) ( * 15000 ) ;
    - VSS ( PIN VSS ) + USE GROUND
      + ROUTED TopMetal2 10000 + SHAPE STRIPE ( 91800 241000 ) ( * 1320000 )
      NEW TopMetal2 10000 + SHAPE STRIPE ( 588800 0 ) ( * 15000 ) ;
END SPECIALNETS
NETS 5 ;
    - fe_data[0] ( PIN fe_data[0] ) ( u_partition0 fe_data[0] ) + USE SIGNAL ;
    - scan_in[16] ( PIN scan_in[16] ) ( u_trigger.queue\[0\]\[0\]$_DFFE_PN0P_ SCD ) + USE SIGNAL ;
    - chain_q0 ( u_trigger.queue\[0\]\[0\]$_DFFE_PN0P_ Q ) ( u_trigger.queue\[0\]\[1\]$_DFFE_PN0P_ SCD ) + USE SIGNAL ;
    - chain_q1 ( u_trigger.queue\[0\]\[1\]$_DFFE_PN0P_ Q ) ( u_trigger.queue\[0\]\[2\]$_DFFE_PN0P_ SCD ) + USE SIGNAL ;
    - chain_q2 ( u_trigger.queue\[0\]\[2\]$_DFFE_PN0P_ Q ) ( _00412_ A ) ( PIN scan_out[16] ) + USE SIGNAL ;
END NETS
END DESIGN
