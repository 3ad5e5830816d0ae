# Functional mode of the 100 MHz fabric grade: the grade's settings, then the part's constraints

source constraints/grade_100/settings.tcl
source constraints/func.sdc
