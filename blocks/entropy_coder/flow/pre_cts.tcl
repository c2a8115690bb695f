# Tree stage's first hook: the bound on the setup repair, then the project's
# clock tree preparation. Sourced inside a procedure.

source $::env(REPAIR_BOUND_TCL)
source $::env(PROJECT_PRE_CTS_TCL)
