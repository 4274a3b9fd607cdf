# SYNTHESIS OF ONE UNIT
# The flow's script and settings with another top, into a folder of its own.
# usage: $(call synth_unit,TOP,PARAMETERS,FOLDER)
synth_unit = NTRX_TOP=$(1) NTRX_PARAMETERS='$(2)' NTRX_OUT=$(3) NTRX_SDC=flow/ntrx.sdc $(SYNTH)
