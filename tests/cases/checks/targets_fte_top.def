VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fte_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 216000 430000 ) ;
COMPONENTS 8 ;
    - u_shard0 fte_shard + FIXED ( 1080 25000 ) FN ;
    - u_shard1 fte_shard + FIXED ( 1080 229000 ) FN ;
    - u_shard2 fte_shard + FIXED ( 122920 25000 ) N ;
    - u_shard3 fte_shard + FIXED ( 122920 221000 ) N ;
    - spine_0 INVx1_ASAP7_75t_SL + PLACED ( 100000 10000 ) N ;
    - spine_1 INVx1_ASAP7_75t_SL + PLACED ( 100162 10000 ) N ;
    - spine_2 INVx1_ASAP7_75t_SL + PLACED ( 100324 10000 ) N ;
    - spine_3 INVx1_ASAP7_75t_R + PLACED ( 100486 10000 ) N ;
END COMPONENTS
PINS 40 ;
    - req0_valid + NET req0_valid + DIRECTION INPUT + USE SIGNAL + LAYER M3 ( -9 -150 ) ( 9 150 ) + FIXED ( 100000 150 ) N ;
    - req0_ready + NET req0_ready + DIRECTION INPUT + USE SIGNAL + LAYER M3 ( -9 -150 ) ( 9 150 ) + FIXED ( 100288 150 ) N ;
    - req0_key[0] + NET req0_key[0] + DIRECTION INPUT + USE SIGNAL + LAYER M3 ( -9 -150 ) ( 9 150 ) + FIXED ( 100576 150 ) N ;
    - req0_op[0] + NET req0_op[0] + DIRECTION INPUT + USE SIGNAL + LAYER M3 ( -9 -150 ) ( 9 150 ) + FIXED ( 100864 150 ) N ;
    - req0_value[0] + NET req0_value[0] + DIRECTION INPUT + USE SIGNAL + LAYER M3 ( -9 -150 ) ( 9 150 ) + FIXED ( 101152 150 ) N ;
    - req0_tag[0] + NET req0_tag[0] + DIRECTION INPUT + USE SIGNAL + LAYER M3 ( -9 -150 ) ( 9 150 ) + FIXED ( 101440 150 ) N ;
    - req1_valid + NET req1_valid + DIRECTION INPUT + USE SIGNAL + LAYER M3 ( -9 -150 ) ( 9 150 ) + FIXED ( 101728 150 ) N ;
    - req1_ready + NET req1_ready + DIRECTION INPUT + USE SIGNAL + LAYER M3 ( -9 -150 ) ( 9 150 ) + FIXED ( 102016 150 ) N ;
    - req1_op[0] + NET req1_op[0] + DIRECTION INPUT + USE SIGNAL + LAYER M3 ( -9 -150 ) ( 9 150 ) + FIXED ( 102304 150 ) N ;
    - req1_key[0] + NET req1_key[0] + DIRECTION INPUT + USE SIGNAL + LAYER M3 ( -9 -150 ) ( 9 150 ) + FIXED ( 102592 150 ) N ;
    - req1_value[0] + NET req1_value[0] + DIRECTION INPUT + USE SIGNAL + LAYER M3 ( -9 -150 ) ( 9 150 ) + FIXED ( 102880 150 ) N ;
    - req1_tag[0] + NET req1_tag[0] + DIRECTION INPUT + USE SIGNAL + LAYER M3 ( -9 -150 ) ( 9 150 ) + FIXED ( 103168 150 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL + LAYER M3 ( -9 -150 ) ( 9 150 ) + FIXED ( 103456 150 ) N ;
    - core_rst_n + NET core_rst_n + DIRECTION INPUT + USE SIGNAL + LAYER M3 ( -9 -150 ) ( 9 150 ) + FIXED ( 103744 150 ) N ;
    - rsp0_valid + NET rsp0_valid + DIRECTION INPUT + USE SIGNAL + LAYER M3 ( -9 -150 ) ( 9 150 ) + FIXED ( 104032 150 ) N ;
    - rsp0_ready + NET rsp0_ready + DIRECTION INPUT + USE SIGNAL + LAYER M3 ( -9 -150 ) ( 9 150 ) + FIXED ( 104320 150 ) N ;
    - rsp0_tag[0] + NET rsp0_tag[0] + DIRECTION INPUT + USE SIGNAL + LAYER M3 ( -9 -150 ) ( 9 150 ) + FIXED ( 104608 150 ) N ;
    - rsp0_status[0] + NET rsp0_status[0] + DIRECTION INPUT + USE SIGNAL + LAYER M3 ( -9 -150 ) ( 9 150 ) + FIXED ( 104896 150 ) N ;
    - rsp0_value[0] + NET rsp0_value[0] + DIRECTION INPUT + USE SIGNAL + LAYER M3 ( -9 -150 ) ( 9 150 ) + FIXED ( 105184 150 ) N ;
    - rsp1_valid + NET rsp1_valid + DIRECTION INPUT + USE SIGNAL + LAYER M3 ( -9 -150 ) ( 9 150 ) + FIXED ( 105472 150 ) N ;
    - rsp1_ready + NET rsp1_ready + DIRECTION INPUT + USE SIGNAL + LAYER M3 ( -9 -150 ) ( 9 150 ) + FIXED ( 105760 150 ) N ;
    - rsp1_tag[0] + NET rsp1_tag[0] + DIRECTION INPUT + USE SIGNAL + LAYER M3 ( -9 -150 ) ( 9 150 ) + FIXED ( 106048 150 ) N ;
    - rsp1_status[0] + NET rsp1_status[0] + DIRECTION INPUT + USE SIGNAL + LAYER M3 ( -9 -150 ) ( 9 150 ) + FIXED ( 106336 150 ) N ;
    - rsp1_value[0] + NET rsp1_value[0] + DIRECTION INPUT + USE SIGNAL + LAYER M3 ( -9 -150 ) ( 9 150 ) + FIXED ( 106624 150 ) N ;
    - hclk + NET hclk + DIRECTION INPUT + USE SIGNAL + LAYER M3 ( -9 -150 ) ( 9 150 ) + FIXED ( 104000 429850 ) N ;
    - hresetn + NET hresetn + DIRECTION INPUT + USE SIGNAL + LAYER M3 ( -9 -150 ) ( 9 150 ) + FIXED ( 104288 429850 ) N ;
    - ahb_hsel + NET ahb_hsel + DIRECTION INPUT + USE SIGNAL + LAYER M3 ( -9 -150 ) ( 9 150 ) + FIXED ( 104576 429850 ) N ;
    - ahb_haddr[0] + NET ahb_haddr[0] + DIRECTION INPUT + USE SIGNAL + LAYER M3 ( -9 -150 ) ( 9 150 ) + FIXED ( 104864 429850 ) N ;
    - ahb_htrans[0] + NET ahb_htrans[0] + DIRECTION INPUT + USE SIGNAL + LAYER M3 ( -9 -150 ) ( 9 150 ) + FIXED ( 105152 429850 ) N ;
    - ahb_hwrite + NET ahb_hwrite + DIRECTION INPUT + USE SIGNAL + LAYER M3 ( -9 -150 ) ( 9 150 ) + FIXED ( 105440 429850 ) N ;
    - ahb_hsize[0] + NET ahb_hsize[0] + DIRECTION INPUT + USE SIGNAL + LAYER M3 ( -9 -150 ) ( 9 150 ) + FIXED ( 105728 429850 ) N ;
    - ahb_hwdata[0] + NET ahb_hwdata[0] + DIRECTION INPUT + USE SIGNAL + LAYER M3 ( -9 -150 ) ( 9 150 ) + FIXED ( 106016 429850 ) N ;
    - ahb_hready + NET ahb_hready + DIRECTION INPUT + USE SIGNAL + LAYER M3 ( -9 -150 ) ( 9 150 ) + FIXED ( 106304 429850 ) N ;
    - ahb_hreadyout + NET ahb_hreadyout + DIRECTION INPUT + USE SIGNAL + LAYER M3 ( -9 -150 ) ( 9 150 ) + FIXED ( 106592 429850 ) N ;
    - ahb_hresp + NET ahb_hresp + DIRECTION INPUT + USE SIGNAL + LAYER M3 ( -9 -150 ) ( 9 150 ) + FIXED ( 106880 429850 ) N ;
    - ahb_hrdata[0] + NET ahb_hrdata[0] + DIRECTION INPUT + USE SIGNAL + LAYER M3 ( -9 -150 ) ( 9 150 ) + FIXED ( 107168 429850 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + LAYER M3 ( -9 -150 ) ( 9 150 ) + FIXED ( 107456 429850 ) N ;
    - scan_mode + NET scan_mode + DIRECTION INPUT + USE SIGNAL + LAYER M3 ( -9 -150 ) ( 9 150 ) + FIXED ( 107744 429850 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + LAYER M3 ( -9 -150 ) ( 9 150 ) + FIXED ( 108032 429850 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION INPUT + USE SIGNAL + LAYER M3 ( -9 -150 ) ( 9 150 ) + FIXED ( 108320 429850 ) N ;
END PINS
END DESIGN
