# ----------------------------------------------------------------------------
# slvt_over_share.def
# Top layout with more SLVT cells than allowed
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cmb_cache ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4000 2000 ) ;
ROW ROW_0 asap7sc7p5t 108 540 N DO 70 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - cell_0 INVx1_ASAP7_75t_SL + PLACED ( 108 540 ) N ;
    - cell_1 INVx1_ASAP7_75t_SL + PLACED ( 270 540 ) N ;
    - cell_2 INVx1_ASAP7_75t_SL + PLACED ( 432 540 ) N ;
    - cell_3 INVx1_ASAP7_75t_SL + PLACED ( 594 540 ) N ;
    - cell_4 INVx1_ASAP7_75t_SL + PLACED ( 756 540 ) N ;
    - cell_5 INVx1_ASAP7_75t_R + PLACED ( 918 540 ) N ;
    - cell_6 INVx1_ASAP7_75t_R + PLACED ( 1080 540 ) N ;
    - cell_7 INVx1_ASAP7_75t_L + PLACED ( 1242 540 ) N ;
END COMPONENTS
END DESIGN
