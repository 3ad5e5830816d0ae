# Scan capture of release 1.6: the release's constraints, unchanged. The settings file beside this
# one holds the layout's reference and the clock tree's split rule.

source constraints/capture.sdc
