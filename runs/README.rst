Runs
====

The table lists every run of the flow that decided something, in order. Times
are in ps at the slow corner (SS, 0.63 V, 100 C) with 5% OCV derates and 3%
setup uncertainty unless stated. WNS and TNS are the core_clk figures, with
the other clocks in the record. Hold is the worst hold slack of any corner
where the stage reports one. Overflow is global-route overflow in tracks, DRC
the detailed router's violation count, and area the standard-cell area in
um2 without taps and fill. A dash marks a figure that the stage does not
give. Each run has a short record beside this file.

===  =====  ===============  =============  ======  =====  ====  ========  ===  =====
Run  Level  Record           Stage reached  WNS     TNS    Hold  Overflow  DRC  Area
===  =====  ===============  =============  ======  =====  ====  ========  ===  =====
Y1   both   y1_sizing        synthesis      --      --     --    --        --   --
SL1  slice  sl1_sl3_slice    placement      +120.4  0      --    0         --   3,794
SL2  slice  sl1_sl3_slice    GDS, views     +49.4   0      +6.4  0         0    4,850
SL3  slice  sl1_sl3_slice    GDS, views     +44.2   0      +6.5  0         0    4,976
SL4  slice  sl4_so1_slice    GDS, views     +44.9   0      +6.5  0         0    4,938
SO1  slice  sl4_so1_slice    sign-off       +42.6   0      +5.9  --        0    4,938
T1   top    t1_t5_top_place  placement      -10.8   -39.8  --    11,112    --   --
T2   top    t1_t5_top_place  floorplan      --      --     --    --        --   --
T3   top    t1_t5_top_place  placement      +42.9   0      --    3,658     --   --
T4   top    t1_t5_top_place  placement      --      --     --    4,375     --   --
T5   top    t1_t5_top_place  placement      +49.5   0      --    1,665     --   --
===  =====  ===============  =============  ======  =====  ====  ========  ===  =====
