# ----------------------------------------------------------------------------
# hold_over_budget.def
# Slice layout whose hold buffers exceed the budget
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cmb_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 8000 2000 ) ;
ROW ROW_0 asap7sc7p5t 108 540 N DO 140 BY 1 STEP 54 0 ;
COMPONENTS 18 ;
    - logic_0 NAND2xp5_ASAP7_75t_R + PLACED ( 108 540 ) N ;
    - logic_1 NAND2xp5_ASAP7_75t_R + PLACED ( 324 540 ) N ;
    - logic_2 NAND2xp5_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - logic_3 NAND2xp5_ASAP7_75t_R + PLACED ( 756 540 ) N ;
    - logic_4 NAND2xp5_ASAP7_75t_R + PLACED ( 972 540 ) N ;
    - logic_5 NAND2xp5_ASAP7_75t_R + PLACED ( 1188 540 ) N ;
    - logic_6 NAND2xp5_ASAP7_75t_R + PLACED ( 1404 540 ) N ;
    - logic_7 NAND2xp5_ASAP7_75t_R + PLACED ( 1620 540 ) N ;
    - logic_8 NAND2xp5_ASAP7_75t_R + PLACED ( 1836 540 ) N ;
    - logic_9 NAND2xp5_ASAP7_75t_R + PLACED ( 2052 540 ) N ;
    - logic_10 NAND2xp5_ASAP7_75t_R + PLACED ( 2268 540 ) N ;
    - logic_11 NAND2xp5_ASAP7_75t_R + PLACED ( 2484 540 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 2700 540 ) N ;
    - hold2 BUFx2_ASAP7_75t_R + PLACED ( 2970 540 ) N ;
    - hold3 BUFx2_ASAP7_75t_R + PLACED ( 3240 540 ) N ;
    - hold4 BUFx2_ASAP7_75t_R + PLACED ( 3510 540 ) N ;
    - hold5 BUFx2_ASAP7_75t_R + PLACED ( 3780 540 ) N ;
    - hold6 BUFx2_ASAP7_75t_R + PLACED ( 4050 540 ) N ;
END COMPONENTS
END DESIGN
