# A statement that the check does not know must stop it
# fails: input
VERSION 5.8 ;
DESIGN hfu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 300 BY 1 STEP 54 0 ;
FLOORPLAN_NOTE keep this ;
END DESIGN
