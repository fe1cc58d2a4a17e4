# puv_top netlist for the early sign-off run, quadrants as black boxes
yosys -import

set cells $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib

read_liberty -lib $cells
read_liberty -lib $sram
read_slang --ignore-assertions --blackboxed-module puv_quadrant --top puv_top {*}$::env(PUV_TOP_FILES)
hierarchy -top puv_top

synth -flatten -top puv_top
dfflibmap -liberty $cells
abc -liberty $cells
hilomap -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
setparam -unset PAIR_WINDOW t:puv_quadrant
opt_clean -purge
write_verilog -noattr $::env(PUV_NETLIST)
