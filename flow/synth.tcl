set build $::env(BUILD_DIR)

foreach file $::env(RTL) {
    yosys read_verilog -defer $file
}
# GOLDEN=0 in the environment builds the update image
set golden 1
if {[info exists ::env(GOLDEN)]} {
    set golden $::env(GOLDEN)
}
yosys hierarchy -top mxv_top -chparam GOLDEN $golden

yosys synth_ecp5 -top mxv_top -nowidelut -nodsp -json $build/mxv_top.json

yosys tee -o $build/stat.txt stat
yosys write_verilog -noattr $build/mxv_top_netlist.v
