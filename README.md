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
the slice, record `runs/slice_route3.rst`), and its ECO stage ran again on
the flow at `add9bf2` without a change. `signoff run
signoff/dsc_slice.toml --record` gives **SIGNOFF PASS** on it at `d741ed2`
(28 checks passed, the locked outline goal among them, and the figures
written to `runs/signoff.csv`). The
latest routed top is run `route-5` (flow at `84f32a0`, record
`runs/top_route5.rst`), whose sign-off is SIGNOFF OPEN: 28 checks pass, and
`electrical` (slew) fails under its pending row. The top built on the
slice's views with early arcs (run `route-6`, flow at `add9bf2`, record
`runs/top_route6.rst`) stopped at global route on congestion. At 15%
capacity adjustment (run `route-7`, flow at `5d65304`, record
`runs/top_route7.rst`) global routing is clean and its repair ends at
+52.6 ps of setup and -4.1 ps of hold at FF, but detailed routing held at 10
markers after six passes when the session's runs ended, so the committed
flow has no routed top yet. Figures that involve the banks rest on
their typical-only view and are estimates.

| Target | Limit | Slice (`route-3`) | Top (sign-off, `route-5`) | Flat (`route-5`) |
|---|---|---|---|---|
| Setup at SS, `clk` 1.111 ns | slack >= 0 | +23.0 ps (func), +1,768 ps (shift) | +39.3 ps (func), +387.0 ps (shift) | +23.0 ps |
| Hold at FF | slack >= 0 | +6.9 ps (func and shift) | +0.9 ps (func and shift), optimistic out of the slices | -32.8 ps (func and shift), out of the slices; -43.0 ps at SS |
| Hold across the slice edge | at least 6 ps (specification 8.2) | | | -32.8 ps at FF, -43.0 ps at SS (out of the slices); +70.0 ps at FF into them |
| Clock slew | at most 60 ps | 41.9 ps at register clock pins (sign-off) | 46.3 ps at register clock pins (sign-off) | 52.7 ps at register clock pins; 87.5 ps at SS at the worst of all 33,952 clock network pins, 41 over |
| Signal slew | at most 320 ps | within (sign-off) | 360.4 ps at SS on `_13154_/C2`, 24 pins over (pending) | |
| Port-register skew | 5 % of the period | 18.3 ps | 21.6 ps | |
| Outline | 11,197.5 um2 slice, 91,013 um2 top | 11,197 um2 (129.6 x 86.4 um) | 91,013 um2 (438.912 x 207.36 um) | |
| Cells | estimate 24,000 and 14,000 | 28,954 synthesized (`INTERP_TAPS` 4), 31,131 routed | 14,159 synthesized, 16,793 routed | |
| Starting utilization | 50 % | 52.9 % (50.7 % at RTL freeze) | | |
| Channels between slices | at most 12 um | | 11.664 um | |
| SLVT share | at most 28 % | 4.0 % routed | 1.2 % routed | |
| Static IR drop | 1 % slice, 2 % top, 3 % total | 0.69 % | 1.69 % | 2.38 % (`check_ir_total.py`); 1.65 % with the top's worst slice-pin crossing (`check_ir_pin_ends.py`) |
| Read-back rate | 1.0 chip per cycle | 1.000 | 1.000 (bench) | |
| Residual-phase loop | at most 14 cycles | 11 cycles | | |
| Power on the workload | | 31.5 mW at TT (22.2 mW banks) | 195.4 mW at TT (188.9 mW the six slices) | |
| DRC, LVS | clean | clean (11,159 stock markers) | DRC 0 on 185 of 924 windows, LVS clean | |
| Scan chains | shift clean | 8 chains of 497 or 498 flops, clean | 9 chains, 3,690 shift cycles, clean | |
| Mutants caught | 85 % of all, 70 % of control | 90 %, 75 % | 90 %, 90 % (both levels' RTL, function checks at `3430bbb`) | |
| Coverage | 90 % lines and branches | 97.1 %, 93.5 % | 97.9 %, 95.2 % (function checks at `3430bbb`) | |

The flat column is `tools/check_flat_timing.py` as it stands at `add9bf2`,
run on `route-5` with route-3 of the slice.

## Status

The design is not signed off as a whole. Closed: the specification and
interface, the reference model, the RTL of both levels at full size, both
testbenches (every run in `design.json` passes, with mutants and coverage in
CI, and no known miss is left), constraints for both modes, the slice routed
to GDS and signed off (SIGNOFF PASS), the drop at the slice pins' far ends
(1.65 % with the slice's own, against 3 %), and the final revision's design
and model (specification section 6; with its enable bit off, the model's
soft symbols equal the base's over the sustained workload).

Open:

* Hold out of the slices. The slice's views of route-3 and route-5 came
  from placement estimates and gave one clock-to-output arc per output, at
  the latest path, so the top's own hold was about 90 ps optimistic there
  (flat: -43.0 ps at SS, -32.8 ps at FF). The views are now extracted and
  carry an early twin of each arc, checked port by port against the
  slice's own timing. The top built on them (`route-6`) needed 958 hold
  buffers at its clock stage, and global routing then detoured round the
  mouth of the channel between `u_slice_1` and `u_slice_2` (34 extra
  iterations, -569.3 ps before repair), and the run stopped. At 15%
  capacity adjustment (`route-7`) global routing is clean; its detailed
  routing is to be finished, then signed off and timed flat.
* Clock slew at every clock network pin. Flat timing of `route-5` reads 41
  pins over 60 ps at SS: the `clk` port's first buffer, the root buffer and
  channel gate and leaf-buffer inputs, which need the top's clock stage to
  hold every clock pin and to relay spans over about 60 um, and one root
  buffer input inside each slice (66.1 ps), which a Vt swap of its gate
  mends but which changes the slice's abstract. A clock stage that relays
  long spans, moves the port's first buffer to the pin and sizes for every
  clock pin left 26 pins over 52 ps with placement wires on route-7's
  placement, against 65 (section 3 of its record).
* Top sign-off (`route-5`): `electrical` fails on 24 pins over the 320 ps
  slew limit at SS. The flow now repairs slew to 250 ps before routing, and
  the ECO stage repairs what routing leaves with an incremental route,
  which took over an hour on a copy of route-5.
* The final revision: designed, modelled and reviewed (section 4 of
  `doc/design_review.rst`). Ten of the review's eleven findings are
  resolved in the specification, the model, the cases and the RTL; F3, the
  base loop's floor rounding with weak symbols, concerns the frozen base.
  The RTL stands as patches in `eco/` and passes every final case on its
  bench, with the bit-off symbols equal to the base RTL's, but it is 3,113
  cells over the base against a budget of about 2,300, and its slice and
  top are not implemented or signed off.
* The top's hand-off timing models still give one arc per output.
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
| `make ci` | the test command: sign-off of function (lock, design, bench, coverage, mutants) at both levels, the final revision's bench on its patched RTL and its bit-off comparison on the models, the slice flow through placement with its checks, the floorplan check, `signoff --early` at both levels, the loop-bound check, the Vt share, the timing-view check on a hand-written model and the top's bump pads against its grid |
| `make place LEVEL=dsc_slice` | synthesis, floorplan, power grid, scan and placement of one level |
| `make gds LEVEL=dsc_slice` | clock tree, routing, extraction, fill and GDS of one level (`dsc_top` builds the slice first) |
| `make abstract LEVEL=dsc_slice` | the slice's LEF and Liberty views, one corner per session, with its extracted wires, early clock-to-output arcs and their check against the slice's own timing |
| `make eco-gds LEVEL=dsc_top` | a level's ECO stage and its GDS, which sign-off reads at both levels: Vt swaps for setup and hold on the routed database, and at the top a slew repair with an incremental route and faster drivers on clock nets over 60 ps |
| `make handoff LEVEL=dsc_top` | the top's abstract, netlist, func SDC, SPEF and timing model per corner, and GDS, in `build/handoff/` |
| `make final-rtl` | the final revision's RTL, bench and design description, the base's with the patches of `eco/`, in `build/final/` (signed off with `signoff/dsc_slice_final.toml`) |
| `python3 tools/run_known_misses.py` | the top runs listed as failing on the RTL as it stands (none at present; section 6 of `doc/verification.rst`); not in CI |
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
| `eco/` | the final revision's RTL and bench changes, as patches on the base |
| `signoff/` | sign-off configurations, locked limits and the open items |
| `tools/` | the project's own checks and helpers |
| `runs/` | run table, run records and layout pictures |
