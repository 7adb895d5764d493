lassign $argv out top
set sources [lrange $argv 2 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
file mkdir $out

set threads 3
if {[info exists ::env(EQUIV_THREADS)]} { set threads $::env(EQUIV_THREADS) }
set_thread_count $threads

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef

# same register rules as the chip's synthesis, so that registers keep their names
set_dont_use {sg13g2_IOPad* sg13g2_slgcp_1 sg13g2_lgcp_1 sg13g2_sighold sg13g2_sdf* sg13g2_dfrbp_2}
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set parameters {}
if {[info exists ::env(MUTANT_PARAMETERS)]} {
    foreach parameter $::env(MUTANT_PARAMETERS) { lappend parameters -parameter $parameter }
}
read_rtl -top $top {*}$parameters {*}$sources
link_design
set_dont_touch [get_cells -filter {ref_name =~ sg13g2_*} *]

synthesize -stages $out/stages
write_netlist $out/$top.v
