Router reports for `tools/check_route_drc.py --self-test`, written here:
`clean.rpt` is the empty report of a clean route, `violations.rpt` the
first four violations of a slice's final stage (release 1.1 base slice,
reports/6_final_drc.rpt), `cut.rpt` the same cut inside a violation, and
`garbled.rpt` a line in no form of the report. `absent.rpt` stays missing.
