# A macro that the kit has no layout of, and that is not allowed to be empty
# fails: cell fakeram7_256x32 has no layout
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hfu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 48600 ) ;
COMPONENTS 3 ;
    - u_inv INVx1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - u_buf BUFx2_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
    - u_ram fakeram7_256x32 + PLACED ( 10800 2160 ) N ;
END COMPONENTS
PINS 1 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -12 0 ) ( 12 48 )
        + PLACED ( 1200 0 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 1350 ) ( 21600 1350 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 0 1350 ) ( 21600 1350 )
      NEW M2 0 + SHAPE STRIPE ( 5400 1350 ) VIA12 ;
END SPECIALNETS
NETS 2 ;
    - a ( PIN a ) ( u_inv A )
      + ROUTED M3 ( 1200 24 ) ( * 1215 ) VIA23
      NEW M2 ( 1200 1215 ) ( 1130 * ) VIA12 ;
    - n1 ( u_inv Y ) ( u_buf A )
      + ROUTED M2 ( 1210 1269 ) ( 2230 * ) ;
END NETS
END DESIGN
