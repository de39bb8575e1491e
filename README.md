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

![Routed top with its six slices](runs/dsc_top_route.png)

## Targets and results

The slice was built with memories mapped before `synth` (run `route-3` of
the slice, record `runs/slice_route3.rst`); its ECO stage now also swaps
drivers of clock nets over 60 ps (one clock gate, commit `98cf8c8`).
`signoff run signoff/dsc_slice.toml --record` gives **SIGNOFF PASS** on it
(28 checks passed, the locked outline goal among them, figures in
`runs/signoff.csv`). The top was built again from its floorplan on the
slice's views, with relays and driver copies on long clock spans and an ECO
stage that mends slew and hold by Vt swaps (run `route-8`, flow at
`be53ed7` with the ECO stage of `5078642`, record `runs/top_route8.rst`).
`signoff run signoff/dsc_top.toml --record` gives **SIGNOFF PASS** on it
(29 checks passed). Both levels pass on one build at commit `9f3af27`. The
project's flat timing fails on clock slew alone (13 of 33,952 clock network
pins over 60 ps). Worst paths of the sign-off and flat runs are in
`runs/top_route8_paths.txt`. Figures that involve the banks rest on their
typical-only view and are estimates.

| Target | Limit | Slice (`route-3`) | Top (sign-off, `route-8`) | Flat (`route-8`) |
|---|---|---|---|---|
| Setup at SS, `clk` 1.111 ns | slack >= 0 | +23.0 ps (func), +1,768 ps (shift) | +16.5 ps (func), +550.1 ps (shift) | +16.5 ps (func), +550.1 ps (shift) |
| Hold at FF | slack >= 0 | +6.4 ps (func and shift) | +2.3 ps (func and shift) | +2.3 ps (func and shift) |
| Hold across the slice edge | at least 6 ps (specification 8.2) | | | +18.1 ps at FF out of the slices, +39.7 ps into them; +40.4 and +92.2 ps at SS |
| Clock slew | at most 60 ps | 41.9 ps at register clock pins (sign-off), no clock network pin over 60 ps | 46.0 ps at register clock pins (sign-off) | 53.9 ps at register clock pins; 96.2 ps at SS at the worst of 33,952 clock network pins, 13 over (8 at TT and FF) |
| Signal slew | at most 320 ps | within (sign-off) | within (sign-off) | |
| Port-register skew | 5 % of the period | 18.3 ps | 20.2 ps | |
| Outline | 11,197.5 um2 slice, 91,013 um2 top | 11,197 um2 (129.6 x 86.4 um) | 91,013 um2 (438.912 x 207.36 um) | |
| Cells | estimate 24,000 and 14,000 | 28,954 synthesized (`INTERP_TAPS` 4), 31,131 routed | 14,159 synthesized, 17,705 routed | |
| Starting utilization | 50 % | 52.9 % (50.7 % at RTL freeze) | | |
| Channels between slices | at most 12 um | | 11.664 um | |
| SLVT share | at most 28 % | 4.0 % routed | 1.1 % routed | |
| Static IR drop | 1 % slice, 2 % top, 3 % total | 0.69 % | 1.69 % | 2.38 % (`check_ir_total.py`), 1.65 % with the top's worst slice-pin crossing (`check_ir_pin_ends.py`) |
| Read-back rate | 1.0 chip per cycle | 1.000 | 1.000 (bench) | |
| Residual-phase loop | at most 14 cycles | 11 cycles | | |
| Power on the workload | | 31.5 mW at TT (22.2 mW banks) | 195.6 mW at TT (six slices at 31.49 mW each) | |
| DRC, LVS | clean | clean (11,159 stock markers) | DRC 0 on 185 of 924 windows (151,671 stock markers), LVS clean | |
| Scan chains | shift clean | 8 chains of 497 or 498 flops, clean | 9 chains, 3,690 shift cycles, clean | |
| Mutants caught | 85 % of all, 70 % of control | 90 %, 75 % | 90 %, 90 % | |
| Coverage | 90 % lines and branches | 97.1 %, 93.5 % | 97.9 %, 95.2 % | |

The flat column is `tools/check_flat_timing.py` on `route-8` with route-3
of the slice. The top's earlier runs are recorded in `runs/`: `route-7`
(`runs/top_route7.rst`) signed off open with 3 pins over the slew limit and
47 clock network pins over 60 ps, and `route-5` read -32.8 ps of flat hold
out of the slices at FF.

## Status

