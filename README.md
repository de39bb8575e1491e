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

Release 1.0 is signed off. Release 1.1 of both revisions rounds the
loop's integral and proportional terms instead of taking the floor, so that
weak symbols keep lock (specification sections 3.9 and 10), and mends two
faults of the slice (acquisition after a framing error, two drops in one
cycle). Release 1.1 is made: `SIGNOFF_RELEASE=1 SIGNOFF_1_0=0 make
signoff` from a clean checkout of commit `277980d` gave SIGNOFF PASS with
`--release` at all four levels, flat timing passes on both revisions, and
every own check passed (section Release 1.1).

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
| Port-register skew | 5 % of the period (55.6 ps) | 18.3 ps | 54.4 ps in shift (bar 500 ps); 16.8 ps in func in the 1.1 sign-off of the same database | | 20.0 ps | as the base top's | |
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

Release 1.1 changes both revisions' slices and nothing else. The
residual-phase loop takes rnd(e, `KI_SHIFT`) into its integrator and
rnd(e, `KP_SHIFT`) as its proportional term, where release 1.0 took the
floor of both, so that weak symbols keep lock (SER 0.00 at SF 2 to 16 at
the weak-symbol points of review finding F3, against 0.35 to 0.67 in
release 1.0). `ID.MINOR` (bits 19:16) reads 1. A slot chip accepted in the
cycle after a framing error is chip 0 of its acquisition, where release
1.0 kept the old chip count and lost every interval of the new
acquisition, and two losses in one cycle add 2 to `DROPS`. The final
revision's `RATE` read returns `WORD` 0 from the third cycle after a
framing-error chip. The outlines, pins, top floorplan, top RTL and
locked limits are those of release 1.0 (specification section 10).

The RTL and bench changes are patches in `eco/release_1_1`, applied to
copies by `tools/release_rtl.sh`; `make` still builds release 1.0 from
`rtl/` and `eco/*.patch`. `make slice-1.1` and `make final-slice-1.1`
build each 1.1 slice as a functional ECO of its release 1.0 slice. Their
function stage (`tools/eco_function.sh`) first asks whether the 1.0 and
1.1 netlists pair, every endpoint and source by name
(`tools/eco_diff.py pair`). Where they pair, it patches the changed cones
into the 1.0 routed layout (`flow/scripts/eco_function.tcl`); that path
last ran at commit `7e8533f`, on release 1.1 before its two mends (runs
`slice-eco-3` and `final-slice-eco-3`, `runs/slice_eco_3_1_1.rst`), and
stays in the flow and outside CI. Where they do not, it implements the
slice again from the base slice's 1.0 floorplan and power grid, which
keeps the outline, pins and pin order that the sign-off holds frozen, and
needs no 1.0 layout, so it starts once the 1.0 netlist and floorplan
exist. The `DROPS` mend adds a flop (`drop_count[1]`), so both 1.1 slices
are implemented again.

After the function stage, `flow/scripts/clock_slew.tcl` finds the clock
network pins over 55 ps at SS (the 60 ps limit less 5 ps) on its
extracted wires and plans each tree buffer further than the tree
builder's cluster diameter (20 um) from the centre of its loads to move
there, and any other driver of such a pin one size up in its own flavour.
The clean-route stage (`flow/scripts/route_clean.tcl`) applies the plan,
repairs hold on those wires with a 10 ps margin, legalizes only the
changed and new cells, routes their nets and every net that the function
stage's router reports name, and fails on any router violation left.
When the plan is not empty, `flow/scripts/hold_round.tcl` times hold on
the routed, extracted wires, repairs it where it lies under the slice's
6 ps, routes again and fails on any router violation. The ECO stage,
GDS and a record (`reports/7_function.txt`, which compares the slice with
its 1.0 layout and checks every endpoint of the 1.1 netlist in it)
follow. The 1.1 tops are route-11's routed top read with the 1.1 slices'
views and its ECO stage run again (`make top-1.1`, `make final-top-1.1`).

### Figures

The figures come from run `signoff-all-1-1`:
`SIGNOFF_RELEASE=1 SIGNOFF_1_0=0 make signoff` in a clean clone of commit
`277980d` with an empty build folder (record `runs/release_1_1.rst`),
and from `signoff run ... --record` of each slice on the same build. The
tops' sign-offs ran with `--release` only; their figures equal those of
runs `top-eco-1` and `final-top-eco-1` (commit `ed9f131`), which
`runs/signoff.csv` holds.

