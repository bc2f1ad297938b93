#!/bin/bash
set -euo pipefail

out=$1
shift
seeds=${*:-1 2 3 4}
# OOC_UNITS picks a subset, every unit by default
units=${OOC_UNITS:-sdram_ctrl mxv_channel top1_unit accum_top1 desc_seq phase_ctrl usb_bridge}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
cd "$root"
mkdir -p "$out"

# synthesis, the units side by side. out of context there is no iologic, so the pin registers stay
# in the fabric
channel_rtl=$(find rtl/common rtl/engine rtl/sdram rtl/mxv_channel.v -name '*.v' ! -name sdram_phy.v | LC_ALL=C sort)

synthesis=()
for unit in $units; do
    mkdir -p "$out/$unit"
    case $unit in
        sdram_ctrl)  sources="rtl/sdram/sdram_ctrl.v" ;;
        mxv_channel) sources="-defer $(echo $channel_rtl) flow/ooc/sdram_phy_fabric.v" ;;
        top1_unit)   sources="rtl/engine/order_key.v rtl/engine/top1_unit.v" ;;
        accum_top1)  sources="-defer $(echo rtl/engine/fp_*.v) rtl/engine/order_key.v rtl/engine/top1_unit.v" ;;
        phase_ctrl)  sources="rtl/common/sync_bits.v rtl/top/phase_ctrl.v" ;;
        usb_bridge)  sources="rtl/common/sync_bits.v rtl/host/usb_fifo_if.v rtl/host/usb_train.v" ;;
        desc_seq)    sources="-defer rtl/engine/desc_seq.v rtl/engine/seq_fetch.v rtl/engine/seq_event_fifo.v" ;;
        *)           echo "run_ooc: unknown unit $unit" >&2; exit 1 ;;
    esac
    yosys -q -l "$out/$unit/yosys.log" -p "
        read_verilog $sources flow/ooc/${unit}_ooc.v
        hierarchy -top ${unit}_ooc
        attrmap -remove syn_useioff
        synth_ecp5 -nowidelut -nodsp -top ${unit}_ooc -json $out/$unit/netlist.json
        tee -o $out/$unit/stat.txt stat" &
    synthesis+=($!)
done
for job in "${synthesis[@]}"; do
    wait "$job"
done

# place and route, every seed of every unit side by side
for unit in $units; do
    for seed in $seeds; do
        nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static \
            --json "$out/$unit/netlist.json" --pre-pack "flow/ooc/${unit}_clocks.py" --seed "$seed" \
            --log "$out/$unit/seed$seed.log" > /dev/null 2>&1 &
    done
done
# nextpnr exits non-zero on a missed clock, so the verdict is read from its log
wait

python3 flow/ooc/ooc_summary.py --units "$units" "$out" $seeds | tee "$out/summary.txt"
