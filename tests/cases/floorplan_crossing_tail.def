# A chain that ends on a core flop feeding a memory-clock flop, as FIFO storage does
# fails: chain domains
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hfu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 300 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - core_flop SDFHx1_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
    - storage_flop SDFHx1_ASAP7_75t_R + PLACED ( 4000 1080 ) N ;
    - mem_flop SDFHx1_ASAP7_75t_R + PLACED ( 6000 1080 ) N ;
    - read_mux AO22x1_ASAP7_75t_R + PLACED ( 8000 1080 ) N ;
    - port_buffer BUFx4_ASAP7_75t_R + PLACED ( 12000 1080 ) N ;
END COMPONENTS
PINS 7 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL + PLACED ( 10000 10000 ) N ;
    - clk_mem + NET clk_mem + DIRECTION INPUT + USE SIGNAL + PLACED ( 10000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + PLACED ( 20000 5000 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL + PLACED ( 20000 5200 ) N ;
    - scan_out[0] + NET chain_end + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 20000 5500 ) N ;
    - scan_out[1] + NET mem_end + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 20000 5700 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + PLACED ( 20000 6000 ) N ;
END PINS
NETS 9 ;
    - clk_core ( PIN clk_core ) ( core_flop CLK ) ( storage_flop CLK ) + USE SIGNAL ;
    - clk_mem ( PIN clk_mem ) ( mem_flop CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( core_flop SI ) + USE SIGNAL ;
    - link ( core_flop QN ) ( storage_flop SI ) ( storage_flop D ) + USE SIGNAL ;
    - storage ( storage_flop QN ) ( read_mux A1 ) ( port_buffer A ) + USE SIGNAL ;
    - chain_end ( port_buffer Y ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - read_data ( read_mux Y ) ( mem_flop D ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( mem_flop SI ) + USE SIGNAL ;
    - mem_end ( mem_flop QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( core_flop SE ) ( storage_flop SE ) ( mem_flop SE ) + USE SIGNAL ;
END NETS
END DESIGN
