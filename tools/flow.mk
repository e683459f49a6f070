# SYNTHESIS
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(SYNTH) --run-record $(FLOW_LOGS)/1_synth.record.json $(SYNTH_SCRIPT)

# PLACE AND ROUTE
# Runs are pinned to a fixed set of cores, one a thread (NUM_CORES).
PNR := laypnr
PNR_CPUS ?= 0-7
PNR_RUN = taskset -c $(PNR_CPUS) $(PNR) -exit

# PICTURES
# laypnr draws no picture, so the open OpenROAD renders the DEF.
VIEWER := openroad
VIEWER_RUN = QT_QPA_PLATFORM=offscreen $(VIEWER) -exit

# GDS
# KLayout merges the final DEF with the cells' layouts.
GDS_RUN = klayout -zz
