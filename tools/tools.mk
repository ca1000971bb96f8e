SYNTH = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_ELAB = gatesyn elab
ROUTER = laypnr -no_splash -threads $(THREADS) -exit
SIGNOFF = signoff
EQUIV = python3 tools/equiv.py
SIM = poppy sim --threads 1 -nospecify --top $(1) -f $(2)
