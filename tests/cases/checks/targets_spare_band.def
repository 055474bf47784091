VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fte_shard ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 4320 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 60 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 60 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 60 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 60 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 60 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 60 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 60 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 FS DO 60 BY 1 STEP 54 0 ;
COMPONENTS 34 ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + FIXED ( 4212 1080 ) N ;
    - register_0 DFFHQNx2_ASAP7_75t_R + PLACED ( 1188 1080 ) N ;
    - register_1 DFFHQNx2_ASAP7_75t_R + PLACED ( 2322 1080 ) N ;
    - gate_0 NAND2x1_ASAP7_75t_L + PLACED ( 3456 1080 ) N ;
    - tap_2 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1350 ) FS ;
    - tap_3 TAPCELL_ASAP7_75t_R + FIXED ( 4212 1350 ) FS ;
    - register_2 DFFHQNx2_ASAP7_75t_R + PLACED ( 1188 1350 ) FS ;
    - register_3 DFFHQNx2_ASAP7_75t_R + PLACED ( 2322 1350 ) FS ;
    - gate_1 NAND2x1_ASAP7_75t_L + PLACED ( 3456 1350 ) FS ;
    - tap_4 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1620 ) N ;
    - tap_5 TAPCELL_ASAP7_75t_R + FIXED ( 4212 1620 ) N ;
    - register_4 DFFHQNx2_ASAP7_75t_R + PLACED ( 1188 1620 ) N ;
    - register_5 DFFHQNx2_ASAP7_75t_R + PLACED ( 2322 1620 ) N ;
    - gate_2 NAND2x1_ASAP7_75t_L + PLACED ( 3456 1620 ) N ;
    - tap_6 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1890 ) FS ;
    - tap_7 TAPCELL_ASAP7_75t_R + FIXED ( 4212 1890 ) FS ;
    - spare_0_10 SDFHx1_ASAP7_75t_R + PLACED ( 1188 1890 ) FS ;
    - spare_0_0 AO221x1_ASAP7_75t_L + PLACED ( 2538 1890 ) FS ;
    - spare_0_1 AO221x1_ASAP7_75t_L + PLACED ( 3078 1890 ) FS ;
    - gate_3 NAND2x1_ASAP7_75t_L + PLACED ( 3618 1890 ) FS ;
    - tap_8 TAPCELL_ASAP7_75t_R + FIXED ( 1080 2160 ) N ;
    - tap_9 TAPCELL_ASAP7_75t_R + FIXED ( 4212 2160 ) N ;
    - gate_4 AO221x1_ASAP7_75t_L + PLACED ( 1188 2160 ) N ;
    - gate_5 AO221x1_ASAP7_75t_L + PLACED ( 1728 2160 ) N ;
    - gate_6 XOR2x1_ASAP7_75t_L + PLACED ( 2268 2160 ) N ;
    - gate_7 INVx1_ASAP7_75t_L + PLACED ( 2916 2160 ) N ;
    - tap_10 TAPCELL_ASAP7_75t_R + FIXED ( 1080 2430 ) FS ;
    - tap_11 TAPCELL_ASAP7_75t_R + FIXED ( 4212 2430 ) FS ;
    - fill_0 FILLER_ASAP7_75t_R + PLACED ( 1188 2430 ) FS ;
    - tap_12 TAPCELL_ASAP7_75t_R + FIXED ( 1080 2700 ) N ;
    - tap_13 TAPCELL_ASAP7_75t_R + FIXED ( 4212 2700 ) N ;
    - tap_14 TAPCELL_ASAP7_75t_R + FIXED ( 1080 2970 ) FS ;
    - tap_15 TAPCELL_ASAP7_75t_R + FIXED ( 4212 2970 ) FS ;
END COMPONENTS
PINS 0 ;
END PINS
END DESIGN
