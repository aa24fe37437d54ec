# ----------------------------------------------------------------------------
# slice_miter.sby
# Port difference of slice mutant 27 without the fill rule
# ----------------------------------------------------------------------------

[tasks]
m27_no_fill_rule

[options]
mode bmc
depth 20

[engines]
abc bmc3

[script]
read_rtlil cmb_slice_orig.il
m27_no_fill_rule: read_rtlil cmb_slice_m27.il
m27_no_fill_rule: read_verilog -formal -sv -D DROP_FILL_RULE cmb_pkg.sv slice_miter.sv
prep -top slice_miter

[files]
units/cmb_slice_orig.il
units/cmb_slice_m27.il
units/state_map.svh
src/cmb_pkg.sv
src/slice_miter.sv
