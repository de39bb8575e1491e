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

The final revision adds Doppler-rate tracking to each slice, enabled per
slice by `CONTROL.RATE_TRACK`, in the same outlines, pins and top
floorplan; with the bit at 0 its soft symbols equal the base revision's.

Release 1.0 is signed off. Release 1.1, a functional ECO of both
revisions, is in progress: the loop's integral and proportional terms
round instead of taking the floor, so that weak symbols keep lock
(specification sections 3.9 and 10).

![The top with its six slices, routing layers M2 to M7 (route-11)](runs/dsc_top_small.png)

The picture is drawn by `tools/gds_image.py` from the top's GDS of run
`route-11`, with each slice's own layout merged.

## Targets and results

This is **release 1.0**, commit `4ec75f5` (its flow, RTL, patches,
constraints and tools are those of `dd62630`; the commits after it change
documents and run records only). `SIGNOFF_RELEASE=1 make signoff` in a
clean checkout of that commit with an empty `build/` (run
`signoff-all-2`, record `runs/release_1_0.rst`) built both levels of both
revisions to GDS and gave **SIGNOFF PASS** with `--release` at all four
levels, and every own check of the project passed (32 steps of 32). Its GDS,
DEF, SPEF (but for the date line) and hand-off views equal, byte for byte,
those of the runs below, and so do its databases but the final slice's
from global route on, whose bytes differ with the same guides and layout;
the runs' figures are therefore the release's. Base
revision: the slice of run `route-3` (record `runs/slice_route3.rst`) and
the top of run `route-11` (record `runs/top_route11.rst`). Final
revision: the slice of run `final-route-2` (record `runs/final_route2.rst`)
and the top with six final slices of run `final-top-3` (record
`runs/top_route11.rst`, section 3). The final top is the base top's routed
database with the final slices' views (`make final-top`), so it shares the
base top's netlist, placement and routing; the base top's clock tree,
global route and ECO stages time it with both revisions' slices. The
project's flat timing passes on both revisions, and so do its other checks
(scan shift, IR drop, loop bound, bit-off comparison on the netlists,
hand-off views). Figures that involve the banks rest on
their typical-only view and are estimates. Sign-off figures are in
`runs/signoff.csv`, and the worst paths of the base top and flat in
`runs/top_route11_paths.txt`.

