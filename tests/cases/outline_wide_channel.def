# ----------------------------------------------------------------------------
# outline_wide_channel.def
# Top layout with one 12 um channel between slices
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cmb_cache ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 700000 330000 ) ;
COMPONENTS 9 ;
    - u_slice0 cmb_slice + FIXED ( 80000 200000 ) N ;
    - u_slice1 cmb_slice + FIXED ( 209146 200000 ) N ;
    - u_slice2 cmb_slice + FIXED ( 345292 200000 ) N ;
    - u_slice3 cmb_slice + FIXED ( 474438 200000 ) N ;
    - u_slice4 cmb_slice + FIXED ( 80000 100000 ) FS ;
    - u_slice5 cmb_slice + FIXED ( 209146 100000 ) FS ;
    - u_slice6 cmb_slice + FIXED ( 338292 100000 ) FS ;
    - u_slice7 cmb_slice + FIXED ( 467438 100000 ) FS ;
    - top_cell_0 BUFx2_ASAP7_75t_R + PLACED ( 20000 170000 ) N ;
END COMPONENTS
END DESIGN
