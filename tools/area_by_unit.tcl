# Area by unit

# Read as tools/synth.tcl reads, with every module kept
lassign $argv top sdc out_dir
set sources [lrange $argv 3 end]
set platform $::env(PLATFORM_DIR)
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram {512x64 256x64 256x32} {
  read_liberty $sram_dir/lib/RM_IHPSG13_1P_${sram}_c2_bm_bist_slow_1p08V_125C.lib
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach sram {512x64 256x64 256x32} {
  read_lef $sram_dir/lef/RM_IHPSG13_1P_${sram}_c2_bm_bist.lef
}
set_dont_use {
  sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_sighold
  sg13g2_dfrbp_2 sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp
  sg13g2_fill* sg13g2_decap*
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port
set_thread_count [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 8}]
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
set_reset_inputs [expr {$top eq "eq_part" ? "rst_n" : "core_rst_n smp_rst_n cfg_rst_n"}]

set boxes [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : ""}]
set rtl_options [list -top $top -unit_per_file]
foreach box $boxes { lappend rtl_options -blackbox $box }
read_rtl {*}$rtl_options {*}$sources
set_keep_hierarchy -all -min_size 0
read_sdc -read_dir /opt/signoff $sdc
if {$top eq "eq_part"} {
  set_clock_gating -cells sg13g2_slgcp_1 -min_bits 16
}

file mkdir $out_dir
synthesize -effort medium
report_cell_usage > $out_dir/cells_by_module.txt
report_cell_usage -flat > $out_dir/cells_flat.txt
