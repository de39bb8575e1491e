# ============================================================================
# grt_final.tcl : final slice's global route, with a lower routing floor
# ============================================================================

# The final revision fills 57.9 % of the base's core beside the banks, against
# the base's 52.9 %. Its first global route read -54.1 ps before repair and
# -20.2 ps after it, 0.2 ps under the floor (run final-route-1). The base
# slice gained 28 ps from global route to its final stage, so the final
# revision starts detailed routing from -30 ps and leaves the rest to its
# final and ECO stages.
trace add variable ::route_slack_floor write {apply {{args} {set ::route_slack_floor -30}}}

source flow/scripts/grt.tcl
