# Fifth place and route: reworked SDRAM controller, block RAM floorplan

Commit f3322c3, built by `make -j10 full` on a clean clone of that commit
(the whole release run is in `release-1.0.md`). nextpnr-ecp5 0.11.1,
`--placer static`, pre-place script `flow/floorplan_regions.py`, seeds 1 to
4 side by side, no allow-fail or allow-unconstrained option. Synthesis gave
34,790 LUT4 and 5,606 CCU2C (46,002 LUT equivalents), 43,541 FF, 618
TRELLIS_DPR16X4, 150 DP16KD and 0 MULT18X18D.

## Cause and fix

Every earlier run missed clk_sdram through the controller's issue cycle,
which checked abort, peer reset and reinitialise live and fed the bank
timers and row matches through six to seven LUT levels (`pnr-fourth.md`).
The controller now registers every input from outside, plans each command
two stages ahead of the issue cycle from a snapshot of the bank table, and
follows each command with three NOPs (SDRAM chapter, command pipeline). Out
of context it reaches 220 to 238 MHz and the channel's SDRAM side 168 to
187 MHz against 167 MHz (`ooc-units.md`). The stream FIFO's Gray decode and
full flag were made shallower at the same time. The floorplan binds each
channel's block RAMs to its quadrant's rows and places each product array
and accumulator in a region slightly wider than its quadrant
(`pnr-floorplan.md`).

| Clock | Target | Fourth run, best | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|
| clk_sdram | 125 MHz | 110.44 | 137.87 | 146.16 | 146.78 | 139.53 |
| clk_engine | 90 MHz | 109.15 | 121.80 | 116.20 | 112.80 | 116.05 |
| clk_usb | 100 MHz | 146.20 | 122.96 | 123.95 | 121.98 | 122.67 |
| clk_bus | 50 MHz | 93.52 | 105.33 | 102.54 | 104.76 | 101.38 |

Every clock is met on all four seeds, and nextpnr's post-route hold analysis
reported no violation on any seed (`tools/timing_summary.py`, which fails
when a hold violation line is present or a report section is missing). The
update image (GOLDEN 0), routed on seed 1 by the same run, met every clock as
well (clk_sdram 146.33 MHz, clk_engine 116.99 MHz). Routing took 414 to 449 s
per seed.

```
summary: committed seed met, 3 of 3 other seeds met
seed1 clk_sdram critical path 7.26 ns: channel3.stream_fifo.rd_pointer_sync.stable
      -> rd_bin_sync_next (Gray decode) -> channel3.controller.stream_write, 1.84 ns logic, 5.42 ns routing
```

The worst clk_sdram path has left the controller and now runs from the
stream FIFO's read-pointer synchronizer through its Gray decode.

## Crossings

`make crossings` (seed 1) matched 907 crossing endpoints and bounded each
(worst synchronizer input 2.04 ns, worst asynchronous FIFO reset 7.41 ns,
held register request 1.60 ns, error record to the UART 1.44 ns). Three rows
of the table matched no endpoint in this run (register answer, counter
shadow, FIFO storage). The fourth run's 16 register answer endpoints were
direct nets into `host.dispatch.answer_word1`; in this netlist a LUT sits
between the two clocks, and the check, which reads nextpnr's per-net
timings, saw only nets between two clocked cells. `tools/crossings.py` was
extended afterwards (commit e9f5dad) to bound the worst path of every clock
pair as well. Run again on this run's report it passes: the slowest pair is
clk_sdram to clk_engine at 6.75 ns against one 8 ns period.

## Placement

`pnr-fifth-seed1.png` shows seed 1, each channel in its own colour and the
block RAM sites framed. Share of each unit's cells inside its channel's clock
quadrant:

| Channel | Product array | Accumulator |
|---|---|---|
| 0 (upper left) | 100.0% | 59.4% |
| 1 (lower left) | 100.0% | 99.9% |
| 2 (upper right) | 100.0% | 64.0% |
| 3 (lower right) | 100.0% | 97.3% |

The upper accumulators spill below row 46 round the result RAMs in the
middle rows.

## Not checked

Crossings that pass through logic are bounded only as the worst path of
their clock pair, not matched to a table row by name. The hold analysis has
never reported a violation on this device, so its parse has been seen
failing only on edited logs in the tests.
