# Test input: the late SRAM case with only the port's clock net routed, so
# that extraction leaves the rest of the tree without parasitics
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bare_clock ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 250000 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 2000 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 15120 FS DO 2000 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 10080 18900 N DO 2000 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 10080 22680 FS DO 2000 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 10080 26460 N DO 2000 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 10080 30240 FS DO 2000 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 10080 34020 N DO 2000 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 10080 37800 FS DO 2000 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 10080 41580 N DO 2000 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 10080 45360 FS DO 2000 BY 1 STEP 480 0 ;
ROW ROW_10 CoreSite 10080 49140 N DO 2000 BY 1 STEP 480 0 ;
ROW ROW_11 CoreSite 10080 52920 FS DO 2000 BY 1 STEP 480 0 ;
ROW ROW_12 CoreSite 10080 56700 N DO 2000 BY 1 STEP 480 0 ;
ROW ROW_13 CoreSite 10080 60480 FS DO 2000 BY 1 STEP 480 0 ;
ROW ROW_14 CoreSite 10080 64260 N DO 2000 BY 1 STEP 480 0 ;
ROW ROW_15 CoreSite 10080 68040 FS DO 2000 BY 1 STEP 480 0 ;
ROW ROW_16 CoreSite 10080 71820 N DO 2000 BY 1 STEP 480 0 ;
ROW ROW_17 CoreSite 10080 75600 FS DO 2000 BY 1 STEP 480 0 ;
ROW ROW_18 CoreSite 10080 79380 N DO 2000 BY 1 STEP 480 0 ;
ROW ROW_19 CoreSite 10080 83160 FS DO 2000 BY 1 STEP 480 0 ;
ROW ROW_20 CoreSite 10080 86940 N DO 2000 BY 1 STEP 480 0 ;
ROW ROW_21 CoreSite 10080 90720 FS DO 2000 BY 1 STEP 480 0 ;
ROW ROW_22 CoreSite 10080 94500 N DO 2000 BY 1 STEP 480 0 ;
ROW ROW_23 CoreSite 10080 98280 FS DO 2000 BY 1 STEP 480 0 ;
ROW ROW_24 CoreSite 10080 102060 N DO 2000 BY 1 STEP 480 0 ;
ROW ROW_25 CoreSite 10080 105840 FS DO 2000 BY 1 STEP 480 0 ;
ROW ROW_26 CoreSite 10080 109620 N DO 2000 BY 1 STEP 480 0 ;
ROW ROW_27 CoreSite 10080 113400 FS DO 2000 BY 1 STEP 480 0 ;
ROW ROW_28 CoreSite 10080 117180 N DO 2000 BY 1 STEP 480 0 ;
ROW ROW_29 CoreSite 10080 120960 FS DO 2000 BY 1 STEP 480 0 ;
ROW ROW_30 CoreSite 10080 124740 N DO 2000 BY 1 STEP 480 0 ;
ROW ROW_31 CoreSite 10080 128520 FS DO 2000 BY 1 STEP 480 0 ;
ROW ROW_32 CoreSite 10080 132300 N DO 2000 BY 1 STEP 480 0 ;
ROW ROW_33 CoreSite 10080 136080 FS DO 2000 BY 1 STEP 480 0 ;
ROW ROW_34 CoreSite 10080 139860 N DO 2000 BY 1 STEP 480 0 ;
ROW ROW_35 CoreSite 10080 143640 FS DO 2000 BY 1 STEP 480 0 ;
ROW ROW_36 CoreSite 10080 147420 N DO 2000 BY 1 STEP 480 0 ;
ROW ROW_37 CoreSite 10080 151200 FS DO 2000 BY 1 STEP 480 0 ;
ROW ROW_38 CoreSite 10080 154980 N DO 2000 BY 1 STEP 480 0 ;
ROW ROW_39 CoreSite 10080 158760 FS DO 2000 BY 1 STEP 480 0 ;
ROW ROW_40 CoreSite 10080 162540 N DO 2000 BY 1 STEP 480 0 ;
ROW ROW_41 CoreSite 10080 166320 FS DO 2000 BY 1 STEP 480 0 ;
ROW ROW_42 CoreSite 10080 170100 N DO 2000 BY 1 STEP 480 0 ;
ROW ROW_43 CoreSite 10080 173880 FS DO 2000 BY 1 STEP 480 0 ;
ROW ROW_44 CoreSite 10080 177660 N DO 2000 BY 1 STEP 480 0 ;
ROW ROW_45 CoreSite 10080 181440 FS DO 2000 BY 1 STEP 480 0 ;
ROW ROW_46 CoreSite 10080 185220 N DO 2000 BY 1 STEP 480 0 ;
ROW ROW_47 CoreSite 10080 189000 FS DO 2000 BY 1 STEP 480 0 ;
ROW ROW_48 CoreSite 10080 192780 N DO 2000 BY 1 STEP 480 0 ;
ROW ROW_49 CoreSite 10080 196560 FS DO 2000 BY 1 STEP 480 0 ;
ROW ROW_50 CoreSite 10080 200340 N DO 2000 BY 1 STEP 480 0 ;
ROW ROW_51 CoreSite 10080 204120 FS DO 2000 BY 1 STEP 480 0 ;
ROW ROW_52 CoreSite 10080 207900 N DO 2000 BY 1 STEP 480 0 ;
ROW ROW_53 CoreSite 10080 211680 FS DO 2000 BY 1 STEP 480 0 ;
ROW ROW_54 CoreSite 10080 215460 N DO 2000 BY 1 STEP 480 0 ;
ROW ROW_55 CoreSite 10080 219240 FS DO 2000 BY 1 STEP 480 0 ;
ROW ROW_56 CoreSite 10080 223020 N DO 2000 BY 1 STEP 480 0 ;
ROW ROW_57 CoreSite 10080 226800 FS DO 2000 BY 1 STEP 480 0 ;
ROW ROW_58 CoreSite 10080 230580 N DO 2000 BY 1 STEP 480 0 ;
ROW ROW_59 CoreSite 10080 234360 FS DO 2000 BY 1 STEP 480 0 ;
COMPONENTS 11 ;
    - u_tx_buffer.u_bank0.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 600000 20000 ) N ;
    - clock_stage_0 sg13g2_buf_1 + PLACED ( 20160 11340 ) N ;
    - clock_stage_1 sg13g2_buf_1 + PLACED ( 60480 18900 ) N ;
    - clock_stage_2 sg13g2_buf_1 + PLACED ( 100800 26460 ) N ;
    - clock_stage_3 sg13g2_buf_1 + PLACED ( 141120 34020 ) N ;
    - clock_stage_4 sg13g2_buf_1 + PLACED ( 181440 11340 ) N ;
    - clock_stage_5 sg13g2_buf_1 + PLACED ( 221760 18900 ) N ;
    - clock_stage_6 sg13g2_buf_1 + PLACED ( 262080 26460 ) N ;
    - clock_stage_7 sg13g2_buf_1 + PLACED ( 302400 34020 ) N ;
    - u_tx_buffer.u_bank0.rdata_0 sg13g2_dfrbpq_1 + PLACED ( 400320 100170 ) N ;
    - u_tx_buffer.u_bank0.rdata_1 sg13g2_dfrbpq_1 + PLACED ( 420480 100170 ) N ;
