# FIFO sides on their own domain's reset

`make crossings-netlist` on the base a519bf4 (synthesized from an export of
that commit) and on the change, Yosys 0.69, and the FIFO unit benches and
the top-level cases in Verilator on the change.

## Cause and fix

Every async FIFO took one `arst` for both sides, and `mxv_top.v` drove it
with `arst_engine || arst_usb` for the host FIFOs and
`arst_engine || arst_sdram` for the channel FIFOs. A usb reset alone
therefore cleared engine registers of the receive FIFO between engine
edges, while the dispatcher logic that reads them saw the usb reset only
through its synchronizer several cycles later. The netlist check of the
base shows such paths from bus-domain and oscillator-domain reset sources
into engine flops, for example:

```
asynchronous reset requests  link.state_TRELLIS_FF_Q link.state[0] - -> host.dispatch.cut_pending_LUT4_B_Z_TRELLIS_FF_Q.LSR
    (clk_bus -> clk_engine, through 3 cells from 4 foreign sources, cone fed by clk_bus, clk_osc, clk_sdram, asynchronous reset)
```

Each FIFO now has `wr_arst` and `rd_arst`, driven by the reset request of
the side's own domain. Pointers have no reset and move only forwards. A
reset of one side reaches the other side through the open and alive levels
and the epoch and echo toggles of the Design chapter's Asynchronous FIFOs
section, and the read side drops the older words by one registered pointer
jump while the write side is closed. `usb_reset` reaches the dispatcher as
`rst_usb` through a plain two-flop synchronizer.

A first version toggled each epoch at the end of every reset. Two resets of
one side within a few periods of a five times slower peer clock toggled it
back to an echoed value, and the unit benches reported stale and lost words
(`word from before the reset read after the fifo reopened`). An epoch now
toggles only after the toggle before it has been echoed.

## Results

| Figure | Base a519bf4 | Change |
|---|---|---|
| LUT equivalents | 53,932 | 54,621 |
| TRELLIS_FF | 49,637 | 50,120 |
| Crossing paths, faults | 4,810, 0 | 3,173, 0 |
| Reset request endpoints (row asynchronous reset requests) | 568 | 113 |
| Reset paths clk_bus to clk_engine | 186 | 0 |
| Reset paths clk_osc to clk_engine | 445 | 0 |
| Reset paths clk_sdram to clk_usb | 90 | 0 |
| Reset paths clk_sdram to clk_engine | 475 | 102 |

The reset paths that remain all end in the domain whose request they are:
`engine_request` and `engine_hold` (clk_sdram) into engine flops, `usb_hold`
(clk_bus) and `usb_restored` (clk_osc) into usb flops, and
`capture_restored` (clk_osc) into sdram and bus flops.

The FIFO change costs 689 LUT equivalents and 483 flops over 18 FIFOs,
mostly the Gray decoders that reload the binary pointers and the
handshake synchronizers.

The unit benches `async_fifo` and `async_fifo_bram` pass 13 of 13 each,
with 16 resets of each side alone in traffic. Before the epoch fix both
failed the double-reset phases. `+plant_reopen=1` fails as intended.

`tools/run_sim.py top all --sim verilator` on 278b5e4 passed all 179
top-level and boot cases (167 cases with 0 failed checks, 12 boot cases with
every stage passed), among them every reset, lost-link and phase-sweep
variant that CI runs. The reset checks' planted faults `reset_traffic
+negative_reset=3`, `reset_traffic_link +negative_reset=1`,
`reset_traffic_link +first_access=2` and `reset_traffic_sdram
+negative_reset=6` fail as intended. The aux command check of the
testbench had to count each channel's `arst_engine` as a FIFO reset, because
`fifo_arst` now carries the sdram side alone. Without that,
`reset_traffic_engine` and its skew variants offered no command after the
engine reset and failed with `fewer than two first-cycle commands were
taken`.

The four-state run (`tools/run_sim.py top smoke --sim icarus --fourstate`)
passed 17 of 17 in 488 s, so the pointers' configuration values leave no
unknown control output. `make lint` is clean and pytest passes 307 of 307.

## Not checked

nextpnr was not run, so the added reload multiplexers on the binary
pointers and the extra input of the read side's empty flag have no routed
timing. The channel's worst SDRAM path runs through the stream FIFO's write
side, so the next place-and-route run must look at it. The two rows drawn
into the planted-fault table (53, 54) have not been run.
