# ----------------------------------------------------------------------------
# compact_memory_between.def
# Compact top with a data memory in a slice channel
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cmb_cache ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 625000 275000 ) ;
COMPONENTS 24 ;
    - u_slice0 cmb_slice + FIXED ( 100000 181470 ) S ;
    - u_slice1 cmb_slice + FIXED ( 228606 181470 ) S ;
    - u_slice2 cmb_slice + FIXED ( 357212 181470 ) S ;
    - u_slice3 cmb_slice + FIXED ( 485818 181470 ) S ;
    - u_slice4 cmb_slice + FIXED ( 100000 30240 ) N ;
    - u_slice5 cmb_slice + FIXED ( 228606 30240 ) N ;
    - u_slice6 cmb_slice + FIXED ( 357212 30240 ) N ;
    - u_slice7 cmb_slice + FIXED ( 485818 30240 ) N ;
    - u_sdata0_0.u_ram fakeram_256x128 + FIXED ( 208982 95310 ) FS ;
    - u_sdata0_1.u_ram fakeram_256x128 + FIXED ( 162238 95310 ) S ;
    - u_sdata1_0.u_ram fakeram_256x128 + FIXED ( 337588 95310 ) FS ;
    - u_sdata1_1.u_ram fakeram_256x128 + FIXED ( 290844 95310 ) S ;
    - u_sdata2_0.u_ram fakeram_256x128 + FIXED ( 466194 95310 ) FS ;
    - u_sdata2_1.u_ram fakeram_256x128 + FIXED ( 419450 95310 ) S ;
    - u_sdata3_0.u_ram fakeram_256x128 + FIXED ( 594800 95310 ) FS ;
    - u_sdata3_1.u_ram fakeram_256x128 + FIXED ( 548056 95310 ) S ;
    - u_sdata4_0.u_ram fakeram_256x128 + FIXED ( 97904 95310 ) FN ;
    - u_sdata4_1.u_ram fakeram_256x128 + FIXED ( 144648 95310 ) N ;
    - u_sdata5_0.u_ram fakeram_256x128 + FIXED ( 226510 95310 ) FN ;
    - u_sdata5_1.u_ram fakeram_256x128 + FIXED ( 217746 9150 ) N ;
    - u_sdata6_0.u_ram fakeram_256x128 + FIXED ( 355116 95310 ) FN ;
    - u_sdata6_1.u_ram fakeram_256x128 + FIXED ( 401860 95310 ) N ;
    - u_sdata7_0.u_ram fakeram_256x128 + FIXED ( 483722 95310 ) FN ;
    - u_sdata7_1.u_ram fakeram_256x128 + FIXED ( 530466 95310 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 16 ;
    - read_0_0 ( u_slice0 mem0_rdata[0] ) ( u_sdata0_0.u_ram rd_out[0] ) ;
    - read_0_1 ( u_slice0 mem1_rdata[0] ) ( u_sdata0_1.u_ram rd_out[0] ) ;
    - read_1_0 ( u_slice1 mem0_rdata[0] ) ( u_sdata1_0.u_ram rd_out[0] ) ;
    - read_1_1 ( u_slice1 mem1_rdata[0] ) ( u_sdata1_1.u_ram rd_out[0] ) ;
    - read_2_0 ( u_slice2 mem0_rdata[0] ) ( u_sdata2_0.u_ram rd_out[0] ) ;
    - read_2_1 ( u_slice2 mem1_rdata[0] ) ( u_sdata2_1.u_ram rd_out[0] ) ;
    - read_3_0 ( u_slice3 mem0_rdata[0] ) ( u_sdata3_0.u_ram rd_out[0] ) ;
    - read_3_1 ( u_slice3 mem1_rdata[0] ) ( u_sdata3_1.u_ram rd_out[0] ) ;
    - read_4_0 ( u_slice4 mem0_rdata[0] ) ( u_sdata4_0.u_ram rd_out[0] ) ;
    - read_4_1 ( u_slice4 mem1_rdata[0] ) ( u_sdata4_1.u_ram rd_out[0] ) ;
    - read_5_0 ( u_slice5 mem0_rdata[0] ) ( u_sdata5_0.u_ram rd_out[0] ) ;
    - read_5_1 ( u_slice5 mem1_rdata[0] ) ( u_sdata5_1.u_ram rd_out[0] ) ;
    - read_6_0 ( u_slice6 mem0_rdata[0] ) ( u_sdata6_0.u_ram rd_out[0] ) ;
    - read_6_1 ( u_slice6 mem1_rdata[0] ) ( u_sdata6_1.u_ram rd_out[0] ) ;
    - read_7_0 ( u_slice7 mem0_rdata[0] ) ( u_sdata7_0.u_ram rd_out[0] ) ;
    - read_7_1 ( u_slice7 mem1_rdata[0] ) ( u_sdata7_1.u_ram rd_out[0] ) ;
END NETS
END DESIGN
