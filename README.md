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
cycle). Its four levels give SIGNOFF PASS, and the base revision passes
every own check. The final revision's flat timing still fails on three
clock network pins of its slice. A clock-slew step added to the 1.1
slices' flow brings them under the limit in a trial
(`runs/clock_slew_1_1.rst`); the final slice and top built with it are
not yet signed off.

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
start from release 1.0's routed slices. Their function stage
(`tools/eco_function.sh`) compares the 1.0 and 1.1 netlists endpoint by
endpoint and patches the changed cones into the 1.0 layout when every flop
pairs with one of release 1.0; otherwise it implements the slice again
from the 1.0 floorplan and power grid, which keeps the outline, pins and
pin order that the sign-off holds frozen. The `DROPS` mend adds a flop
(`drop_count[1]`), so both 1.1 slices are implemented again. A clean-route
stage (`flow/scripts/route_clean.tcl`) then routes again every net that
the function stage's router reports name, and fails on any router
violation left. Ahead of that route, `flow/scripts/clock_slew.tcl` finds
the clock network pins over 55 ps at SS (the 60 ps limit less 5 ps) on
the function stage's extracted wires and plans each tree buffer further
than the tree builder's cluster diameter (20 um) from the centre of its
loads to move there, and any other driver of such a pin one size up in
its own flavour; `route_clean.tcl` applies the plan, repairs hold on
those wires with the final stage's 10 ps margin, legalizes only the
changed and new cells, and routes their nets with the rest. When the plan
is not empty, `flow/scripts/hold_round.tcl` times hold again on the
routed, extracted wires, repairs it where it lies under the slice's 6 ps
and routes again, and the stage fails on any router violation left. The
base 1.1 slice's plan is empty. The patching path last ran at commit `7e8533f`, on
release 1.1 before the two mends (runs `slice-eco-3` and
`final-slice-eco-3`, `runs/slice_eco_3_1_1.rst`). The 1.1 tops are
route-11's layout read with the 1.1 slices' views and its ECO stage run
again (`make top-1.1`, `make final-top-1.1`).

The figures are given in the following table, from runs `slice-eco-5`,
`final-slice-eco-5`, `top-eco-1` and `final-top-eco-1` at commit
`ed9f131` (record `runs/eco_5_1_1.rst`). They were built in a clean
checkout whose release 1.0 databases were made by `make` from an empty
build folder, and whose 1.1 function stages are those of runs
`slice-eco-4` and `final-slice-eco-4` (`runs/slice_eco_4_1_1.rst`). The
function stage of the final slice was stopped by the end of a session in its
final stage, and its last two scripts were run again by hand with make's
environment and thread count. Commit `2f95c24` adds the re-implementation
path's scripts to that stage's stamp, which changes no script.
Each sign-off ran with `--record`, and again with `--release` in a run of its own.

