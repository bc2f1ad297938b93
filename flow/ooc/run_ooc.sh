#!/bin/bash
set -euo pipefail

out=$1
shift
seeds=${*:-1 2 3 4}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
cd "$root"
mkdir -p "$out"

# synthesis, both units side by side
channel_rtl=$(find rtl/common rtl/engine rtl/sdram rtl/mxv_channel.v -name '*.v' ! -name sdram_phy.v | LC_ALL=C sort)

mkdir -p "$out/sdram_ctrl" "$out/mxv_channel"
yosys -q -l "$out/sdram_ctrl/yosys.log" -p "
    read_verilog rtl/sdram/sdram_ctrl.v flow/ooc/sdram_ctrl_ooc.v
    synth_ecp5 -nowidelut -nodsp -top sdram_ctrl_ooc -json $out/sdram_ctrl/netlist.json
    tee -o $out/sdram_ctrl/stat.txt stat" &
yosys -q -l "$out/mxv_channel/yosys.log" -p "
    read_verilog -defer $(echo $channel_rtl) flow/ooc/sdram_phy_fabric.v flow/ooc/mxv_channel_ooc.v
    hierarchy -top mxv_channel_ooc
    synth_ecp5 -nowidelut -nodsp -top mxv_channel_ooc -json $out/mxv_channel/netlist.json
    tee -o $out/mxv_channel/stat.txt stat" &
wait %1
wait %2

# place and route, every seed of both units side by side
for unit in sdram_ctrl mxv_channel; do
    for seed in $seeds; do
        nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static \
            --json "$out/$unit/netlist.json" --pre-pack "flow/ooc/${unit}_clocks.py" --seed "$seed" \
            --log "$out/$unit/seed$seed.log" > /dev/null 2>&1 &
    done
done
# nextpnr exits non-zero on a missed clock, so the verdict is read from its log
wait

python3 flow/ooc/ooc_summary.py "$out" $seeds | tee "$out/summary.txt"
