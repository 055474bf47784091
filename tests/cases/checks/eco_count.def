VERSION 5.8 ;
DESIGN eco_count_case ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 6 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + PLACED ( 0 0 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 1080 0 ) N ;
    - u_ram fakeram7_256x32 + PLACED ( 5000 5000 ) N ;
    - g1 INVx1_ASAP7_75t_R + PLACED ( 2160 0 ) N ;
    - g2 INVx1_ASAP7_75t_R + PLACED ( 2376 0 ) N ;
    - g3 NAND2xp33_ASAP7_75t_R + PLACED ( 2592 0 ) N ;
END COMPONENTS
END DESIGN
