SYNTH = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_ELAB = gatesyn elab
ROUTER = laypnr -no_splash -threads $(THREADS) -exit
SIGNOFF = signoff
