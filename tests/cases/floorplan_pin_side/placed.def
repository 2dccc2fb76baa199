VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN jam_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 11448 4320 ) ;
ROW ROW_0 asap7sc7p5t 864 540 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 864 810 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 864 1080 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 864 1350 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 864 1620 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 864 1890 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 864 2160 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 864 2430 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 864 2700 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 864 2970 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 864 3240 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 864 3510 FS DO 180 BY 1 STEP 54 0 ;
COMPONENTS 64 ;
    - chain0_inverter INVx1_ASAP7_75t_R + PLACED ( 864 540 ) N ;
    - chain0_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 2484 540 ) N ;
    - chain0_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 4104 540 ) N ;
    - chain0_flop2 SDFHx1_ASAP7_75t_R + PLACED ( 5724 540 ) N ;
    - chain1_inverter INVx1_ASAP7_75t_R + PLACED ( 7344 540 ) N ;
    - chain1_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 8964 540 ) N ;
    - chain1_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 864 810 ) FS ;
    - chain1_flop2 SDFHx1_ASAP7_75t_R + PLACED ( 2484 810 ) FS ;
    - chain2_inverter INVx1_ASAP7_75t_R + PLACED ( 4104 810 ) FS ;
    - chain2_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 5724 810 ) FS ;
    - chain2_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 7344 810 ) FS ;
    - chain2_flop2 SDFHx1_ASAP7_75t_R + PLACED ( 8964 810 ) FS ;
    - chain3_inverter INVx1_ASAP7_75t_R + PLACED ( 864 1080 ) N ;
    - chain3_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 2484 1080 ) N ;
    - chain3_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 4104 1080 ) N ;
    - chain3_flop2 SDFHx1_ASAP7_75t_R + PLACED ( 5724 1080 ) N ;
    - chain4_inverter INVx1_ASAP7_75t_R + PLACED ( 7344 1080 ) N ;
    - chain4_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 8964 1080 ) N ;
    - chain4_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 864 1350 ) FS ;
    - chain4_flop2 SDFHx1_ASAP7_75t_R + PLACED ( 2484 1350 ) FS ;
    - chain5_inverter INVx1_ASAP7_75t_R + PLACED ( 4104 1350 ) FS ;
    - chain5_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 5724 1350 ) FS ;
    - chain5_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 7344 1350 ) FS ;
    - chain5_flop2 SDFHx1_ASAP7_75t_R + PLACED ( 8964 1350 ) FS ;
    - chain6_inverter INVx1_ASAP7_75t_R + PLACED ( 864 1620 ) N ;
    - chain6_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 2484 1620 ) N ;
    - chain6_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 4104 1620 ) N ;
    - chain6_flop2 SDFHx1_ASAP7_75t_R + PLACED ( 5724 1620 ) N ;
    - chain7_inverter INVx1_ASAP7_75t_R + PLACED ( 7344 1620 ) N ;
    - chain7_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 8964 1620 ) N ;
    - chain7_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 864 1890 ) FS ;
    - chain7_flop2 SDFHx1_ASAP7_75t_R + PLACED ( 2484 1890 ) FS ;
    - chain8_inverter INVx1_ASAP7_75t_R + PLACED ( 4104 1890 ) FS ;
    - chain8_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 5724 1890 ) FS ;
    - chain8_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 7344 1890 ) FS ;
    - chain8_flop2 SDFHx1_ASAP7_75t_R + PLACED ( 8964 1890 ) FS ;
    - chain9_inverter INVx1_ASAP7_75t_R + PLACED ( 864 2160 ) N ;
    - chain9_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 2484 2160 ) N ;
    - chain9_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 4104 2160 ) N ;
    - chain9_flop2 SDFHx1_ASAP7_75t_R + PLACED ( 5724 2160 ) N ;
    - chain10_inverter INVx1_ASAP7_75t_R + PLACED ( 7344 2160 ) N ;
    - chain10_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 8964 2160 ) N ;
    - chain10_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 864 2430 ) FS ;
    - chain10_flop2 SDFHx1_ASAP7_75t_R + PLACED ( 2484 2430 ) FS ;
    - chain11_inverter INVx1_ASAP7_75t_R + PLACED ( 4104 2430 ) FS ;
    - chain11_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 5724 2430 ) FS ;
    - chain11_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 7344 2430 ) FS ;
    - chain11_flop2 SDFHx1_ASAP7_75t_R + PLACED ( 8964 2430 ) FS ;
    - chain12_inverter INVx1_ASAP7_75t_R + PLACED ( 864 2700 ) N ;
    - chain12_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 2484 2700 ) N ;
    - chain12_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 4104 2700 ) N ;
    - chain12_flop2 SDFHx1_ASAP7_75t_R + PLACED ( 5724 2700 ) N ;
    - chain13_inverter INVx1_ASAP7_75t_R + PLACED ( 7344 2700 ) N ;
    - chain13_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 8964 2700 ) N ;
    - chain13_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 864 2970 ) FS ;
    - chain13_flop2 SDFHx1_ASAP7_75t_R + PLACED ( 2484 2970 ) FS ;
    - chain14_inverter INVx1_ASAP7_75t_R + PLACED ( 4104 2970 ) FS ;
    - chain14_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 5724 2970 ) FS ;
    - chain14_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 7344 2970 ) FS ;
    - chain14_flop2 SDFHx1_ASAP7_75t_R + PLACED ( 8964 2970 ) FS ;
    - chain15_inverter INVx1_ASAP7_75t_R + PLACED ( 864 3240 ) N ;
    - chain15_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 2484 3240 ) N ;
    - chain15_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 4104 3240 ) N ;
    - chain15_flop2 SDFHx1_ASAP7_75t_R + PLACED ( 5724 3240 ) N ;
