VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_reach_far ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 91100 182200 ) ;
COMPONENTS 5 ;
- spare_0_tie TIELOx1_ASAP7_75t_R + FIXED ( 10000 10000 ) N ;
- spare_0_0 NAND2x1_ASAP7_75t_L + FIXED ( 10500 10000 ) N ;
- spare_0_1 INVx1_ASAP7_75t_L + FIXED ( 11000 10000 ) N ;
- u_index.near SDFHx1_ASAP7_75t_R + PLACED ( 12000 12000 ) N ;
- u_stash.far SDFHx1_ASAP7_75t_R + PLACED ( 50000 150000 ) N ;
END COMPONENTS
END DESIGN
