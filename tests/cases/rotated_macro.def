# ----------------------------------------------------------------------------
# rotated_macro.def
# Top layout with a data memory turned by 90 degrees
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cmb_cache ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 120000 ) ;
ROW ROW_0 asap7sc7p5t 108 540 N DO 3700 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - u_sdata0_0.u_ram fakeram_256x128 + FIRM ( 20000 2160 ) FN ;
    - u_sdata0_1.u_ram fakeram_256x128 + FIRM ( 100000 2160 ) E ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
