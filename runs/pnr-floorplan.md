# Block RAM floorplan, four seeds with each script

Netlist of the fourth run (commit 5256314 with the initial values of
a3a7636), unchanged, so the differences below come from the floorplan alone.
`make pnr SEED=n` for seeds 1 to 4 with `BUILD=build/floor` and
`FLOORPLAN=flow/floorplan.py` (block RAMs bound, logic free), and with
`BUILD=build/floor/regions` and `FLOORPLAN=flow/floorplan_regions.py` (the
same, plus a region for each product array and accumulator, the quadrant
widened by six tiles toward the centre). nextpnr-ecp5 0.11.1
`--placer static`, no allow-fail option, at most three runs side by side.
Every run printed this table, and the regions runs also the cell count of
each region (last line, channel 0):

```
floorplan: row  side   sites  used  free  cells
floorplan:  22  left      28    28     0  channel0 28
floorplan:  22  right     24    24     0  channel2 24
floorplan:  46  left      28    10    18  channel0 9, shared 1
floorplan:  46  right     24    14    10  channel2 13, shared 1
floorplan:  70  left      28     9    19  channel1 9
floorplan:  70  right     24    13    11  channel3 13
floorplan:  82  left      28    28     0  channel1 28
floorplan:  82  right     24    24     0  channel3 24
floorplan: 150 block RAM cells bound
floorplan: 14821 array and accumulator cells of channel0 in its region
```

Neither placer run stalled. The static placer finished its strict
legalisation of 61,235 cells with an HPWL of 378,000 to 404,000, against
453,687 for seed 2 of the fourth run. A run took 16 to 23 minutes of wall
time and 18 to 21 minutes of CPU time with either script (seeds 1 and 2 of
the first script took 38 minutes while other jobs kept the load average of
the machine at 30 to 70).

| Clock | Target | Script | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|
| clk_sdram | 125 MHz | none (fourth run) | 103.68 | 110.44 | 91.60 | 100.61 |
| | | block RAMs | 105.60 | 107.02 | 109.70 | 106.52 |
| | | block RAMs and regions | 112.49 | 109.35 | **126.10** | 112.08 |
| clk_engine | 90 MHz | none (fourth run) | 98.61 | 97.75 | 109.15 | 96.93 |
| | | block RAMs | 110.50 | 115.14 | 110.90 | 116.23 |
| | | block RAMs and regions | 116.96 | 108.59 | 109.84 | 111.16 |
| clk_usb | 100 MHz | none (fourth run) | 128.11 | 142.29 | 131.06 | 146.20 |
| | | block RAMs | 114.34 | 109.11 | 109.13 | 110.56 |
| | | block RAMs and regions | 106.20 | 119.40 | 115.78 | 115.18 |
| clk_bus | 50 MHz | none (fourth run) | 91.58 | 92.34 | 93.52 | 83.73 |
| | | block RAMs | 86.42 | 93.15 | 91.58 | 88.52 |
| | | block RAMs and regions | 92.35 | 92.26 | 92.81 | 90.55 |

Seed 3 with regions meets every clock and nextpnr finished without an error,
the first full-design run to do so. The committed seed (1) and the other
seeds still miss clk_sdram, so the release criterion is not met. The regions
are better than the block RAMs alone on every seed for clk_sdram, by 2.3 to
16.4 MHz, and are now the flow's default.

nextpnr's post-route hold analysis printed no violation in any of the eight
runs (the check of `tools/timing_summary.py`), and neither did the four logs
of the fourth run read with the same check. `tools/crossings.py` matched all
1,643 crossing endpoints on every run (seed 1 of the first script: worst
synchronizer input 3.25 ns, worst asynchronous FIFO reset 10.68 ns).

## Where the arrays landed

Share of each unit's placed cells inside its channel's clock quadrant, for
the first script on seeds 1 and 2, the second script on seeds 1 and 3, and
the fourth run on seeds 1 and 2:

| Unit | RAMs, 1 | RAMs, 2 | Regions, 1 | Regions, 3 | Fourth, 1 | Fourth, 2 |
|---|---|---|---|---|---|---|
| channel0 array | 94.2% | 95.5% | 93.9% | 93.0% | 83.3% | 88.3% |
| channel1 array | 99.9% | 99.8% | 100.0% | 100.0% | 97.3% | 99.9% |
| channel2 array | 100.0% | 100.0% | 99.9% | 99.7% | 19.0% | 3.0% |
| channel3 array | 95.1% | 99.9% | 99.7% | 100.0% | 29.2% | 56.3% |
| channel0 accumulator | 59.0% | 60.5% | 65.2% | 58.6% | 39.7% | 73.4% |
| channel1 accumulator | 100.0% | 99.8% | 100.0% | 100.0% | 31.4% | 33.6% |
| channel2 accumulator | 63.7% | 64.7% | 67.7% | 70.9% | 69.1% | 44.7% |
| channel3 accumulator | 97.5% | 100.0% | 99.7% | 99.4% | 42.9% | 19.5% |

With either script every product array sits in its own quadrant, between the
two block RAM rows that hold its activation bank. The accumulators of the
upper channels gather round their result RAMs in row 46 and spill into the
top rows of the lower half (the regions allow six). The picture of seed 3
with regions is `pnr-floorplan-seed3.png` (channel 0 red, 1 green, 2 blue, 3
orange, block RAMs framed, quadrant split dotted).

## Cause of the remaining clk_sdram miss

```
RAMs, seed 1     9.47 ns: channel1.controller.reinit (36,67) -> channel1.reinit_near[2] 2.23 ns -> (8,72)
                 -> peer_reset_sync.stable_LUT4_D -> controller.stream_go_q ..., 2.38 ns logic, 7.09 ns routing
RAMs, seed 3     9.12 ns: channel2.reinit_near[2] (91,26) -> (114,21) 1.88 ns, 2.02 ns logic, 7.10 ns routing
Regions, seed 1  8.89 ns: 2.38 ns logic, 6.51 ns routing, from channel0.abort_req_sdram
```

The worst paths are those of the fourth run: the reinitialise, peer reset
and abort requests reach the controller's issue cycle and its six to seven
LUT levels. The floorplan does not reach them, because neither end is a
block RAM or in a region.

## Images on seed 3

`make images SEED=3 BUILD=build/floor/regions` ran the whole chain on the
met run: `ecppack --bootaddr 0x400000` on seed 3 (1,530,424 bytes), the
update (synthesized beforehand by `GOLDEN=0 make synth`, 34,753 LUT4, 5,634
CCU2C, 43,469 FF, 150 DP16KD), routed at seed 3 with regions and packed
with `--bootaddr 0` (1,501,246 bytes), and `tools/flash_image.py` (16 MiB,
record version 0x00000001, length 1,501,246, 240 free slots). The update
netlist came from a later, uncommitted state of the RTL, so the two images
are not a released pair. Its routed run met every clock:

| Clock | Target | Update, seed 3 |
|---|---|---|
| clk_sdram | 125 MHz | 143.23 |
| clk_engine | 90 MHz | 117.23 |
| clk_usb | 100 MHz | 106.77 |
| clk_bus | 50 MHz | 87.35 |

No hold violation, all crossings matched.

## Not run

`make images` on the committed seed, which stops at its first routed run
because seed 1 misses clk_sdram. The later RTL was routed on seed 3 only.
