THREADS ?= 8

SYNTH = gatesyn
SYNTH_EFFORT ?= high
SYNTH_GOAL ?= balanced
# builds from four seeds, the best by synthesis's own estimate stands
SYNTH_TRIES ?= 4
SYNTH_DONT_USE = DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* DHL* DLL* SDF* ICGx*DC_*
SYNTH_RUN = $(SYNTH) tools/synth.tcl
SYNTH_SUMMARY = FLOW-040|FLOW-046

PNR = laypnr
PNR_RUN = $(PNR) -threads $(THREADS) -no_splash -exit
export FLOW_HOOKS = tools/pnr_hooks.tcl

PICTURE = openroad
PICTURE_RUN = QT_QPA_PLATFORM=offscreen $(PICTURE) -no_splash -exit

SIM = poppy
EQUIV = eqcheck
