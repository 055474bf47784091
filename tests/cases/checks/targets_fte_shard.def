VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fte_shard ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4000 4000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 34 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 34 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 34 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 34 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 34 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 34 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 34 BY 1 STEP 54 0 ;
COMPONENTS 16 ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1350 ) N ;
    - tap_2 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1620 ) N ;
    - tap_3 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1890 ) N ;
    - tap_4 TAPCELL_ASAP7_75t_R + FIXED ( 1080 2160 ) N ;
    - tap_5 TAPCELL_ASAP7_75t_R + FIXED ( 1080 2430 ) N ;
    - tap_6 TAPCELL_ASAP7_75t_R + FIXED ( 1080 2700 ) N ;
    - register_0 DFFHQNx2_ASAP7_75t_R + PLACED ( 1188 1080 ) N ;
    - register_1 DFFHQNx2_ASAP7_75t_R + PLACED ( 1188 1350 ) N ;
    - register_2 DFFHQNx2_ASAP7_75t_R + PLACED ( 1188 1620 ) N ;
    - register_3 DFFHQNx2_ASAP7_75t_R + PLACED ( 1188 1890 ) N ;
    - register_4 DFFHQNx2_ASAP7_75t_R + PLACED ( 1188 2160 ) N ;
    - register_5 DFFHQNx2_ASAP7_75t_R + PLACED ( 1188 2430 ) N ;
    - register_6 DFFHQNx2_ASAP7_75t_R + PLACED ( 1188 2700 ) N ;
    - register_7 DFFHQNx2_ASAP7_75t_R + PLACED ( 2322 1080 ) N ;
    - fill_0 FILLER_ASAP7_75t_R + PLACED ( 2322 1350 ) N ;
END COMPONENTS
PINS 4 ;
    - req_valid + NET req_valid + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -150 -12 ) ( 150 12 ) + FIXED ( 150 1200 ) N ;
    - cnt_sel[0] + NET cnt_sel[0] + DIRECTION INPUT + USE SIGNAL + LAYER M6 ( -150 -16 ) ( 150 16 ) + FIXED ( 150 1800 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -150 -12 ) ( 150 12 ) + FIXED ( 150 2100 ) N ;
    - rsp_valid + NET rsp_valid + DIRECTION OUTPUT + USE SIGNAL + LAYER M6 ( -150 -16 ) ( 150 16 ) + FIXED ( 150 2500 ) N ;
END PINS
END DESIGN
