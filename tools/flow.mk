# SYNTHESIS
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(SYNTH) --run-record $(FLOW_LOGS)/1_synth.record.json $(SYNTH_SCRIPT)

# PLACE AND ROUTE
PNR := laypnr
PNR_RUN = $(PNR) -exit

# PICTURES
# laypnr draws no picture, so the open OpenROAD renders the DEF.
VIEWER := openroad
VIEWER_RUN = QT_QPA_PLATFORM=offscreen $(VIEWER) -exit
