# One chain passes a core flop and a memory flop
# fails: chain domains
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hfu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 300 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - core_flop SDFHx1_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
    - mem_flop SDFHx1_ASAP7_75t_R + PLACED ( 6000 1080 ) N ;
    - core_buffer BUFx4_ASAP7_75t_R + PLACED ( 9000 1080 ) N ;
    - mem_buffer BUFx4_ASAP7_75t_R + PLACED ( 12000 1080 ) N ;
END COMPONENTS
PINS 6 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL + PLACED ( 10000 10000 ) N ;
    - clk_mem + NET clk_mem + DIRECTION INPUT + USE SIGNAL + PLACED ( 10000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + PLACED ( 20000 5000 ) N ;
    - scan_out[0] + NET chain_end + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 20000 5500 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + PLACED ( 20000 6000 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL + PLACED ( 20000 6500 ) N ;
END PINS
NETS 6 ;
    - clk_core ( PIN clk_core ) ( core_buffer A ) + USE SIGNAL ;
    - core_clock ( core_buffer Y ) ( core_flop CLK ) + USE SIGNAL ;
    - clk_mem ( PIN clk_mem ) ( mem_buffer A ) + USE SIGNAL ;
    - mem_clock ( mem_buffer Y ) ( mem_flop CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( core_flop SI ) + USE SIGNAL ;
    - link ( core_flop QN ) ( mem_flop SI ) + USE SIGNAL ;
    - chain_end ( mem_flop QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( core_flop SE ) ( mem_flop SE ) + USE SIGNAL ;
END NETS
END DESIGN