| Item | Limit | Base slice 1.1 | Base top 1.1 | Final slice 1.1 | Final top 1.1 |
|---|---|---|---|---|---|
| Function sign-off (lock, design, bench, coverage, mutants; CI) | | PASS | PASS | PASS | PASS |
| Setup at SS (sign-off) | slack >= 0 | +6.8 ps (`scan_out[1]` budget; +22.8 ps between registers) | +51.6 ps | +7.0 ps (`scan_out[0]` budget; +18.3 ps between registers) | +51.6 ps |
| Hold at FF (sign-off) | slack >= 0 | +5.7 ps | +2.7 ps | +5.5 ps | +2.7 ps |
| Flat timing | no negative slack, 6 ps across the slice edge | | setup +22.8 ps, hold +2.6 ps, +18.4 ps out of the slices and +22.3 ps into them at FF | | setup +18.3 ps, hold +2.6 ps, +18.4 ps out of the slices and +16.4 ps into them at FF; **fails** on clock slew (below) |
| Cells | at most 36,000 and 21,000 synthesized (1.5 times the 24,000 and 14,000 planned) | 28,960 synthesized, 31,077 routed | 14,159 synthesized, 17,620 routed | 32,108 synthesized, 34,907 routed | the base top's |
| Router violations | none | 0 (160 after the function stage, 109 nets routed again) | 0 | 0 (397 after the function stage, 140 nets routed again) | 0 |
| Endpoints of the 1.1 netlist equal in the layout | all | 8,424 of 8,424 | | 9,214 of 9,214 | |
| Clock slew | at most 60 ps | within | 41.7 ps (register pins); flat 52.5 ps at most | 27.0 ps at TT (register pins); 72.8 ps at SS on a clock network pin | 41.7 ps (register pins); flat 72.8 ps at SS, over the limit |
| Port-register skew, `clk` at SS in func | 5 % of the period (55.6 ps) | | 16.8 ps | 26.5 ps | 16.8 ps |
| Power on the workload at TT | | 31.5 mW | 196.2 mW | 32.0 mW | 199.2 mW |
| Static IR drop | 1 % slice, 2 % top, 3 % total | 0.63 % | 1.69 %; 2.32 % total, 1.59 % at the slice pins' far ends | 0.69 % | 1.72 %; 2.41 % total, 1.72 % at the slice pins' far ends |
| DRC, LVS | clean | DRC 0 on 36 of 117 windows, LVS clean | DRC 0 on 185 of 924 windows, LVS clean | DRC 0 on 36 of 117 windows, LVS clean | DRC 0 on 185 of 924 windows, LVS clean |
| Mutants caught | 85 % of all, 70 % of control | 90 %, 75 % | 90 %, 90 % | 90 %, 80 % | 86.7 %, 95 % |
| Coverage | 90 % lines and branches | 97.1 %, 94.3 % | 97.9 %, 95.2 % | 97.8 %, 96.1 % | 97.4 %, 94.9 % |
| Sign-off, `--record` and `--release` | SIGNOFF PASS | PASS, 28 checks; PASS, 29 | PASS, 29 checks; PASS, 30 | PASS, 28 checks; PASS, 29 | PASS, 29 checks; PASS, 30 |
| Own checks | pass | scan shift (8 chains, 563 cycles), Vt share (SLVT 4.0 %), loop bound (11 cycles), four-state | scan shift (9 chains, 3,690 cycles), Vt share (SLVT 1.1 %) | scan shift (8 chains, 611 cycles), Vt share (SLVT 6.7 %), loop bound (11 cycles), four-state, bit-off on the netlists (3,240 of 3,240 equal) | scan shift (9 chains, 3,978 cycles), Vt share (SLVT 1.1 %) |

