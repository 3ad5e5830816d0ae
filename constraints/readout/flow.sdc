# Placement and repair of release 1.5: the release's constraints, unchanged. The settings file beside this
# one holds the layout's reference alone.

source constraints/flow.sdc
