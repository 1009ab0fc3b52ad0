# synthesis
SYNTH         := gatesyn
SYNTH_THREADS := 8
SYNTH_SCRIPT  := tools/synth.tcl
SYNTH_CMD      = $(SYNTH) $(SYNTH_SCRIPT) threads=$(SYNTH_THREADS)

# place and route, OpenROAD's command line and Tcl
PNR           := laypnr
PNR_THREADS   := 4
PNR_CMD        = $(PNR) -no_init -no_splash -threads $(PNR_THREADS) -exit

# simulation
SIM           := poppy
SIM_THREADS   := 4
SIM_CMD        = $(SIM) sim --threads $(SIM_THREADS)

# equivalence
EQUIV         := eqcheck
EQUIV_THREADS := 4
EQUIV_CMD      = $(EQUIV) --threads $(EQUIV_THREADS)

# synthesis log lines with cells, area and the estimated slack
SYNTH_SUMMARY  = grep -E '\[FLOW-04[0-2]\]'