| Item | Limit | Base slice 1.1 | Final slice 1.1 | Base top 1.1 | Final top 1.1 |
|---|---|---|---|---|---|
| Function sign-off (lock, design, bench, coverage, mutants; CI) | | PASS | PASS | PASS | PASS |
| Setup at SS (sign-off) | slack >= 0 | +6.8 ps (`scan_out[1]` budget; +22.8 ps between registers) | +7.7 ps (output budget; +18.3 ps between registers in the ECO stage) | +51.6 ps | +51.6 ps |
| Hold at FF (sign-off) | slack >= 0 | +5.7 ps | +10.0 ps | +2.7 ps | +2.7 ps |
| Flat timing | no negative slack, 6 ps across the slice edge, clock network pins at most 60 ps | | | PASS: setup +22.8 ps at SS, hold +2.6 ps at FF, +18.4 ps out of the slices and +22.3 ps into them at FF; worst clock network pin 52.5 ps at SS | PASS: setup +18.3 ps at SS, hold +2.6 ps at FF, +18.4 ps out of the slices and +16.4 ps into them at FF; worst clock network pin 55.4 ps at SS (`u_slice_0/clkbuf_leaf_36_clk_regs/A`) |
| Cells | at most 36,000 and 21,000 synthesized (1.5 times the 24,000 and 14,000 planned) | 28,960 synthesized, 31,077 placed | 32,108 synthesized, 35,073 placed | 14,159 synthesized, 17,620 placed | the base top's |
| Router violations | none | 0 (160 after the function stage, 109 nets routed again) | 0 (397 after the function stage; 140 nets routed again with 139 hold buffers; hold round 27 buffers, 53 nets) | 0 | 0 |
| Endpoints of the 1.1 netlist equal in the layout | all | 8,424 of 8,424 | 9,214 of 9,214 | | |
| Clock slew | at most 60 ps | plan empty; 31.8 ps at TT (register pins) | plan: one tree buffer moved 35 um, one BUFx12f to BUFx24, the lane 1 gate ICGx1 to ICGx2; ECO stage: 1 clock network pin over 60 ps at SS before, 0 after; 27.0 ps at TT (register pins) | 41.7 ps (register pins); ECO stage: no clock network pin over 60 ps at SS | 41.7 ps (register pins); ECO stage: none over 60 ps at SS |
| Port-register skew | 5 % of the period (55.6 ps) | 26.0 ps | 25.5 ps | 54.4 ps in shift (bar 500 ps) | 54.4 ps in shift |
| Power on the workload at TT | | 31.5 mW | 32.0 mW | 196.2 mW | 199.2 mW |
| Static IR drop | 1 % slice, 2 % top, 3 % total | 0.63 % | 0.69 % | 1.69 %; 2.32 % total, 1.59 % along the slice pins | 1.72 %; 2.41 % total, 1.72 % along the slice pins |
| DRC, LVS | clean | DRC 0, LVS clean | DRC 0, LVS clean | DRC 0, LVS clean | DRC 0, LVS clean |
| Mutants caught | 85 % of all, 70 % of control | 90 %, 75 % | 90 %, 80 % | 90 %, 90 % | 86.7 %, 95 % |
| Coverage | 90 % lines and branches | 97.1 %, 94.3 % | 97.8 %, 96.1 % | 97.9 %, 95.2 % | 97.4 %, 94.9 % |
| Sign-off | SIGNOFF PASS | `--record`: PASS, 29 checks; `--release`: PASS, 30 | `--record`: PASS, 29 checks; `--release`: PASS, 30 | `--release`: PASS, 31 checks | `--release`: PASS, 31 checks |
| Own checks | pass | scan shift (8 chains, 563 cycles), Vt share (SLVT 4.0 %), loop bound (11 cycles), four-state | scan shift (8 chains, 611 cycles), Vt share (SLVT 6.7 %), loop bound (11 cycles), four-state, bit-off on the netlists (3,240 of 3,240 equal to the base netlist's and the model's) | scan shift (9 chains, 3,690 cycles), Vt share (SLVT 1.1 %) | scan shift (9 chains, 3,978 cycles), Vt share (SLVT 1.1 %) |

