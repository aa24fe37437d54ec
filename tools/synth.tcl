# ----------------------------------------------------------------------------
# synth.tcl
# Synthesis of one level at the slow corner
# ----------------------------------------------------------------------------

# Words: top module, output folder, SDC, threads, black boxes, --, sources
lassign $argv top out_dir sdc threads
set rest      [lrange $argv 4 end]
set split     [lsearch -exact $rest --]
set blackbox  [lrange $rest 0 [expr {$split - 1}]]
set sources   [lrange $rest [expr {$split + 1}] end]
set lib_dir   $env(PLATFORM_DIR)/lib/NLDM

set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# RVT, LVT and SLVT cells, of which synthesis picks one per instance. The
# first file sets the units (ps, fF), so standard cells come before macros.
foreach vt {RVT LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
  }
}
if {$top eq "cmb_cache"} {
  foreach macro {fakeram_256x128 fakeram7_256x256 fakeram_256x64} {
    read_liberty $lib_dir/$macro.lib
  }
}

# Only flip-flops with a scan twin (DFFHQN to SDFH), no latches, no extra
# clock gates. Lock-up latches and scan flops come from the layout scripts.
set_dont_use {
  DFFHQx4_* DFFLQ* DFFASRHQN* SDF* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5*
  ICGx6* ICGx8* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Queues between clock domains keep their storage in flops, as designed
set_memory_limit 65536

# ----------------------------------------------------------------------------
# Registers and polarity
# ----------------------------------------------------------------------------

# Registers pair by name with the RTL, for the sign-off RTL check and the
# equivalence checker, and hold the true value (scan chains read QN).
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_rtl -top $top {*}[concat {*}[lmap box $blackbox {list -blackbox $box}]] {*}$sources
read_sdc -read_dir $env(SDC_DIR) $sdc

# Clock gates of the RTL stay, also those held open
set gates [get_cells *u_icg]
if {[llength $gates] > 0} {
  set_dont_touch $gates
}

file mkdir $out_dir/stages
synthesize -stages $out_dir/stages

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_netlist $out_dir/$top.v
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
report_estimate > $out_dir/estimate.rpt
