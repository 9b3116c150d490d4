# A chain that starts on the first stage of a reset synchronizer
# fails: chain domains
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hfu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 300 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - reset_first SDFHx1_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
    - reset_second SDFHx1_ASAP7_75t_R + PLACED ( 4000 1080 ) N ;
    - reset_inverter INVx2_ASAP7_75t_R + PLACED ( 6000 1080 ) N ;
END COMPONENTS
PINS 5 ;
    - clk_cfg + NET clk_cfg + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 5000 ) N ;
    - rst_cfg_n + NET rst_cfg_n + DIRECTION INPUT + USE SIGNAL + PLACED ( 20000 4000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + PLACED ( 20000 5000 ) N ;
    - scan_out[0] + NET chain_end + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 20000 5500 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + PLACED ( 20000 6000 ) N ;
END PINS
NETS 7 ;
    - clk_cfg ( PIN clk_cfg ) ( reset_first CLK ) ( reset_second CLK ) + USE SIGNAL ;
    - rst_cfg_n ( PIN rst_cfg_n ) ( reset_inverter A ) + USE SIGNAL ;
    - reset_pin ( reset_inverter Y ) ( reset_first D ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( reset_first SI ) + USE SIGNAL ;
    - reset_stage ( reset_first QN ) ( reset_second D ) ( reset_second SI ) + USE SIGNAL ;
    - chain_end ( reset_second QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( reset_first SE ) ( reset_second SE ) + USE SIGNAL ;
END NETS
END DESIGN
