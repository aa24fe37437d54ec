# ----------------------------------------------------------------------------
# holdoff_unit.sby
# The splitter against top mutant 93 on the core clock
# ----------------------------------------------------------------------------

[tasks]
m93_unit_prove
m93_unit_no_rule
m93_unit_witness

[options]
m93_unit_prove: mode prove
m93_unit_no_rule: mode bmc
m93_unit_no_rule: depth 12
m93_unit_witness: mode bmc
m93_unit_witness: depth 12

[engines]
m93_unit_prove: abc pdr
m93_unit_no_rule: abc bmc3
m93_unit_witness: abc bmc3

[script]
read_slang --ignore-assertions --no-implicit-memories --top cmb_splitter --top cmb_splitter_m93 cmb_pkg.sv cmb_splitter.sv cmb_splitter_m93.sv
m93_unit_prove: read_verilog -formal -sv holdoff_unit.sv
m93_unit_no_rule: read_verilog -formal -sv -DUNIT_NO_RULE holdoff_unit.sv
m93_unit_witness: read_verilog -formal -sv -DUNIT_WITNESS holdoff_unit.sv
prep -top holdoff_unit
setundef -zero -init
opt_clean

[files]
src/cmb_pkg.sv
src/cmb_splitter.sv
src/cmb_splitter_m93.sv
src/holdoff_unit.sv