END COMPONENTS
PINS 41 ;
    - rx_clk + NET rx_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 840 ) N ;
    - rx_rst_n + NET rx_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 1320 ) N ;
    - rx_word[0] + NET rx_word[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 1800 ) N ;
    - rx_word[1] + NET rx_word[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 11406 3240 ) N ;
    - tx_word[0] + NET tx_word[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 11406 840 ) N ;
    - tx_word[1] + NET tx_word[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 11406 1320 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 1008 42 ) N ;
    - tx_clk + NET tx_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 1296 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 1584 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 1872 42 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 2160 42 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 2448 42 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 2736 42 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 3024 42 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 3312 42 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 3600 42 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 3888 42 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 4176 42 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 4464 42 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 4752 42 ) N ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 5040 42 ) N ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 5328 42 ) N ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 5616 42 ) N ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 5904 42 ) N ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 6192 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 6480 42 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 6768 42 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 7056 42 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 7344 42 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 7632 42 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 7920 42 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 8208 42 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 8496 42 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 8784 42 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 9072 42 ) N ;
    - scan_out[10] + NET scan_out[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 9360 42 ) N ;
    - scan_out[11] + NET scan_out[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 9648 42 ) N ;
    - scan_out[12] + NET scan_out[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 9936 42 ) N ;
    - scan_out[13] + NET scan_out[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 10224 42 ) N ;
    - scan_out[14] + NET scan_out[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 10512 42 ) N ;
    - scan_out[15] + NET scan_out[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 10800 42 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M5 120 + SHAPE STRIPE ( 5724 540 ) ( 5724 3780 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 864 540 ) ( 10584 540 ) ;
END SPECIALNETS
NETS 73 ;
    - chain0_flop0_QN ( chain0_flop0 QN ) ( chain0_flop1 SI ) + USE SIGNAL ;
    - chain0_flop1_QN ( chain0_flop1 QN ) ( chain0_flop2 SI ) + USE SIGNAL ;
    - chain10_flop0_QN ( chain10_flop0 QN ) ( chain10_flop1 SI ) + USE SIGNAL ;
    - chain10_flop1_QN ( chain10_flop1 QN ) ( chain10_flop2 SI ) + USE SIGNAL ;
    - chain11_flop0_QN ( chain11_flop0 QN ) ( chain11_flop1 SI ) + USE SIGNAL ;
    - chain11_flop1_QN ( chain11_flop1 QN ) ( chain11_flop2 SI ) + USE SIGNAL ;
    - chain12_flop0_QN ( chain12_flop0 QN ) ( chain12_flop1 SI ) + USE SIGNAL ;
    - chain12_flop1_QN ( chain12_flop1 QN ) ( chain12_flop2 SI ) + USE SIGNAL ;
    - chain13_flop0_QN ( chain13_flop0 QN ) ( chain13_flop1 SI ) + USE SIGNAL ;
    - chain13_flop1_QN ( chain13_flop1 QN ) ( chain13_flop2 SI ) + USE SIGNAL ;
    - chain14_flop0_QN ( chain14_flop0 QN ) ( chain14_flop1 SI ) + USE SIGNAL ;
    - chain14_flop1_QN ( chain14_flop1 QN ) ( chain14_flop2 SI ) + USE SIGNAL ;
    - chain15_flop0_QN ( chain15_flop0 QN ) ( chain15_flop1 SI ) + USE SIGNAL ;
    - chain15_flop1_QN ( chain15_flop1 QN ) ( chain15_flop2 SI ) + USE SIGNAL ;
    - chain1_flop0_QN ( chain1_flop0 QN ) ( chain1_flop1 SI ) + USE SIGNAL ;
    - chain1_flop1_QN ( chain1_flop1 QN ) ( chain1_flop2 SI ) + USE SIGNAL ;
    - chain2_flop0_QN ( chain2_flop0 QN ) ( chain2_flop1 SI ) + USE SIGNAL ;
    - chain2_flop1_QN ( chain2_flop1 QN ) ( chain2_flop2 SI ) + USE SIGNAL ;
    - chain3_flop0_QN ( chain3_flop0 QN ) ( chain3_flop1 SI ) + USE SIGNAL ;
    - chain3_flop1_QN ( chain3_flop1 QN ) ( chain3_flop2 SI ) + USE SIGNAL ;
    - chain4_flop0_QN ( chain4_flop0 QN ) ( chain4_flop1 SI ) + USE SIGNAL ;
    - chain4_flop1_QN ( chain4_flop1 QN ) ( chain4_flop2 SI ) + USE SIGNAL ;
    - chain5_flop0_QN ( chain5_flop0 QN ) ( chain5_flop1 SI ) + USE SIGNAL ;
    - chain5_flop1_QN ( chain5_flop1 QN ) ( chain5_flop2 SI ) + USE SIGNAL ;
    - chain6_flop0_QN ( chain6_flop0 QN ) ( chain6_flop1 SI ) + USE SIGNAL ;
    - chain6_flop1_QN ( chain6_flop1 QN ) ( chain6_flop2 SI ) + USE SIGNAL ;
    - chain7_flop0_QN ( chain7_flop0 QN ) ( chain7_flop1 SI ) + USE SIGNAL ;
    - chain7_flop1_QN ( chain7_flop1 QN ) ( chain7_flop2 SI ) + USE SIGNAL ;
    - chain8_flop0_QN ( chain8_flop0 QN ) ( chain8_flop1 SI ) + USE SIGNAL ;
    - chain8_flop1_QN ( chain8_flop1 QN ) ( chain8_flop2 SI ) + USE SIGNAL ;
    - chain9_flop0_QN ( chain9_flop0 QN ) ( chain9_flop1 SI ) + USE SIGNAL ;
    - chain9_flop1_QN ( chain9_flop1 QN ) ( chain9_flop2 SI ) + USE SIGNAL ;
    - core_clk ( chain3_flop0 CLK ) ( chain3_flop1 CLK ) ( chain3_flop2 CLK ) ( chain4_flop0 CLK ) ( chain4_flop1 CLK ) ( chain4_flop2 CLK ) ( chain5_flop0 CLK ) ( chain5_flop1 CLK ) ( chain5_flop2 CLK ) ( chain6_flop0 CLK ) ( chain6_flop1 CLK ) ( chain6_flop2 CLK ) ( chain7_flop0 CLK ) ( chain7_flop1 CLK ) ( chain7_flop2 CLK ) ( chain8_flop0 CLK ) ( chain8_flop1 CLK ) ( chain8_flop2 CLK ) ( chain9_flop0 CLK ) ( chain9_flop1 CLK ) ( chain9_flop2 CLK ) ( chain10_flop0 CLK ) ( chain10_flop1 CLK ) ( chain10_flop2 CLK ) ( chain11_flop0 CLK ) ( chain11_flop1 CLK ) ( chain11_flop2 CLK ) ( chain12_flop0 CLK ) ( chain12_flop1 CLK ) ( chain12_flop2 CLK ) ( chain13_flop0 CLK ) ( chain13_flop1 CLK ) ( chain13_flop2 CLK ) ( chain14_flop0 CLK ) ( chain14_flop1 CLK ) ( chain14_flop2 CLK ) ( chain15_flop0 CLK ) ( chain15_flop1 CLK ) ( chain15_flop2 CLK ) ( PIN core_clk ) + USE SIGNAL ;
    - rx_clk ( chain0_flop0 CLK ) ( chain0_flop1 CLK ) ( chain0_flop2 CLK ) ( chain1_flop0 CLK ) ( chain1_flop1 CLK ) ( chain1_flop2 CLK ) ( PIN rx_clk ) ( PIN rx_clk ) + USE SIGNAL ;
    - rx_rst_n ( PIN rx_rst_n ) + USE SIGNAL ;
    - rx_word[0] ( PIN rx_word[0] ) + USE SIGNAL ;
    - rx_word[1] ( PIN rx_word[1] ) + USE SIGNAL ;
    - scan_en ( chain0_flop0 SE ) ( chain0_flop1 SE ) ( chain0_flop2 SE ) ( chain1_flop0 SE ) ( chain1_flop1 SE ) ( chain1_flop2 SE ) ( chain2_flop0 SE ) ( chain2_flop1 SE ) ( chain2_flop2 SE ) ( chain3_flop0 SE ) ( chain3_flop1 SE ) ( chain3_flop2 SE ) ( chain4_flop0 SE ) ( chain4_flop1 SE ) ( chain4_flop2 SE ) ( chain5_flop0 SE ) ( chain5_flop1 SE ) ( chain5_flop2 SE ) ( chain6_flop0 SE ) ( chain6_flop1 SE ) ( chain6_flop2 SE ) ( chain7_flop0 SE ) ( chain7_flop1 SE ) ( chain7_flop2 SE ) ( chain8_flop0 SE ) ( chain8_flop1 SE ) ( chain8_flop2 SE ) ( chain9_flop0 SE ) ( chain9_flop1 SE ) ( chain9_flop2 SE ) ( chain10_flop0 SE ) ( chain10_flop1 SE ) ( chain10_flop2 SE ) ( chain11_flop0 SE ) ( chain11_flop1 SE ) ( chain11_flop2 SE ) ( chain12_flop0 SE ) ( chain12_flop1 SE ) ( chain12_flop2 SE ) ( chain13_flop0 SE ) ( chain13_flop1 SE ) ( chain13_flop2 SE ) ( chain14_flop0 SE ) ( chain14_flop1 SE ) ( chain14_flop2 SE ) ( chain15_flop0 SE ) ( chain15_flop1 SE ) ( chain15_flop2 SE ) ( PIN scan_en ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain0_flop0 SI ) + USE SIGNAL ;
    - scan_in[10] ( PIN scan_in[10] ) ( chain10_flop0 SI ) + USE SIGNAL ;
    - scan_in[11] ( PIN scan_in[11] ) ( chain11_flop0 SI ) + USE SIGNAL ;
    - scan_in[12] ( PIN scan_in[12] ) ( chain12_flop0 SI ) + USE SIGNAL ;
    - scan_in[13] ( PIN scan_in[13] ) ( chain13_flop0 SI ) + USE SIGNAL ;
    - scan_in[14] ( PIN scan_in[14] ) ( chain14_flop0 SI ) + USE SIGNAL ;
    - scan_in[15] ( PIN scan_in[15] ) ( chain15_flop0 SI ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( chain1_flop0 SI ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( chain2_flop0 SI ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( chain3_flop0 SI ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( chain4_flop0 SI ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( chain5_flop0 SI ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( chain6_flop0 SI ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( chain7_flop0 SI ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) ( chain8_flop0 SI ) + USE SIGNAL ;
    - scan_in[9] ( PIN scan_in[9] ) ( chain9_flop0 SI ) + USE SIGNAL ;
    - scan_out[0] ( chain0_flop2 QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_out[10] ( chain10_flop2 QN ) ( PIN scan_out[10] ) + USE SIGNAL ;
    - scan_out[11] ( chain11_flop2 QN ) ( PIN scan_out[11] ) + USE SIGNAL ;
    - scan_out[12] ( chain12_flop2 QN ) ( PIN scan_out[12] ) + USE SIGNAL ;
    - scan_out[13] ( chain13_flop2 QN ) ( PIN scan_out[13] ) + USE SIGNAL ;
    - scan_out[14] ( chain14_flop2 QN ) ( PIN scan_out[14] ) + USE SIGNAL ;
    - scan_out[15] ( chain15_flop2 QN ) ( PIN scan_out[15] ) + USE SIGNAL ;
    - scan_out[1] ( chain1_flop2 QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_out[2] ( chain2_flop2 QN ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_out[3] ( chain3_flop2 QN ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_out[4] ( chain4_flop2 QN ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_out[5] ( chain5_flop2 QN ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - scan_out[6] ( chain6_flop2 QN ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - scan_out[7] ( chain7_flop2 QN ) ( PIN scan_out[7] ) + USE SIGNAL ;
    - scan_out[8] ( chain8_flop2 QN ) ( PIN scan_out[8] ) + USE SIGNAL ;
    - scan_out[9] ( chain9_flop2 QN ) ( PIN scan_out[9] ) + USE SIGNAL ;
    - tx_clk ( chain2_flop0 CLK ) ( chain2_flop1 CLK ) ( chain2_flop2 CLK ) ( PIN tx_clk ) + USE SIGNAL ;
    - tx_word[0] ( PIN tx_word[0] ) + USE SIGNAL ;
    - tx_word[1] ( PIN tx_word[1] ) + USE SIGNAL ;
END NETS
END DESIGN
