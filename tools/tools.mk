# THREADS
# Runs are pinned to a fixed set of cores so that a thread count, and with it
# the placer's result, repeats from run to run.
THREADS = 8
CPUS = 0-7
PIN = taskset -c $(CPUS)

# SYNTHESIS
SYNTH_TOOL = gatesyn
SYNTH_EFFORT = medium
SYNTH = $(PIN) $(SYNTH_TOOL) tools/synth.tcl

# PLACE AND ROUTE
PNR_EXE = /usr/local/bin/laypnr
FLOW_TOOLS = OPENROAD_EXE=$(PNR_EXE)

# EXTRACTION
# laypnr's extract_parasitics ignores the resistance of cut layers: with and
# without the via figures it wrote the same SPEF of the eight-engine layout.
# Where EXTRACT_FROM_DEF is set, OpenROAD extracts the routed DEF instead.
export EXTRACT_EXE = openroad -no_init -threads 1 -exit

# CLOCK TREE
# CTS_ARGS replaces the flow's own options, so they are repeated here. The
# tree builder spends skew on timing unless -max_skew bounds it.
export CTS_ARGS = -buf_list "$(CTS_BUF_LIST)" -root_buf $(CTS_ROOT_BUF) \
	-sink_clustering_size $(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
	-max_skew $(CLOCK_MAX_SKEW) -max_slew $(CLOCK_MAX_SLEW)

# GLOBAL ROUTE CHECK
# Reads the router's overflow messages, which count tracks over its reserve
# apart from gcell edges short of real tracks.
GLOBAL_ROUTE_CHECK = python3 tools/check_global_route.py

# HAND-OFF VIEWS
VIEWS_WRITER = $(PIN) $(PNR_EXE) -threads $(THREADS) -no_init -exit

# SYNTHESIS FOR THE FUNCTIONAL ECO
ECO_SYNTH = $(PIN) $(SYNTH_TOOL) tools/synth_eco.tcl
