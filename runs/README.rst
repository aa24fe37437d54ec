Runs
====

The table lists every run of the flow that decided something, in order. Times
are in ps at the slow corner (SS, 0.63 V, 100 C) with 5% OCV derates and 3%
setup uncertainty unless stated. WNS and TNS are the core_clk figures up to T6 and the worst clock's from T7 on, with
the other clocks in the record. Hold is the worst hold slack of any corner
where the stage reports one. Overflow is global-route overflow in tracks, DRC
the detailed router's violation count, and area the standard-cell area in
um2 without taps and fill. A dash marks a figure that the stage does not
give, or one that was not kept. Each run has a short record beside this file.

====  =====  ================  ================  ======  =====  =====  ========  ===  =====
Run   Level  Record            Stage reached     WNS     TNS    Hold   Overflow  DRC  Area
====  =====  ================  ================  ======  =====  =====  ========  ===  =====
Y1    both   y1_sizing         synthesis         --      --     --     --        --   --
SL1   slice  sl1_sl3_slice     placement         +120.4  0      --     0         --   3,794
SL2   slice  sl1_sl3_slice     GDS, views        +49.4   0      +6.4   0         0    4,850
SL3   slice  sl1_sl3_slice     GDS, views        +44.2   0      +6.5   0         0    4,976
SL4   slice  sl4_so1_slice     GDS, views        +44.9   0      +6.5   0         0    4,938
SO1   slice  sl4_so1_slice     sign-off          +42.6   0      +5.9   --        0    4,938
T1    top    t1_t5_top_place   placement         -10.8   -39.8  --     11,112    --   --
T2    top    t1_t5_top_place   floorplan         --      --     --     --        --   --
T3    top    t1_t5_top_place   placement         +42.9   0      --     3,658     --   --
T4    top    t1_t5_top_place   placement         --      --     --     4,375     --   --
T5    top    t1_t5_top_place   placement         +49.5   0      --     1,665     --   --
T6    top    t6_top_floorplan  placement         +59.4   0      --     144       --   --
T7    top    t7_top_clock      clock trees       -13.8   --     +2.0   2,244     --   7,933
T8    top    t8_top_hold       GDS, views        -14.7   --     +2.1   838       0    8,023
T9    top    t9_t10_top_route  GDS, views        -14.7   -14.7  +8.3   838       0    8,023
T10   top    t9_t10_top_route  sign-off timing   -7.4    -7.4   +1.0   --        0    8,023
TO1   top    to1_so2_signoff   sign-off          -7.4    -7.4   +1.0   --        0    8,023
SO2   slice  to1_so2_signoff   sign-off          +42.6   0      +5.9   --        0    4,938
SO3   slice  to1_so2_signoff   sign-off          +42.6   0      +5.9   --        0    4,938
SL5   slice  sl5_so4_slice     GDS, views        +40.9   0      +5.6   0         0    4,886
SL6   slice  sl5_so4_slice     GDS, views        +39.0   0      +1.1   0         0    5,038
SO4   slice  sl5_so4_slice     sign-off          +35.7   0      +2.8   --        0    5,038
T11   top    t11_t13_top       GDS, views        -4.5    -4.5   +8.1   117       0    8,036
T12   top    t11_t13_top       GDS, views        +1.4    0      0.0    1,164     0    8,065
T13   top    t11_t13_top       GDS, views        +15.4   0      +8.3   1,051     0    8,108
TO2   top    so5_to3_signoff   sign-off          --      --     --     --        --   8,108
SO5   slice  so5_to3_signoff   sign-off          +35.7   0      +2.8   --        0    5,038
TO3   top    so5_to3_signoff   sign-off          +24.4   0      +6.0   --        0    8,108
RS1   slice  so5_to3_signoff   release           +35.7   0      +2.8   --        0    5,038
RT1   top    so5_to3_signoff   release           +24.4   0      +6.0   --        0    8,108
T14   top    t14_t17_top       GDS, views        +42.8   0      +8.1   --        0    7,988
T15   top    t14_t17_top       GDS, views        --      --     +8.2   --        0    8,011
T16   top    t14_t17_top       GDS, views        --      --     +8.2   --        0    8,011
T17   top    t14_t17_top       GDS, views        +37.8   0      +8.1   2,316     0    8,016
SO6   slice  to4_to5_signoff   sign-off          +35.7   0      +2.8   --        0    5,038
TO4   top    to4_to5_signoff   sign-off          +44.9   0      +5.8   --        1    8,016
T18   top    to4_to5_signoff   GDS, views        +37.8   0      +8.1   2,316     0    8,016
SO7   slice  to4_to5_signoff   sign-off          +35.7   0      +2.8   --        0    5,038
TO5   top    to4_to5_signoff   sign-off          +44.9   0      +4.3   --        0    8,016
TO6   top    to4_to5_signoff   sign-off          +44.9   0      +4.3   --        0    8,016
SL7   slice  sl7_t22_skew      GDS, views        +44.0   0      -43.7  0         0    4,865
SL8   slice  sl7_t22_skew      GDS, views        +29.0   0      +7.0   0         0    4,849
T19   top    t19_t21_overflow  detailed route    --      --     --     2,767     --   --
T20   top    t19_t21_overflow  detailed route    --      --     --     3,841     --   --
T21   top    sl7_t22_skew      GDS, views        +33.2   0      +8.2   2,767     0    7,968
SO8   slice  sl7_t22_skew      sign-off          +34.8   0      +4.1   --        0    4,849
SL9   slice  sl7_t22_skew      GDS, views        +29.0   0      +7.0   0         0    4,849
T22   top    sl7_t22_skew      GDS, views        +33.2   0      +8.2   2,767     0    7,968
SO9   slice  sl7_t22_skew      sign-off          +34.8   0      +4.1   --        0    4,849
RS2   slice  sl7_t22_skew      release           +34.8   0      +4.1   --        0    4,849
SO10  slice  sl7_t22_skew      sign-off          +34.8   0      +4.1   --        0    4,849
RS3   slice  sl7_t22_skew      release           +34.8   0      +4.1   --        0    4,849
RT2   top    sl7_t22_skew      release, stopped  --      --     --     --        --   7,968
TO7   top    sl7_t22_skew      sign-off          +46.8   0      +5.7   --        1    7,968
T23   top    t23_m2_routes     GDS, views        +38.8   0      +8.4   3,859     0    7,953
SO11  slice  t23_m2_routes     sign-off          +34.8   0      +4.1   --        0    4,849
TO8   top    t23_m2_routes     sign-off          +44.1   0      +3.8   --        0    7,953
T24   top    t23_m2_routes     GDS, views        +17.6   0      +8.1   4,162     0    7,933
SO12  slice  t23_m2_routes     sign-off          +34.8   0      +4.1   --        0    4,849
TO9   top    t23_m2_routes     sign-off          +35.2   0      +6.0   --        0    7,933
RS4   slice  t23_m2_routes     release           +34.8   0      +4.1   --        0    4,849
RT3   top    t23_m2_routes     release           +35.2   0      +6.0   --        0    7,933
SLC1  slice  slc_tc_compact    GDS and views     +44.6   0      +6.3   --        0    4,809
SLC2  slice  slc_tc_compact    GDS and views     +37.1   0      +5.7   --        0    4,859
SC1   slice  slc_tc_compact    sign-off          +34.1   0      +5.5   --        0    4,859
TC1   top    slc_tc_compact    GDS and views     +13.5   0      +8.1   126       0    9,053
TC2   top    slc_tc_compact    GDS and views     +5.3    0      --     112       0    8,982
TC3   top    slc_tc_compact    GDS and views     +9.3    0      +8.0   141       0    8,921
TOC1  top    tc4_tc10_compact  sign-off, error   +5.2    0      +1.4   --        0    8,921
TC4   top    tc4_tc10_compact  final             +9.3    0      +8.1   144       0    9,012
TC5   top    tc4_tc10_compact  final             +34.2   0      +8.0   206       0    8,955
TC6   top    tc4_tc10_compact  final             +34.3   0      +8.0   206       0    8,955
TC7   top    tc4_tc10_compact  GDS and views     +34.2   0      +8.0   206       0    8,955
SC2   slice  tc4_tc10_compact  sign-off          +34.1   0      +5.5   --        0    4,859
TC8   top    tc4_tc10_compact  GDS and views     +32.5   0      +8.0   206       0    8,952
TC9   top    tc4_tc10_compact  GDS and views     +34.4   0      +8.0   206       0    8,996
TC10  top    tc4_tc10_compact  GDS and views     +32.3   0      +8.0   206       0    8,964
TOC3  top    tc4_tc10_compact  sign-off          +31.5   0      +5.4   --        0    8,964
T25   top    t25_t26_repairs   GDS, views        +32.3   0      +7.7   3,401     0    8,284
SO13  slice  t25_t26_repairs   sign-off          +34.8   0      +4.1   --        0    4,849
TO10  top    t25_t26_repairs   sign-off, failed  --      --     --     --        --   8,284
SO14  slice  t25_t26_repairs   sign-off          +34.8   0      +4.1   --        0    4,849
TO11  top    t25_t26_repairs   sign-off, halted  --      --     --     --        --   8,284
T26   top    t25_t26_repairs   GDS, views        +38.6   0      +8.2   1,983     0    8,103
SO15  slice  t25_t26_repairs   sign-off          +34.8   0      +4.1   --        0    4,849
TO12  top    t25_t26_repairs   sign-off          +43.0   0      +5.1   --        0    8,103
RS5   slice  t25_t26_repairs   release           +34.8   0      +4.1   --        0    4,849
RT4   top    t25_t26_repairs   release           +43.0   0      +5.1   --        0    8,103
====  =====  ================  ================  ======  =====  =====  ========  ===  =====