Every sign-off of the four levels gave SIGNOFF PASS, with `--record`
and then with `--release` in runs of their own, and `make handoff-1.1`
wrote the hand-off views of both revisions, whose timing views passed
their check against each level's own timing. The final revision is still
open on one item. Flat timing of the final top fails on clock slew at SS:
three clock network pins of the final 1.1 slice lie over 60 ps, worst
72.8 ps at the input of `clkbuf_0_u_writer.g_lane[1].lane_clk`, whose
driver (the lane's clock gate, `ICGx1_ASAP7_75t_R`) stands 20 um from it,
and 61.0 and 60.5 ps at two banks' clock buffers. The slice's own
sign-off judges clock slew at TT, where the worst clock network pin is
56.4 ps in flat timing, and the ECO stage's Vt swap (one driver) did not
bring them under. The ECO stage let them pass; from commit `0a09617` it
fails when a clock network pin is left over 60 ps.

The clock-slew step (commit `17fe622`) was tried on the final 1.1 slice's
function database, the same bytes that `make final-slice-1.1` writes,
with the stage's scripts in the Makefile's order (run
`final-slice-slew-1`, record `runs/clock_slew_1_1.rst`). It found 8 pins
over 55 ps, moved `clkbuf_4_7_0_clk_regs` 35 um to its loads, took one
tree buffer from BUFx12f to BUFx24 and the lane 1 gate from ICGx1 to
ICGx2; both routes ended with no violation, and after the ECO stage
(which took the gate to SLVT) the worst clock network pin was 55.4 ps at
SS, with setup +18.3 ps and hold +10.0 ps at FF. A make run of the
slice that had read the Makefile before the hold round was added
(`final-slice-eco-6`) built the state before it, equal to the trial's,
and gave SIGNOFF PASS (30 checks, no `--record`) with setup +10.1 ps
and hold +3.3 ps; the committed flow's slice, with the hold round, its
sign-off, the final 1.1 top and its flat timing have not yet run. The base 1.1 slice was built again from an empty build folder
(its plan empty) and gave SIGNOFF PASS with `--record` (29 checks),
setup +6.8 ps and hold +5.7 ps, as in `slice-eco-5`; `make slice-1.1`
at commit `17fe622` then redid its clock-slew and clean-route stage and
wrote the same `6_final.def`, `7_eco.def` and `7_eco.gds`, byte for byte.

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
mends with their cases, both revisions' slices and tops laid out with no
router violation and signed off, the base revision's flat timing, IR drop,
scan shift and bit-off comparison, and its hand-off views.

Open:

* Release 1.1 gives SIGNOFF PASS at both levels of both revisions on one
  build, with `--record` and with `--release`, but its final revision
  fails flat timing on clock slew at SS (72.8, 61.0 and 60.5 ps at three
  clock network pins of the final slice, against 60 ps; section Release
  1.1). The clock-slew step of commit `17fe622` brings the slice's pins
  to 55.4 ps at most in a trial (`runs/clock_slew_1_1.rst`); the final
  slice and top built with it are not yet signed off, nor is flat timing
  run on them. The release is not yet made by
  `SIGNOFF_RELEASE=1 SIGNOFF_1_0=0 make signoff` from a clean checkout
  (`signoff/pending`). Its build reused the 1.0 databases of that checkout
  and the function stages of runs `slice-eco-4` and `final-slice-eco-4`,
  one of which was completed by hand after a session stop
  (`runs/eco_5_1_1.rst`). Release 1.0 keeps F3 and the two slice faults
  that release 1.1 mends.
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
* Thin margins: flat hold at FF is +2.6 ps on both tops, and the 1.1
  slices keep 5.7 and 5.5 ps of hold at FF and 6.8 and 7.0 ps of setup at
  their `scan_out` budgets.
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
| `make slice-1.1`, `make final-slice-1.1` | release 1.1 of a slice: `tools/release_rtl.sh` writes the patched copies in `build/r1_1`, the 1.1 netlist is synthesized and compared with the 1.0 netlist endpoint by endpoint (`tools/eco_diff.py`), and the changed cones replace the old ones in the 1.0 routed database (`flow/scripts/eco_function.tcl`), or the slice is implemented again from the 1.0 floorplan where the netlists do not pair (`6_function.odb`); then clock drivers that leave a clock network pin over 55 ps at SS are moved or sized up, with hold repair (`flow/scripts/clock_slew.tcl`, `flow/scripts/hold_round.tcl`), the nets that the stage's router reports name are routed again and the stage fails on any router violation left (`flow/scripts/route_clean.tcl`), followed by extraction, the repair stage, GDS and a record in `reports/7_function.txt` |
| `make top-1.1`, `make final-top-1.1`, `make handoff-1.1` | route-11's routed top read with the 1.1 slices' views, its ECO stage run again, its GDS, and the hand-off views of release 1.1 in `build/handoff/r1_1` |
| `python3 tools/check_route_drc.py REPORT...` | fails unless each detailed-router report (`-output_drc`) is present, read in full and empty of violations; run by the route and final stages and by the 1.1 slices' clean route, and `--self-test` (in CI) shows it fail on the reports of `tests/cases/route_drc` |
| `python3 tools/view_diff.py OLD NEW` | a slice's port timing in two sets of views (release 1.0's and 1.1's, say) side by side per corner, with the two abstracts' outline and pins, which must be equal |
| `make check-floorplan REVISION=final` | the floorplan check on the final slice, against its planned utilization of 54 % |
| `python3 tools/run_known_misses.py` | the top runs listed as failing on the RTL as it stands (none at present; section 6 of `doc/verification.rst`); not in CI |
| `python3 tools/check_bit_off_netlist.py` | the final revision's slice bench on the base and final slice netlists with `RATE_TRACK` at 0, and their symbols compared with each other and with the base model's; `--self-test` also shows it fail on a changed symbol and a changed gate (section 8 of `doc/verification.rst`) |
| `python3 tools/check_writer_mode.py [ROOT]` | proves with SBY, by induction, that the chip writer's `mode` never holds 3 after a reset in either revision of release 1.1 (`build/r1_1`), and fails unless both proofs pass; `--self-test` (in CI) also shows it fail on a copy of each writer that assigns mode 3 (section 7.3 of `doc/verification.rst`) |
| `python3 tools/check_drops_write.py [ROOT]` | the register block's `DROPS` testbench (`tb/dsc_regs_drops_tb.sv`) on the `dsc_regs` of both revisions of release 1.1 (`build/r1_1`), in Icarus Verilog or with `--simulator verilator`, and fails unless both pass; `--self-test` (in CI) also shows it fail on a copy of each that loads 1 for a write meeting two drops (section 11.2 of `doc/verification.rst`) |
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