| Target | Limit | Base slice (`route-3`) | Base top (`route-11`) | Base flat (`route-11`) | Final slice (`final-route-2`) | Final top (`final-top-3`) | Final flat (`final-top-3`) |
|---|---|---|---|---|---|---|---|
| Setup at SS, `clk` 1.111 ns | slack >= 0 | +23.0 ps | +51.6 ps | +23.0 ps | +1.7 ps | +51.6 ps | +1.7 ps |
| Hold at FF | slack >= 0 | +6.4 ps | +2.7 ps | +2.6 ps | +6.3 ps | +2.7 ps | +2.6 ps |
| Hold across the slice edge | at least 6 ps (specification 8.2) | | | +11.8 ps out of the slices, +30.5 ps into them, at FF | | | +10.7 ps out of the slices, +20.0 ps into them, at FF |
| Clock slew | at most 60 ps | 41.9 ps (register pins), no clock network pin over | 41.7 ps (register pins) | 58.2 ps at SS, none of 34,038 clock network pins over | 27.7 ps (register pins) | 41.7 ps (register pins) | 58.6 ps at SS, none of 37,170 clock network pins over |
| Signal slew | at most 320 ps | within | within | | within (281.4 ps) | within | |
| Port-register skew | 5 % of the period (55.6 ps) | 18.3 ps | 54.4 ps | | 20.0 ps | 54.4 ps | |
| Outline | 11,197.5 um2 slice, 91,013 um2 top | 129.6 x 86.4 um | 438.912 x 207.36 um | | the base's (frozen) | the base's (frozen, with the slices' places) | |
| Cells | estimate 24,000 and 14,000; about 2,300 more per final slice | 28,954 synthesized, 31,131 routed | 14,159 synthesized, 17,620 routed | | 32,106 synthesized, 35,025 routed | the base's | |
| Utilization | 50 % base, about 54 % final | 52.9 % | | | 57.9 % planned, 58.8 % placed | | |
| SLVT share | at most 28 % | 4.0 % | 1.1 % | | 6.6 % | 1.1 % | |
| Static IR drop | 1 % slice, 2 % top, 3 % total | 0.69 % | 1.69 % | 2.38 %; 1.65 % at the slice pins' far ends | 0.70 % | 1.71 % | 2.42 %; 1.74 % at the slice pins' far ends |
| Read-back rate | 1.0 chip per cycle | 1.000 | 1.000 | | 1.000 | 1.000 | |
| Residual-phase loop | at most 14 cycles | 11 cycles | | | 11 cycles | | |
| Power on the workload at TT | | 31.5 mW (22.2 mW banks) | 196.1 mW (the top's own 7.2 mW and six times the slice's) | | 32.0 mW (22.2 mW banks, `RATE_TRACK` at 0) | 199.0 mW (the top's own 7.2 mW and six times the final slice's) | |
| DRC, LVS | clean | clean | DRC 0 on 185 of 924 windows, LVS clean | | clean | DRC 0 on 185 of 924 windows, LVS clean | |
| Scan chains | shift clean | 8 chains, clean | 9 chains, 3,690 cycles, clean | | 8 chains, 611 cycles, clean | 9 chains, 3,978 cycles, clean | |
| Mutants caught | 85 % of all, 70 % of control | 90 %, 75 % | 90 %, 90 % | | 90 %, 80 % | 87 %, 95 % | |
| Coverage | 90 % lines and branches | 97.1 %, 93.5 % | 97.9 %, 95.2 % | | 95.7 %, 92.9 % | 97.4 %, 94.9 % | |
| Bit-off symbols | equal to the base's | | | | 3,240 of 3,240 equal on the netlists | | |

The flat columns are `tools/check_flat_timing.py` on the top with its own
revision's slices. Earlier runs are recorded in `runs/`: `route-8`
(`runs/top_route8.rst`) signed off both tops with 13 clock network pins
over 60 ps in flat timing (worst 96.2 ps), trial `route-10`
(`runs/top_route10.rst`) passed flat timing on the base revision and left
the final top 1.7 ps short of hold, `route-7`
(`runs/top_route7.rst`) signed off open with 3 pins over the slew limit and
47 clock network pins over 60 ps, `route-5` read -32.8 ps of flat hold out
of the slices at FF, and `final-top-1` (`runs/final_top1.rst`) failed the
final top's sign-off on mutants alone, before its top cases enabled rate
tracking.

## Release 1.1

Release 1.1 changes both revisions' slices and nothing else: the
residual-phase loop takes rnd(e, `KI_SHIFT`) into its integrator and
rnd(e, `KP_SHIFT`) as its proportional term, where release 1.0 took the
floor of both, `ID.MINOR` (bits 19:16) reads 1, and the final revision's
`RATE` read returns `WORD` 0 from the third cycle after a framing-error
chip, as the specification gives. At 16.5 dB the reference model now holds
lock at the weak-symbol points of review finding F3 (SER 0.00 at SF 2 to 16
in both revisions, against 0.35 to 0.67 in release 1.0), and with
`RATE_TRACK` at 1 over 200 intervals at SF 4 and 8 (0.01 and 0.00, against
0.53 and 0.26). The outlines, pins, top floorplan, top RTL and locked limits
are those of release 1.0. The RTL and bench changes are patches in
`eco/release_1_1`, applied to copies by `tools/release_rtl.sh`, and the
layouts are ECOs of release 1.0's routed slices (`make slice-1.1`,
`make final-slice-1.1`), with the tops being route-11's layout read with the
1.1 slices' views (`make top-1.1`, `make final-top-1.1`). `make` still
builds release 1.0 exactly as before, from `rtl/` and `eco/*.patch`.

The figures so far are given in the following table, from the runs named
there (records `runs/slice_eco_1_1.rst`, `runs/final_slice_eco_1_1.rst` and `runs/slice_eco_2_1_1.rst`), at commit `a41b426` unless a
row says otherwise.

