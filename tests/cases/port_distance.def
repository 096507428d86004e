VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN port_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
ROW ROW_1 asap7sc7p5t 1000 1080 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1000 1350 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1000 1620 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1000 1890 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1000 2160 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1000 2430 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1000 2700 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1000 2970 N DO 700 BY 1 STEP 54 0 ;
COMPONENTS 19 ;
    - _001_ BUFx2_ASAP7_75t_R + PLACED ( 9800 19000 ) N ;
    - u_intake.data_q\[0\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 9325 17865 ) N ;
    - _002_ NAND2x1_ASAP7_75t_R + PLACED ( 14000 15000 ) N ;
    - accept_q DFFHQNx1_ASAP7_75t_R + PLACED ( 16460 9865 ) N ;
    - _003_ INVx1_ASAP7_75t_R + PLACED ( 25000 15000 ) N ;
    - _004_ NAND2x1_ASAP7_75t_R + PLACED ( 30000 5000 ) N ;
    - deep_q DFFHQNx1_ASAP7_75t_R + PLACED ( 38000 1080 ) N ;
    - _005_ DHLx1_ASAP7_75t_R + PLACED ( 11000 16000 ) N ;
    - latched_q DFFHQNx1_ASAP7_75t_R + PLACED ( 38000 1350 ) N ;
    - u_rf fakeregfile_8x8 + FIXED ( 20000 2000 ) N ;
    - macro_q DFFHQNx1_ASAP7_75t_R + PLACED ( 38000 1620 ) N ;
    - apb_q DFFHQNx1_ASAP7_75t_R + PLACED ( 2960 11365 ) N ;
    - _006_ BUFx2_ASAP7_75t_R + PLACED ( 36000 18000 ) N ;
    - scan_q SDFHx1_ASAP7_75t_R + PLACED ( 38000 2160 ) N ;
    - _007_ ICGx1_ASAP7_75t_R + PLACED ( 36000 17000 ) N ;
    - gated_q DFFHQNx1_ASAP7_75t_R + PLACED ( 38000 2430 ) N ;
    - report_q DFFHQNx1_ASAP7_75t_R + PLACED ( 33460 14865 ) N ;
    - _008_ INVx1_ASAP7_75t_R + PLACED ( 20000 19000 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 1000 1080 ) N ;
END COMPONENTS
PINS 16 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -1000 -9000 ) ( 1000 9000 )
        + FIXED ( 20000 10000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -150 -12 ) ( 150 12 )
        + FIXED ( 0 5000 ) E ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -150 -12 ) ( 150 12 )
        + FIXED ( 0 6000 ) E ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -150 -12 ) ( 150 12 )
        + FIXED ( 0 7000 ) E ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -150 -12 ) ( 150 12 )
        + FIXED ( 0 8000 ) E ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -150 -12 ) ( 150 12 )
        + FIXED ( 0 9000 ) E ;
    - psel + NET psel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -150 -12 ) ( 150 12 )
        + FIXED ( 0 10000 ) E ;
    - prdata[0] + NET prdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -150 -12 ) ( 150 12 )
        + FIXED ( 0 12000 ) E ;
    - desc_data[0] + NET desc_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -150 ) ( 12 150 )
        + FIXED ( 10000 20000 ) N ;
    - desc_data[1] + NET desc_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -150 ) ( 12 150 )
        + FIXED ( 11000 20000 ) N ;
    - desc_valid + NET desc_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -150 ) ( 12 150 )
        + FIXED ( 12000 20000 ) N ;
    - desc_ready + NET desc_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -150 ) ( 12 150 )
        + FIXED ( 13000 20000 ) N ;
    - cmpl3_valid + NET cmpl3_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -150 ) ( 12 150 )
        + FIXED ( 20000 20000 ) N ;
    - issue0_valid + NET issue0_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -150 ) ( 12 150 )
        + FIXED ( 30000 20000 ) N ;
    - rpt_valid + NET rpt_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -150 ) ( 12 150 )
        + FIXED ( 35000 20000 ) N ;
    - rpt_ready + NET rpt_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -150 ) ( 12 150 )
        + FIXED ( 36000 20000 ) N ;
END PINS
END DESIGN
