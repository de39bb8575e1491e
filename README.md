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

![Routed slice](runs/dsc_slice_route.png)

## Targets and results

The slice is signed off: `signoff run signoff/dsc_slice.toml` gave SIGNOFF
PASS on the routed slice (run `route-1`, commit `c1f99be`, figures in
`runs/signoff.csv`). The top has been taken through global routing (run
`route-1` of the top, commit `7871b54`), so its figures come from the
flow's own timing on global-route wires and are not sign-off figures. Figures that involve the
banks rest on their typical-only view and are estimates.

| Target | Limit | Slice (signed off) | Top (global route) |
|---|---|---|---|
| Setup at SS, `clk` 1.111 ns | slack >= 0 | +11.7 ps (func) | -50.4 ps on `scan_in[8]`, a constraint since corrected |
| Hold at FF | slack >= 0 | +9.4 ps (func and shift) | +3.6 ps |
| Clock-pin slew | at most 60 ps | 30.1 ps | 65 ps worst |
| Clock skew | | 35.7 ps | 232 ps (`clk` at SS), 11.9 ps (`hclk`) |
| Cells | estimate 24,000 and 14,000 | 27,749 synthesized (`INTERP_TAPS` 4) | 14,217 synthesized, 19,418 after the clock tree and hold repair |
| Starting utilization | 50 % | 50.7 % | |
| Channels between slices | at most 12 um | | 11.664 um |
| SLVT share | at most 28 % | 4.4 % | 5.8 % at synthesis |
| Static IR drop | 1 % slice, 2 % top, 3 % total | 0.65 % | not run |
| Read-back rate | 1.0 chip per cycle | 1.000 | 1.000 (bench) |
| Residual-phase loop | at most 14 cycles | 11 cycles | |
| Power on the workload | | 31.4 mW at TT (22.2 mW banks) | not run |
| DRC, LVS | clean | clean | not run |
| Scan chains | shift clean | 8 chains of 476 to 477 flops | 9 chains, longest 3,479 flops |
| Mutants caught | 26 of 30, 14 of 20 control | 27, 15 | 27, 17 |
| Coverage | 90 % lines and branches | 97.0 %, 93.5 % | passed |

## Status

The design is not signed off as a whole. Closed: the specification and
interface, the reference model, the RTL of both levels at full size, both
testbenches (all runs pass, with mutants and coverage in CI), constraints for
both modes, both levels placed on their floorplans, and the slice routed to
GDS and signed off.

Open: the top's detailed routing (stopped at 8 violations), its clock
skew (232 ps at SS, from gated FIFO branches that the tree builder leaves
unbalanced), its GDS and sign-off run, flat timing across the hierarchy,
the combined IR drop, the hand-off views of the top, and the final
revision. The project's own checks for these (`tools/check_scan_shift.py`,
`tools/check_flat_timing.py`, `tools/check_ir_total.py`) are written and
fail until their inputs exist. Each open item stands in `signoff/pending`.

RTL freeze is at commit `f42ab02`, the last change to `rtl/`. The slice
outline is fixed at 129.6 x 86.4 um (core 127.44 x 84.24 um) and the top's
at 438.912 x 207.36 um. A later RTL change needs a reason from a report, a
review or a failing test.

## Use

The tools are those of the machine image: Yosys with `read_slang`, OpenROAD
and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the
`signoff` command, which is the project's sign-off and is required.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off of function (lock, design, bench, coverage, mutants) at both levels, the slice flow through placement with its checks, the floorplan check, `signoff --early` at both levels, the loop-bound check and the Vt share |
| `make place LEVEL=dsc_slice` | synthesis, floorplan, power grid, scan and placement of one level |
| `make gds LEVEL=dsc_slice` | clock tree, routing, extraction, fill and GDS of one level (`dsc_top` builds the slice first) |
| `make abstract LEVEL=dsc_slice` | the slice's LEF and Liberty views, one corner per session |
| `make signoff` | both levels to GDS, the `signoff` command at each level, then the project's own checks; hours, outside CI |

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