Both levels of the base revision pass sign-off on one build (SIGNOFF PASS
at the slice and at the top), but the design is not signed off as a whole,
because the project's flat timing fails on clock slew. Closed: the
specification and interface, the reference model, the RTL of both levels at
full size, both testbenches (every run in `design.json` passes, with
mutants and coverage in CI, and no known miss is left), constraints for both
modes, the slice and the top routed to GDS and signed off, flat setup and
hold at SS, TT and FF in both modes, with at least 6 ps across the slice
edge (the slice's views carry early clock-to-output arcs, checked port by
port against the slice's own timing), slew under 320 ps at every pin, scan
shift through every chain, the drop at the slice pins' far ends (1.65 % with
the slice's own, against 3 %), the top's hand-off models with early arcs on
both clocks, and the final revision's design, model and slice (SIGNOFF PASS).

Open:

* Clock slew at every clock network pin (flat timing): 13 of 33,952 pins
  read over 60 ps at SS on `route-8` (8 at TT and FF), worst 96.2 ps at
  `clock_copy_5/A`. Three attempts have each left some: the ECO stage's
  swaps of clock drivers (route-7: 54 pins to 41, worst 112.3 ps), relays
  on long spans with sizing for every clock pin (26 pins over 52 ps at
  placement on route-7's placement), and on route-8 driver copies beside
  the relays, with the slice's gate swapped (13 pins). The pins left are
  the inputs of copies made for single far clock gates, 85 to 88 um from
  their parent's net, the two buffers whose loads they took, and three
  aggregator gates; the clock stage's own sizing read them under 52 ps
  with placement wires (section 2 of `runs/top_route8.rst`).
* The final revision: designed, modelled and reviewed (section 4 of
  `doc/design_review.rst`; F3, the base loop's floor rounding with weak
  symbols, concerns the frozen base). Its RTL stands as patches in `eco/`,
  3,152 cells over the base against a budget of about 2,300. Its slice is
  placed and routed in the base slice's floorplan database at 57.9 %
  utilization against the planned 54 % (`make final-slice`, run
  `final-route-2`, record `runs/final_route2.rst`), and `signoff run
  signoff/dsc_slice_final.toml --record` gives **SIGNOFF PASS** on it (29
  checks, the `[frozen]` outline, pins and pin order among them): setup
  +1.7 ps, hold +6.3 ps at FF, no clock pin over 60 ps. Its bench catches
  90 % of all mutants and 80 % of control (`doc/verification.rst`, section
  7), and with `RATE_TRACK` at 0 its netlist's soft symbols equal the base
  netlist's (section 8). The top with six final slices is the base top's
  routed database, read from its DEF with the final slice's abstract, with
  its ECO stage run again on the final slice's views (`make final-top`,
  run `final-top-1`, record `runs/final_top1.rst`). Its sign-off gives
  SIGNOFF FAIL on `mutants` alone, with 29 checks passed: setup +16.5 ps, hold +2.3 ps at FF, the
  `[frozen]` outline, pins and placement of the six slices against the
  base top, bench and gate-level runs on its own top cases
  (`tests/cases/top_final`). Its bench catches 80 % of all mutants against
  85 %, because the top runs never enable rate tracking, so a top case
  with `RATE_TRACK` at 1 is to be written (pending row). Its flat timing
  passes setup and hold (+1.7 ps, +2.3 ps at FF, +7.9 ps out of the slices)
  and fails on the top's clock slew as the base does (12 of 37,084 pins).
  The hand-off views of the final revision and release 1.0 are not done.
* Clean-up: the top's scan trace repeats a routine of the slice's.

RTL freeze was declared at commit `f42ab02`. The slice's sequencer changed
after it, at commit `3430bbb`, for three failing top runs (section 6 of
`doc/verification.rst`). The slice outline is fixed at 129.6 x 86.4 um
(core 127.44 x 84.24 um) and the top's at 438.912 x 207.36 um. A later RTL
change needs a reason from a report, a review or a failing test.

## Use

The tools are those of the machine image: Yosys with `read_slang`, OpenROAD
and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, g++ with
Eigen (for the IR solve of `tools/check_ir_pin_ends.py`), and the
`signoff` command, which is the project's sign-off and is required.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off of function (lock, design, bench, coverage, mutants) at both levels, the final revision's bench on its patched RTL and its bit-off comparison on the models, the slice flow through placement with its checks, the floorplan check, `signoff --early` at both levels, the loop-bound check, the Vt share, the timing-view check on hand-written models and the top's bump pads against its grid |
| `make place LEVEL=dsc_slice` | synthesis, floorplan, power grid, scan and placement of one level |
| `make gds LEVEL=dsc_slice` | clock tree, routing, extraction, fill and GDS of one level (`dsc_top` builds the slice first) |
| `make abstract LEVEL=dsc_slice` | the slice's LEF and Liberty views, one corner per session, with its extracted wires, early clock-to-output arcs and their check against the slice's own timing |
| `make eco-gds LEVEL=dsc_top` | a level's ECO stage and its GDS, which sign-off reads at both levels: Vt swaps on the routed database for setup and hold, for drivers of clock nets over 60 ps at both levels, and at the top for drivers of nets over the 320 ps slew limit, so that no wire changes |
| `make handoff LEVEL=dsc_top` | the top's abstract, netlist, func SDC, SPEF and timing model per corner, with early clock-to-output arcs and their check on both clocks against the top's own timing, and GDS, in `build/handoff/` |
| `make final-rtl` | the final revision's RTL, bench and design description, the base's with the patches of `eco/`, in `build/final/` (signed off with `signoff/dsc_slice_final.toml`) |
| `make final-slice` | the final revision's slice to its ECO'd GDS in `build/final/dsc_slice`, placed and routed in the base slice's floorplan database (`build/dsc_slice/3_pdn.odb`); a single stage runs with `REVISION=final`, for example `make place REVISION=final` |
| `make final-top` | the top with six final slices in `build/final/dsc_top`: the base top's routed layout read with the final slice's abstract, its ECO stage run again on the final slice's views, and its GDS with the final slice's (signed off with `signoff/dsc_top_final.toml`) |
| `make check-floorplan REVISION=final` | the floorplan check on the final slice, against its planned utilization of 54 % |
| `python3 tools/run_known_misses.py` | the top runs listed as failing on the RTL as it stands (none at present; section 6 of `doc/verification.rst`); not in CI |
| `python3 tools/check_bit_off_netlist.py` | the final revision's slice bench on the base and final slice netlists with `RATE_TRACK` at 0, and their symbols compared with each other and with the base model's; `--self-test` also shows it fail on a changed symbol and a changed gate (section 8 of `doc/verification.rst`) |
| `make signoff` | both levels and the final revision's slice and top to GDS, the `signoff` command on each, then the project's own checks; hours, outside CI |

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
| `eco/` | the final revision's RTL and bench changes, as patches on the base |
| `signoff/` | sign-off configurations, locked limits and the open items |
| `tools/` | the project's own checks and helpers |
| `runs/` | run table, run records and layout pictures |
