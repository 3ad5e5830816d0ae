# Session set-up of the scripts that time one final database at ss in one mode: the flow's
# settings, the corners and the final views, with MODE, DB and SPEF from the environment
# (scripts/failing_endpoints.tcl, scripts/path_budgets.tcl). Leaves the mode in mode.

source flow/settings.tcl
source flow/common.tcl
source flow/corners.tcl
source scripts/final_views.tcl

set mode $::env(MODE)
read_final_views slow $mode $::env(SPEF)
