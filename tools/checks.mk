# CHECKS
# The checks run on two cores of their own, beside the placement flow on
# cores 0 to 7 and routing on 8 to 12.
export CHECK_THREADS = 2
CHECK_PIN = taskset -c 13-14

# NETLIST FROM THE PLACED DATABASE
NETLIST_WRITER = $(CHECK_PIN) $(PNR_EXE) -threads $(CHECK_THREADS) -no_init -exit

# EQUIVALENCE AND SIMULATION
EQUIV_CHECK = $(CHECK_PIN) tools/equiv.sh
FOURSTATE_SIM = $(CHECK_PIN) tools/fourstate.sh
SCANSHIFT_SIM = $(CHECK_PIN) tools/scanshift.sh
REPAIR_SIM = $(CHECK_PIN) tools/repair_bench.sh

# LAYOUT GATE
LAYOUT_GATE = $(PNR_EXE) -threads 2 -exit

# HOLD CELL COUNT
HOLD_COUNT = $(CHECK_PIN) $(PNR_EXE) -threads $(CHECK_THREADS) -no_init -exit tools/hold_cells.tcl

# LAYOUT REPORTS
LAYOUT_SCRIPT = $(CHECK_PIN) $(PNR_EXE) -threads $(CHECK_THREADS) -no_init -exit
