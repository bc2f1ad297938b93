# Placement by hierarchy, seeds 1 and 3

Commit 3eebd32: every engine unit of a channel held in its clock quadrant by
instance name (`flow/floorplan_regions.py`), each channel with its own
engine reset synchronizer, and the release 2.0 RTL with the SDRAM training,
phase controllers and flash changes that came after it. `make pnr SEED=1`
and `make pnr SEED=3` ran side by side, nextpnr-ecp5 0.11.1 with
`--placer static` and no allow-fail option, on a machine whose load average
stayed between 17 and 23. Synthesis gave 40,060 LUT4, 6,181 CCU2C (52,422 LUT
equivalents), 48,802 flip-flops and 150 DP16KD.

The pre-place script bound the 150 block RAMs as before and printed:

```
floorplan: 19295 cells of channel0 held in its quadrant
floorplan: 19193 cells of channel1 held in its quadrant
floorplan: 19151 cells of channel2 held in its quadrant
floorplan: 19115 cells of channel3 held in its quadrant
floorplan: cluster of 2 cells names two channels, left free: channel1.job_valid_TRELLIS_FF_Q, channel3.unpack.job_space_LUT4_C_Z_LUT4_D_Z_LUT4_Z_2
floorplan: cluster of 2 cells names two channels, left free: channel0.job_valid_TRELLIS_FF_Q, channel3.unpack.job_space_LUT4_C_Z_LUT4_D_Z_LUT4_Z_1
floorplan: cluster of 2 cells names two channels, left free: channel2.job_valid_TRELLIS_FF_Q, channel3.unpack.job_space_LUT4_C_Z_LUT4_D_Z_LUT4_Z
```

The three free clusters are the sequencer's `job_valid` flip-flops, which
yosys named after the channel ports they drive, packed with next-state LUTs
that it named after a channel 3 net.

Unlike the whole-channel regions of the second run, these regions did not
stall the static placer. It reached 10% overlap after about 440 iterations,
strictly legalised 67,740 cells, and the annealing refinement took a further
25 minutes on seed 1.
