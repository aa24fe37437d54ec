# ----------------------------------------------------------------------------
# slice_monitor.sby
# Proofs for slice mutants 15 and 27
# ----------------------------------------------------------------------------

[tasks]
m15_prove
m15_no_fill_rule
m15_witness_differs witness
m15_witness_read    witness
m27_prove
m27_no_fill_rule

[options]
~witness: mode prove
witness: mode bmc
witness: depth 30

[engines]
~witness: abc pdr
witness: abc bmc3

[script]
read_rtlil cmb_slice_orig.il
m15_prove: read_verilog -formal -sv -D MUTANT_15 cmb_pkg.sv slice_monitor.sv
m15_no_fill_rule: read_verilog -formal -sv -D MUTANT_15 -D DROP_FILL_RULE cmb_pkg.sv slice_monitor.sv
m15_witness_differs: read_verilog -formal -sv -D MUTANT_15 -D WITNESS_SLOT_DIFFERS cmb_pkg.sv slice_monitor.sv
m15_witness_read: read_verilog -formal -sv -D MUTANT_15 -D WITNESS_SLOT_READ cmb_pkg.sv slice_monitor.sv
m27_prove: read_verilog -formal -sv -D MUTANT_27 cmb_pkg.sv slice_monitor.sv
m27_no_fill_rule: read_verilog -formal -sv -D MUTANT_27 -D DROP_FILL_RULE cmb_pkg.sv slice_monitor.sv
prep -top slice_monitor

[files]
units/cmb_slice_orig.il
units/state_map.svh
src/cmb_pkg.sv
src/slice_monitor.sv
