# Lousada-DSC

Lousada-DSC is the superframe spread-data despreading combiner of a DVB-S2X
VL-SNR aeronautical terminal modem, in ASAP7 at 900 MHz. Six copies of one
hardened partition, the slice (`dsc_slice`), each with four `fakeram_256x64`
banks, sit under a shared top (`dsc_top`) that holds the AHB-Lite register
slave, an 8-to-6 channelizer crossbar and the aggregator that merges six
soft-symbol streams into two FEC ports. Each slice descrambles one carrier's
chips into a 4,096-chip ring, measures each pilot field, interpolates the
channel across four pilot fields, derotates, weights and despreads the data,
and tracks the residual phase in a decision-directed loop.

![Placed slice](runs/dsc_slice_place.png)

## Targets and results

The figures below come from the runs named in `runs/runs.csv`, at the
commit given there. Figures from placement use ideal clocks and estimated
wires, so they are not sign-off figures.

| Target | Limit | Slice | Top | Run |
|---|---|---|---|---|
| Clock `clk`, setup WNS at SS | 1.111 ns, WNS >= 0 | +15.4 ps placed | +1.5 ps placed | place-1 |
| Clock `hclk` | 2.5 ns | | met placed | place-1 |
| Cells | estimate 24,000 and 14,000; ceiling 48,000 and 28,000 | 27,753 (`INTERP_TAPS` 4) | 14,217 | synth-2, place-1 |
| Starting utilization | 50 % | 50.7 % | | place-1 |
| Channels between slices | at most 12 um | | 11.664 um | place-1 |
| SLVT share | at most 28 % | 3.9 % | 1.0 % | place-1 |
| Read-back rate | 1.0 chip per cycle | 1.000 | 1.000 | bench `workload` |
| Residual-phase loop | at most 14 cycles | 11 cycles | | `tools/check_loop_bound.py` |
| Mutants caught | 26 of 30, 14 of 20 control | 27, 15 | 27, 17 | CI |
| Coverage | 90 % lines and branches | passed | passed | CI |
| Hold at FF, IR drop, DRC, LVS | | not yet measured | not yet measured | |


## Status

The design is not signed off. Closed: the specification and interface,
the reference model, the RTL of both levels at full size, both testbenches
(all runs pass, with mutants and coverage in CI), constraints for both modes,
and both levels placed on their floorplans with setup met at SS.

Open: scan chains at the top, clock trees, routing and GDS of both levels,
the full sign-off runs, flat timing, the combined IR drop and the final
revision. The project's own checks for these (`tools/check_scan_shift.py`,
`tools/check_four_state.py`, `tools/check_flat_timing.py`,
`tools/check_ir_total.py`) are written and fail until their inputs exist.
Each open item stands in `signoff/pending`.


## Use

The tools are those of the machine image: Yosys with `read_slang`, OpenROAD
and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the
`signoff` command, which is the project's sign-off and is required.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off of function (lock, design, bench, coverage, mutants) at both levels, the slice flow through global placement with its checks, the floorplan check, `signoff --early` at both levels, the loop-bound check and the Vt share |
| `make place LEVEL=dsc_slice` | synthesis, floorplan, power grid and placement of one level (`dsc_top` needs the slice's views first) |
| `make views` | the slice's abstract and timing models |

Build results go to `build/`, which may be a link to a cache folder. Each
stage is redone when the content of its inputs changes.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, verification, integration notes |
| `rtl/` | SystemVerilog of the slice, the top and the shared wrappers |
| `model/` | bit-exact reference model and the generators of the test cases |
| `tb/`, `tests/cases/` | self-checking testbenches and their generated cases |
| `flow/` | Yosys and OpenROAD scripts by stage, settings and constraints |
| `signoff/` | sign-off configurations, locked limits and the open items |
| `tools/` | the project's own checks and helpers |
| `runs/` | run table, run records and layout pictures |
