# Grid ECO steps, in order
source $::env(REPO_DIR)/eco/grid_bars.tcl