| Item | Base slice 1.1 | Final slice 1.1 |
|---|---|---|
| Function sign-off (lock, design, bench, coverage, mutants; CI) | PASS: lines 97.1 %, branches 93.8 %, mutants 27/30 and 15/20 | PASS: lines 97.8 %, branches 95.8 %, mutants 27/30 and 16/20 |
| Changed endpoints (of the netlist's) | 30 of 8,474 | 38 of 9,275 |
| Cells removed / added, nets routed (`slice-eco-1`, `final-slice-eco-1`) | 93 / 201, 348 nets | 186 / 273, 531 nets |
| Layout left as it was | 99.69 % of cells, 96.82 % of wire | 99.41 % of cells, 96.73 % of wire |
| Setup at SS, 1.0 and 1.1 (`*-eco-1`) | +23.0 and +15.7 ps | +1.7 and -169.8 ps |
| Hold at FF, 1.0 and 1.1 (`*-eco-1`) | +6.4 and +6.4 ps | +6.3 and +6.3 ps |
| Sign-off of the ECO'd slice (`*-eco-1`) | 29 checks pass, `record` fails (no row yet) | 28 pass, `slack` and `record` fail |

Both `*-eco-1` runs used the ECO stage before it sized and buffered the new
cells, which the final slice needed: its new integrator cone came straight
from synthesis and missed setup by 169.8 ps. The stage at `a41b426` sizes
the new cells with every 1.0 cell held, then buffers with the 1.0 cells'
footprints kept (on the final slice: -216.0 ps, then -143.9 ps, then
+6.7 ps before routing). Its first run on the final slice
(`final-slice-eco-2`) ended its incremental route with 2 violations, so the
stage fell back to implementing the slice again, which was stopped unfinished;
the same stage on the base slice (`slice-eco-2`) was stopped by the machine
running out of memory during detailed routing. Neither slice is therefore
built yet by the stage as committed. The 1.1 tops on the `*-eco-1` views
(ECO stage 0 swaps, setup +51.6 ps, hold +2.7 ps) pass 29 checks each and
fail `levels` and `record`, which follow from their slices; flat timing
passes on the base revision (hold +2.6 ps at FF, +12.0 ps across the slice
edge) and fails on the final slice's own -169.8 ps. Loop bound, four-state,
scan shift, Vt share and the 1.1 bit-off comparison on the netlists pass on
both revisions.

## Status

Release 1.0 is made: commit `4ec75f5`, run `signoff-all-2`
(`runs/release_1_0.rst`), from a clean checkout with an empty build
folder in 6 h 15 min on this machine. Its rehearsal, run `signoff-all-1`
(`runs/signoff_all_1.rst`), had rebuilt the flow's databases before
`dd62630`.

Closed: the specification and interface, the reference model, the RTL of
both levels at full size and of the final revision (as patches in `eco/`),
both testbenches on both revisions (every run passes, with mutants and
coverage in CI), constraints for both modes, both levels of both revisions
routed to GDS with SIGNOFF PASS on one build, flat setup and hold at SS,
TT and FF in both modes with at least 6 ps across the slice edge, clock
slew under 60 ps at every clock network pin of both revisions, slew under
320 ps at every pin, scan shift through every chain, the drop at the slice
pins' far ends, the bit-off comparison on the netlists, the hand-off
views of both levels of both revisions (`make handoff`,
`doc/integration.rst`), and release 1.0.

Open:

* Release 1.1 is not signed off at any level (`signoff/pending`): the
  final slice's ECO needs its incremental route to close (2 violations left
  in `final-slice-eco-2`), the base slice's needs a run to completion, and
  then both slices and both tops need their sign-off with `--record`, and
  `make signoff` of release 1.1 from a clean checkout. Release 1.0 keeps
  F3, the loss of lock on weak symbols that release 1.1 fixes.
* The sign-off mutant draws of release 1.1 put one mutant on the loop
  filter's new lines (the integral carry, in the base top's draw, caught)
  and none on the rounded proportional term.
* Thin margins on route-11: the top's port-register skew is 54.4 ps
  against the 55.6 ps allowed (route-8: 20.2 ps), since the clock stage's
  relays and copies come after it balances the six slice pins, which now
  lie 305 to 367 ps from the `clk` port at SS; flat hold at FF is +2.6 ps.
