# ----------------------------------------------------------------------------
# holdoff_miter.sby
# Command path from the host port to the splitter, for top mutant 93
# ----------------------------------------------------------------------------

[tasks]
m93_empty
m93_empty_bmc
m93_fast_host
m93_witness

[options]
multiclock on
m93_empty: mode prove
m93_empty_bmc: mode bmc
m93_empty_bmc: depth 80
m93_fast_host: mode bmc
m93_fast_host: depth 200
m93_witness: mode bmc
m93_witness: depth 200

[engines]
m93_empty: abc pdr
m93_empty_bmc: abc bmc3
m93_fast_host: abc bmc3
m93_witness: abc bmc3

[script]
read_slang --ignore-assertions --no-implicit-memories --top holdoff_core cmb_pkg.sv cmb_sync.sv cmb_reset_ctrl.sv cmb_clock_gate.sv icg_model.sv cmb_async_fifo.sv cmb_cmd_fifo.sv cmb_host_if.sv cmb_splitter.sv cmb_splitter_m93.sv holdoff_core.sv
m93_empty: read_verilog -formal -sv -DPROVE_EMPTY holdoff_check.sv
m93_empty_bmc: read_verilog -formal -sv -DPROVE_EMPTY holdoff_check.sv
m93_fast_host: read_verilog -formal -sv -DPROVE_EMPTY -DHOST_EDGES=8 holdoff_check.sv
m93_witness: read_verilog -formal -sv -DWITNESS_ISSUE holdoff_check.sv
prep -top holdoff_check
flatten
# The FIFO's entries hold data only: a free value in every step stands for
# whatever the host wrote
cutpoint w:*u_cmd_fifo.u_fifo.g_entry*entry_q
# The FIFO's guarantee holds for any reader: its ready is free
m93_empty: cutpoint w:u_core.cmd_ready
m93_empty_bmc: cutpoint w:u_core.cmd_ready
m93_fast_host: cutpoint w:u_core.cmd_ready
setundef -zero -init
opt_clean

[files]
src/cmb_pkg.sv
src/cmb_sync.sv
src/cmb_reset_ctrl.sv
src/cmb_clock_gate.sv
src/icg_model.sv
src/cmb_async_fifo.sv
src/cmb_cmd_fifo.sv
src/cmb_host_if.sv
src/cmb_splitter.sv
src/cmb_splitter_m93.sv
src/holdoff_core.sv
src/holdoff_check.sv
