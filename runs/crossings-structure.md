# Crossings matched by netlist structure

`make synth` and `make crossings-netlist` on 061a50d with the shared FIFO
pointer modules and the extended crossing table, Yosys 0.69. The check read
`build/synth/mxv_top.json` in 5.0 s. Synthesis gave 34,853 LUT4, 5,582 CCU2C
(46,017 LUT equivalents), 43,541 FF, 618 TRELLIS_DPR16X4 and 150 DP16KD.

## Cause and fix

The routed check reads nextpnr's per-net timings, so a crossing through a
LUT had no net of its own between two clocks. It was bounded only as the
worst path of its clock pair and matched no row by name. The new check
traces every flop input of the synthesized netlist back to the flops that
drive it and matches every path between two clocks to a row of
`constraints/crossings.tsv`. Logic on the path is accepted only where the row
states why the value cannot be sampled while it changes.

Every clock traced back to a PLL output: clk_engine 35,923 clocked cells,
clk_sdram 7,000, clk_bus 1,091 and clk_usb 305. clk_capture drives only the
SDRAM clock output register, so it has no crossing.

| Row | Endpoints | Paths | Through logic |
|---|---|---|---|
| asynchronous reset requests | 538 | 871 | 871 |
| synchronizer first stage | 279 | 281 | 4 |
| fifo read side alive | 18 | 18 | 0 |
| register request held | 49 | 49 | 0 |
| register answer held | 32 | 32 | 32 |
| error record to uart | 60 | 60 | 0 |
| counter shadow | 32 | 1,152 | 1,152 |
| fifo storage | 740 | 998 | 988 |
| Total | 1,748 | 3,461 | |

The same check on the netlist of 061a50d before the FIFO change gave exactly
the same rows, endpoints and paths. The 150 block RAM cells keep their names
(`channel0.stream_fifo.storage.0.0` and so on), and `flow/floorplan.py`
plans all 150 of the new netlist. The pointer change costs 15 LUT
equivalents (46,002 before) and no flop.

The check is seen failing in `tests/test_flow_tools.py` on designs in
`tests/cases/crossings`, synthesized by the test with the same Yosys
options. A four-bit register added into a register of another clock gives
10 unmatched paths, a decode of two flops in front of a synchronizer gives
`logic before the endpoint without a reason`, and a held word that passes
when its row has a reason fails once the reason is removed. A missing or
broken netlist, an unknown cell type and a table with the old four columns
each stop the check with an error.

## Finding

The check fails on four paths, which are one real hazard:

```
FAIL: synchronizer first stage: logic before the endpoint without a reason, sequencer.status_TRELLIS_FF_Q
      sequencer.status[0] rtl/engine/desc_seq.v -> engine_status_sync.meta_TRELLIS_FF_Q_1.DI
      (clk_engine -> clk_bus, through 1 cells from 2 foreign sources)
```

`running` and `halted` of the descriptor sequencer are decodes of its
two-bit `status` (idle 0, running 1, done 2, halted 3), and each feeds a
bus-domain synchronizer through one LUT. From running to done both bits
change, and the decode can show halted for a moment, which the bus clock
can capture. The synchronized value drives only the status LEDs, so the
effect is a halted indication for one bus cycle. The fix is to register
both decodes in the engine domain (in `desc_seq.v`, or beside the
synchronizer in `mxv_top.v`). It is not in this change, and the check stays
failing until it is made. A trial synthesis of the build tree, with the
three bits registered on clk_engine in front of `engine_status_sync` in a
copy of `mxv_top.v`, passed the check with no fault (3,459 paths, the
synchronizer row 279 paths and none through logic).

## Reset requests

The 871 reset paths start at three flops: `engine_hold` of the clock and
reset block, matched by its source file because synthesis gave it a made-up
name, and the link monitor's `link_lost` and `state` bits, which Yosys
recoded one-hot. They reach the asynchronous resets of the engine, usb and
FIFO flops through the OR of the reset requests. Every flop on those resets
is also held by the synchronized reset of its own side, so a runt on the OR
changes no state.

## Not checked

Inputs from pins and the PLL lock outputs are not flops and are not
matched. The check does not prove that the bits of a multi-bit synchronizer
are Gray code or independent flags, only that each bit comes straight from
one flop. Rows are matched by the names that Yosys writes, so a renamed
register can move a path to another row. Place and route was not rerun for
this change, so the routed bounds of `make crossings` and the timing of the
shared pointer modules are those of the fifth run, not of this netlist.