All four levels give SIGNOFF PASS with `--release` on this build, flat
timing passes on both revisions in both modes at SS, TT and FF with no
clock network pin over 60 ps, and `make handoff-1.1` wrote the hand-off
views of both revisions. Static IR drop of both levels is 2.32 % (base) and 2.41 % (final)
against 3 %. `make signoff` ran every step of release 1.1 that it has (41
passed, 0 failed; the 24 steps of release 1.0 left out by
`SIGNOFF_1_0=0`). Earlier 1.1 runs are recorded in are recorded in
`runs/slice_eco_1_1.rst` to `runs/slice_eco_4_1_1.rst`,
`runs/eco_5_1_1.rst` and `runs/clock_slew_1_1.rst`.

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
`doc/integration.rst`), and release 1.0. Of release 1.1: the two slice
mends with their cases, and release 1.1 itself: commit `277980d`, run
`signoff-all-1-1` (`runs/release_1_1.rst`), from a clean checkout with an
empty build folder in 5 h 27 min, with SIGNOFF PASS and `--release` at
all four levels, flat timing of both revisions with no clock network pin
over 60 ps, IR drop, scan shift, the bit-off comparison and the hand-off
views of release 1.1.

Open:

* Release 1.0 keeps F3 and the two slice faults that release 1.1 mends.
* The sign-off mutant draws of release 1.1 put one mutant on the loop
  filter's new lines (the integral carry, in the base top's draw, caught)
  and none on the rounded proportional term. Survivor 7 of the base
  slice's draw, the chip writer's running compare with bit 0 of `mode`
  at 0, differs from the RTL in mode 3 alone, and
  `tools/check_writer_mode.py` proves by induction that the writer of
  either revision never reaches mode 3, so the mutant is equivalent by
  proof (`doc/verification.rst` section 7.3).
* `double_drop` reaches two drops in one cycle because the RTL's delays
  put the reader in that case (the model allows two outcomes, one of them
  with a single drop). A write to `DROPS` meeting two drops has no slice
  case, and the register block's unit testbench covers it
  (`doc/verification.rst` section 11.2).
* The final stage of the re-implemented 1.1 slices ends with router
  violations after the router's DRT-1231 retry (160 and 397), which the
  clean-route stage then removes. The hold round's rerouting is the
  likely cause, and it was not looked into further.
* Thin margins: flat hold at FF is +2.6 ps on the tops of both releases; the base 1.1 slice keeps 5.7 ps of hold at FF, and
  the 1.1 slices 6.8 and 7.7 ps of setup at their output budgets.