END COMPONENTS
PINS 1 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK
      + LAYER Metal2 ( -100 0 ) ( 100 400 ) + PLACED ( 10080 0 ) N ;
END PINS
NETS 9 ;
    - clk_core ( PIN clk_core ) ( u_tx_buffer.u_bank0.u_macro A_CLK ) ( clock_stage_0 A ) + USE CLOCK
      + ROUTED Metal2 ( 10080 0 ) ( 10080 11340 ) ;
    - clock_1 ( clock_stage_0 X ) ( clock_stage_1 A ) + USE CLOCK ;
    - clock_2 ( clock_stage_1 X ) ( clock_stage_2 A ) + USE CLOCK ;
    - clock_3 ( clock_stage_2 X ) ( clock_stage_3 A ) + USE CLOCK ;
    - clock_4 ( clock_stage_3 X ) ( clock_stage_4 A ) + USE CLOCK ;
    - clock_5 ( clock_stage_4 X ) ( clock_stage_5 A ) + USE CLOCK ;
    - clock_6 ( clock_stage_5 X ) ( clock_stage_6 A ) + USE CLOCK ;
    - clock_7 ( clock_stage_6 X ) ( clock_stage_7 A ) + USE CLOCK ;
    - clock_flops ( clock_stage_7 X ) ( u_tx_buffer.u_bank0.rdata_0 CLK ) ( u_tx_buffer.u_bank0.rdata_1 CLK ) + USE CLOCK ;
END NETS
END DESIGN
