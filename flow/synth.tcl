yosys -import
package require json

set design [json::json2dict [read [open $::env(DESIGN_JSON)]]]
set top [dict get $design top]
set out $::env(BUILD_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set slow_cells $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set dont_use {}
foreach cell [split [string trim [read [open $::env(CELLS_DIR)/dont_use.txt]]] "\n"] {
    lappend dont_use -dont_use $cell
}

# READ
read_liberty -lib $slow_cells
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
    read_liberty -lib $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
set includes {}
foreach folder [dict get $design inc] {
    lappend includes -I $folder
}
read_slang --top $top {*}$includes {*}[dict get $design files]
hierarchy -check -top $top

# Assertions are for simulation and proofs, not for the netlist.
chformal -remove
delete t:\$print

# GENERIC SYNTHESIS
synth -top $top -flatten -noabc
opt_clean -purge

# Register cells take their output wire's name, so equivalence and scan find them by the RTL's register names.
yosys rename -wire t:*DFF*

# MAPPING
dfflibmap -liberty $slow_cells {*}$dont_use
opt
setundef -zero

set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell sg13g2_buf_4"
puts $file "set_load 0.006"
close $file
abc -script $::env(FLOW_HOME)/scripts/abc_area.script -liberty $slow_cells {*}$dont_use -constr $constraints -D [expr {int($::env(CORE_PERIOD_NS) * 1000)}]

splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
opt_clean -purge

# REPORTS
tee -q -o $out/reports/synth_check.txt check -assert -mapped
tee -q -o $out/reports/synth_stat.txt stat -liberty $slow_cells
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
