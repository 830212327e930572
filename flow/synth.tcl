yosys -import

set level $::env(LEVEL)
set out build/$level
set reports $out/reports
file mkdir $reports
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# black boxes
set files $::env(RTL_FILES)
read_liberty -lib $liberty
read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_1024x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
if {$level eq "ludwigite"} {
    read_verilog -lib $kit/sg13g2_io/verilog/sg13g2_io.v
    read_liberty -lib build/lw_lane/lw_lane_slow_1p08V_125C.lib
    read_liberty -lib views/lw_monitor_slow_1p08V_125C.lib
    set files [lsearch -all -inline -not -regexp $files {/(lw_lane|lw_monitor)\.sv$}]
}

# elaboration
read_slang --keep-hierarchy --top $level {*}$files
hierarchy -check -top $level
synth -top $level -run :fine
synth -top $level -run fine:check
chformal -remove
opt -purge

# register names
splitnets
yosys rename -wire t:*DFF*

# mapping
set dont_use {sg13g2_IOPad* sg13g2_Corner sg13g2_Filler* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
    sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dl* sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp
    sg13g2_decap* sg13g2_fill* sg13g2_tiehi sg13g2_tielo}
set dont_use_args {}
foreach cell $dont_use {
    lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $liberty {*}$dont_use_args
opt

setundef -zero

# The script maps for delay against the period, and leaves out ABC's buffering
# and fanout repair because OpenROAD buffers with placement in hand.
set script $out/abc.script
set handle [open $script w]
puts $handle "strash\ndch\nmap -B 0.9\ntopo\nstime -c\nupsize -c\ndnsize -c"
close $handle
set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell sg13g2_buf_4\nset_load 6.0"
close $handle
abc -D 8700 -script $script -constr $constraints -liberty $liberty {*}$dont_use_args

splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
opt_clean -purge

# reports
tee -o $reports/synth_check.txt check
check -assert -mapped
set sram_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
set line_buffer_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_1024x32_c2_bm_bist_slow_1p08V_125C.lib
tee -o $reports/synth_stat.txt stat -top $level -liberty $liberty -liberty $sram_liberty -liberty $line_buffer_liberty

design -save mapped
flatten
set cells [llength [tee -q -s result.string select -list t:sg13g2_* t:sg13g2_IOPad* t:sg13g2_Corner %d %d]]
set buffers [llength [tee -q -s result.string select -list t:sg13g2_buf_* t:sg13g2_tie* %u]]
set flops [llength [tee -q -s result.string select -list t:sg13g2_*df*]]
set macros [llength [tee -q -s result.string select -list t:RM_IHPSG13_*]]
design -load mapped
set handle [open $reports/synth_cells.txt w]
puts $handle [format "%-24s %6d" "standard cells" $cells]
puts $handle [format "%-24s %6d" "without buffers and ties" [expr {$cells - $buffers}]]
puts $handle [format "%-24s %6d" "flip-flops" $flops]
puts $handle [format "%-24s %6d" "memory macros" $macros]
close $handle
log [exec cat $reports/synth_cells.txt]

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