* The clock-slew plan estimates a resized gate's slew on its old wire.
* The top's channelizer streams are written for bit-exact comparison
  through the top. In release 1.0 most of their symbols fall outside their
  decision regions; release 1.1 holds every port inside with `RATE_TRACK`
  at 0 and at 1 (`doc/verification.rst` section 9.1). Reception is checked
  by the slice benches.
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
| `make ci` | the test command: sign-off of function (lock, design, bench, coverage, mutants) at both levels of both revisions (the final slice's bench only), the top cases of both revisions written again and compared, the final revision's bit-off comparison on the models, the slice flow through placement with its checks, the floorplan check, `signoff --early` at both levels, the loop-bound check, the router-report check's self-test, the register block's `DROPS` testbench and the chip writer's mode proof of release 1.1, the Vt share, the timing-view check on hand-written models and the top's bump pads against its grid |
| `make place LEVEL=dsc_slice` | synthesis, floorplan, power grid, scan and placement of one level |
| `make gds LEVEL=dsc_slice` | clock tree, routing, extraction, fill and GDS of one level (`dsc_top` builds the slice first) |
| `make abstract LEVEL=dsc_slice` | the slice's LEF and Liberty views, one corner per session, with its extracted wires, early clock-to-output arcs and their check against the slice's own timing |
| `make eco-gds LEVEL=dsc_top` | a level's ECO stage and its GDS, which sign-off reads at both levels: Vt swaps on the routed database for setup and hold, for drivers of clock nets over 60 ps at both levels, and at the top for drivers of nets over the 320 ps slew limit, so that no wire changes |
| `make handoff` | the hand-off views of both levels of both revisions in `build/handoff/base` and `build/handoff/final`: the top's abstract, netlist, func SDC, SPEF and timing model per corner, with early clock-to-output arcs and their check on both clocks against the top's own timing, and GDS; the slice's partition views, netlist, SDC, SPEF and GDS; clock insertion per level and corner (`make handoff-level LEVEL=...` for one level) |
| `make final-rtl` | the final revision's RTL, bench and design description, the base's with the patches of `eco/`, in `build/final/` (signed off with `signoff/dsc_slice_final.toml`) |
| `make final-slice` | the final revision's slice to its ECO'd GDS in `build/final/dsc_slice`, placed and routed in the base slice's floorplan database (`build/dsc_slice/3_pdn.odb`); a single stage runs with `REVISION=final`, for example `make place REVISION=final` |
| `make final-top` | the top with six final slices in `build/final/dsc_top`: the base top's routed layout read with the final slice's abstract, its ECO stage run again on the final slice's views, and its GDS with the final slice's (signed off with `signoff/dsc_top_final.toml`). The base top's clock tree, global route and ECO stages time the top with the final slice's views too (corners `ss_final` and `ff_final`), so `make gds LEVEL=dsc_top` builds the final slice and its views first |
| `make slice-1.1`, `make final-slice-1.1` | release 1.1 of a slice: `tools/release_rtl.sh` writes the patched copies in `build/r1_1`, the 1.1 netlist is synthesized, `tools/eco_diff.py pair` decides whether it pairs with the 1.0 netlist, and either the changed cones replace the old ones in the 1.0 routed database (`flow/scripts/eco_function.tcl`) or the slice is implemented again from the 1.0 floorplan (`6_function.odb`); then clock drivers that leave a clock network pin over 55 ps at SS are moved or sized up, with hold repair (`flow/scripts/clock_slew.tcl`, `flow/scripts/hold_round.tcl`), the nets that the stage's router reports name are routed again and the stage fails on any router violation left (`flow/scripts/route_clean.tcl`), followed by extraction, the repair stage, GDS and a record in `reports/7_function.txt`, which compares the slice with its 1.0 layout and so waits for it; `make slice-eco-1.1` and `make final-slice-eco-1.1` stop short of the record, after the repair stage |
| `make top-1.1`, `make final-top-1.1`, `make handoff-1.1` | route-11's routed top read with the 1.1 slices' views, its ECO stage run again, its GDS, and the hand-off views of release 1.1 in `build/handoff/r1_1` |
| `python3 tools/check_route_drc.py REPORT...` | fails unless each detailed-router report (`-output_drc`) is present, read in full and empty of violations; run by the route and final stages and by the 1.1 slices' clean route, and `--self-test` (in CI) shows it fail on the reports of `tests/cases/route_drc` |
| `python3 tools/view_diff.py OLD NEW` | a slice's port timing in two sets of views (release 1.0's and 1.1's, say) side by side per corner, with the two abstracts' outline and pins, which must be equal |
| `make check-floorplan REVISION=final` | the floorplan check on the final slice, against its planned utilization of 54 % |
| `python3 tools/run_known_misses.py` | the top runs listed as failing on the RTL as it stands (none at present; section 6 of `doc/verification.rst`); not in CI |
| `python3 tools/check_bit_off_netlist.py` | the final revision's slice bench on the base and final slice netlists with `RATE_TRACK` at 0, and their symbols compared with each other and with the base model's; `--self-test` also shows it fail on a changed symbol and a changed gate (section 8 of `doc/verification.rst`) |
| `python3 tools/check_writer_mode.py [ROOT]` | proves with SBY, by induction, that the chip writer's `mode` never holds 3 after a reset in either revision of release 1.1 (`build/r1_1`), and fails unless both proofs pass; `--self-test` (in CI) also shows it fail on a copy of each writer that assigns mode 3 (section 7.3 of `doc/verification.rst`) |
| `python3 tools/check_drops_write.py [ROOT]` | the register block's `DROPS` testbench (`tb/dsc_regs_drops_tb.sv`) on the `dsc_regs` of both revisions of release 1.1 (`build/r1_1`), in Icarus Verilog or with `--simulator verilator`, and fails unless both pass; `--self-test` (in CI) also shows it fail on a copy of each that loads 1 for a write meeting two drops (section 11.2 of `doc/verification.rst`) |
| `make signoff` | both levels of both revisions to GDS, the `signoff` command on each, the project's own checks and the hand-off views, in four branches side by side after the base slice's power grid (base slice, final slice, base top, final top; the base top is placed while the final slice is built, and its clock tree waits for the final slice's views; logs and results in `build/signoff_all/`); 6 h 15 min from an empty build folder in release 1.0, outside CI. Release 1.1 adds five branches: each 1.1 slice through its repair stage as soon as its 1.0 netlist and the base floorplan exist (the base one at nice 10), its record and views once its 1.0 slice is built, both slices' sign-off and checks, and each 1.1 top once the 1.0 top and its slice are built, with its sign-off, flat timing, IR drop and the hand-off views of release 1.1. `SIGNOFF_RELEASE=1 make signoff` makes each sign-off a release run (`--release`: every check, nothing pending), and `SIGNOFF_1_0=0` leaves out the sign-off and checks of release 1.0, whose levels are then built only as the start of release 1.1 |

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
