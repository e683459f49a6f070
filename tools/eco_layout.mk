# STEPPING B PATCH SYNTHESIS
# Each module of the patch logic is synthesized alone by gatesyn with the
# base's libraries and don't-use list. The layout stage itself runs on
# laypnr through PNR_RUN.
PATCH_SYNTH_SCRIPT := tools/eco_synth.tcl
PATCH_SYNTH_RUN = $(SYNTH) $(PATCH_SYNTH_SCRIPT)