* The top's channelizer streams are written for bit-exact comparison
  through the top. A probe found most of their symbols outside their
  decision regions in release 1.0; release 1.1 holds every port with
  `RATE_TRACK` at 0, and with it at 1 ports 0 to 3 lose lock at the slots'
  `KR_SHIFT` of 16 (`doc/verification.rst` section 9.1, from the model
  before the proportional term rounded, not run again since). Reception is
  checked by the slice benches only.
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
| `make ci` | the test command: sign-off of function (lock, design, bench, coverage, mutants) at both levels of both revisions (the final slice's bench only), the top cases of both revisions written again and compared, the final revision's bit-off comparison on the models, the slice flow through placement with its checks, the floorplan check, `signoff --early` at both levels, the loop-bound check, the Vt share, the timing-view check on hand-written models and the top's bump pads against its grid |
| `make place LEVEL=dsc_slice` | synthesis, floorplan, power grid, scan and placement of one level |
| `make gds LEVEL=dsc_slice` | clock tree, routing, extraction, fill and GDS of one level (`dsc_top` builds the slice first) |
| `make abstract LEVEL=dsc_slice` | the slice's LEF and Liberty views, one corner per session, with its extracted wires, early clock-to-output arcs and their check against the slice's own timing |
| `make eco-gds LEVEL=dsc_top` | a level's ECO stage and its GDS, which sign-off reads at both levels: Vt swaps on the routed database for setup and hold, for drivers of clock nets over 60 ps at both levels, and at the top for drivers of nets over the 320 ps slew limit, so that no wire changes |
| `make handoff` | the hand-off views of both levels of both revisions in `build/handoff/base` and `build/handoff/final`: the top's abstract, netlist, func SDC, SPEF and timing model per corner, with early clock-to-output arcs and their check on both clocks against the top's own timing, and GDS; the slice's partition views, netlist, SDC, SPEF and GDS; clock insertion per level and corner (`make handoff-level LEVEL=...` for one level) |
| `make final-rtl` | the final revision's RTL, bench and design description, the base's with the patches of `eco/`, in `build/final/` (signed off with `signoff/dsc_slice_final.toml`) |
| `make final-slice` | the final revision's slice to its ECO'd GDS in `build/final/dsc_slice`, placed and routed in the base slice's floorplan database (`build/dsc_slice/3_pdn.odb`); a single stage runs with `REVISION=final`, for example `make place REVISION=final` |
| `make final-top` | the top with six final slices in `build/final/dsc_top`: the base top's routed layout read with the final slice's abstract, its ECO stage run again on the final slice's views, and its GDS with the final slice's (signed off with `signoff/dsc_top_final.toml`). The base top's clock tree, global route and ECO stages time the top with the final slice's views too (corners `ss_final` and `ff_final`), so `make gds LEVEL=dsc_top` builds the final slice and its views first |
| `make slice-1.1`, `make final-slice-1.1` | release 1.1 of a slice: `tools/release_rtl.sh` writes the patched copies in `build/r1_1`, the 1.1 netlist is synthesized and compared with the 1.0 netlist endpoint by endpoint (`tools/eco_diff.py`), and the changed cones replace the old ones in the 1.0 routed database (`flow/scripts/eco_function.tcl`), followed by extraction, the repair stage, GDS and a record in `reports/7_function.txt` |
| `make top-1.1`, `make final-top-1.1`, `make handoff-1.1` | route-11's routed top read with the 1.1 slices' views, its ECO stage run again, its GDS, and the hand-off views of release 1.1 in `build/handoff/r1_1` |
| `make check-floorplan REVISION=final` | the floorplan check on the final slice, against its planned utilization of 54 % |
| `python3 tools/run_known_misses.py` | the top runs listed as failing on the RTL as it stands (none at present; section 6 of `doc/verification.rst`); not in CI |
| `python3 tools/check_bit_off_netlist.py` | the final revision's slice bench on the base and final slice netlists with `RATE_TRACK` at 0, and their symbols compared with each other and with the base model's; `--self-test` also shows it fail on a changed symbol and a changed gate (section 8 of `doc/verification.rst`) |
| `make signoff` | both levels of both revisions to GDS, the `signoff` command on each, the project's own checks and the hand-off views, in four branches side by side after the base slice's power grid (base slice, final slice, base top, final top; the base top is placed while the final slice is built, and its clock tree waits for the final slice's views; logs and results in `build/signoff_all/`); 6 h 15 min from an empty build folder in release 1.0, outside CI. `SIGNOFF_RELEASE=1 make signoff` makes each of the four sign-offs a release run (`--release`: every check, nothing pending) |

Build results go to `build/`, which may be a link to a cache folder. Each
stage is redone when the content of its inputs changes. Each build runs on
the thread count that the Makefile pins for it (4 for the final slice, 8
for the others), the count of its signed-off run, since the router's
result depends on it.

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
